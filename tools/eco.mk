# commands of the ECO stage

# synthesis writes the same netlist at any thread count, and the ECO's run is
# held to four cores beside other work
ECO_SYNTHESIS := taskset -c 0-3 $(SYNTHESIS)
ECO_LAYOUT := laypnr -no_init -no_splash -threads 4 -exit

# the new cones mapped by their budgets, onto the spare kinds alone for the
# metal-only form
ECO_CONE_SYNTHESIS := gatesyn tools/cone_map.tcl
ECO_SPARE_MASTERS = $(shell sed -n '/^set eco_spare_masters {/,/^}/p' flow/settings.tcl | grep -o '[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*')
