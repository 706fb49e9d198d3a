include tools/tools.mk

DESIGN := pacer
WORK ?= build
BUILD := $(WORK)/$(DESIGN)
SYNTH := $(WORK)/synth
STAMPS := $(WORK)/stamps
LOGS := $(WORK)/logs
KIT := $(WORK)/kit

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR := $(BUILD)
export KIT_DIR := $(KIT)
export SDC_FILE := constraints/func.sdc
export NETLIST := $(SYNTH)/$(DESIGN).v
export QT_QPA_PLATFORM := offscreen

# OpenROAD, which sign-off runs, for the steps that must read as sign-off
# does: the extraction for the routed repair, the final reports and the
# hand-off, and the hand-off's constraints
export OPENROAD_STEP := openroad -no_init -no_splash -threads 4 -exit

RTL := rtl/pacer_pkg.sv rtl/pacer_lane_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

.PHONY: all synth floorplan place cts route final signoff check-floorplan check-bad picture clean FORCE \
  check-flow check-flow-bad equivalence early ci-flow handoff activity check-bad-activity bumps
.DELETE_ON_ERROR:

all: place

# content stamps
# a stage is redone when the hash of its inputs changes, whatever the dates
# of the files; each stage hashes its own sections of the settings
settings = sed -n '/^\# $(1)$$/,/^$$/p' flow/settings.tcl

define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach section,$(2),$(call settings,$(section));) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# macro views for layout
# the register file's abstract leaves 0.1 um of M4 open beside its pins,
# where the router lands vias against the supply bars; the copy closes it
# as the RAM abstracts do
MACRO_LEFS := $(KIT)/fakeram_256x64.lef $(KIT)/fakeram_256x128.lef $(KIT)/fakeregfile_128x64.lef

$(KIT)/fakeram_%.lef: $(PLATFORM_DIR)/lef/fakeram_%.lef
	@mkdir -p $(@D)
	cp $< $@

$(KIT)/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	sed 's/RECT 0.1 0 8.260 33.600/RECT 0 0 8.360 33.600/' $< > $@

# synthesis
synth: $(NETLIST)

$(STAMPS)/synth.sha: FORCE
	$(call hash_inputs,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	$(SYNTHESIS) $(SYNTH) $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOGS)/synth.log || true

# layout stages: name, script, previous stage, settings sections, the
# previous database, other scripts that the stage sources
define layout_stage
$(STAMPS)/$(1).sha: $(STAMPS)/$(3).sha $(MACRO_LEFS) FORCE
	$$(call hash_inputs,flow/$(2).tcl $(6) flow/common.tcl tools/estimates.tcl tools/hold_repair.tcl $(CONSTRAINTS) $(MACRO_LEFS) tools/tools.mk $(STAMPS)/$(3).sha,$(4))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sha | $(5)
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(LAYOUT) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,synth,floorplan macros,$(NETLIST)))
$(eval $(call layout_stage,2_macros,macros,1_floorplan,macros,$(BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,3_pins,pins,2_macros,pins,$(BUILD)/2_macros.odb,flow/pin_positions.tcl))
$(eval $(call layout_stage,4_taps,taps,3_pins,macros taps,$(BUILD)/3_pins.odb))
$(eval $(call layout_stage,5_pdn,pdn,4_taps,,$(BUILD)/4_taps.odb))
$(eval $(call layout_stage,6_scan,scan_swap,5_pdn,,$(BUILD)/5_pdn.odb))
$(eval $(call layout_stage,7_global_place,global_place,6_scan,placement routing spares,$(BUILD)/6_scan.odb,flow/spares.tcl))
$(eval $(call layout_stage,8_scan_stitch,scan_stitch,7_global_place,placement,$(BUILD)/7_global_place.odb))
$(eval $(call layout_stage,9_place,detail_place,8_scan_stitch,placement routing spares,$(BUILD)/8_scan_stitch.odb))

$(eval $(call layout_stage,10_cts,cts,9_place,clocks routing,$(BUILD)/9_place.odb))
$(eval $(call layout_stage,11_global_route,global_route,10_cts,clocks routing,$(BUILD)/10_cts.odb))
$(eval $(call layout_stage,11_shift_hold,shift_hold,11_global_route,clocks,$(BUILD)/11_global_route.odb))
$(eval $(call layout_stage,12_route,detail_route,11_shift_hold,routing,$(BUILD)/11_shift_hold.odb))
$(eval $(call layout_stage,12_eco,eco,12_route,clocks routing extraction,$(BUILD)/12_route.odb,tools/routed_repair.tcl flow/signoff_parasitics.tcl flow/extract.tcl))
$(eval $(call layout_stage,12_shift_eco,shift_eco,12_eco,routing extraction,$(BUILD)/12_eco.odb,flow/signoff_parasitics.tcl flow/extract.tcl))
$(eval $(call layout_stage,12_fast_hold,fast_hold,12_shift_eco,routing extraction,$(BUILD)/12_shift_eco.odb,flow/extract.tcl))
$(eval $(call layout_stage,12_vt_swap,vt_swap,12_fast_hold,closing extraction,$(BUILD)/12_fast_hold.odb,flow/signoff_parasitics.tcl flow/extract.tcl))
$(eval $(call layout_stage,13_final,final,12_vt_swap,fill extraction,$(BUILD)/12_vt_swap.odb,flow/signoff_parasitics.tcl flow/extract.tcl))

floorplan: $(BUILD)/6_scan.odb

place: $(BUILD)/9_place.odb

cts: $(BUILD)/10_cts.odb

route: $(BUILD)/12_vt_swap.odb

# layout merged with the kit's cell views
final: $(BUILD)/final.gds

$(STAMPS)/gds.sha: $(STAMPS)/13_final.sha FORCE
	$(call hash_inputs,flow/gds.py $(STAMPS)/13_final.sha)

$(BUILD)/final.gds: $(STAMPS)/gds.sha | $(BUILD)/13_final.odb
	klayout -zz -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }

