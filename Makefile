# KVPF build

BUILD ?= build
export BUILD

.PHONY: all test bench mutants coverage signoff-early signoff floorplan-check clean

all: place

include tb/sim.mk
include flow/flow.mk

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

clean:
	rm -rf $(BUILD)/kvpf $(BUILD)/tb
