# KVPF physical flow through placement

FLOW_HOME ?= /opt/orfs/flow
KVPF_BUILD ?= build/kvpf
FLOW_SCRATCH ?= build/flow_scratch
NUM_CORES := 8
SHELL := /bin/bash

FLOW_CONFIG := $(CURDIR)/flow/config.mk
ORFS_WORK := $(abspath $(FLOW_SCRATCH))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/kvpf/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/kvpf/base
ORFS_OBJECTS := $(ORFS_WORK)/objects/asap7/kvpf/base
STAMPS := $(KVPF_BUILD)/stamps

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
STAGE_ENV = FINAL_SOURCE=$(FINAL_SOURCE) FLOW_HOME=$(FLOW_HOME) KVPF_BUILD=$(abspath $(KVPF_BUILD)) PROJECT_DIR=$(CURDIR) ORFS_VARS=$(abspath $(KVPF_BUILD))/orfs_vars.tcl
OPENROAD_RUN := openroad -exit -no_init -threads $(NUM_CORES)

# Every own stage reads the flow's settings from orfs_vars.tcl, so each
# stamp below has it as an order-only prerequisite: a stage made with
# `make -o` on the stage before it still gets the current settings. Once a
# route ran with a stale copy (runs/route_fillafter.rst).
#
# Rewrite a stamp only when the hash of its inputs changes, so that a stage
# is redone for new content and never for a new date alone. Each stage
# depends on its stamp only, and on the stage before it as an order.
define hash_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(notdir $@)) changed"; fi
endef

# Run one own stage, with its log and its time and memory
define run_stage
@mkdir -p $(KVPF_BUILD)/logs
@echo "flow: $(1) started"
$(STAGE_ENV) /usr/bin/time -f "flow: $(1) took %e s, peak memory %M kB" $(OPENROAD_RUN) flow/$(1).tcl 2>&1 | tee $(KVPF_BUILD)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: macro_views synth floorplan pdn place place_repair cts cts_repair grt route eco eco_route eco_vt finish layout_image check_floorplan flow_clean FORCE
FORCE:

synth: $(KVPF_BUILD)/synth/kvpf.v
floorplan: $(KVPF_BUILD)/2_floorplan.odb
pdn: $(KVPF_BUILD)/3_pdn.odb
place: $(KVPF_BUILD)/4_place.odb
place_repair: $(KVPF_BUILD)/5_place_repair.odb
cts: $(KVPF_BUILD)/6_cts.odb
cts_repair: $(KVPF_BUILD)/7_cts_repair.odb
grt: $(KVPF_BUILD)/8_grt.odb
route: $(KVPF_BUILD)/9_route.odb
eco: $(KVPF_BUILD)/10_eco_repair.odb
eco_route: $(KVPF_BUILD)/10_eco.odb
eco_vt: $(KVPF_BUILD)/11_eco_vt.odb
finish: $(KVPF_BUILD)/final/kvpf.odb

# Synthesis by the stock flow with its own script. Only the settings above
# the floorplan's in the configuration count for it.
SYNTH_SETTINGS = $(shell sed -n '1,/^# Floorplan/p' flow/config.mk | sha256sum | cut -c1-16)
# The settings up to the tree and its repair, for the stages that read no
# later ones
CTS_SETTINGS = $(shell sed '/^# Routing/,$$d' flow/config.mk | sha256sum | cut -c1-16)
# The settings up to routing, for the stages ahead of the ECO, and those
# of the ECO ahead of the threshold-voltage swaps
ROUTE_SETTINGS = $(shell sed '/^# ECO/,$$d' flow/config.mk | sha256sum | cut -c1-16)
ECO_SETTINGS = $(shell sed '/^# LVT cells/,$$d' flow/config.mk | sha256sum | cut -c1-16)
VT_SETTINGS = $(shell sha256sum flow/config.mk | cut -c1-16)
# The settings up to placement, for the stages that read no later ones
PLACE_SETTINGS = $(shell sed '/^# Clock tree/,$$d' flow/config.mk | sha256sum | cut -c1-16)
$(STAMPS)/synth.hash: FORCE
	$(call hash_stamp,$(RTL_FILES) flow/synth.tcl constraints/kvpf_func.sdc,$(DONT_USE) $(SYNTH_SETTINGS))

