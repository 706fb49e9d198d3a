# testbench, four-state check, unit benches and the bench part of sign-off

BENCH_DIR := $(WORK)/bench
BENCH_TESTS := workload line_rate pacing races capacity calendar resets registers stall_wrap merge boundaries
MODELS := models/pacer_macro_fault_pkg.sv models/fakeram_256x64.v models/fakeram_256x128.v models/fakeregfile_128x64.v
BENCH_SOURCES := $(RTL) $(MODELS) tb/pacer_model.sv tb/pacer_tb.sv
CLOCK_NS := 0.952

.PHONY: bench xcheck units units-bad signoff-bench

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
# the simulator may print a summary of its warnings after the bench's verdict
xcheck: $(BENCH_DIR)/files.f
	@failed=0; for test in resets registers; do \
	  $(SIMULATE) -f $(BENCH_DIR)/files.f --top pacer_tb +test=$$test +period_ns=$(CLOCK_NS) > $(BENCH_DIR)/xcheck_$$test.log 2>&1 \
	    && grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_DIR)/xcheck_$$test.log | tail -1 | grep -qx 'BENCH PASS' \
	    && echo "$$test: no unknown control output" || { echo "$$test: FAIL"; failed=1; }; \
	done; exit $$failed

# unit benches of the reciprocal unit, the pending-gap file, the march, the
# scrub of a busy lane and the merge after a stall; a bench passes only when
# its run ends in BENCH PASS
bench_verdict = [ $$status -eq 0 ] && tail -1 $(WORK)/units/$(1).log | grep -qx 'BENCH PASS' && echo "$(1): pass" || { echo "$(1): FAIL"; failed=1; }

units:
	@mkdir -p $(WORK)/units
	@failed=0; \
	for unit in recip gap_file; do \
	  $(SIMULATE) rtl/pacer_pkg.sv rtl/pacer_$$unit.sv tests/units/pacer_$${unit}_tb.sv --top pacer_$${unit}_tb > $(WORK)/units/$$unit.log 2>&1; status=$$?; \
	  $(call bench_verdict,$$unit); \
	done; \
	$(SIMULATE) rtl/pacer_pkg.sv $(MODELS) rtl/pacer_sram_256x64.sv rtl/pacer_sram_256x128.sv rtl/pacer_regfile_128x64.sv \
	  rtl/pacer_march.sv tests/units/pacer_march_tb.sv --top pacer_march_tb > $(WORK)/units/march.log 2>&1; status=$$?; \
	$(call bench_verdict,march); \
	$(UNIT_SIMULATION) $(RTL) $(MODELS) tests/units/pacer_scrub_tb.sv --top pacer_scrub_tb > $(WORK)/units/scrub.log 2>&1; status=$$?; \
	$(call bench_verdict,scrub); \
	grep -h -e '^scrub spacing' -e '^longest time' -e '^oldest base' $(WORK)/units/scrub.log; \
	for unit in sweep walk; do \
	  $(UNIT_SIMULATION) $(RTL) $(MODELS) tests/units/pacer_$${unit}_tb.sv --top pacer_$${unit}_tb > $(WORK)/units/$$unit.log 2>&1; status=$$?; \
	  $(call bench_verdict,$$unit); \
	  grep -h -e "^$$unit:" $(WORK)/units/$$unit.log; \
	done; \
	$(UNIT_SIMULATION) $(MERGE_SOURCES) --top pacer_merge_stall_tb +order=tests/cases/merge_worst.order \
	  > $(WORK)/units/merge_stall.log 2>&1; status=$$?; \
	$(call bench_verdict,merge_stall); \
	gcc -O2 -o $(WORK)/units/recip_check tests/units/pacer_recip_check.c -lm \
	  && $(WORK)/units/recip_check > $(WORK)/units/recip_check.log 2>&1 || failed=1; \
	tail -1 $(WORK)/units/recip_check.log; \
	exit $$failed

# The scrub bench must reject a lane whose forced scrub comes 255 cycles late
# and one whose pointer never leaves the lower 256 connections. Each case is
# a patch of the lane applied to a copy, and a run that stops without the
# bench's verdict does not count as a rejection.
SCRUB_CASES := scrub_force_late scrub_pointer_short

