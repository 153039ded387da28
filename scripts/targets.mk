# Targets that the sign-off command does not measure

BUILD ?= build
KVPF_BUILD ?= $(BUILD)/kvpf
TARGETS_THREADS ?= 2

# Final layout and its parasitics. The kit's extraction rules hold one RC
# corner, so the views' one SPEF serves both corners.
TARGETS_ODB ?= $(KVPF_BUILD)/final/kvpf.odb
TARGETS_SPEF_SLOW ?= $(KVPF_BUILD)/views/kvpf.spef
TARGETS_SPEF_FAST ?= $(KVPF_BUILD)/views/kvpf.spef
TARGETS_ORFS_VARS ?= $(KVPF_BUILD)/orfs_vars.tcl
TARGETS_WORK ?= $(BUILD)/targets

# Set to 1 to estimate parasitics from placement on a database that is not routed yet
TARGETS_ESTIMATE ?=

POWER_OUT ?= $(BUILD)/power

.PHONY: targets clock_targets power_targets

targets: clock_targets power_targets

# Clock gating, skew at both corners, SLVT share and utilization
clock_targets:
	openroad -python -exit -threads $(TARGETS_THREADS) scripts/clock_targets.py --odb $(TARGETS_ODB) \
	  --orfs-vars $(TARGETS_ORFS_VARS) --work $(TARGETS_WORK) --threads $(TARGETS_THREADS) \
	  $(if $(TARGETS_ESTIMATE),--estimate,--spef-slow $(TARGETS_SPEF_SLOW) --spef-fast $(TARGETS_SPEF_FAST))

# Idle and half-load power against full load, from three sign-off power runs
power_targets:
	python3 scripts/power_targets.py --config signoff/kvpf.toml --out $(POWER_OUT) --jobs $(TARGETS_THREADS)
