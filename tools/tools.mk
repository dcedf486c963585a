# Tool commands of the block flow

# Synthesis is gatesyn, run from its Tcl script.
synthesis_run = gatesyn tools/synth.tcl

# Place and route is laypnr, which takes the OpenROAD scripts in flow/.
# Its own options beyond OpenROAD's come from a file that flow/common.tcl reads.
layout_options := tools/layout_options.tcl
layout_run = LAYOUT_OPTIONS=$(layout_options) laypnr -threads 8 -no_splash -log $(2) -exit $(1)

# Poppy simulates netlists through its Verilator interface, which takes
# Verilator's options and builds the placed netlist in seconds.
simulation_build = poppy verilate

# Poppy runs the bench from source in four states. The bench sets no time unit
# of its own, so give it the unit of the Verilator build. Without one, the
# 0.34 ns half period of clk rounds to zero, the clocks spin at time zero and
# no flop ever takes its new value.
SIM_FOUR_STATE = poppy sim --timescale 1ns/1ps

include tools/equivalence.mk