units-bad:
	@mkdir -p $(WORK)/units
	@failed=0; \
	for case in $(SCRUB_CASES); do \
	  rm -f $(WORK)/units/$$case.sv $(WORK)/units/$$case.log; \
	  patch -s -o - rtl/pacer_lane.sv tests/cases/$$case.patch > $(WORK)/units/$$case.sv \
	    && $(UNIT_SIMULATION) $(filter-out rtl/pacer_lane.sv,$(RTL)) $(WORK)/units/$$case.sv $(MODELS) \
	      tests/units/pacer_scrub_tb.sv --top pacer_scrub_tb > $(WORK)/units/$$case.log 2>&1; \
	  if tail -1 $(WORK)/units/$$case.log 2>/dev/null | grep -q '^BENCH FAIL'; then \
	    echo "$$case: rejected as it should be"; grep -m 3 '^cycle' $(WORK)/units/$$case.log; \
	  else \
	    echo "$$case: not rejected"; failed=1; \
	  fi; \
	done; \
	rm -f $(WORK)/units/walk_every_base.sv $(WORK)/units/walk_every_base.log; \
	patch -s -o - rtl/pacer_lane.sv tests/cases/walk_every_base.patch > $(WORK)/units/walk_every_base.sv \
	  && $(UNIT_SIMULATION) $(filter-out rtl/pacer_lane.sv,$(RTL)) $(WORK)/units/walk_every_base.sv $(MODELS) \
	    tests/units/pacer_walk_tb.sv --top pacer_walk_tb > $(WORK)/units/walk_every_base.log 2>&1; \
	if tail -1 $(WORK)/units/walk_every_base.log 2>/dev/null | grep -q '^BENCH FAIL'; then \
	  echo "walk_every_base: rejected as it should be"; grep -m 3 '^cycle' $(WORK)/units/walk_every_base.log; \
	else \
	  echo "walk_every_base: not rejected"; failed=1; \
	fi; \
	exit $$failed

# The model follows every selection that an order of T can give after a long
# stall, at both phases of the issue cycles. The bound holds only while it
# finds no fewer than 256 descriptors in the first 150 cycles, its worst order
# equals the one in tests/cases, and the merge delivers exactly that count.
MERGE_SOURCES := rtl/pacer_pkg.sv rtl/pacer_merge.sv tests/units/pacer_merge_stall_tb.sv
MERGE_FEWEST := 256

.PHONY: merge-bound merge-bound-bad
merge-bound:
	@mkdir -p $(WORK)/units
	@failed=0; \
	python3 tests/units/merge_bound.py --order $(WORK)/units/merge_worst.order > $(WORK)/units/merge_bound.log 2>&1; status=$$?; \
	cat $(WORK)/units/merge_bound.log; \
	[ $$status -eq 0 ] && tail -1 $(WORK)/units/merge_bound.log | grep -qx 'fewest $(MERGE_FEWEST)' \
	  && echo "merge_bound: pass" || { echo "merge_bound: FAIL"; failed=1; }; \
	cmp -s $(WORK)/units/merge_worst.order tests/cases/merge_worst.order \
	  || { echo "merge_bound: tests/cases/merge_worst.order is not the model's worst order"; failed=1; }; \
	$(UNIT_SIMULATION) $(MERGE_SOURCES) --top pacer_merge_stall_tb +order=tests/cases/merge_worst.order \
	  > $(WORK)/units/merge_stall.log 2>&1; status=$$?; \
	grep -h '^merge after a stall' $(WORK)/units/merge_stall.log; \
	$(call bench_verdict,merge_stall); \
	exit $$failed

# the merge bench must reject the worst order when it claims 258 descriptors
merge-bound-bad:
	@mkdir -p $(WORK)/units
	@$(UNIT_SIMULATION) $(MERGE_SOURCES) --top pacer_merge_stall_tb +order=tests/cases/merge_worst_bad.order \
	  > $(WORK)/units/merge_stall_bad.log 2>&1; \
	grep -h '^merge after a stall' $(WORK)/units/merge_stall_bad.log; \
	if tail -1 $(WORK)/units/merge_stall_bad.log | grep -q '^BENCH FAIL'; then \
	  echo "merge_worst_bad: rejected as it should be"; \
	else \
	  echo "merge_worst_bad: not rejected"; exit 1; \
	fi

# Every mutant of the scrub's far-time compare in tests/cases must fail a
# run of the sign-off bench. The mutants are built into one copy of the
# sources and chosen by +mutant=, and the bad cases, two rewrites that no
# input can tell from the design, share that build and must survive.
MUTANT_DIR := $(BENCH_DIR)/compare_mutants
MUTANT_CASES := tests/cases/compare_mutants.toml
MUTANT_BAD_CASES := tests/cases/compare_mutants_bad.toml
MUTANT_JOBS ?= 5
compare_mutants = python3 tests/mutants/compare_mutants.py --work $(MUTANT_DIR) --period-ns $(CLOCK_NS) \
  --jobs $(MUTANT_JOBS) --cases $(1) --also $(2) $(BENCH_SOURCES)

