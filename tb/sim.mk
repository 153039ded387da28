# Testbench build and runs with Verilator

TB_DIR := $(BUILD)/tb
TB_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_MODELS := tb/models/icg_cells.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
TB_FILES := tb/kvpf_macro_probe.sv $(TB_RTL) $(TB_MODELS) tb/kvpf_tb.sv
TB_TESTS ?= workload idle half reset_core reset_apb reset_sweep credits apb bist dedup fence order
TB_PERIOD_NS ?= 1.0
TB_JOBS ?= 3

.PHONY: cases tb-build tb-run drain

# Regenerate the bench's cases from the reference model
cases:
	cd model && python3 gen_cases.py

tb-build: $(TB_DIR)/obj/Vkvpf_tb

# Build as the sign-off command does: four output groups, and the largest
# evaluation file compiled without optimization. At -O1 that one file of
# about 18 MB takes some 30 minutes, and the bench then runs about as fast.
$(TB_DIR)/obj/Vkvpf_tb: $(TB_FILES) $(wildcard rtl/*.sv)
	@mkdir -p $(TB_DIR)
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -y rtl --top-module kvpf_tb \
	  --Mdir $(TB_DIR)/obj -o Vkvpf_tb $(TB_FILES) > $(TB_DIR)/build.log 2>&1 || (tail -30 $(TB_DIR)/build.log; exit 1)
	@largest=$$(ls -S $(TB_DIR)/obj/*.cpp | head -1 | xargs basename | sed 's/\.cpp$$//'); \
	  sed -i "/^  $$largest \\\\$$/d" $(TB_DIR)/obj/Vkvpf_tb_classes.mk; \
	  echo "VM_CLASSES_SLOW += $$largest" >> $(TB_DIR)/obj/Vkvpf_tb_classes.mk
	$(MAKE) -s -C $(TB_DIR)/obj -f Vkvpf_tb.mk -j $(TB_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(TB_DIR)/build.log 2>&1 \
	  || (tail -30 $(TB_DIR)/build.log; exit 1)

# Run every test from the project root, as signoff does, and report each verdict
tb-run: tb-build
	@printf '%s\n' $(TB_TESTS) | xargs -P $(TB_JOBS) -I{} sh -c \
	  'start=$$(date +%s.%N); $(TB_DIR)/obj/Vkvpf_tb +test={} +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/{}.log 2>&1; \
	   echo "{}: $$(grep "^BENCH" $(TB_DIR)/{}.log | tail -1) ($$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5) s)"'
	@! grep -L "^BENCH PASS" $(TB_TESTS:%=$(TB_DIR)/%.log) | grep -q .

# Drain bound on isolated steps beyond the plan's sharing condition, outside the sign-off runs
drain: tb-build
	$(TB_DIR)/obj/Vkvpf_tb +test=drain +period_ns=$(TB_PERIOD_NS) | tee $(TB_DIR)/drain.log
	@grep "^BENCH" $(TB_DIR)/drain.log | tail -1 | grep -q "^BENCH PASS"
