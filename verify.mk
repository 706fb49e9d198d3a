# testbench, four-state check, unit benches and the bench part of sign-off

BENCH_DIR := $(WORK)/bench
BENCH_TESTS := workload line_rate pacing races capacity calendar resets registers stall_wrap merge boundaries
MODELS := models/pacer_macro_fault_pkg.sv models/fakeram_256x64.v models/fakeram_256x128.v models/fakeregfile_128x64.v
BENCH_SOURCES := $(RTL) $(MODELS) tb/pacer_model.sv tb/pacer_tb.sv
CLOCK_NS := 0.952

.PHONY: bench xcheck units signoff-bench

$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_DIR)/obj/Vpacer_tb: $(BENCH_DIR)/files.f $(BENCH_SOURCES)
	verilator --binary --timing -j 8 -Wno-fatal --top-module pacer_tb \
	  -Mdir $(BENCH_DIR)/obj -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# every run must end in BENCH PASS, ahead of the simulator's own report
bench: $(BENCH_DIR)/obj/Vpacer_tb
	@failed=0; for test in $(BENCH_TESTS); do \
	  $(BENCH_DIR)/obj/Vpacer_tb +test=$$test +period_ns=$(CLOCK_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  if grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
	    echo "$$test: pass"; else echo "$$test: FAIL"; failed=1; fi; \
	done; grep -h '^FIGURE' $(BENCH_DIR)/workload.log; exit $$failed

# four-state runs in which no control output may be unknown after reset
xcheck: $(BENCH_DIR)/files.f
	@failed=0; for test in resets registers; do \
	  $(SIMULATE) -f $(BENCH_DIR)/files.f --top pacer_tb +test=$$test +period_ns=$(CLOCK_NS) > $(BENCH_DIR)/xcheck_$$test.log 2>&1 \
	    && tail -1 $(BENCH_DIR)/xcheck_$$test.log | grep -qx 'BENCH PASS' \
	    && echo "$$test: no unknown control output" || { echo "$$test: FAIL"; failed=1; }; \
	done; exit $$failed

# unit benches of the reciprocal unit, the pending-gap file and the march
units:
	@mkdir -p $(WORK)/units
	@failed=0; \
	for unit in recip gap_file; do \
	  $(SIMULATE) rtl/pacer_pkg.sv rtl/pacer_$$unit.sv tests/units/pacer_$${unit}_tb.sv --top pacer_$${unit}_tb > $(WORK)/units/$$unit.log 2>&1 \
	    && echo "$$unit: pass" || { echo "$$unit: FAIL"; failed=1; }; \
	done; \
	$(SIMULATE) rtl/pacer_pkg.sv $(MODELS) rtl/pacer_sram_256x64.sv rtl/pacer_sram_256x128.sv rtl/pacer_regfile_128x64.sv \
	  rtl/pacer_march.sv tests/units/pacer_march_tb.sv --top pacer_march_tb > $(WORK)/units/march.log 2>&1 \
	  && echo "march: pass" || { echo "march: FAIL"; failed=1; }; \
	gcc -O2 -o $(WORK)/units/recip_check tests/units/pacer_recip_check.c -lm && $(WORK)/units/recip_check | tail -1 || failed=1; \
	exit $$failed

# the parts of sign-off that need only the sources
signoff-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(WORK)/signoff_bench

# continuous integration: the source checks, then the flow to detailed routing
.PHONY: ci
ci:
	$(MAKE) --no-print-directory signoff-bench
	$(MAKE) --no-print-directory ci-flow
