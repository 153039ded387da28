# KVPF build

BUILD ?= build
export BUILD

.PHONY: all ci test bench mutants coverage rtl_equiv early signoff clean

all: place

include tb/sim.mk
include flow/flow.mk
include flow/handoff.mk
include tests/xsim/xsim.mk
include tests/scan/scan.mk
include tests/formal/formal.mk
include scripts/targets.mk

# Model tests
test:
	python3 -m pytest -q tests

# Sign-off groups that need only the sources
bench:
	signoff run signoff/kvpf.toml --only lock,design,bench

mutants:
	signoff run signoff/kvpf.toml --only mutants

coverage:
	signoff run signoff/kvpf.toml --only coverage

# RTL against an earlier revision, module by module (GOLD_REV, default HEAD)
rtl_equiv:
	scripts/rtl_equiv.sh

# Constraints and taps on the placed database
early: $(BUILD)/kvpf/4_place.odb macro_views
	signoff run signoff/kvpf.toml --early $(BUILD)/kvpf/4_place.odb

# What CI runs on every landing
ci: test
	signoff run signoff/kvpf.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_bench
	$(MAKE) place
	$(MAKE) check_floorplan
	$(MAKE) early

# The whole sign-off on the final layout, then the project's own checks of
# the targets that signoff does not judge. Every step runs; any failure
# fails the target.
signoff: gds views macro_views
	status=0; \
	signoff run signoff/kvpf.toml --out $(BUILD)/signoff/full || status=1; \
	for target in clock_targets power_targets scan_shift_sim xprop check_views; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/kvpf $(BUILD)/tb
