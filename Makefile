# Targets
#   synth-tile place-tile              tile: netlist, floorplan and placement
#   cts-tile route-tile gds-tile       tile: clock tree, routing and ECO round, GDS
#   views-tile                         tile: LEF and Liberty per corner from the routed database
#   synth-top place-top                top, with the routed tile as a hardened macro
#   cts-top route-top gds-top          top: clock tree, routing and ECO round, GDS
#   signoff-tile signoff-top signoff   sign-off of each level; signoff builds every level first and runs the own checks
#   equiv-tile                         the placed tile's netlist proved against the RTL
#   equiv-release                      each RTL file changed since release 1.0 proved against its 1.0 version
#   equiv-release-steps                the solver proved against release 1.0 in two steps, through its version before a renaming
#   equiv-release-valid                the stepper and dispatch unit proved against 1.0 under their valid bits
#   mutant-proof                       survivors of the sign-off's mutant draw proved to change no output under legal inputs
#   check-floorplan                    placed designs held to the floorplan and scan targets
#   targets scan-shift xcheck          own checks; targets-final, check-floorplan-final and scan-shift-final on the routed levels
#   images ir-images                   placement and routing pictures, and the top's drop map, under runs/
#   spares                             spare cells of both routed levels: counts and pictures under runs/
#   flat-timing                        the top timed flat with the tiles' netlists and parasitics, from the sign-off runs
#   handoff register-file              the hand-off folder build/handoff from both sign-off runs; the register-file report alone
#   eco-metal                          a metal-only ECO on a routed level's spares (ECO_LEVEL, ECO_CHANGE, ECO_OUT)
#   ci                                 what CI runs
# A stage runs again when the content of its inputs changes (build/LEVEL/STAGE.inputs), not their dates.

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR PNR_THREADS

TILE := build/hfm_tile
TOP := build/hfm_top
CORNERS := SS TT FF
TILE_KEEP ?= hfm_ray_state