.PHONY: compare-mutants compare-mutants-bad
compare-mutants:
	@$(call compare_mutants,$(MUTANT_CASES),$(MUTANT_BAD_CASES))

compare-mutants-bad:
	@mkdir -p $(MUTANT_DIR)
	@$(call compare_mutants,$(MUTANT_BAD_CASES),$(MUTANT_CASES)) > $(MUTANT_DIR).bad.log 2>&1; status=$$?; \
	cat $(MUTANT_DIR).bad.log; \
	if [ $$status -eq 1 ] && grep -q ' survived, ' $(MUTANT_DIR).bad.log; then \
	  echo "compare-mutants reported the survivors of $(MUTANT_BAD_CASES) as it should"; \
	else \
	  echo "compare-mutants did not report the survivors of $(MUTANT_BAD_CASES)"; exit 1; \
	fi

# Survivors 103 and 106 of sign-off's default draw change only the reset of
# lane 2's sweep. Each is proved by k-induction to give the release engine's
# outputs as the lane reads them, against the engine in rtl/. The mutants are
# patched from tests/cases, and a patch that no longer applies fails the
# target. A proof counts only when the prover ends in a successful proof by
# k-induction. A counterexample, an undecided induction, a time-out or a
# missing tool fails it.
PROOF := tests/formal/release_engine.sby
PROOF_DIR := $(WORK)/mutant_proofs
PROOF_BAD_DIR := $(WORK)/mutant_proofs_bad
engine_patch = patch -f -s -F 0 -r - -o - $(1) tests/cases/$(2).patch > $(3) \
  || { rm -f $(3); echo "tests/cases/$(2).patch does not apply to $(1)"; exit 1; }
proof_summary = grep -h -e 'summary: Elapsed clock time' -e 'summary: successful proof' -e 'summary:   failed assertion' \
  -e 'DONE (' $(1) | sed "s/^SBY [0-9:]* \[[^]]*\] \(summary: *\)\{0,1\}/$(2): /"

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	@rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	@$(call engine_patch,rtl/pacer_release_engine.sv,release_engine_mutant_103,$(PROOF_DIR)/pacer_release_engine_103.sv)
	@$(call engine_patch,rtl/pacer_release_engine.sv,release_engine_mutant_106,$(PROOF_DIR)/pacer_release_engine_106.sv)
	@failed=0; for task in mutant_103 mutant_106; do \
	  log=$(PROOF_DIR)/$$task.log; \
	  PROOF_DIR=$(PROOF_DIR) sby -f -d $(PROOF_DIR)/$$task $(PROOF) $$task > $$log 2>&1; status=$$?; \
	  $(call proof_summary,$$log,$$task); \
	  if [ $$status -eq 0 ] && grep -q 'summary: successful proof by k-induction' $$log && grep -q 'DONE (PASS, rc=0)' $$log; then \
	    echo "$$task: pass"; \
	  else \
	    echo "$$task: FAIL (exit $$status, see $$log)"; failed=1; \
	  fi; \
	done; exit $$failed

# The same proof must fail on mutant 103 with the settle wait of a new sweep
# removed from both copies, and on mutant 103 with the sweep position and the
# bucket-table address compared in every cycle. Only a counterexample at one
# of the compared outputs counts as a rejection.
mutant-proofs-bad:
	@rm -rf $(PROOF_BAD_DIR) && mkdir -p $(PROOF_BAD_DIR)
	@$(call engine_patch,rtl/pacer_release_engine.sv,release_engine_mutant_103,$(PROOF_BAD_DIR)/pacer_release_engine_103.sv)
	@$(call engine_patch,rtl/pacer_release_engine.sv,release_engine_settle_removed,$(PROOF_BAD_DIR)/pacer_release_engine_settle.sv)
	@$(call engine_patch,$(PROOF_BAD_DIR)/pacer_release_engine_103.sv,release_engine_settle_removed,$(PROOF_BAD_DIR)/pacer_release_engine_103_settle.sv)
	@failed=0; for task in settle_103 ungated_103; do \
	  log=$(PROOF_BAD_DIR)/$$task.log; \
	  PROOF_DIR=$(PROOF_BAD_DIR) sby -f -d $(PROOF_BAD_DIR)/$$task $(PROOF) $$task > $$log 2>&1; status=$$?; \
	  $(call proof_summary,$$log,$$task); \
	  if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $$log && grep -q 'returned FAIL for basecase' $$log \
	    && grep -q 'summary:   failed assertion release_engine_miter\.output_' $$log; then \
	    echo "$$task: rejected as it should be"; \
	  else \
	    echo "$$task: not rejected (exit $$status, see $$log)"; failed=1; \
	  fi; \
	done; exit $$failed

