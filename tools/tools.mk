# Synthesis, place and route, simulation and equivalence: the only place that names the programs.

SYNTH_THREADS ?= 8
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4

# gatesyn with tools/synth.tcl; settings arrive as SYNTH_* in the environment.
SYNTHESIZE = gatesyn tools/synth.tcl

# laypnr runs the OpenROAD Tcl of flow/; openroad itself draws the pictures, which laypnr can't.
PLACE_AND_ROUTE = laypnr -exit
DRAW = QT_QPA_PLATFORM=offscreen openroad -exit

# Reference netlist of the RTL and the proof of a netlist against it.
EQUIV_REFERENCE = gatesyn ref --threads $(EQUIV_THREADS)
EQUIV_CHECK = eqcheck --threads $(EQUIV_THREADS) --config

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version
