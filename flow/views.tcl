# Libraries for the slow and fast corners
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
