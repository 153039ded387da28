# Scan shift simulation

SCAN_ODB ?= $(BUILD)/kvpf/final/kvpf.odb

.PHONY: scan_shift_sim scan_shift_self_test

scan_shift_sim:
	scripts/scan_shift_sim.sh $(SCAN_ODB)

# Expect the check to fail on a cut chain and on a missing scan enable
scan_shift_self_test:
	scripts/scan_shift_sim.sh --self-test $(SCAN_ODB)