# SIGNOFF_ARGS takes, for example, --record or --release and -j
SIGNOFF_ARGS ?=

signoff: $(BUILD)/final.gds
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS)

# checks of the floorplan and scan targets
check-floorplan: $(BUILD)/9_place.odb $(MACRO_LEFS)
	CHECK_DEF=$(BUILD)/5_pdn.def openroad -no_init -exit checks/floorplan.tcl
	CHECK_DEF=$(BUILD)/9_place.def CHECK_CHAINS=$(BUILD)/scan_chains.txt openroad -no_init -exit checks/floorplan.tcl

# the checks must reject these hand-made layouts, and the placed layout with
# a spare flop or another flop taken off its chain
check-bad: check-flow-bad check-bad-spares $(MACRO_LEFS)
	@if CHECK_DEF=tests/cases/bad_floorplan.def openroad -no_init -exit checks/floorplan.tcl; then \
	  echo "the check passed a floorplan that breaks the targets"; exit 1; \
	else \
	  echo "the check rejected tests/cases/bad_floorplan.def as it should"; \
	fi

.PHONY: check-bad-spares
check-bad-spares: $(BUILD)/9_place.odb $(MACRO_LEFS)
	@for case in spare_off_chain scan_flop_off_chain; do \
	  if CHECK_DEF=$(BUILD)/9_place.def CHECK_CHAINS=$(BUILD)/scan_chains.txt CHECK_CASE=tests/cases/$$case.tcl \
	    openroad -no_init -exit checks/floorplan.tcl > $(LOGS)/floorplan_$$case.log 2>&1; then \
	    echo "the check passed the placed layout with tests/cases/$$case.tcl"; exit 1; \
	  elif grep -q -e '^FAIL.*on a chain' $(LOGS)/floorplan_$$case.log; then \
	    grep '^FAIL' $(LOGS)/floorplan_$$case.log; echo "the check rejected the placed layout with tests/cases/$$case.tcl as it should"; \
	  else \
	    tail -5 $(LOGS)/floorplan_$$case.log; echo "the check stopped without judging tests/cases/$$case.tcl"; exit 1; \
	  fi; \
	done

# results of the flow on the routed layout
# the output leaves out the timer's notes and the list of library cells
# that have no layout view
define flow_results
	@mkdir -p $(LOGS)
	@CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_SDC="$(3)" CHECK_DRC=$(4) CHECK_WIRING=$(5) CHECK_PENDING=$(6) CHECK_MODE=$(8) \
	  openroad -no_init -no_splash -threads 8 -exit checks/flow_results.tcl > $(7) 2>&1; status=$$?; \
	  grep -v -e '^\[' -e '^  [^ ]*$$' $(7); exit $$status
endef

# open items stand in the one pending list that the project keeps
PENDING := $(firstword $(wildcard signoff/pending tb/pending))