RTL ?= $(sort $(wildcard rtl/*.v))
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
FLOW_LIB := $(wildcard flow/lib/*.tcl)
# Floorplan and placement read a level's scripts but its clock and ECO files.
TILE_PLACE_TCL := $(filter-out %/clock.tcl %/eco.tcl,$(wildcard flow/hfm_tile/*.tcl))
TOP_PLACE_TCL := $(filter-out %/clock.tcl %/eco.tcl,$(wildcard flow/hfm_top/*.tcl))

CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
MERGE_GDS = klayout -zz -r flow/lib/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: ci-mutants-tile ci-mutants-top synth-tile place-tile cts-tile route-tile gds-tile views-tile synth-top place-top cts-top route-top gds-top \
        signoff-tile signoff-top signoff equiv-tile check-floorplan images ir-images ci clean FORCE $(CI_STEPS)
synth-tile: $(TILE)/synth.v
place-tile: $(TILE)/place.odb
cts-tile: $(TILE)/clock.odb
route-tile: $(TILE)/final.odb
gds-tile: $(TILE)/final.gds
views-tile: $(TILE)/hfm_tile.lef $(foreach corner,$(CORNERS),$(TILE)/hfm_tile_$(corner).lib)
synth-top: $(TOP)/synth.v
place-top: $(TOP)/place.odb
cts-top: $(TOP)/clock.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# CONTENT STAMPS
# Rewritten only when the hashes of INPUTS or the SETTINGS differ from the last run.
%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS); echo '$(SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# TILE
$(TILE)/synth.inputs: private INPUTS = $(RTL) constraints/hfm_tile.func.sdc constraints/hfm_common.sdc tools/synth.tcl tools/tools.mk
$(TILE)/synth.inputs: private SETTINGS = LVT RVT
$(TILE)/synth.v: $(TILE)/synth.inputs
	SYNTH_TOP=hfm_tile SYNTH_OUT=$(TILE) SYNTH_VT="LVT RVT" SYNTH_MACRO_LIBS="" SYNTH_KEEP="$(TILE_KEEP)" \
	SYNTH_FILES="$(RTL)" SYNTH_SDC=constraints/hfm_tile.func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTHESIZE) 2>&1 | tee $(TILE)/synth.log

$(TILE)/floorplan.inputs: private INPUTS = $(TILE)/synth.v $(FLOW_LIB) $(TILE_PLACE_TCL) constraints/hfm_tile.func.sdc constraints/hfm_common.sdc
$(TILE)/floorplan.inputs: $(TILE)/synth.v
$(TILE)/floorplan.odb: $(TILE)/floorplan.inputs
	LEVEL=hfm_tile BUILD_DIR=$(TILE) $(PLACE_AND_ROUTE) flow/lib/stage_floorplan.tcl 2>&1 | tee $(TILE)/floorplan.log

$(TILE)/place.inputs: private INPUTS = $(TILE)/floorplan.def $(FLOW_LIB) $(TILE_PLACE_TCL) constraints/hfm_tile.func.sdc constraints/hfm_common.sdc
$(TILE)/place.inputs: $(TILE)/floorplan.odb
$(TILE)/place.odb: $(TILE)/place.inputs
	LEVEL=hfm_tile BUILD_DIR=$(TILE) $(PLACE_AND_ROUTE) flow/lib/stage_place.tcl 2>&1 | tee $(TILE)/place.log

# The clock, route and ECO stages read the tile's own scripts.
TILE_SDC := constraints/hfm_tile.func.sdc constraints/hfm_common.sdc
$(TILE)/clock.inputs: private INPUTS = $(TILE)/place.def $(FLOW_LIB) flow/hfm_tile/setup.tcl flow/hfm_tile/clock.tcl $(TILE_SDC)
$(TILE)/clock.inputs: $(TILE)/place.odb
$(TILE)/clock.odb: $(TILE)/clock.inputs
	LEVEL=hfm_tile BUILD_DIR=$(TILE) $(PLACE_AND_ROUTE) flow/lib/stage_clock.tcl 2>&1 | tee $(TILE)/clock.log

$(TILE)/route.inputs: private INPUTS = $(TILE)/clock.def $(FLOW_LIB) flow/hfm_tile/setup.tcl $(TILE_SDC)
$(TILE)/route.inputs: $(TILE)/clock.odb
$(TILE)/route.odb: $(TILE)/route.inputs
	LEVEL=hfm_tile BUILD_DIR=$(TILE) $(PLACE_AND_ROUTE) flow/lib/stage_route.tcl 2>&1 | tee $(TILE)/route.log

$(TILE)/final.inputs: private INPUTS = $(TILE)/route.def $(FLOW_LIB) flow/hfm_tile/setup.tcl flow/hfm_tile/eco.tcl $(TILE_SDC)
$(TILE)/final.inputs: $(TILE)/route.odb
$(TILE)/final.odb: $(TILE)/final.inputs
	LEVEL=hfm_tile BUILD_DIR=$(TILE) $(PLACE_AND_ROUTE) flow/lib/stage_eco.tcl 2>&1 | tee $(TILE)/eco.log

$(TILE)/gds.inputs: private INPUTS = $(TILE)/final.def flow/lib/gds.py $(CELL_GDS)
$(TILE)/gds.inputs: $(TILE)/final.odb
$(TILE)/final.gds: $(TILE)/gds.inputs
	$(MERGE_GDS) -rd lefs="$(CELL_LEFS)" -rd cells="$(CELL_GDS)" -rd def=$(TILE)/final.def -rd top=hfm_tile -rd out=$@ \
	  2>&1 | tee $(TILE)/gds.log

# The views take their wires from an extraction with sign-off's rules, which the router's own extraction does not match.
$(TILE)/extract.inputs: private INPUTS = $(TILE)/final.def flow/lib/extract.tcl flow/lib/platform.tcl flow/hfm_tile/setup.tcl
$(TILE)/extract.inputs: $(TILE)/final.odb
$(TILE)/final.spef: $(TILE)/extract.inputs
	LEVEL=hfm_tile BUILD_DIR=$(TILE) $(EXTRACT) flow/lib/extract.tcl 2>&1 | tee $(TILE)/extract.log

$(TILE)/views.inputs: private INPUTS = $(TILE)/final.def $(TILE)/final.spef flow/lib/stage_views.tcl flow/lib/platform.tcl $(TILE_SDC)
$(TILE)/views.inputs: $(TILE)/final.odb $(TILE)/final.spef
$(TILE)/hfm_tile_%.lib: $(TILE)/views.inputs
	LEVEL=hfm_tile BUILD_DIR=$(TILE) FLOW_CORNER=$* $(PLACE_AND_ROUTE) flow/lib/stage_views.tcl 2>&1 | tee $(TILE)/views_$*.log
$(TILE)/hfm_tile.lef: $(TILE)/hfm_tile_SS.lib

# TOP
# The tile stands in the top as a hardened macro, by its placed views.
TOP_MACRO_LIBS := $(SRAM_LIBS) $(TILE)/hfm_tile_SS.lib
$(TOP)/synth.inputs: private INPUTS = $(RTL) $(TOP_MACRO_LIBS) constraints/hfm_top.func.sdc constraints/hfm_common.sdc tools/synth.tcl tools/tools.mk
$(TOP)/synth.inputs: private SETTINGS = LVT RVT
$(TOP)/synth.inputs: $(TILE)/hfm_tile_SS.lib
$(TOP)/synth.v: $(TOP)/synth.inputs
	SYNTH_TOP=hfm_top SYNTH_OUT=$(TOP) SYNTH_VT="LVT RVT" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_KEEP="" \
	SYNTH_FILES="$(RTL)" SYNTH_SDC=constraints/hfm_top.func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTHESIZE) 2>&1 | tee $(TOP)/synth.log

TOP_VIEWS := $(TILE)/hfm_tile.lef $(foreach corner,$(CORNERS),$(TILE)/hfm_tile_$(corner).lib)
$(TOP)/floorplan.inputs: private INPUTS = $(TOP)/synth.v $(TOP_VIEWS) $(FLOW_LIB) $(TOP_PLACE_TCL) constraints/hfm_top.func.sdc constraints/hfm_common.sdc
$(TOP)/floorplan.inputs: $(TOP)/synth.v $(TOP_VIEWS)
$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	LEVEL=hfm_top BUILD_DIR=$(TOP) $(PLACE_AND_ROUTE) flow/lib/stage_floorplan.tcl 2>&1 | tee $(TOP)/floorplan.log

$(TOP)/place.inputs: private INPUTS = $(TOP)/floorplan.def $(FLOW_LIB) $(TOP_PLACE_TCL) constraints/hfm_top.func.sdc constraints/hfm_common.sdc
$(TOP)/place.inputs: $(TOP)/floorplan.odb
$(TOP)/place.odb: $(TOP)/place.inputs
	LEVEL=hfm_top BUILD_DIR=$(TOP) $(PLACE_AND_ROUTE) flow/lib/stage_place.tcl 2>&1 | tee $(TOP)/place.log

TOP_SDC := constraints/hfm_top.func.sdc constraints/hfm_common.sdc
$(TOP)/clock.inputs: private INPUTS = $(TOP)/place.def $(TOP_VIEWS) $(FLOW_LIB) flow/hfm_top/setup.tcl flow/hfm_top/clock.tcl $(TOP_SDC)
$(TOP)/clock.inputs: $(TOP)/place.odb
$(TOP)/clock.odb: $(TOP)/clock.inputs
	LEVEL=hfm_top BUILD_DIR=$(TOP) $(PLACE_AND_ROUTE) flow/lib/stage_clock.tcl 2>&1 | tee $(TOP)/clock.log

$(TOP)/route.inputs: private INPUTS = $(TOP)/clock.def $(TOP_VIEWS) $(FLOW_LIB) flow/hfm_top/setup.tcl $(TOP_SDC)
$(TOP)/route.inputs: $(TOP)/clock.odb
$(TOP)/route.odb: $(TOP)/route.inputs
	LEVEL=hfm_top BUILD_DIR=$(TOP) $(PLACE_AND_ROUTE) flow/lib/stage_route.tcl 2>&1 | tee $(TOP)/route.log

$(TOP)/final.inputs: private INPUTS = $(TOP)/route.def $(TOP_VIEWS) $(FLOW_LIB) flow/hfm_top/setup.tcl flow/hfm_top/eco.tcl $(TOP_SDC)
$(TOP)/final.inputs: $(TOP)/route.odb
$(TOP)/final.odb: $(TOP)/final.inputs
	LEVEL=hfm_top BUILD_DIR=$(TOP) $(PLACE_AND_ROUTE) flow/lib/stage_eco.tcl 2>&1 | tee $(TOP)/eco.log

# The SRAMs have no layout of their own and stay empty boxes in the GDS.
TOP_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(TILE)/hfm_tile.lef
$(TOP)/gds.inputs: private INPUTS = $(TOP)/final.def $(TILE)/final.gds flow/lib/gds.py $(CELL_GDS)
$(TOP)/gds.inputs: $(TOP)/final.odb $(TILE)/final.gds
$(TOP)/final.gds: $(TOP)/gds.inputs
	$(MERGE_GDS) -rd lefs="$(TOP_LEFS)" -rd cells="$(CELL_GDS) $(TILE)/final.gds" -rd empty='fakeram' \
	  -rd def=$(TOP)/final.def -rd top=hfm_top -rd out=$@ 2>&1 | tee $(TOP)/gds.log

# SIGN-OFF
# The tile's run comes first, since the top's run asks for its verdict on the same GDS; both levels are run either way.
SIGNOFF_FLAGS ?=
signoff-tile: $(TILE)/synth.v $(TILE)/final.gds
	signoff run signoff/hfm_tile.toml $(SIGNOFF_FLAGS)
signoff-top: $(TOP)/synth.v $(TOP)/final.gds
	signoff run signoff/hfm_top.toml $(SIGNOFF_FLAGS)

# make signoff builds both levels to GDS and views first; the later steps only read that build.
SIGNOFF_STEPS := signoff-tile signoff-top flat-timing targets-final check-floorplan-final scan-shift-final xcheck
signoff:
	$(MAKE) gds-tile views-tile gds-top
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$step || status=1; \
	done; exit $$status

# PICTURES
runs/%_place.png: build/%/place.odb flow/lib/image.tcl
	LEVEL=$* BUILD_DIR=build/$* IMAGE_DEF=build/$*/place.def IMAGE=build/$*/place_full.png $(DRAW) flow/lib/image.tcl
	convert build/$*/place_full.png -colors 16 PNG8:$@
runs/%_route.png: build/%/final.odb flow/lib/image.tcl
	LEVEL=$* BUILD_DIR=build/$* IMAGE_DEF=build/$*/final.def IMAGE=build/$*/route_full.png IMAGE_ROUTING=1 $(DRAW) flow/lib/image.tcl
	convert build/$*/route_full.png -colors 32 PNG8:$@
images: runs/hfm_tile_place.png runs/hfm_top_place.png runs/hfm_tile_route.png runs/hfm_top_route.png

# Spare cells of each routed level: count by kind and a picture with the spares in red.
runs/spares_%.tsv: build/%/final.odb scripts/spares_table.tcl flow/lib/spares.tcl
	LEVEL=$* BUILD_DIR=build/$* SPARES_DEF=build/$*/final.def SPARES_TABLE=$@ $(EXTRACT) scripts/spares_table.tcl
runs/hfm_tile_spares.png: build/hfm_tile/final.odb scripts/spare_picture
	scripts/spare_picture build/hfm_tile/final.def 1000 $@ $(CELL_LEFS)
runs/hfm_top_spares.png: build/hfm_top/final.odb scripts/spare_picture
	scripts/spare_picture build/hfm_top/final.def 2048 $@ $(TOP_LEFS)
.PHONY: spares
spares: runs/spares_hfm_tile.tsv runs/spares_hfm_top.tsv runs/hfm_tile_spares.png runs/hfm_top_spares.png

# Static drop of the top's rails from its last sign-off run, at the typical corner's 0.7 V.
runs/hfm_top_ir_%.png: build/signoff/hfm_top/ir/%.voltage.csv scripts/ir_picture
	scripts/ir_picture build/signoff/hfm_top/ir $* 0.7 $@
ir-images: runs/hfm_top_ir_VDD.png runs/hfm_top_ir_VSS.png

# EQUIVALENCE AND FLOORPLAN CHECKS
equiv-tile: $(TILE)/place.odb
	$(EQUIVALENCE) hfm_tile $(TILE)/place.v $(TILE)/stages $(RTL)

# Every RTL file changed since the freeze of release 1.0, proved against its 1.0 version in the functional mode. Units
# with a ray-entry count are proved at the tile's 12 entries.
RELEASE_BASE := 01d517d
.PHONY: equiv-release
equiv-release:
	@mkdir -p build
	@status=0; for file in $$(git diff --name-only $(RELEASE_BASE) -- rtl); do \
	  module=$$(basename $$file .v); parameters=""; \
	  if grep -q 'parameter *ENTRIES' $$file; then parameters=ENTRIES=12; fi; \
	  if $(EQUIVALENCE_RELEASE) $$module $(RELEASE_BASE) $$parameters > build/equiv_release_$$module.log 2>&1; \
	  then echo "PASS $$module: $$(tail -n 1 build/equiv_release_$$module.log | cut -c1-120)"; \
	  else echo "FAIL $$module: $$(tail -n 1 build/equiv_release_$$module.log | cut -c1-160)"; status=1; fi; \
	done; exit $$status

# The solver's late stages were renamed after its gates went in (45e50e6). The direct proof then finds no pairing for
# them and ends undecided, so the solver is proved in two steps through commit de3213b, the gated version before the renaming.
EQUIV_STEPS := hfm_quad_solver:01d517d:de3213b hfm_quad_solver:de3213b:
.PHONY: equiv-release-steps
equiv-release-steps:
	@mkdir -p build
	@status=0; for step in $(EQUIV_STEPS); do \
	  module=$${step%%:*}; rest=$${step#*:}; base=$${rest%%:*}; new=$${rest#*:}; \
	  log=build/equiv_steps_$${module}_$${base}_$${new:-tree}.log; \
	  if NEW_COMMIT=$$new $(EQUIVALENCE_RELEASE) $$module $$base > $$log 2>&1; \
	  then echo "PASS $$module $$base to $${new:-the working tree}: $$(tail -n 1 $$log | cut -c1-100)"; \
	  else echo "FAIL $$module $$base to $${new:-the working tree}: $$(tail -n 1 $$log | cut -c1-160)"; status=1; fi; \
	done; exit $$status

# The stepper and the dispatch unit hold their fields between operations, so equiv-release finds them unequal. Here
# each is proved by k-induction to give the 1.0 outputs wherever the valid bit that their readers use is set.
VALID_UNITS := hfm_grid_stepper hfm_tile_dispatch
.PHONY: equiv-release-valid
equiv-release-valid:
	@mkdir -p build
	@status=0; for module in $(VALID_UNITS); do \
	  if scripts/equiv_valid $$module $(RELEASE_BASE) > build/equiv_valid_$$module.log 2>&1; \
	  then echo "PASS $$module: $$(tail -n 1 build/equiv_valid_$$module.log | cut -c1-120)"; \
	  else echo "FAIL $$module: $$(tail -n 1 build/equiv_valid_$$module.log | cut -c1-200)"; status=1; fi; \
	done; exit $$status

# Survivors that the sign-off's prover leaves undecided, each proved by k-induction against the working tree under the
# unit's own checks of its inputs. A time-out or an unknown verdict fails.
MUTANT_PROOFS := hfm_tile:28
.PHONY: mutant-proof
mutant-proof:
	@mkdir -p build
	@status=0; for mutant in $(MUTANT_PROOFS); do \
	  level=$${mutant%:*}; number=$${mutant#*:}; log=build/mutant_proof_$${level}_$$number.log; \
	  if scripts/mutant_proof $$level $$number > $$log 2>&1; \
	  then echo "PASS $$level $$number: $$(tail -n 1 $$log | cut -c1-120)"; \
	  else echo "FAIL $$level $$number: $$(tail -n 1 $$log | cut -c1-200)"; status=1; fi; \
	done; exit $$status

check-floorplan: $(TILE)/place.odb $(TOP)/place.odb
	status=0; for level in hfm_tile hfm_top; do scripts/check_floorplan $$level || status=1; done; exit $$status

check-floorplan-final: $(TILE)/final.odb $(TOP)/final.odb
	status=0; for level in hfm_tile hfm_top; do scripts/check_floorplan $$level build/$$level/final.def || status=1; done; exit $$status

# OWN CHECKS
# What sign-off does not measure: the scan chains shifted in simulation, known control outputs after reset, and the
# specification's floorplan, threshold and register-file targets.
# Each check reads the placed databases, and its -final twin the routed ones after the ECO stage.
.PHONY: scan-shift scan-shift-final xcheck targets targets-final check-floorplan-final
scan_shift = SIMULATE=$(SIMULATE) scripts/scan_shift hfm_tile $(TILE)/$(1).v && \
  SIMULATE=$(SIMULATE) scripts/scan_shift hfm_top $(TOP)/$(1).v $(TILE)/$(1).v sim/fakeram_256x64.v sim/fakeram7_128x64.v
scan-shift: $(TILE)/place.odb $(TOP)/place.odb
	$(call scan_shift,place)
scan-shift-final: $(TILE)/final.odb $(TOP)/final.odb
	$(call scan_shift,final)

xcheck:
	SIMULATE=$(SIMULATE) scripts/xcheck

targets_of = status=0; for level in hfm_tile hfm_top; do \
  TARGETS_STAGE=$(1) LEVEL=$$level BUILD_DIR=build/$$level $(PLACE_AND_ROUTE) scripts/targets.tcl > build/$$level/targets_$(1).log 2>&1 \
    || status=1; \
  grep -v '^\(read \|generated-by\|\[INFO\)' build/$$level/targets_$(1).log; \
done; exit $$status
targets: $(TILE)/place.odb $(TOP)/place.odb
	@$(call targets_of,place)
targets-final: $(TILE)/final.odb $(TILE)/final.spef $(TOP)/final.odb
	@$(call targets_of,final)

# Flat timing of the routed top with the tiles' own netlists and parasitics, set against each level's sign-off slack,
# and the boundary between a tile and the top endpoint by endpoint; the four sessions run side by side. The router's
# timer takes two minutes a session, with the inputs of a gate timed one by one as sign-off times them.
# flat-timing-signoff-timer times the functional mode at SS in OpenROAD, the timer that sign-off runs, which takes
# far longer on the whole design (runs/flat_timing.rst, "Boundary of release 1.2").
.PHONY: flat-timing flat-timing-signoff-timer
flat-timing:
	TIMER="$(PLACE_AND_ROUTE)" FLAT_TIMER_HOOK=$(FLAT_TIMER_HOOK) scripts/flat_timing
flat-timing-signoff-timer:
	TIMER="openroad -no_init -exit" FLAT_TIME_LIMIT=5400 FLAT_OUT=build/flat_timing_openroad scripts/flat_timing func:SS

# CI
# Each step runs whatever the others gave; the list ends with a count of passed and failed steps.
# The mutant runs take about half an hour each, so they run beside the other steps.
CI_STEPS := ci-bench-tile ci-bench-top ci-coverage-tile ci-coverage-top ci-place-tile ci-equiv-tile ci-place-top ci-floorplan \
            ci-early-tile ci-early-top
CI_BACKGROUND := ci-mutants-tile ci-mutants-top
MUTANT_THREADS ?= 4
ci:
	@mkdir -p build/ci
	@rm -f build/ci.results
	@for step in $(CI_BACKGROUND); do \
	  ( if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then echo "PASS $$step" > build/ci/$$step.result; \
	    else echo "FAIL $$step" > build/ci/$$step.result; fi ) & \
	done; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step" >> build/ci.results; \
	  else echo "FAIL $$step" >> build/ci.results; fi; \
	done; \
	wait; \
	for step in $(CI_BACKGROUND); do \
	  tail -n 30 build/ci/$$step.log; \
	  cat build/ci/$$step.result >> build/ci.results 2> /dev/null || echo "FAIL $$step" >> build/ci.results; \
	done
	@cat build/ci.results
	@echo "$$(grep -c ^PASS build/ci.results) passed, $$(grep -c ^FAIL build/ci.results) failed"
	@! grep -q ^FAIL build/ci.results

ci-bench-tile:
	signoff run signoff/hfm_tile.toml --only lock,design,bench
ci-bench-top:
	signoff run signoff/hfm_top.toml --only lock,design,bench
ci-coverage-tile:
	signoff run signoff/hfm_tile.toml --only coverage --out build/ci/coverage_tile
ci-coverage-top:
	signoff run signoff/hfm_top.toml --only coverage --out build/ci/coverage_top
ci-mutants-tile:
	signoff run signoff/hfm_tile.toml --only mutants -j $(MUTANT_THREADS) --out build/ci/mutants_tile
ci-mutants-top:
	signoff run signoff/hfm_top.toml --only mutants -j $(MUTANT_THREADS) --out build/ci/mutants_top
ci-place-tile: $(TILE)/place.odb
ci-equiv-tile: equiv-tile
ci-place-top: $(TOP)/place.odb
ci-floorplan: check-floorplan
ci-early-tile: $(TILE)/place.odb
	signoff run signoff/hfm_tile.toml --early $(TILE)/place.def
ci-early-top: $(TOP)/synth.v views-tile
	signoff run signoff/hfm_top.toml --early $(TOP)/synth.v

clean:
	rm -rf $(TILE) $(TOP)

# METAL-ONLY ECO
# A change on a routed level's base made by rewiring its spares: make eco-metal ECO_LEVEL=hfm_top ECO_CHANGE=FILE
# ECO_OUT=FOLDER. Only the touched nets are routed again; the GDS is merged as for the base. Its sign-off is
# signoff/LEVEL.eco.toml with -D layout=FOLDER, whose frozen check holds the base layers, ports, pins and outline.
ECO_LEVEL ?= hfm_top
ECO_OUT ?= build/$(ECO_LEVEL)_eco
.PHONY: eco-metal
eco-metal: build/$(ECO_LEVEL)/final.odb
	@test -n "$(ECO_CHANGE)" || { echo "eco-metal: name the change script in ECO_CHANGE"; exit 1; }
	@mkdir -p $(ECO_OUT)
	LEVEL=$(ECO_LEVEL) BUILD_DIR=build/$(ECO_LEVEL) ECO_BASE=build/$(ECO_LEVEL) ECO_OUT=$(ECO_OUT) ECO_CHANGE=$(ECO_CHANGE) \
	  $(PLACE_AND_ROUTE) flow/lib/stage_metal_eco.tcl 2>&1 | tee $(ECO_OUT)/eco.log
	if [ $(ECO_LEVEL) = hfm_top ]; then \
	  $(MERGE_GDS) -rd lefs="$(TOP_LEFS)" -rd cells="$(CELL_GDS) $(TILE)/final.gds" -rd empty='fakeram' \
	    -rd def=$(ECO_OUT)/final.def -rd top=hfm_top -rd out=$(ECO_OUT)/final.gds 2>&1 | tee $(ECO_OUT)/gds.log; \
	else \
	  $(MERGE_GDS) -rd lefs="$(CELL_LEFS)" -rd cells="$(CELL_GDS)" -rd def=$(ECO_OUT)/final.def -rd top=hfm_tile \
	    -rd out=$(ECO_OUT)/final.gds 2>&1 | tee $(ECO_OUT)/gds.log; \
	fi

# HAND-OFF
# The top's SPEF for its own timing views, extracted with sign-off's rules as the tile's is.
$(TOP)/extract.inputs: private INPUTS = $(TOP)/final.def $(TILE)/hfm_tile.lef flow/lib/extract.tcl flow/lib/platform.tcl flow/hfm_top/setup.tcl
$(TOP)/extract.inputs: $(TOP)/final.odb
$(TOP)/final.spef: $(TOP)/extract.inputs
	LEVEL=hfm_top BUILD_DIR=$(TOP) $(EXTRACT) flow/lib/extract.tcl 2>&1 | tee $(TOP)/extract.log

# The hand-off folder reads both levels' sign-off runs, which it never starts: each must be a SIGNOFF PASS on the
# build's final.def and final.gds.
.PHONY: handoff register-file
HANDOFF_BUILT := $(TILE)/final.gds $(TILE)/hfm_tile.lef $(foreach corner,$(CORNERS),$(TILE)/hfm_tile_$(corner).lib) \
                 $(TOP)/final.gds $(TOP)/final.spef
handoff: $(HANDOFF_BUILT)
	TIMER="$(PLACE_AND_ROUTE)" scripts/handoff

# Requirement 13 alone: the tile's register-file ports at SS on the routed tile and in each tile of the routed top.
register-file: $(TILE)/final.odb $(TOP)/final.odb
	TIMER="$(PLACE_AND_ROUTE)" scripts/register_file
