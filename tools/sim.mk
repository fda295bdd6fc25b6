# testbench of usw_top in Verilator, and in the simulator for four-state runs

BENCH_DIR ?= build/bench
BENCH_SEED ?= 1
BENCH_RUNS := workload latency lengths registers errors review resets resets_sweep protocol replays full_buffers control_beats
BENCH_RTL := rtl/usw_pkg.sv $(filter-out rtl/usw_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/macros/*.sv))
BENCH_SOURCES := model/usw_ref.sv tb/usw_tb_pkg.sv tb/usw_tb.sv
BENCH_INCLUDES := tb/usw_tb_cases.svh

# sign-off brings its own models of kit cells, so these stay out of the bench's file list
BENCH_CELLS := tb/usw_tb_cells.sv
# --assert runs the RTL's own assertions, which are otherwise compiled out
BENCH_FLAGS := --binary --timing -j 4 --top-module tb -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--timescale 1ns/1ps -O3 --assert

.PHONY: bench bench-poppy bench-lint

$(BENCH_DIR)/obj/Vtb: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-%: $(BENCH_DIR)/obj/Vtb
	@mkdir -p $(BENCH_DIR)/runs
	@start=$$(date +%s.%N); \
	$(BENCH_DIR)/obj/Vtb +test=$* +seed=$(BENCH_SEED) +period_ns=0.851 +verilator+quiet > $(BENCH_DIR)/runs/$*.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	printf '%-14s %6.2f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$(tail -1 $(BENCH_DIR)/runs/$*.log)"; \
	tail -1 $(BENCH_DIR)/runs/$*.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/runs/$*.log

bench: $(BENCH_DIR)/obj/Vtb
	@failed=0; for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=1; done; exit $$failed

bench-lint:
	verilator --lint-only -Wall --top-module tb -Wno-TIMESCALEMOD --timing $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES)

# four-state run in the simulator
bench-poppy:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/files.f
	poppy sim -f $(BENCH_DIR)/files.f --top tb --seed $(BENCH_SEED) +test=registers +seed=$(BENCH_SEED) +period_ns=0.851
