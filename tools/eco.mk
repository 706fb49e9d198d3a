# commands of the ECO stage

# synthesis writes the same netlist at any thread count, and the ECO's run is
# held to four cores beside other work
ECO_SYNTHESIS := taskset -c 0-3 $(SYNTHESIS)
ECO_LAYOUT := laypnr -no_init -no_splash -threads 4 -exit