# the routed layout is timed in both modes with the constraints that
# sign-off reads for each
FUNC_SDC := constraints/func_case.sdc constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

check-flow: $(BUILD)/12_vt_swap.odb $(MACRO_LEFS)
	@rm -f $(BUILD)/reports/wiring.txt
	@WIRING_REPORT=$(BUILD)/reports/wiring.txt $(WIRING_CHECK) > $(LOGS)/wiring.log 2>&1 || tail -20 $(LOGS)/wiring.log
	@status=0; \
	  $(MAKE) --no-print-directory check-flow-mode MODE=func || status=1; \
	  $(MAKE) --no-print-directory check-flow-mode MODE=shift || status=1; \
	  exit $$status

.PHONY: check-flow-mode
check-flow-mode:
	$(call flow_results,$(BUILD)/12_vt_swap.def,$(BUILD)/12_vt_swap.spef,$($(shell echo $(MODE) | tr a-z A-Z)_SDC),$(BUILD)/reports/route_drc.rpt,$(BUILD)/reports/wiring.txt,$(PENDING),$(LOGS)/check_flow_$(MODE).log,$(MODE))

# the functional case has no wiring report, and its own pending list, so
# that the check shows a missing input and a pending row beside its
# failures; the shift case must fail on its hold miss
check-flow-bad: $(MACRO_LEFS)
	@mkdir -p $(LOGS)
	@if $(MAKE) --no-print-directory check-flow-case > $(LOGS)/check_flow_bad.out 2>&1; then \
	  cat $(LOGS)/check_flow_bad.out; echo "the flow check passed tests/cases/flow_bad.def"; exit 1; \
	elif grep -q '^FAIL' $(LOGS)/check_flow_bad.out; then \
	  cat $(LOGS)/check_flow_bad.out; echo "the flow check rejected tests/cases/flow_bad.def as it should"; \
	else \
	  cat $(LOGS)/check_flow_bad.out; echo "the flow check stopped without judging tests/cases/flow_bad.def"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory check-flow-shift-case > $(LOGS)/check_flow_shift_bad.out 2>&1; then \
	  cat $(LOGS)/check_flow_shift_bad.out; echo "the flow check passed tests/cases/flow_bad.def in shift"; exit 1; \
	elif grep -q '^FAIL  shift: worst hold slack' $(LOGS)/check_flow_shift_bad.out; then \
	  cat $(LOGS)/check_flow_shift_bad.out; echo "the flow check rejected tests/cases/flow_bad_shift.sdc as it should"; \
	else \
	  cat $(LOGS)/check_flow_shift_bad.out; echo "the flow check did not judge hold in shift on tests/cases/flow_bad_shift.sdc"; exit 1; \
	fi

.PHONY: check-flow-case check-flow-shift-case
check-flow-case:
	$(call flow_results,tests/cases/flow_bad.def,tests/cases/flow_bad.spef,tests/cases/flow_bad.sdc,tests/cases/flow_bad_drc.rpt,tests/cases/flow_bad_wiring.txt,tests/cases/flow_bad.pending,$(LOGS)/check_flow_case.log,func)

check-flow-shift-case:
	$(call flow_results,tests/cases/flow_bad.def,tests/cases/flow_bad.spef,tests/cases/flow_bad_shift.sdc,tests/cases/flow_bad_drc.rpt,tests/cases/flow_bad_wiring.txt,tests/cases/flow_bad.pending,$(LOGS)/check_flow_shift_case.log,shift)

# equivalence of the final netlist with the RTL
equivalence: $(BUILD)/13_final.odb
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	  $(EQUIVALENCE) $(WORK)/equivalence $(BUILD)/final.v $(SYNTH)/stages $(RTL) > $(LOGS)/equivalence.log 2>&1; status=$$?; \
	  $(EQUIVALENCE_SUMMARY) $(LOGS)/equivalence.log | tail -5; \
	  echo "equivalence check ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# constraints and taps of the placed layout
early: $(BUILD)/9_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/9_place.def --out $(WORK)/signoff_early

# the flow as CI runs it, to detailed routing and its checks
ci-flow:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory route || exit 1; \
	  failed=""; \
	  for target in check-flow equivalence early check-floorplan check-bad check-bad-ir-map; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  done; \
	  echo "ci-flow took $$(( $$(date +%s) - start )) s"; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# views for chip integration, from the flow's final database or from the