$(KVPF_BUILD)/synth/kvpf.v: $(STAMPS)/synth.hash
	@echo "flow: synthesis"
	$(ORFS_MAKE) clean_synth
	/usr/bin/time -f "flow: synth took %e s, peak memory %M kB" $(ORFS_MAKE) synth
	mkdir -p $(dir $@)
	cp $(ORFS_REPORTS)/synth_stat.txt $(ORFS_REPORTS)/synth_clock_gates.txt $(KVPF_BUILD)/synth/
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@grep -m1 "cells$$" $(KVPF_BUILD)/synth/synth_stat.txt | sed 's/^ */flow: synthesized cells /'

# The flow's settings as Tcl, for the own stages
$(STAMPS)/vars.hash: FORCE
	$(call hash_stamp,flow/config.mk,$(DONT_USE))

$(KVPF_BUILD)/orfs_vars.tcl: $(STAMPS)/vars.hash
	rm -f $(ORFS_OBJECTS)/vars.tcl $(ORFS_OBJECTS)/vars.sh
	$(ORFS_MAKE) vars
	cp $(ORFS_OBJECTS)/vars.tcl $@

# Floorplan, macros, pins, taps and scan flip-flops
$(STAMPS)/floorplan.hash: FORCE | $(KVPF_BUILD)/synth/kvpf.v $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/synth/kvpf.v flow/views.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl constraints/kvpf_func.sdc,$(PLACE_SETTINGS))

$(KVPF_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run_stage,floorplan)

# Power grid and bump feed points
$(STAMPS)/pdn.hash: FORCE | $(KVPF_BUILD)/2_floorplan.odb $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/2_floorplan.odb flow/pdn.tcl flow/bumps.tcl,$(PLACE_SETTINGS))

$(KVPF_BUILD)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(call run_stage,pdn)
	@tail -n +4 signoff/kvpf.bumps.toml | cmp - $(KVPF_BUILD)/power_sources.toml || \
	  { echo "flow: the bump feed points differ from signoff/kvpf.bumps.toml; copy $(KVPF_BUILD)/power_sources.toml below its three comment lines if the grid change is meant"; exit 1; }

# Global placement and scan stitching
$(STAMPS)/place.hash: FORCE | $(KVPF_BUILD)/3_pdn.odb $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/3_pdn.odb flow/views.tcl flow/flow_constraints.tcl flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl constraints/kvpf_func.sdc,$(PLACE_SETTINGS))

$(KVPF_BUILD)/4_place.odb: $(STAMPS)/place.hash
	$(call run_stage,place)

# Timing repair at the slow and fast corners
$(STAMPS)/place_repair.hash: FORCE | $(KVPF_BUILD)/4_place.odb $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/4_place.odb flow/views.tcl flow/flow_constraints.tcl flow/place_repair.tcl constraints/kvpf_func.sdc,$(PLACE_SETTINGS))

$(KVPF_BUILD)/5_place_repair.odb: $(STAMPS)/place_repair.hash
	$(call run_stage,place_repair)

# Clock tree with the root gate cluster, SRAM clock pins moved onto the tree
$(STAMPS)/cts.hash: FORCE | $(KVPF_BUILD)/5_place_repair.odb $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/5_place_repair.odb flow/views.tcl flow/flow_constraints.tcl flow/clock_tree.tcl flow/cts.tcl flow/scan_reorder.tcl constraints/kvpf_func.sdc,$(CTS_SETTINGS))

$(KVPF_BUILD)/6_cts.odb: $(STAMPS)/cts.hash
	$(call run_stage,cts)

# Early branches padded, then timing repair with propagated clocks
$(STAMPS)/cts_repair.hash: FORCE | $(KVPF_BUILD)/6_cts.odb $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/6_cts.odb flow/views.tcl flow/flow_constraints.tcl flow/clock_tree.tcl flow/cts_repair.tcl constraints/kvpf_func.sdc,$(CTS_SETTINGS))

$(KVPF_BUILD)/7_cts_repair.odb: $(STAMPS)/cts_repair.hash
	$(call run_stage,cts_repair)

