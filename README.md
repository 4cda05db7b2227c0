# Murex-HFM

Murex-HFM is the height-field relief marcher of the RT core: it takes patch-local rays of displaced quads, clips each to the quad's
bounding shell, walks it over a 32 x 32-cell height tile with coarse max blocks skipped, and solves each visited cell's bilinear patch
for the first hit. Twelve hardened marcher tiles (`hfm_tile`) sit under a top level (`hfm_top`) with the packet intake, the fill writer,
20 SRAM banks with their crossbar, and the hit collector. It is built for ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Top level routed at 1056 x 264 um: twelve tiles facing the spine, the SRAM banks and crossbar in the centre](runs/hfm_top_route.png)

**Not signed off.** No whole sign-off run has passed at either level. Both levels are placed at full size within the clock and have been
routed. The whole sign-off of the twelve-entry tile (run R2) passed 23 checks, among them slack at every corner, DRC, LVS and IR, and failed
structure, gatesim and mutants. The top's run without drc (R3) passed 21 checks and failed IR (4.6% against 2%), clock and scan-enable
slew, crossings, gatesim, mutants and levels (runs/tile_signoff.rst, signoff/pending).

## Targets and results

Figures name the run (records under `runs/`) and the commit that made them. Placement timing uses ideal clocks and placement parasitics.

| target | specification | measured | run, commit | status |
| --- | --- | --- | --- | --- |
| clock, setup at SS | 909 ps | sign-off: tile +33.2 ps, top +14.8 ps | R2, R3 (45f70c2) | met; not signed off |
| hold at FF | no violation | sign-off: tile +7.2 ps, top +6.8 ps | R2, R3 | met |
| port budgets | ray 360, hit 410, fill 455 ps | constrained at both levels; the early sign-off holds the SDC to them | CI | slack at sign-off open |
| register-file read with bypass | one cycle | by design into the operand registers; worst read port +246.9 ps | `make targets` on P3, 82020d6 | met at placement |
| cell fetch without a bank conflict | at most 7 cycles | 7 cycles, asserted in the crossbar in every bench run | bench, 45f70c2 | met |
| SLVT share of cells | at most 25% | 0% at both levels | `make targets` on P3 and T5 | met |
| tile utilization | 58% | 58.0% of the core by synthesized cells, 66.4% placed | P3 | met as sized |
| plain channels between tiles | at most 12 um | 12.00 um | `make targets` on T5 | met |
| routing layers | tile M2 to M6, top M2 to M7 | both routed within their layers, no router violation | R2, R3 | met; top drc not run |
| static IR drop | 3% (1% tile, 2% top) | tile 0.35%, top 4.27% VDD and 4.63% VSS | R2, R3 | tile met; top missed, mesh being reworked |
| mip tests per cycle, sustained workload | at least 6 | 6.28 sustained (5.50 over the whole run) | B3, 0acc1a1 | met |
| requirement 13 report | per routed tile | file 25.8% of tile cell area; port slacks +246.9, +400.6, +450.5, +134.1, +317.8 ps | `make targets` on P3 | on the placed tile; routed report open |
| tile size (estimate) | about 28,000 cells | 50,071 cells at 12 entries | 45f70c2 | above the estimate; see the specification's Size section |
| top size (estimate) | about 20,000 cells | 32,941 cells of its own | T2 | above the estimate |
| bench | every hit equal to the model | 11 runs, all pass | 45f70c2 | met |
| mutants | 85% of 30, 70% of 20 control | tile 25 of 30 (83%), control met; top 26 of 30, control 10 of 20 | 0acc1a1 and later | open, listed in signoff/pending |
| coverage | 90% lines and branches | not in CI before RTL freeze | - | open |

## Test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off checks `lock`, `design` and `bench` at both levels, the tile through synthesis and placement with its
constraint, macro and supply checks, the equivalence proof of the placed tile against the RTL, the floorplan and scan check, and the
early sign-off of both levels. Other targets: `make synth-tile place-tile views-tile synth-top place-top images targets scan-shift xcheck`.
The cases in `tests/cases/` are written by `python3 tests/gen_cases.py` from the reference model in `model/`.

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) |
| `rtl/`, `sim/` | the RTL, one module per file; simulation models of the two SRAM macros |
| `model/`, `tests/` | the bit-exact reference model; the case generator and its cases |
| `tb/` | the self-checking top-level testbench and its open items |
| `constraints/`, `flow/`, `tools/` | SDC by level and mode; the layout scripts by stage and block; the tool hooks |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and open items; design files |
| `scripts/` | own checks: floorplan and scan rules, targets, scan shift, reset X check |
| `runs/` | the table of runs, their records and the layout pictures |