# the parts of sign-off that need only the sources
signoff-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(WORK)/signoff_bench

# continuous integration: the source checks, then the flow to detailed routing
.PHONY: ci
ci:
	$(MAKE) --no-print-directory signoff-bench
	$(MAKE) --no-print-directory units
	$(MAKE) --no-print-directory units-bad
	$(MAKE) --no-print-directory merge-bound
	$(MAKE) --no-print-directory merge-bound-bad
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory calendar-seed
	$(MAKE) --no-print-directory calendar-bad

# the calendar run at the simulator's seed 1, which must end in BENCH PASS
.PHONY: calendar-seed
calendar-seed: $(BENCH_DIR)/files.f
	@$(SIMULATE) -f $(BENCH_DIR)/files.f --top pacer_tb +test=calendar +period_ns=$(CLOCK_NS) --seed 1 \
	  > $(BENCH_DIR)/calendar_seed1.log 2>&1; \
	grep -h 'descriptors in the first 150 cycles' $(BENCH_DIR)/calendar_seed1.log; \
	grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_DIR)/calendar_seed1.log | tail -1 | grep -qx 'BENCH PASS'

# The calendar run must reject a merge that refuses a lane while two of its
# entries are still counted, one entry earlier than the real merge. Lanes
# then lose issue slots after the stall, and the port carries fewer than the
# 256 descriptors of the run's bound in the first 150 cycles. The patch is
# applied to a copy of the merge, and a run that stops without the bench's
# verdict does not count as a rejection.
REFUSE_DIR := $(BENCH_DIR)/merge_refuse_early

.PHONY: calendar-bad
calendar-bad:
	@rm -rf $(REFUSE_DIR) && mkdir -p $(REFUSE_DIR)
	@patch -s -o - rtl/pacer_merge.sv tests/cases/merge_refuse_early.patch > $(REFUSE_DIR)/pacer_merge.sv
	@$(SIMULATE) $(filter-out rtl/pacer_merge.sv,$(RTL)) $(REFUSE_DIR)/pacer_merge.sv $(MODELS) tb/pacer_model.sv tb/pacer_tb.sv \
	  --top pacer_tb +test=calendar +period_ns=$(CLOCK_NS) --seed 1 > $(REFUSE_DIR)/calendar.log 2>&1; \
	  grep -h 'descriptors in the first 150 cycles' $(REFUSE_DIR)/calendar.log; \
	  if grep -E '^BENCH (PASS|FAIL)$$' $(REFUSE_DIR)/calendar.log | tail -1 | grep -qx 'BENCH FAIL' \
	    && grep -q 'descriptors in 150 cycles with rel_ready high and segments due, fewer than 256' $(REFUSE_DIR)/calendar.log; then \
	    echo "the calendar run rejected tests/cases/merge_refuse_early.patch as it should"; \
	  else \
	    echo "the calendar run did not reject tests/cases/merge_refuse_early.patch by its bound"; exit 1; \
	  fi

# idle slots of the workload's window, read inside the lanes by a probe that
# the sign-off bench leaves out
PROBE_SEEDS ?= 1 2 3 4 5

$(BENCH_DIR)/probe/Vpacer_tb: $(BENCH_DIR)/files.f $(BENCH_SOURCES) tb/pacer_probe.sv
	verilator --binary --timing -j 8 -Wno-fatal --top-module pacer_tb \
	  -Mdir $(BENCH_DIR)/probe -f $(BENCH_DIR)/files.f tb/pacer_probe.sv > $(BENCH_DIR)/probe_build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/probe_build.log; exit 1; }

.PHONY: idle-slots
idle-slots: $(BENCH_DIR)/files.f
	@failed=0; for seed in $(PROBE_SEEDS); do \
	  $(SIMULATE) -f $(BENCH_DIR)/files.f tb/pacer_probe.sv --top pacer_tb +test=workload +period_ns=$(CLOCK_NS) +seed=$$seed \
	    > $(BENCH_DIR)/probe_$$seed.log 2>&1 || failed=1; \
	  echo "seed $$seed: $$(grep -h '^FIGURE ops_per_cycle' $(BENCH_DIR)/probe_$$seed.log)"; \
	  grep -h '^probe:' $(BENCH_DIR)/probe_$$seed.log; \
	  if grep -q '^probe: FAIL' $(BENCH_DIR)/probe_$$seed.log; then failed=1; fi; \
	done; exit $$failed