# Global routing and repair on its parasitics
$(STAMPS)/grt.hash: FORCE | $(KVPF_BUILD)/7_cts_repair.odb $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/7_cts_repair.odb flow/views.tcl flow/flow_constraints.tcl flow/clock_tree.tcl flow/grt.tcl constraints/kvpf_func.sdc,$(ROUTE_SETTINGS))

$(KVPF_BUILD)/8_grt.odb: $(STAMPS)/grt.hash
	$(call run_stage,grt)

# Fill and detailed routing
$(STAMPS)/route.hash: FORCE | $(KVPF_BUILD)/8_grt.odb $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/8_grt.odb flow/views.tcl flow/route.tcl,$(ROUTE_SETTINGS))

$(KVPF_BUILD)/9_route.odb: $(STAMPS)/route.hash
	$(call run_stage,route)

# Timing repair on the routed database, with extracted parasitics. The
# repair runs in a session of its own and the router in another, since the
# two together outgrew the machine's memory.
$(STAMPS)/eco.hash: FORCE | $(KVPF_BUILD)/9_route.odb $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/9_route.odb flow/views.tcl flow/flow_constraints.tcl flow/clock_tree.tcl flow/clock_vt.tcl flow/eco.tcl constraints/kvpf_func.sdc,$(ECO_SETTINGS))

$(KVPF_BUILD)/10_eco_repair.odb: $(STAMPS)/eco.hash
	$(call run_stage,eco)

$(STAMPS)/eco_route.hash: FORCE | $(KVPF_BUILD)/10_eco_repair.odb $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/10_eco_repair.odb flow/views.tcl flow/flow_constraints.tcl flow/clock_tree.tcl flow/route.tcl flow/eco_route.tcl constraints/kvpf_func.sdc,$(ECO_SETTINGS))

$(KVPF_BUILD)/10_eco.odb: $(STAMPS)/eco_route.hash
	$(call run_stage,eco_route)

# Threshold-voltage swaps, which keep every wire
$(STAMPS)/eco_vt.hash: FORCE | $(KVPF_BUILD)/10_eco.odb $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/10_eco.odb $(KVPF_BUILD)/reports/eco_after.spef flow/views.tcl flow/flow_constraints.tcl flow/clock_tree.tcl flow/eco_vt.tcl constraints/kvpf_func.sdc,$(VT_SETTINGS))

$(KVPF_BUILD)/11_eco_vt.odb: $(STAMPS)/eco_vt.hash
	$(call run_stage,eco_vt)

# Final database, DEF and netlist, from the repaired and routed one
FINAL_SOURCE ?= 11_eco_vt.odb
$(STAMPS)/finish.hash: FORCE | $(KVPF_BUILD)/$(FINAL_SOURCE) $(KVPF_BUILD)/orfs_vars.tcl
	$(call hash_stamp,$(KVPF_BUILD)/$(FINAL_SOURCE) flow/views.tcl flow/finish.tcl,$(FINAL_SOURCE))

$(KVPF_BUILD)/final/kvpf.odb: $(STAMPS)/finish.hash
	$(call run_stage,finish)

# Run-time copies of the macro views without power groups, for sign-off
MACRO_VIEWS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(KVPF_BUILD)/macros/$(macro).lib)
macro_views: $(MACRO_VIEWS)

$(MACRO_VIEWS) &: scripts/macro_views.py
	python3 scripts/macro_views.py --out $(KVPF_BUILD)/macros \
	  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Small picture of the layout, cells coloured by unit: the placed design,
# or any other database named by LAYOUT_DB (such as the final one)
LAYOUT_DB ?= $(KVPF_BUILD)/5_place_repair.odb
layout_image: $(KVPF_BUILD)/kvpf_layout.png

$(KVPF_BUILD)/kvpf_layout.png: $(LAYOUT_DB) flow/layout_image.py FORCE
	openroad -python -exit flow/layout_image.py $(LAYOUT_DB) $@

# Floorplan and scan targets on the placed design
check_floorplan: $(KVPF_BUILD)/4_place.odb
	openroad -python -exit scripts/check_floorplan.py $(KVPF_BUILD)/4_place.odb

flow_clean:
	rm -rf $(KVPF_BUILD) $(ORFS_WORK)
