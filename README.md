# Murex-HFM

Murex-HFM is the height-field relief marcher of the RT core: it takes patch-local rays of displaced quads, clips each to the quad's
bounding shell, walks it over a 32 x 32-cell height tile with coarse max blocks skipped, and solves each visited cell's bilinear patch
for the first hit. Twelve hardened marcher tiles (`hfm_tile`) sit under a top level (`hfm_top`) with the packet intake, the fill writer,
20 SRAM banks with their crossbar, and the hit collector. It is built for ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Top level routed at 1056 x 264 um: twelve tiles facing the spine, the SRAM banks and crossbar in the centre](runs/hfm_top_route.png)

**Signed off at both levels.** The RTL is frozen at commit 01d517d, and the outline is fixed at 1056 x 264 um (0.2788 mm<sup>2</sup>, runs/rtl_freeze.rst).
Both levels are routed to GDS on the frozen RTL, and their whole sign-off runs give SIGNOFF PASS: the tile's run R10 and the top's run
R11, which also holds the tile's verdict on the same GDS (runs/frozen_signoff.rst). `signoff/pending` is empty.

## Targets and results

Figures name the run (records under `runs/`). Runs R10, R11 and F1 are on the frozen RTL (01d517d) and the bench of b7db150, with both
levels rebuilt from the committed files on one machine; their layouts are those of R4 and R5.

| target | specification | measured | run | status |
| --- | --- | --- | --- | --- |
| clock, setup at SS | 909 ps | sign-off: tile +23.1 ps, top +22.4 ps; flat +15.4 ps | R10, R11, F1 | met |
| hold at FF | no violation | sign-off: tile +6.4 ps, top +7.2 ps; flat +6.35 ps | R10, R11, F1 | met |
| port budgets | ray 360, hit 410, fill 455 ps | port skew 7.5 ps (tile), 23.5 ps (top) against 45.45 ps; slack met | R10, R11 | met |
| register-file read with bypass | one cycle | by design into the operand registers; worst read port +299.9 ps | `make targets-final` on R10's layout | met |
| cell fetch without a bank conflict | at most 7 cycles | 7 cycles, asserted in the crossbar in every bench run | bench | met |
| SLVT share of cells | at most 25% | 0% at both levels | `make targets-final` | met |
| tile utilization | 58% | 58.0% of the core by synthesized cells, 69.4% routed | R10 | met as sized |
| plain channels between tiles | at most 12 um | widest 11.97 um | `make targets-final` | met |
| routing layers | tile M2 to M6, top M2 to M7 | no router marker, drc clean beyond the stock rules | R10, R11 | met |
| static IR drop | 1% tile, 2% top | tile 0.28%, top 1.33% VDD and 1.63% VSS | R10, R11 | met |
| power on the workload | reported | tile 13.09 mW, top 265.8 mW with its tiles | R10, R11 | reported |
| mip tests per cycle, sustained workload | at least 6 | 6.28 sustained (5.50 over the whole run); the bench fails below 6 | R10 | met |
| requirement 13 report | per routed tile | file 24.8% of tile cell area; port slacks +299.9, +444.8, +444.7, +270.6, +439.6 ps | `make targets-final` | met |
| tile size (estimate) | about 28,000 cells | 50,925 cells at 12 entries | R10 | above the estimate; see the specification's Size section |
| top size (estimate) | about 20,000 cells | 32,880 cells of its own | R11 | above the estimate |
| bench | every hit equal to the model | 11 runs, all pass, 9.2 s together | R11 | met |
| gate-level simulation | every run on both netlists | 22 of 22 at each level | R10, R11 | met |
| coverage | 90% lines and branches | tile 99.7% and 99.4%, top 99.7% and 99.5% | R10, R11, CI | met |
| mutants | 26 of 30, 14 of 20 control | tile 26 of 30, control 15 of 20; top 29 of 30, control 14 of 20 | R10, R11 | met |

Not measured, or left as it is:

- The ECO stage looks for the sign-off extraction under other file names than the ones the sign-off run writes, so it always
  extracts its own. Both levels meet slack at sign-off, so it was left as it is.
- The tile's timing views take their clock-to-output arcs from the router's extraction, so the top's sign-off reads hold from a
  tile into the top up to 6.8 ps better than flat timing does (F1, runs/flat_timing.rst). Those paths keep 31 ps or more flat.
- drc runs on a fifth of each level's windows, as the command draws them. The SRAMs are black boxes in drc and LVS, and their timing
  views are typical only.

## Test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` at both levels, the tile through synthesis and placement with its
constraint, macro and supply checks, the equivalence proof of the placed tile against the RTL, the floorplan and scan check, and the
early sign-off of both levels. `make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command at each
level, the flat timing across the hierarchy and the own checks on the routed databases. Other targets: `make synth-tile place-tile views-tile synth-top place-top images targets scan-shift xcheck`.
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
