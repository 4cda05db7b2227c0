# Synthesis, place and route, simulation and equivalence: the only place that names the programs.

SYNTH_THREADS ?= 8
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4
export EQUIV_THREADS

# gatesyn with tools/synth.tcl; settings arrive as SYNTH_* in the environment.
SYNTHESIZE = gatesyn tools/synth.tcl

# laypnr runs the OpenROAD Tcl of flow/; openroad itself draws the pictures, which laypnr can't.
PLACE_AND_ROUTE = laypnr -exit

# laypnr's settings for flat timing, so that its timer reads as the sign-off's.
FLAT_TIMER_HOOK = tools/flat_timer_hook.tcl
DRAW = QT_QPA_PLATFORM=offscreen openroad -exit

# openroad extracts for the timing views: laypnr's extract_parasitics read 11% more capacitance than sign-off's extraction
# on the same routed tile (54.18 against 48.68 pF in all), while openroad's gave the same SPEF values.
EXTRACT = openroad -no_init -exit

# gatesyn's reference of the RTL and eqcheck's proof: LEVEL NETLIST STAGES RTL...
EQUIVALENCE = tools/equiv.sh

# gatesyn's reference of a unit at an earlier commit and eqcheck's proof of the working tree's unit: MODULE COMMIT [PARAMETER=VALUE]
EQUIVALENCE_RELEASE = tools/equiv_release.sh

# poppy in four states: TOP FILE_LIST [gates] [+PLUSARG...]
SIMULATE = tools/simulate.sh

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version