# one in HANDOFF_FROM
# the SPEF is sign-off's extraction of the final DEF, one copy for each
# corner; each mode's constraints are written for each corner by OpenROAD,
# since their port delays count from the register of mean clock arrival at
# that corner, which the layout tool's timer picks otherwise
# the timing views are written from the functional constraints without their
# driving cells, which would count the port driver into every arc
HANDOFF := $(WORK)/handoff
HANDOFF_FROM ?= $(BUILD)
HANDOFF_VIEWS := $(WORK)/handoff_views
FINAL_DATABASE := $(if $(filter $(BUILD),$(HANDOFF_FROM)),$(BUILD)/13_final.odb)
FINAL_GDS := $(if $(filter $(BUILD),$(HANDOFF_FROM)),$(BUILD)/final.gds)

define handoff_step
	HANDOFF_DIR=$(HANDOFF) HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_STEP=$(1) HANDOFF_SDC="$(2)" HANDOFF_CORNER=$(3) \
	  $(if $(3),$(OPENROAD_STEP),$(LAYOUT)) flow/handoff.tcl > $(LOGS)/handoff_$(1)$(if $(3),_$(3)).log 2>&1 || { tail -30 $(LOGS)/handoff_$(1)$(if $(3),_$(3)).log; exit 1; }
endef

handoff: $(FINAL_GDS) $(MACRO_LEFS)
	@mkdir -p $(HANDOFF) $(LOGS)
	$(call handoff_step,layout)
	EXTRACT_DEF=$(HANDOFF_FROM)/final.def EXTRACT_SPEF=$(HANDOFF)/$(DESIGN)_slow.spef $(OPENROAD_STEP) flow/extract.tcl \
	  > $(LOGS)/handoff_extract.log 2>&1 || { tail -30 $(LOGS)/handoff_extract.log; exit 1; }
	cp $(HANDOFF)/$(DESIGN)_slow.spef $(HANDOFF)/$(DESIGN)_typical.spef
	cp $(HANDOFF)/$(DESIGN)_slow.spef $(HANDOFF)/$(DESIGN)_fast.spef
	$(call handoff_step,func,$(SDC_func),slow)
	$(call handoff_step,func,$(SDC_func),typical)
	$(call handoff_step,func,$(SDC_func),fast)
	$(call handoff_step,shift,$(SDC_shift),slow)
	$(call handoff_step,shift,$(SDC_shift),typical)
	$(call handoff_step,shift,$(SDC_shift),fast)
	grep -v "^set_driving_cell" $(HANDOFF)/$(DESIGN)_func_slow.sdc > $(HANDOFF_VIEWS)_slow.sdc
	grep -v "^set_driving_cell" $(HANDOFF)/$(DESIGN)_func_typical.sdc > $(HANDOFF_VIEWS)_typical.sdc
	grep -v "^set_driving_cell" $(HANDOFF)/$(DESIGN)_func_fast.sdc > $(HANDOFF_VIEWS)_fast.sdc
	$(call handoff_step,slow,$(HANDOFF_VIEWS)_slow.sdc)
	$(call handoff_step,typical,$(HANDOFF_VIEWS)_typical.sdc)
	$(call handoff_step,fast,$(HANDOFF_VIEWS)_fast.sdc)
	cp $(HANDOFF_FROM)/final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(HANDOFF_FROM)/final.v $(HANDOFF)/$(DESIGN).v
	cp $(HANDOFF_FROM)/final.odb $(HANDOFF)/$(DESIGN).odb
	@ls -l $(HANDOFF)

# power-virus activity over the bench's steady window, the dump of the IR
# check, written as SAIF for the netlist of the hand-off
activity: $(FINAL_DATABASE) $(MACRO_LEFS)
	@mkdir -p $(HANDOFF) $(LOGS)
	@$(MAKE) --no-print-directory $(IR)/activity.txt CHECK_DEF=$(HANDOFF_FROM)/final.def
	ACTIVITY_NETLIST=$(HANDOFF_FROM)/final.v ACTIVITY_DURATIONS=$(IR)/activity.durations \
	  ACTIVITY_SAIF=$(HANDOFF)/$(DESIGN)_workload.saif openroad -no_init -no_splash -exit flow/activity.tcl \
	  > $(LOGS)/activity.log 2>&1 || { tail -30 $(LOGS)/activity.log; exit 1; }
	@grep -e "instances and" -e "^activity" -e "^FAIL" $(LOGS)/activity.log