# the probe must find the counts of a snapshot taken at one edge short of
# the operations issued
BAD_RTL_DIR := $(BENCH_DIR)/one_edge

.PHONY: idle-slots-bad
idle-slots-bad:
	@rm -rf $(BAD_RTL_DIR) && mkdir -p $(BAD_RTL_DIR)/rtl && cp rtl/*.sv $(BAD_RTL_DIR)/rtl/
	@patch -s -d $(BAD_RTL_DIR) -p1 < tests/cases/snapshot_one_edge.patch
	@verilator --binary --timing -j 8 -Wno-fatal --top-module pacer_tb -Mdir $(BAD_RTL_DIR)/obj \
	  $(patsubst rtl/%,$(BAD_RTL_DIR)/rtl/%,$(BENCH_SOURCES)) tb/pacer_probe.sv > $(BAD_RTL_DIR)/build.log 2>&1 \
	  || { tail -30 $(BAD_RTL_DIR)/build.log; exit 1; }
	@$(BAD_RTL_DIR)/obj/Vpacer_tb +test=workload +period_ns=$(CLOCK_NS) > $(BAD_RTL_DIR)/workload.log 2>&1; \
	  grep -h '^probe: lane' $(BAD_RTL_DIR)/workload.log; \
	  if grep -q '^probe: FAIL' $(BAD_RTL_DIR)/workload.log; then \
	    echo "the probe rejected tests/cases/snapshot_one_edge.patch as it should"; \
	  elif grep -q '^probe: lane' $(BAD_RTL_DIR)/workload.log; then \
	    echo "the probe passed tests/cases/snapshot_one_edge.patch"; exit 1; \
	  else \
	    echo "the probe stopped without judging tests/cases/snapshot_one_edge.patch"; exit 1; \
	  fi

# The races run must reject a pending-gap file that also marks an entry older
# when the new index differs from it in bit 5 only. Enqueues then miss their
# pending gap, and the rewrites that follow copy the segment, which STALE counts.
OLDER_DIR := $(BENCH_DIR)/older_bit5

.PHONY: races-bad
races-bad:
	@rm -rf $(OLDER_DIR) && mkdir -p $(OLDER_DIR)/rtl && cp rtl/*.sv $(OLDER_DIR)/rtl/
	@patch -s -d $(OLDER_DIR) -p1 < tests/cases/gap_file_older_bit5.patch
	@verilator --binary --timing -j 4 -Wno-fatal --top-module pacer_tb -Mdir $(OLDER_DIR)/obj \
	  $(patsubst rtl/%,$(OLDER_DIR)/rtl/%,$(BENCH_SOURCES)) > $(OLDER_DIR)/build.log 2>&1 \
	  || { tail -30 $(OLDER_DIR)/build.log; exit 1; }
	@$(OLDER_DIR)/obj/Vpacer_tb +test=races +period_ns=$(CLOCK_NS) +verilator+error+limit+8 > $(OLDER_DIR)/races.log 2>&1; \
	  grep -h 'STALE grew' $(OLDER_DIR)/races.log; \
	  if grep -q 'STALE grew by .* youngest pending gap' $(OLDER_DIR)/races.log; then \
	    echo "the races run rejected tests/cases/gap_file_older_bit5.patch as it should"; \
	  else \
	    echo "the races run did not reject tests/cases/gap_file_older_bit5.patch"; exit 1; \
	  fi

# Line rate with the rate-update stream on top: unpaced enqueues at two a
# cycle whenever enq_ready is high, and 0.43 updates a cycle to held
# segments. The sign-off bench leaves the run out. The probe lists each idle
# slot and what held it in the log.
FULL_LOAD_SEEDS ?= 1 2 3 4 5 6 7 8 9 10

.PHONY: full-load
full-load: $(BENCH_DIR)/files.f
	@failed=0; for seed in $(FULL_LOAD_SEEDS); do \
	  log=$(BENCH_DIR)/full_load_$$seed.log; \
	  $(SIMULATE) -f $(BENCH_DIR)/files.f tb/pacer_probe.sv --top pacer_tb +test=full_load +period_ns=$(CLOCK_NS) +seed=$$seed > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  echo "seed $$seed: $${verdict:-no verdict}, $$(grep -c '^probe: idle slot' $$log) idle slots"; \
	  grep -h -e '^FIGURE full_load_' -e '^full_load: ' $$log; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q '^probe: FAIL' $$log; then failed=1; fi; \
	done; exit $$failed
