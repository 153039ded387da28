# KVPF GDS and hand-off views

FINAL_DB ?= $(KVPF_BUILD)/final/kvpf.odb
VIEWS_DIR ?= $(KVPF_BUILD)/views
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/kvpf/base
VIEWS_ENV = $(STAGE_ENV) FINAL_DB=$(abspath $(FINAL_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR))

# Run one view script with its own log, time and memory
define run_view
@mkdir -p $(KVPF_BUILD)/logs $(VIEWS_DIR)
@echo "views: $(2) started"
$(VIEWS_ENV) $(3) /usr/bin/time -f "views: $(2) took %e s, peak memory %M kB" $(OPENROAD_RUN) flow/$(1).tcl 2>&1 | tee $(KVPF_BUILD)/logs/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: gds views check_views check_views_self_test

gds: $(KVPF_BUILD)/final/kvpf.gds
views: $(VIEWS_DIR)/kvpf_ss.lib $(VIEWS_DIR)/kvpf_ff.lib $(VIEWS_DIR)/kvpf.spef

# GDS by the stock flow's merge. Its klayout.lyt names the LEFs relative to
# the DEF's folder, so the DEF is written into the stock results folder. A
# DEF streamed from another folder loses its vias with only a warning.
$(STAMPS)/gds.hash: FORCE | $(FINAL_DB) $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(FINAL_DB) flow/final_def.tcl flow/config.mk,$(DONT_USE))

$(KVPF_BUILD)/final/kvpf.gds: $(STAMPS)/gds.hash
	@mkdir -p $(ORFS_RESULTS) $(ORFS_LOGS) $(dir $@)
	$(call run_view,final_def,final_def,FINAL_DEF=$(ORFS_RESULTS)/6_final.def)
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	/usr/bin/time -f "views: gds took %e s, peak memory %M kB" $(ORFS_MAKE) do-gds
	@if grep -F "[ERROR]" $(ORFS_LOGS)/6_1_merge.log; then echo "views: the GDS merge reported errors"; exit 1; fi
	cp $(ORFS_RESULTS)/6_final.gds $@

# Parasitics, abstract, netlist and constraints, from one session
$(STAMPS)/views.hash: FORCE | $(FINAL_DB) $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(FINAL_DB) $(KVPF_BUILD)/orfs_vars.tcl flow/views.tcl flow/views_extract.tcl constraints/kvpf_func.sdc,)

$(VIEWS_DIR)/kvpf.spef $(VIEWS_DIR)/kvpf.lef $(VIEWS_DIR)/kvpf.v $(VIEWS_DIR)/kvpf.sdc &: $(STAMPS)/views.hash
	$(call run_view,views_extract,views_extract,)

# Timing models, each corner in a session of its own, because with both
# loaded the fast model takes the slow clock-to-output
$(STAMPS)/views_timing.hash: FORCE | $(VIEWS_DIR)/kvpf.spef $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(FINAL_DB) $(VIEWS_DIR)/kvpf.spef $(KVPF_BUILD)/orfs_vars.tcl flow/views_timing.tcl constraints/kvpf_func.sdc,)

$(VIEWS_DIR)/kvpf_ss.lib: $(STAMPS)/views_timing.hash
	$(call run_view,views_timing,views_timing_ss,VIEW_CORNER=slow)

$(VIEWS_DIR)/kvpf_ff.lib: $(STAMPS)/views_timing.hash
	$(call run_view,views_timing,views_timing_ff,VIEW_CORNER=fast)

# Every view against the RTL's ports and the layout, and the check itself
# on broken copies of the views
VIEWS_CHECK = openroad -python -exit scripts/check_views.py --views $(VIEWS_DIR) \
  --gds $(KVPF_BUILD)/final/kvpf.gds --def $(ORFS_RESULTS)/6_final.def --build $(KVPF_BUILD)

check_views: views gds
	$(VIEWS_CHECK)

check_views_self_test: views gds
	$(VIEWS_CHECK) --self-test