# the case gives activity to eight ports only, far below the share of pins
# that the SAIF must cover
check-bad-activity: $(FINAL_DATABASE) $(MACRO_LEFS)
	@mkdir -p $(LOGS)
	@if ACTIVITY_NETLIST=$(HANDOFF_FROM)/final.v ACTIVITY_DURATIONS=tests/cases/activity_bad.durations \
	  ACTIVITY_SAIF=$(WORK)/activity_bad.saif openroad -no_init -no_splash -exit flow/activity.tcl > $(LOGS)/activity_bad.log 2>&1; then \
	  echo "the activity passed tests/cases/activity_bad.durations"; exit 1; \
	elif grep -q "^FAIL" $(LOGS)/activity_bad.log; then \
	  grep -e "^activity" -e "^FAIL" $(LOGS)/activity_bad.log; echo "the activity rejected tests/cases/activity_bad.durations as it should"; \
	else \
	  tail -20 $(LOGS)/activity_bad.log; echo "the activity stopped without judging tests/cases/activity_bad.durations"; exit 1; \
	fi

# feed points of the bumps for the IR check, over the power grid's straps
bumps: $(BUILD)/5_pdn.odb
	python3 flow/bumps.py $(BUILD)/5_pdn.def signoff/$(DESIGN).bumps.toml

PICTURE_STAGE ?= 9_place

picture:
	PICTURE_STAGE=$(PICTURE_STAGE) openroad -no_init -exit flow/picture.tcl

clean:
	rm -rf $(BUILD) $(SYNTH) $(STAMPS) $(LOGS)
include verify.mk
include checks/checks.mk

# functional ECO on the release's routed layout, for the next change
# the patches in eco/ are applied to copies of rtl/ and tb/, the copy is
# synthesized as the release was, and the changed cones are replaced in the
# release's routed database; eco/ holds no patch while no change is open
include tools/eco.mk

ECO := $(WORK)/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(ECO)/src
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(RTL))
ECO_NETLIST := $(ECO)/synth/$(DESIGN).v
ECO_START := $(BUILD)/12_eco

.PHONY: eco eco-except eco-equivalence

eco: $(ECO)/final.gds $(ECO)/reports/eco_figures.txt

