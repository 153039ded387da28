# KVPF GDS and hand-off views

FINAL_DB ?= $(KVPF_BUILD)/final/kvpf.odb
VIEWS_DIR ?= $(KVPF_BUILD)/views
VIEWS_WORK ?= $(KVPF_BUILD)/reports/views
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/kvpf/base
VIEWS_ENV = $(STAGE_ENV) FINAL_DB=$(abspath $(FINAL_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_WORK=$(abspath $(VIEWS_WORK))

# Run one view script with its own log, time and memory
define run_view
@mkdir -p $(KVPF_BUILD)/logs $(VIEWS_DIR)
@echo "views: $(2) started"
$(VIEWS_ENV) $(3) /usr/bin/time -f "views: $(2) took %e s, peak memory %M kB" $(OPENROAD_RUN) flow/$(1).tcl 2>&1 | tee $(KVPF_BUILD)/logs/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: gds views check_views check_views_self_test

gds: $(KVPF_BUILD)/final/kvpf.gds
views: $(KVPF_BUILD)/final/kvpf.gds $(VIEWS_DIR)/kvpf.lef $(VIEWS_DIR)/kvpf.v $(VIEWS_DIR)/kvpf_ss.lib \
  $(VIEWS_DIR)/kvpf_ff.lib $(VIEWS_DIR)/kvpf_func.sdc $(VIEWS_DIR)/kvpf_shift.sdc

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

# Parasitics, abstract and netlist, from one session
$(STAMPS)/views.hash: FORCE | $(FINAL_DB) $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(FINAL_DB) $(KVPF_BUILD)/orfs_vars.tcl flow/views.tcl flow/views_extract.tcl flow/views_abstract.tcl,)

$(VIEWS_DIR)/kvpf.spef $(VIEWS_DIR)/kvpf.lef $(VIEWS_DIR)/kvpf.v &: $(STAMPS)/views.hash
	$(call run_view,views_extract,views_extract,)

# Constraints of each mode, in a session of its own
$(STAMPS)/views_sdc.hash: FORCE | $(VIEWS_DIR)/kvpf.spef $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(FINAL_DB) $(VIEWS_DIR)/kvpf.spef $(KVPF_BUILD)/orfs_vars.tcl flow/views.tcl flow/views_sdc.tcl constraints/kvpf_func.sdc constraints/kvpf_shift.sdc /opt/signoff/sdc.tcl,)

$(VIEWS_DIR)/kvpf_func.sdc: $(STAMPS)/views_sdc.hash
	$(call run_view,views_sdc,views_sdc_func,VIEW_MODE=func)

$(VIEWS_DIR)/kvpf_shift.sdc: $(STAMPS)/views_sdc.hash
	$(call run_view,views_sdc,views_sdc_shift,VIEW_MODE=shift)

# Timing models, each corner in a session of its own, because with both
# loaded the fast model takes the slow clock-to-output. The stock model
# and the arcs measured beside it go to VIEWS_WORK, and
# scripts/views_liberty.py writes the model from them.
$(STAMPS)/views_timing.hash: FORCE | $(VIEWS_DIR)/kvpf.spef $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(FINAL_DB) $(VIEWS_DIR)/kvpf.spef $(KVPF_BUILD)/orfs_vars.tcl flow/views_timing.tcl scripts/views_liberty.py constraints/kvpf_func.sdc /opt/signoff/sdc.tcl,)

define timing_model
$(call run_view,views_timing,views_timing_$(2),VIEW_CORNER=$(1))
python3 scripts/views_liberty.py --stock $(VIEWS_WORK)/kvpf_$(2)_stock.lib --arcs $(VIEWS_WORK)/kvpf_$(2)_arcs.tsv \
  --spef $(VIEWS_DIR)/kvpf.spef --sdc constraints/kvpf_func.sdc --out $(VIEWS_DIR)/kvpf_$(2).lib
endef

$(VIEWS_DIR)/kvpf_ss.lib: $(STAMPS)/views_timing.hash
	$(call timing_model,slow,ss)

$(VIEWS_DIR)/kvpf_ff.lib: $(STAMPS)/views_timing.hash
	$(call timing_model,fast,ff)

# The final database's own port timing at each corner, for the check of
# the models, from parasitics that it extracts itself
PORT_TIMING := $(VIEWS_WORK)/port_timing_slow.tsv $(VIEWS_WORK)/port_timing_fast.tsv

$(STAMPS)/port_timing.hash: FORCE | $(FINAL_DB) $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(FINAL_DB) $(KVPF_BUILD)/orfs_vars.tcl flow/views_port_timing.tcl constraints/kvpf_func.sdc /opt/signoff/sdc.tcl,)

$(VIEWS_WORK)/port_timing_%.tsv: $(STAMPS)/port_timing.hash
	$(call run_view,views_port_timing,views_port_timing_$*,VIEW_CORNER=$* PORT_TIMING=$(abspath $@))

# Every view against the RTL's ports and the layout, and the check itself
# on broken copies of the views
VIEWS_CHECK = openroad -python -exit scripts/check_views.py --views $(VIEWS_DIR) \
  --gds $(KVPF_BUILD)/final/kvpf.gds --def $(ORFS_RESULTS)/6_final.def --build $(KVPF_BUILD) \
  --odb $(FINAL_DB) --port-timing $(VIEWS_WORK)

check_views: views gds $(PORT_TIMING)
	$(VIEWS_CHECK)

check_views_self_test: views gds $(PORT_TIMING)
	$(VIEWS_CHECK) --self-test
