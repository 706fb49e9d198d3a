# synthesis, layout, simulation and equivalence commands

SYNTHESIS := gatesyn tools/synth.tcl
LAYOUT := laypnr -no_init -no_splash -threads 8 -exit
SIMULATE := poppy sim --threads 4

# checks that use a tool's own commands
WIRING_CHECK := $(LAYOUT) tools/wiring.tcl
EQUIVALENCE := bash tools/equivalence.sh
GATE_SIMULATION := $(SIMULATE) +nospecify

# verdict lines of the equivalence log
EQUIVALENCE_SUMMARY := grep -h -e "Verdict" -e "^eqcheck:" -e "not found"

# long unit runs, pinned to one thread
UNIT_SIMULATION := poppy sim --threads 1 --build-threads 2