$(STAMPS)/eco_sources.sha: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	$(call hash_inputs,$(ECO_PATCHES) $(RTL) $(sort $(wildcard tb/*)) design.json)

$(ECO)/design.json: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO_SOURCES)/rtl/|' -e 's|"tb/|"$(ECO_SOURCES)/tb/|' design.json > $@

$(STAMPS)/eco_synth.sha: $(ECO)/design.json FORCE
	$(call hash_inputs,$(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk tools/eco.mk)

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(LOGS)
	$(ECO_SYNTHESIS) $(ECO)/synth $(ECO_RTL) > $(LOGS)/eco_synth.log 2>&1 || { tail -30 $(LOGS)/eco_synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOGS)/eco_synth.log || true

# registers, clock gates and macro pins whose cones the patch changes, and
# the gates that replace those cones
ECO_VIEWS := $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) $(MACRO_LEFS)
ECO_LIBERTY := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*))

# the release's routed netlist is compared, because the repairs of layout
# rebuild logic under the names that synthesis gave, and the scan enable is
# held low as in functional mode; the netlist is not hashed here, since its
# stamp covers its inputs and it does not exist yet in an empty build folder
$(STAMPS)/eco_cones.sha: $(STAMPS)/eco_synth.sha $(STAMPS)/13_final.sha FORCE
	$(call hash_inputs,flow/eco_cones.py $(STAMPS)/eco_synth.sha $(STAMPS)/13_final.sha)

$(ECO)/cones.tcl: $(STAMPS)/eco_cones.sha | $(ECO_NETLIST) $(BUILD)/13_final.odb
	python3 flow/eco_cones.py $(BUILD)/final.v $(ECO_NETLIST) $(ECO_START).def $@ --zero scan_en --rectify \
	  $(addprefix --lef ,$(ECO_VIEWS)) $(addprefix --liberty ,$(ECO_LIBERTY)) > $(ECO)/cones.txt || { cat $(ECO)/cones.txt; exit 1; }
	@head -2 $(ECO)/cones.txt; tail -1 $(ECO)/cones.txt

# The new cones as one module, timed by the arrival and required times that
# the release's routed layout gives their inputs and ends, less the time for
# wires (settings, section eco), and mapped anew: onto the kinds of the
# spare cells alone for the metal-only form, each gate then put on the
# nearest free spare of its lane (make eco-spare-map, which stops there and
# prints the map), and onto the cells of the release's synthesis for the
# placed ECO. The record of release 1.3 tells why that change was not made in
# metal.
ECO_SPARES := $(ECO)/spares

.PHONY: eco-spare-map

eco-spare-map: $(ECO_SPARES)/edit.tcl
	@cat $(ECO_SPARES)/map.txt
	@grep -e '^Endpoint' $(ECO_SPARES)/mapping.log

$(ECO_SPARES)/patch.v: $(ECO)/cones.tcl flow/eco_spare_map.py
	@mkdir -p $(@D)
	python3 flow/eco_spare_map.py module $< $@ $(ECO_SPARES)/ports.json $(addprefix --liberty ,$(ECO_LIBERTY))

$(ECO_SPARES)/budgets.sdc: $(ECO_SPARES)/patch.v flow/eco_budgets.tcl flow/settings.tcl | $(BUILD)/13_final.odb
	ECO_RELEASE_DEF=$(BUILD)/final.def ECO_SPEF=$(BUILD)/final.spef ECO_PORTS=$(ECO_SPARES)/ports.tcl ECO_BUDGETS=$@ \
	  BUILD_DIR=$(ECO_SPARES) $(ECO_LAYOUT) flow/eco_budgets.tcl > $(LOGS)/eco_budgets.log 2>&1 \
	  || { tail -30 $(LOGS)/eco_budgets.log; exit 1; }
	@grep -h '^eco_budgets:' $(LOGS)/eco_budgets.log

$(ECO_SPARES)/mapped.v: $(ECO_SPARES)/budgets.sdc tools/cone_map.tcl
	$(ECO_CONE_SYNTHESIS) $(ECO_SPARES)/patch.v $< $@ $(ECO_SPARE_MASTERS) > $(ECO_SPARES)/mapping.log 2>&1 \
	  || { tail -30 $(ECO_SPARES)/mapping.log; exit 1; }

$(ECO_SPARES)/edit.tcl: $(ECO_SPARES)/mapped.v flow/eco_spare_map.py | $(BUILD)/13_final.odb
	python3 flow/eco_spare_map.py assign $< $(ECO_SPARES)/ports.json $(BUILD)/final.def $@ \
	  $(ECO_SPARES)/table.tsv > $(ECO_SPARES)/map.txt

# the metal-only layout, kept to measure its timing: the spares wired as
# the map places them, every net whose pins change routed with the nets
# within the window around its cells, every other wire held, and the routes
# spliced into the release's final layout
ECO_METAL := $(ECO)/metal
ECO_METAL_LAYERS := M2-M7
ECO_METAL_WINDOW := 0.5

.PHONY: eco-metal

eco-metal: $(ECO_METAL)/final.def $(ECO_METAL)/reports/metal_slack.txt

$(ECO_METAL)/edited.def: $(ECO_SPARES)/edit.tcl flow/eco_metal.tcl flow/common.tcl flow/settings.tcl | $(BUILD)/13_final.odb
	@mkdir -p $(ECO_METAL)/reports $(LOGS)
	BUILD_DIR=$(ECO_METAL) ECO_RELEASE_DEF=$(BUILD)/final.def ECO_PLAN=$(ECO_SPARES)/edit.tcl \
	  ECO_DEF=$@ ECO_NETS=$(ECO_METAL)/changed_nets.txt \
	  $(ECO_LAYOUT) flow/eco_metal.tcl > $(LOGS)/eco_metal.log 2>&1 || { tail -30 $(LOGS)/eco_metal.log; exit 1; }
	@grep -h '^eco_metal: nets changed' $(LOGS)/eco_metal.log

# the route's layers and window, so that a change of either routes again
$(ECO_METAL)/route_options.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_METAL_LAYERS) $(ECO_METAL_WINDOW)" | cmp -s - $@ || echo "$(ECO_METAL_LAYERS) $(ECO_METAL_WINDOW)" > $@

$(ECO_METAL)/routed.def: $(ECO_METAL)/edited.def flow/eco_metal_route.tcl $(ECO_METAL)/route_options.txt
	BUILD_DIR=$(ECO_METAL) ECO_DEF=$< ECO_NETS=$(ECO_METAL)/changed_nets.txt \
	  ECO_LAYERS=$(ECO_METAL_LAYERS) ECO_WINDOW=$(ECO_METAL_WINDOW) \
	  ECO_ROUTED=$@ ECO_ROUTED_NETS=$(ECO_METAL)/routed_nets.txt \
	  $(ECO_LAYOUT) flow/eco_metal_route.tcl > $(LOGS)/eco_metal_route.log 2>&1 || { tail -30 $(LOGS)/eco_metal_route.log; exit 1; }
	@cat $(ECO_METAL)/reports/metal_eco.txt

$(ECO_METAL)/final.def: $(ECO_METAL)/routed.def flow/eco_splice.py
	python3 flow/eco_splice.py $(ECO_METAL)/edited.def $< $(ECO_METAL)/routed_nets.txt $@ > $(LOGS)/eco_splice.log 2>&1 \
	  || { cat $(LOGS)/eco_splice.log; exit 1; }
	@tail -1 $(LOGS)/eco_splice.log

# setup and hold of the spliced layout on its own extracted wires, read back
# before timing
$(ECO_METAL)/reports/metal_slack.txt: $(ECO_METAL)/final.def flow/eco_metal_timing.tcl
	BUILD_DIR=$(ECO_METAL) ECO_DEF=$< ECO_PLAN=$(ECO_SPARES)/edit.tcl \
	  $(ECO_LAYOUT) flow/eco_metal_timing.tcl > $(LOGS)/eco_metal_timing.log 2>&1 || { tail -30 $(LOGS)/eco_metal_timing.log; exit 1; }
	@head -4 $@

# the plan of the placed ECO, from the same module and budgets
$(STAMPS)/eco_plan.sha: $(STAMPS)/eco_cones.sha FORCE
	$(call hash_inputs,flow/eco_spare_map.py flow/eco_budgets.tcl tools/cone_map.tcl tools/eco.mk $(STAMPS)/eco_cones.sha,eco)

$(ECO)/plan.tcl: $(STAMPS)/eco_plan.sha | $(ECO)/cones.tcl
	rm -f $(ECO_SPARES)/patch.v
	$(MAKE) --no-print-directory $(ECO_SPARES)/budgets.sdc
	$(ECO_CONE_SYNTHESIS) $(ECO_SPARES)/patch.v $(ECO_SPARES)/budgets.sdc $(ECO)/timed.v > $(ECO)/timed.log 2>&1 \
	  || { tail -30 $(ECO)/timed.log; exit 1; }
	@grep -e '^Endpoint' $(ECO)/timed.log
	python3 flow/eco_spare_map.py plan $(ECO)/timed.v $(ECO_SPARES)/ports.json $@ $(addprefix --liberty ,$(ECO_LIBERTY))

# ECO layout stages: name, script, previous stage, settings sections, the
# previous file, other scripts that the stage sources
define eco_stage
$(STAMPS)/eco_$(1).sha: $(STAMPS)/$(3).sha $(MACRO_LEFS) FORCE
	$$(call hash_inputs,flow/$(2).tcl flow/common.tcl tools/estimates.tcl tools/hold_repair.tcl $(CONSTRAINTS) $(MACRO_LEFS) tools/eco.mk $(6) $(STAMPS)/$(3).sha,$(4))

$(ECO)/$(1).odb: $(STAMPS)/eco_$(1).sha | $(5)
	@mkdir -p $(LOGS) $(ECO)/reports
	BUILD_DIR=$(ECO) ECO_START=$(ECO_START) ECO_PLAN=$(ECO)/plan.tcl ECO_CHAINS=$(BUILD)/scan_chains.txt \
	  $(ECO_LAYOUT) flow/$(2).tcl > $(LOGS)/eco_$(1).log 2>&1 || { tail -30 $(LOGS)/eco_$(1).log; exit 1; }
endef

$(eval $(call eco_stage,12_function,eco_function,eco_plan,clocks routing eco,$(ECO)/plan.tcl,tools/eco_repair.tcl))
$(eval $(call eco_stage,12_eco,eco_repair,eco_12_function,clocks routing eco,$(ECO)/12_function.odb,tools/eco_repair.tcl))
$(eval $(call eco_stage,13_final,final,eco_12_eco,fill,$(ECO)/12_eco.odb))

$(STAMPS)/eco_gds.sha: $(STAMPS)/eco_13_final.sha FORCE
	$(call hash_inputs,flow/gds.py $(STAMPS)/eco_13_final.sha)

$(ECO)/final.gds: $(STAMPS)/eco_gds.sha | $(ECO)/13_final.odb
	BUILD_DIR=$(ECO) klayout -zz -r flow/gds.py > $(LOGS)/eco_gds.log 2>&1 || { tail -30 $(LOGS)/eco_gds.log; exit 1; }

# what the ECO changed against the release's routed layout, fill left out
$(ECO)/reports/eco_figures.txt: $(ECO)/12_eco.odb
	python3 flow/eco_figures.py $(ECO_START).def $(ECO)/12_eco.def > $@
	@head -6 $@

# the except list of [frozen] in the ECO's sign-off configuration: the
# removed cells, and the added registers, which the clock tree gains
eco-except: $(ECO)/reports/eco_figures.txt
	@awk '$$1 == "removed" || $$1 == "added_register" {printf "  \"%s\",\n", $$2}' $<

# the project's own checks on the ECO layout and the patched sources, each
# in folders of their own
ECO_CHECKS := $(WORK)/checks_eco
ECO_TB := $(ECO_SOURCES)/tb/pacer_model.sv $(ECO_SOURCES)/tb/pacer_tb.sv
ECO_BENCH := $(WORK)/bench_eco

.PHONY: handoff-eco eco-checks eco-bench

# the release's chains, each grown by the flops that the ECO chained into it
$(ECO)/reports/scan_chains.txt: $(ECO)/13_final.odb
	awk 'FNR == NR { if ($$1 == "chained") grown[$$5]++; next } \
	  $$1 == "chain" { number = $$2; sub(":", "", number); $$3 += grown[number] } { print }' \
	  $(ECO)/reports/eco_cells.txt $(BUILD)/reports/scan_chains.txt > $@
	@cat $@

eco-checks: eco $(ECO)/reports/scan_chains.txt
	@failed=""; \
	for target in check-clock-tree check-vt-mix check-scan-shift; do \
	  $(MAKE) --no-print-directory $$target CHECK_DEF=$(ECO)/final.def CHECK_CHAINS=$(ECO)/reports/scan_chains.txt \
	    CHECKS=$(ECO_CHECKS) || failed="$$failed $$target"; \
	done; \
	mkdir -p $(ECO_CHECKS); echo "floorplan and scan targets of $(ECO)/final.def"; \
	CHECK_DEF=$(ECO)/final.def CHECK_CHAINS=$(ECO)/reports/scan_chains.txt \
	  openroad -no_init -exit checks/floorplan.tcl > $(ECO_CHECKS)/floorplan.log 2>&1 || failed="$$failed floorplan"; \
	grep -e '^ok' -e '^FAIL' -e '^info' -e 'checks' $(ECO_CHECKS)/floorplan.log; \
	$(MAKE) --no-print-directory bist BIST_NETLIST=$(ECO)/final.v BIST=$(WORK)/bist_eco CHECKS=$(ECO_CHECKS) \
	  || failed="$$failed bist"; \
	$(MAKE) --no-print-directory xcheck BENCH_DIR=$(ECO_BENCH) BENCH_SOURCES="$(ECO_RTL) $(MODELS) $(ECO_TB)" \
	  || failed="$$failed xcheck"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# views for chip integration from the ECO's final database
handoff-eco: eco
	$(MAKE) --no-print-directory handoff HANDOFF_FROM=$(ECO) HANDOFF=$(WORK)/handoff_eco \
	  HANDOFF_VIEWS=$(WORK)/handoff_eco_views LOGS=$(LOGS)/handoff_eco

# every run of the patched testbench on the patched RTL
eco-bench: $(ECO)/design.json
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH) BENCH_SOURCES="$(ECO_RTL) $(MODELS) $(ECO_TB)"

# equivalence of the ECO's final netlist with the patched RTL
eco-equivalence: eco
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	  $(EQUIVALENCE) $(WORK)/equivalence_eco $(ECO)/final.v $(ECO)/synth/stages $(ECO_RTL) > $(LOGS)/equivalence_eco.log 2>&1; status=$$?; \
	  $(EQUIVALENCE_SUMMARY) $(LOGS)/equivalence_eco.log | tail -5; \
	  echo "equivalence check of the ECO ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status

