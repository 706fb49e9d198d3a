# the block's own measurements beside sign-off

CHECKS := $(WORK)/checks
CHECK_DEF ?= $(BUILD)/final.def
CHECK_CHAINS ?= $(BUILD)/reports/scan_chains.txt
OPENROAD := openroad -no_init -no_splash -exit
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SDC_func := constraints/func_case.sdc constraints/func.sdc
SDC_shift := constraints/shift.sdc

MACRO_MODELS := models/pacer_macro_fault_pkg.sv $(filter-out models/pacer_macro_fault_pkg.sv,$(sort $(wildcard models/*.v models/*.sv)))
CELL_MODELS := $(sort $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
BENCH := tb/pacer_model.sv tb/pacer_tb.sv

.PHONY: checks checks-bad check-clock-tree check-vt-mix check-ir-drop check-scan-shift \
  check-bad-clock-tree check-bad-vt-mix check-bad-ir-drop check-bad-scan-shift check-bad-scan-capture bist \
  check-bad-scan-count check-bad-bist ir-map check-bad-ir-map

checks: check-clock-tree check-vt-mix check-ir-drop check-scan-shift bist hold-census

checks-bad: check-bad-clock-tree check-bad-vt-mix check-bad-ir-drop check-bad-scan-shift check-bad-scan-capture check-bad-scan-count \
  check-bad-bist check-bad-activity check-bad-ir-map check-bad-hold-census

# a check writes its log, which is shown without the tool's banner and notes
define run_check
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; \
	  grep -v -e '^\[INFO' -e '^\[WARNING STA-1212' -e '^OpenROAD ' -e '^Features included' \
	    -e '^This program is licensed' -e '^Components of this program' $(1); \
	  exit $$status
endef

# a bad input that the check must reject with a verdict of its own, so that a
# check that cannot run does not count as a rejection
define expect_failure
	@mkdir -p $(CHECKS)/bad
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) > $(CHECKS)/bad/$(1).out 2>&1; then \
	  cat $(CHECKS)/bad/$(1).out; echo "$(1) passed a bad input"; exit 1; \
	elif grep -q FAIL $(CHECKS)/bad/$(1).out; then \
	  cat $(CHECKS)/bad/$(1).out; echo "$(1) rejected the bad input as it should"; \
	else \
	  cat $(CHECKS)/bad/$(1).out; echo "$(1) stopped without judging the bad input"; exit 1; \
	fi
endef

# clock tree, at each corner in each mode
CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,check-clock-tree-$(mode)-$(corner)))

check-clock-tree:
	@failed=0; for run in $(CLOCK_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || failed=1; \
	done; exit $$failed

define clock_tree_run
.PHONY: check-clock-tree-$(1)-$(2)
check-clock-tree-$(1)-$(2): $$(MACRO_LEFS)
	$$(call run_check,$$(CHECKS)/clock_tree_$(1)_$(2).log,CHECK_DEF=$$(CHECK_DEF) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC="$$(SDC_$(1))" $$(OPENROAD) checks/clock_tree.tcl)
endef
$(foreach mode,func shift,$(foreach corner,slow typical fast,$(eval $(call clock_tree_run,$(mode),$(corner)))))

check-bad-clock-tree:
	$(call expect_failure,check-clock-tree-func-slow,CHECK_DEF=tests/cases/clock_tree_bad.def SDC_func=tests/cases/clock_tree_bad.sdc CHECKS=$(CHECKS)/bad)

# threshold voltage mix
check-vt-mix:
	@python3 checks/vt_mix.py $(CHECK_DEF)

check-bad-vt-mix:
	$(call expect_failure,check-vt-mix,CHECK_DEF=tests/cases/vt_mix_bad.def)

# every step below is rerun each time, since CHECK_DEF may name an older layout

# gate-level netlist of the layout, with the chains traced in it
.PHONY: $(CHECKS)/netlist/pacer.v
$(CHECKS)/netlist/pacer.v: $(MACRO_LEFS)
	$(call run_check,$(CHECKS)/netlist/netlist.log,CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@ $(OPENROAD) checks/netlist.tcl)

# the kit models only RVT cells, so the other flavours are renamed copies
# without the shared primitives
$(CHECKS)/cells/cells_%.v:
	@mkdir -p $(@D)
	@echo "cell models for the $* flavour: $@"
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^primitive/,/^endprimitive/d' \
	  $(sort $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) > $@

.PHONY: gate-simulation
gate-simulation:
	@test -n "$(filter-out +nospecify,$(GATE_SIMULATION))" || { echo "GATE_SIMULATION names no simulator"; exit 1; }

# scan shift through every chain, with every scan flop checked to take SI
# the check taps each flop by its name in a flat netlist, so a hand-made case
# with generate loops is flattened first
SCAN_BENCH := tests/scan/scan_flop_check.sv tests/scan/scan_shift_tb.sv
YOSYS := yosys -q

# every scan flop of the netlist, spares included, must be on one of the
# chains, and the chains balanced within one flop
SCAN_CHAINS := $(shell sed -n 's/^set scan_chains //p' flow/settings.tcl)

define scan_count
	@awk -v chains=$(SCAN_CHAINS) ' \
	  FNR == NR { if ($$1 ~ /^SDF/) flops++; next } \
	  $$1 == "chain" { count++; sum += $$3; \
	    if (count == 1 || $$3 > longest) longest = $$3; if (count == 1 || $$3 < shortest) shortest = $$3 } \
	  END { ok = chains > 0 && count == chains && sum == flops && longest - shortest <= 1; \
	    printf "scan chains: %s, %d chains against %d, %d to %d flops, %d of the %d scan flops of the netlist\n", \
	      ok ? "ok" : "FAIL", count, chains, shortest, longest, sum, flops; exit !ok }' $(1) $(2)
endef

check-scan-shift: gate-simulation $(CHECKS)/netlist/pacer.v $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	@test -r $(CHECK_CHAINS) || { echo "cannot read $(CHECK_CHAINS)"; exit 1; }
	$(call scan_count,$(CHECKS)/netlist/pacer.v,$(CHECK_CHAINS))
	@tclsh checks/scan_flops.tcl $(CHECKS)/netlist/pacer.v $(CHECKS)/netlist/scan_flops.sv
	$(call run_check,$(CHECKS)/scan_shift.log,$(GATE_SIMULATION) --top-module scan_shift_tb \
	  $(MACRO_MODELS) $(CELL_MODELS) $(CHECKS)/netlist/pacer.v $(CHECKS)/netlist/scan_flops.sv $(SCAN_BENCH) \
	  $$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $(CHECK_CHAINS)) \
	  $$(cat $(CHECKS)/netlist/pacer.inverters))

check-bad-scan-shift: gate-simulation $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	$(call expect_failure,check-bad-scan-shift-run)

.PHONY: check-bad-scan-shift-run
check-bad-scan-shift-run:
	@mkdir -p $(CHECKS)/bad
	@$(YOSYS) -p 'read_verilog -sv tests/cases/scan_shift_bad.v; hierarchy -top pacer; proc; flatten; opt_clean' \
	  -p 'write_verilog -noattr $(CHECKS)/bad/scan_shift_bad.v'
	@tclsh checks/scan_flops.tcl $(CHECKS)/bad/scan_shift_bad.v $(CHECKS)/bad/scan_shift_flops.sv
	$(call run_check,$(CHECKS)/bad/scan_shift.log,$(GATE_SIMULATION) --top-module scan_shift_tb \
	  $(MACRO_MODELS) $(CELL_MODELS) $(CHECKS)/bad/scan_shift_bad.v $(CHECKS)/bad/scan_shift_flops.sv $(SCAN_BENCH) \
	  $$(cat tests/cases/scan_shift_bad.args))

# a spare flop left off the chains of a small netlist
check-bad-scan-count:
	$(call expect_failure,check-bad-scan-count-run)

.PHONY: check-bad-scan-count-run
check-bad-scan-count-run:
	$(call scan_count,tests/cases/scan_count_bad.v,tests/cases/scan_count_bad.chains)

# the case shifts its data intact, so only the check at the flops can fail,
# and its verdict line is required to tell that failure from any other
check-bad-scan-capture: gate-simulation $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	$(call expect_failure,check-bad-scan-capture-run)
	@grep -q 'scan capture: FAIL' $(CHECKS)/bad/check-bad-scan-capture-run.out \
	  || { echo "check-bad-scan-capture-run failed without the verdict of the check at the flops"; exit 1; }

.PHONY: check-bad-scan-capture-run
check-bad-scan-capture-run:
	@mkdir -p $(CHECKS)/bad
	@tclsh checks/scan_flops.tcl tests/cases/scan_capture_bad.v $(CHECKS)/bad/scan_capture_flops.sv
	$(call run_check,$(CHECKS)/bad/scan_capture.log,$(GATE_SIMULATION) --top-module scan_shift_tb \
	  $(MACRO_MODELS) $(CELL_MODELS) tests/cases/scan_capture_bad.v $(CHECKS)/bad/scan_capture_flops.sv $(SCAN_BENCH) \
	  $$(cat tests/cases/scan_capture_bad.args))

# static IR drop at the power virus
# the workload runs once on the netlist to pass and to find its steady
# window, then again with the netlist's nets dumped over that whole window,
# the one that sign-off's power analysis takes
IR := $(CHECKS)/ir
CHECK_ACTIVITY ?= $(IR)/activity.txt
IR_RUN = CHECK_DEF=$(CHECK_DEF) CHECK_ACTIVITY=$(CHECK_ACTIVITY) CHECK_SDC="$(SDC_func)" CHECK_OUT=$(IR) $(OPENROAD) checks/ir_drop.tcl

check-ir-drop: $(IR)/activity.txt $(MACRO_LEFS)
	$(call run_check,$(IR)/ir_drop.log,$(IR_RUN))

.PHONY: $(IR)/activity.txt
$(IR)/activity.txt: gate-simulation $(CHECKS)/netlist/pacer.v $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	@mkdir -p $(IR)
	$(call run_check,$(IR)/workload.log,$(GATE_SIMULATION) --top-module pacer_tb \
	  $(MACRO_MODELS) $(CELL_MODELS) $(CHECKS)/netlist/pacer.v $(BENCH) +test=workload)
	@grep -q '^BENCH PASS' $(IR)/workload.log || { echo "the workload failed on the netlist"; exit 1; }
	@start=$$(sed -n 's/^FIGURE window_start_ns \([0-9]*\)/\1/p' $(IR)/workload.log); \
	  end=$$(sed -n 's/^FIGURE window_end_ns \([0-9]*\)/\1/p' $(IR)/workload.log); \
	  test -n "$$start" -a -n "$$end" || { echo "no steady window in $(IR)/workload.log"; exit 1; }; \
	  echo "dumping the steady window of the workload, $$start to $$end ns"; \
	  $(GATE_SIMULATION) --top-module workload_dump $(MACRO_MODELS) $(CELL_MODELS) $(CHECKS)/netlist/pacer.v \
	    $(BENCH) tests/power/workload_dump.sv +test=workload +dump=$(IR)/workload.vcd \
	    +dump_from_ns=$$start +dump_ns=$$((end - start)) > $(IR)/dump.log 2>&1 \
	    || { tail -20 $(IR)/dump.log; exit 1; }
	@python3 checks/ir_activity.py $(IR)/workload.vcd workload_dump/bench/dut $@ $(IR)/activity.durations
	@rm -f $(IR)/workload.vcd

check-bad-ir-drop:
	$(call run_check,$(CHECKS)/bad/ir_drop_case.log,CHECK_OUT=$(CHECKS)/bad/ir $(OPENROAD) tests/cases/ir_drop_bad.tcl)
	$(call expect_failure,check-ir-drop-run,CHECK_DEF=$(CHECKS)/bad/ir/ir_drop_bad.def \
	  CHECK_ACTIVITY=$(CHECKS)/bad/ir/ir_drop_bad.activity SDC_func=tests/cases/ir_drop_bad.sdc IR=$(CHECKS)/bad/ir)

.PHONY: check-ir-drop-run
check-ir-drop-run: $(MACRO_LEFS)
	$(call run_check,$(IR)/ir_drop.log,$(IR_RUN))

# maps of the drop per rail and the worst tiles, from the node voltages in
# IR_VOLTAGES: the check's own by default, or sign-off's ir folder; maps
# compare only at one IR_MAP_SCALE, the top of the colour scale in mV
IR_VOLTAGES ?= $(IR)
IR_MAP ?= $(IR)/map
IR_SUPPLY ?= 0.7
IR_MAP_SCALE ?= 0

ir-map:
	@mkdir -p $(IR_MAP)
	@for rail in VDD VSS; do \
	  python3 checks/ir_map.py $(IR_VOLTAGES)/$$rail.voltage.csv --rail $$rail --supply $(IR_SUPPLY) --scale $(IR_MAP_SCALE) \
	    --def $(CHECK_DEF) --lef-dir $(PLATFORM_DIR)/lef --picture $(IR_MAP)/ir_$$rail.png \
	    --report $(IR_MAP)/worst_$$rail.txt || exit 1; \
	done

# the case lacks the node of a bucket-table macro
check-bad-ir-map:
	$(call expect_failure,ir-map,IR_VOLTAGES=tests/cases/ir_map_bad IR_MAP=$(CHECKS)/bad/ir_map \
	  CHECK_DEF=tests/cases/ir_map_bad/layout.def)

# march test of every SRAM through the register port, on the final netlist
# the netlist keeps its fill, tap and decap cells, which get empty models
BIST := $(WORK)/bist
BIST_NETLIST ?= $(HANDOFF_FROM)/final.v
BIST_ARGS ?=
PHYSICAL_MODELS := $(CHECKS)/cells/physical.v

$(PHYSICAL_MODELS): $(STDCELL_MODELS)/empty.v
	@mkdir -p $(@D)
	@{ cat $<; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/' $<; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/' $<; } > $@

bist: $(if $(filter $(BUILD)/final.v,$(BIST_NETLIST)),$(BUILD)/13_final.odb)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bist-run; status=$$?; \
	  echo "march test of $(BIST_NETLIST) took $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: bist-run
bist-run: gate-simulation $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v $(PHYSICAL_MODELS)
	@test -r $(BIST_NETLIST) || { echo "cannot read $(BIST_NETLIST)"; exit 1; }
	$(call run_check,$(BIST)/bist.log,$(GATE_SIMULATION) --top-module bist_tb \
	  $(MACRO_MODELS) $(CELL_MODELS) $(PHYSICAL_MODELS) $(BIST_NETLIST) tests/bist/bist_tb.sv $(BIST_ARGS))
	@grep -q '^march test: pass' $(BIST)/bist.log || { echo "march test: FAIL, the run did not finish"; exit 1; }

# a run that expects the stuck cell in another macro than the one that has it
check-bad-bist: $(if $(filter $(BUILD)/final.v,$(BIST_NETLIST)),$(BUILD)/13_final.odb)
	$(call expect_failure,bist-run,BIST_ARGS="$$(cat tests/cases/bist_bad.args)" BIST=$(BIST)/bad)

# hold buffers of the layout by the pin that each protects
# no buffer may serve a D pin that only scan shift times or a synchronizer
# input, none may hang on the reset synchronizer's output but for its scan
# link, and the count must stay within release 1.5's plan; sign-off's power
# per instance is added where CENSUS_POWER names it
CENSUS := $(CHECKS)/census
CENSUS_SPEF ?= $(BUILD)/final.spef
CENSUS_STAGES := cts=$(BUILD)/10_cts.def global_route=$(BUILD)/11_global_route.def \
  shift=$(BUILD)/11_shift_hold.def routed=$(BUILD)/12_eco.def \
  shift_eco=$(BUILD)/12_shift_eco.def fast_hold=$(BUILD)/12_fast_hold.def
CENSUS_POWER ?=
CENSUS_LIMITS := --most 2505 --forbid shift_only --forbid synchronizer --forbid-source '^u_reset_sync\.'

.PHONY: hold-census check-bad-hold-census
hold-census: $(MACRO_LEFS)
	@mkdir -p $(CENSUS)
	@for mode in func shift; do \
	  CENSUS_DEF=$(CHECK_DEF) CENSUS_MODE=$$mode CENSUS_SPEF_SS=$(CENSUS_SPEF) CENSUS_SPEF_FF=$(CENSUS_SPEF) \
	    CENSUS_OUT=$(CENSUS)/$$mode.tsv $(OPENROAD) -threads 4 checks/hold_census.tcl > $(CENSUS)/$$mode.log 2>&1 \
	    || { tail -5 $(CENSUS)/$$mode.log; exit 1; }; \
	done
	python3 checks/hold_census.py $(CENSUS)/func.tsv $(CENSUS)/shift.tsv $(addprefix --stage ,$(CENSUS_STAGES)) \
	  $(if $(CENSUS_POWER),--power $(CENSUS_POWER)) --list $(CENSUS)/buffers.tsv $(CENSUS_LIMITS) | tee $(CENSUS)/census.txt

# hold need of the synthesized netlist at FF, before any layout: the ends
# below the margin with ideal clocks and no wires, and the buffers that
# their deficits take
.PHONY: hold-need
hold-need: $(NETLIST) $(MACRO_LEFS)
	@mkdir -p $(CENSUS)
	@for mode in func shift; do \
	  NEED_NETLIST=$(NETLIST) NEED_MODE=$$mode NEED_OUT=$(CENSUS)/need_$$mode.tsv $(OPENROAD) -threads 4 checks/hold_need.tcl \
	    > $(CENSUS)/need_$$mode.log 2>&1 || { tail -5 $(CENSUS)/need_$$mode.log; exit 1; }; \
	  grep -h '^hold_need:' $(CENSUS)/need_$$mode.log || exit 1; \
	done

# each case breaks one rule: a buffer at a register port D pin that only the
# shift constraints time, and one on the reset synchronizer's output ahead
# of a function D pin
check-bad-hold-census:
	@mkdir -p $(CHECKS)
	@for case in bad reset; do \
	  if python3 checks/hold_census.py tests/cases/hold_census_$${case}_func.tsv tests/cases/hold_census_$${case}_shift.tsv \
	    $(CENSUS_LIMITS) > $(CHECKS)/hold_census_$$case.out 2>&1; then \
	    cat $(CHECKS)/hold_census_$$case.out; echo "the census passed tests/cases/hold_census_$${case}_*.tsv"; exit 1; \
	  elif grep -q '^FAIL' $(CHECKS)/hold_census_$$case.out; then \
	    grep '^FAIL' $(CHECKS)/hold_census_$$case.out; echo "the census rejected tests/cases/hold_census_$${case}_*.tsv as it should"; \
	  else \
	    cat $(CHECKS)/hold_census_$$case.out; echo "the census stopped without judging tests/cases/hold_census_$${case}_*.tsv"; exit 1; \
	  fi; \
	done

# worst slack of the hand-off views in the open timer, as an integrator reads
# them: one session for each mode and corner, with the kit's Liberty of that
# corner, the netlist, the corner's SPEF and the mode's constraints
# HANDOFF_SIGNOFF may name a sign-off run folder of the same layout, whose
# worst slacks are then set beside
HANDOFF_TIMING ?= $(CHECKS)/handoff_timing
HANDOFF_TIMING_JOBS ?= 3
HANDOFF_TIMING_SDC ?=
HANDOFF_TIMING_SPEF ?=
HANDOFF_SIGNOFF ?=
TIMER := sta -no_init -no_splash -threads 1 -exit
HANDOFF_TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,handoff-timing-$(mode)-$(corner)))

.PHONY: handoff-timing check-bad-handoff-timing $(HANDOFF_TIMING_RUNS)

handoff-timing: $(HANDOFF)
	@mkdir -p $(HANDOFF_TIMING)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(HANDOFF_TIMING_JOBS) $(HANDOFF_TIMING_RUNS); \
	  runs=$$?; \
	  python3 checks/handoff_table.py $(HANDOFF_TIMING) $(if $(HANDOFF_SIGNOFF),--signoff $(HANDOFF_SIGNOFF)) \
	    > $(HANDOFF_TIMING)/table.txt; table=$$?; \
	  cat $(HANDOFF_TIMING)/table.txt; exit $$(( runs || table ))

# the fill and decap cells have no timing view and come out as black boxes
define handoff_timing_run
handoff-timing-$(1)-$(2):
	@mkdir -p $$(HANDOFF_TIMING)
	@rm -f $$(HANDOFF_TIMING)/$(1)_$(2).tsv
	@TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_NETLIST=$$(HANDOFF)/$$(DESIGN).v \
	  TIMING_SPEF=$$(or $$(HANDOFF_TIMING_SPEF),$$(HANDOFF)/$$(DESIGN)_$(2).spef) \
	  TIMING_SDC=$$(or $$(HANDOFF_TIMING_SDC),$$(HANDOFF)/$$(DESIGN)_$(1)_$(2).sdc) \
	  TIMING_OUT=$$(HANDOFF_TIMING)/$(1)_$(2).tsv $$(TIMER) checks/handoff_timing.tcl \
	  > $$(HANDOFF_TIMING)/$(1)_$(2).log 2>&1; status=$$$$?; \
	  grep -v -e '^Warning 1212' -e '^Warning 198' $$(HANDOFF_TIMING)/$(1)_$(2).log; exit $$$$status
endef
$(foreach mode,func shift,$(foreach corner,slow typical fast,$(eval $(call handoff_timing_run,$(mode),$(corner)))))

# the case constrains the register port alone, so the core clock's registers
# are unclocked; a copy of the fast SPEF cut after half its nets leaves the
# rest unannotated
check-bad-handoff-timing: $(HANDOFF)
	$(call expect_failure,handoff-timing-func-fast,HANDOFF_TIMING_SDC=tests/cases/handoff_timing_bad.sdc \
	  HANDOFF_TIMING=$(CHECKS)/bad/handoff_timing_sdc)
	@grep -q 'FAIL, the constraints leave' $(CHECKS)/bad/handoff-timing-func-fast.out \
	  || { echo "handoff-timing-func-fast failed without the verdict on the constraints"; exit 1; }
	@mkdir -p $(CHECKS)/bad
	@awk -v half=$$(( $$(wc -l < $(HANDOFF)/$(DESIGN)_fast.spef) / 2 )) 'NR > half && /^\*D_NET/ { exit } { print }' \
	  $(HANDOFF)/$(DESIGN)_fast.spef > $(CHECKS)/bad/truncated.spef
	$(call expect_failure,handoff-timing-func-fast,HANDOFF_TIMING_SPEF=$(CHECKS)/bad/truncated.spef \
	  HANDOFF_TIMING=$(CHECKS)/bad/handoff_timing_spef)
	@grep -q 'without parasitics' $(CHECKS)/bad/handoff-timing-func-fast.out \
	  || { echo "handoff-timing-func-fast failed without the verdict on the parasitics"; exit 1; }
	@rm -f $(CHECKS)/bad/truncated.spef
