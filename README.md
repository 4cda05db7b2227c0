# Murex-HFM

Murex-HFM is the height-field relief marcher of the RT core: it takes patch-local rays of displaced quads, clips each to the quad's
bounding shell, walks it over a 32 x 32-cell height tile with coarse max blocks skipped, and solves each visited cell's bilinear patch
for the first hit. Twelve hardened marcher tiles (`hfm_tile`) sit under a top level (`hfm_top`) with the packet intake, the fill writer,
20 SRAM banks with their crossbar, and the hit collector. It is built for ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Top level routed at 1056 x 264 um: twelve tiles facing the spine, the SRAM banks and crossbar in the centre](runs/hfm_top_route.png)

**Release 1.3 at commit 4a71d55.** Release 1.2's block with three faults mended. Heights and block maxima are read as
UNORM16 (code / 65535) in the specification, the model and the RTL: the solver's corner height is h / 64 plus h[5], the
nearest of h x 1024 / 65535, and the mip test compares against M x 2<sup>20</sup> / 65535 (runs/unorm_heights.rst). The
seven locked case folders that the reading moves are copied from the locked limits, and `step_root` ends with two rays that
fail on 1.2's RTL and pass now. `scan_en` is timed as data in the shift mode at both levels and flat, with the interface's
2 ns budget to every scan flop and clock gate, and the flow now buffers its port and repairs its hold
(runs/scan_enable.rst). The register-file report times each port through the file's own pins, so the select and bypass
legs count (runs/register_file.rst). Both levels were laid out again by the same flow: the RTL change is in the solver and
the stepper of every tile, so a new run was simpler than rewiring spares, and it keeps the outline, pins, grid and spare
plan of 1.2. From one fresh clone of 4a71d55 beside the locked limits, with an empty HOME and build folder, `make signoff`
with `--release` rebuilt both levels to GDS (routed DEF files equal, by sha256, to those of R34 and R35) and gave SIGNOFF
PASS at both levels (the tile's run R39 and the top's run R40, which holds the tile's verdict on the same GDS); flat timing
(F11) and the own checks passed in the same run, and `make handoff` then built the hand-off folder in the same clone (H3),
its manifest naming 4a71d55 (runs/release.rst, runs/release_1_3_manifest.csv). `git checkout 4a71d55 && make signoff &&
make handoff` rebuilds it. No ECO was made for 1.3. The ECO trial's change of 1.2 (runs/eco_trial_change.tcl) is kept as a
record outside the build and CI: it ran with `make eco-metal` at commit ad5590a (run E1), on the 1.2 layouts that 27692b9
rebuilds.

**Release 1.2 at commit 27692b9.** An ECO-ready base with 1.1's function, outline, pins, power grid and targets. Both
levels carry spare cells for a metal-only fix (specification, Spare cells): 30 clusters in each tile and 38 at the top,
1,080 and 1,368 spares (about 2% of each level's cells), laid and fixed before placement, inputs tied, outputs open, spare
flops on the tree and the scan chains (runs/spares_eco.rst, runs/hfm_tile_spares.png, runs/hfm_top_spares.png). `make
eco-metal` rewires spares on a routed level and routes only the touched nets again; its trial at the top (E1) took 29 s and
passed sign-off's frozen check with the base layers, ports, pins and outline unchanged. The tile has a clock input buffer
beside its clock pin, so its timing view carries the clock wire in its arcs, and every register endpoint between a tile and
the top now agrees with flat timing within 2 ps (runs/flat_timing.rst, "Boundary of release 1.2"). From one fresh clone of
27692b9 beside the locked limits, with an empty HOME and build folder, `make signoff` with `--release` rebuilt both levels
to GDS and gave SIGNOFF PASS at both levels (the tile's run R30 and the top's run R31, which holds the tile's verdict on the
same GDS); flat timing (F8) and the own checks passed in the same run, and `make handoff` then built the hand-off folder in
the same clone (H2), its manifest naming 27692b9 (runs/release.rst, runs/release_1_2_manifest.csv). `git checkout 27692b9
&& make signoff && make handoff` rebuilds it. The first release run of 1.2, of commit 264e674 (R28, R29), failed only on
the top's record: the spares had moved its cell area 2.4% above 1.1's, and the record's cell areas of both levels were then
renewed from the same layouts.

**Release 1.1 at commit e9caa2a.** The RTL, reopened for power alone, puts the registers of the solver, stepper, hit, fetch
and dispatch units behind valid-based clock gates (runs/rtl_freeze.rst), and the flow now estimates wires from the extraction
rules and references each corner's port budgets to its own register (runs/port_hold.rst). Both levels were rebuilt on the
frozen outline. The tile draws 13.38 mW on the sustained workload (18.48 mW in 1.0, target 14.8 mW) and the top 278.3 mW with
its tiles (340.8 mW in 1.0, target 300 mW), with the same cycles and hits. The bench has a twelfth run, `step_root`, whose
step-limit and square-root rays catch mutants that the eleven locked runs missed (runs/mutants.rst). From a fresh clone of
e9caa2a beside the locked limits, `make signoff` with `--release` rebuilt both levels to GDS and gave SIGNOFF PASS at both
levels: the tile's run R24 and the top's run R25, which holds the tile's verdict on the same GDS. Flat timing (F5) and the own
checks passed in the same run. `make handoff` at e9caa2a stopped in its own SDC check, which set the netlist against the
database. Commit d9412a5 corrects that check and touches only the hand-off scripts, and `make handoff` at d9412a5 built the
hand-off folder from the same run (runs/release.rst). `git checkout e9caa2a && make signoff` rebuilds the release, and
`make handoff` at d9412a5 or later writes its hand-off. The first release run of 1.1, of commit f66cc51 (R22, R23), failed only on
the tile's mutant bar (25 of 30 against 26).

**Release 1.0 at commit 67b6fe9.** The RTL was frozen at commit 01d517d, and the outline is fixed at 1056 x 264 um
(0.2788 mm<sup>2</sup>, runs/rtl_freeze.rst). From a fresh clone of 67b6fe9 with an empty build folder, `make signoff` rebuilt both
levels to GDS and gave SIGNOFF PASS at both levels with `--release`: the tile's run R14 and the top's run R15, which holds the
tile's verdict on the same GDS. Flat timing (F3) and the own checks passed in the same run, and `make handoff` built the hand-off
folder from it (runs/release.rst). `git checkout 67b6fe9 && make signoff` rebuilds it.

## Release 1.3 targets

Figures name the run. R39, R40, F11 and H3 are the release run, with `--release`, of commit 4a71d55 from a fresh clone, and
its hand-off (runs/release.rst). R34 to R38 and F10 are the same layouts before it, B7 to B9 the bench runs of the height
reading and M12, M13 its mutant checks (runs/unorm_heights.rst, runs/scan_enable.rst).

| target | specification | 1.3 | run | 1.2 (R30, R31) | status |
| --- | --- | --- | --- | --- | --- |
| heights and block maxima | UNORM16, code / 65535, narrowed to nearest | read so in the specification, the model and the RTL; the seven moved locked folders copied, `signoff lock` passes; the two rays of `step_root` fail on 1.2's RTL and pass | B7, B8, B9, R39, R40 | read as unsigned 0.16 | met |
| function | every bench run equal to the model | 12 runs pass: bench_cycles 10,260, 6.317 mip tests per cycle sustained, 6.177 over the whole run | R39, R40 | 10,226, 6.321, 6.197 | met |
| tile power, sustained workload, TT | at most 14.8 mW | 13.43 mW | R39 | 13.51 mW | met |
| top power with its tiles | at most 300 mW | 279.2 mW | R40 | 280.6 mW | met |
| setup at SS | at least +15 ps | tile +25.8 ps, top +33.8 ps; flat +25.62 ps | R39, R40, F11 | +24.9 ps, +30.4 ps | met |
| hold at FF | at least +5 ps | tile +6.76 ps, top +7.67 ps; flat +6.77 ps | R39, R40, F11 | +7.05 ps, +8.05 ps | met |
| `scan_en` in the shift mode | timed as data to every SE and test-enable pin, 2.0 ns budget, setup at SS and hold at FF, both levels and flat | timed in the shift mode with no case analysis; shift hold at FF tile +6.76 ps, top +7.67 ps (no enable path the worst); setup of the enable at SS tile +1,553 ps, top +506 ps, flat +504.03 ps | R39, R40, F11 | held by case analysis in both modes, untimed | met |
| register-file report | worst setup slack of every port, read with bypass from both write ports | each port timed through the file's own pins (storage, select and bypass): +52.4, +95.3, +126.8, +58.6, +76.6 ps at SS, equal in all twelve tiles; file 24.9% of tile cell area | H3 | storage leg only (+238.5 to +401.5 ps); whole ports +51.2 to +138.2 ps on the same layout | met |
| static drop | tile 1%, top 2% | tile 0.26%, top 1.64% | R39, R40 | 0.26%, 1.64% | met |
| tile utilization | 58% within one point, spares counted | 57.6% of the core by synthesized and spare cells, 68.7% routed | `make targets-final` in the release run | 58.2% | met |
| boundary, flat against each level | within 2 ps endpoint by endpoint, SS setup and FF hold, both modes | every register endpoint between a tile and the top within 0.99 ps | F10, F11 | 1.04 ps | met |
| SIGNOFF PASS with `--release`, and the hand-off, from one clone | both levels | SIGNOFF PASS at both levels (28 and 30 passed) and `make handoff` PASS (22 files), one clone of 4a71d55; the manifest names it | R39, R40, H3 | the same, of 27692b9 | met |

Held from 1.2 on the 1.3 layouts, by R39 and R40 and the release run's own checks: outline and die areas, pins on their
edges, layers, power grid, spare plan (1,080 spares in the tile and 1,368 at the top, 2.12% and 2.29% of cells), SLVT
share (0%), channels, the sixteen scan chains at the ports (now 2,891 flops in each tile chain), coverage and mutants (tile
27 of 30, 15 of 20; top 29 of 30, 14 of 20).

Open in release 1.3:

- The enable's net is buffered for slew and load, which strings its buffers: eleven in a row reach the tile's farthest
  clock gate 1.23 ns after its port at SS, and eighteen reach a tile's pin 1.0 ns after the top's port. Shift at 200 MHz
  keeps 0.51 ns at the top. A balanced tree for `scan_en` was not tried (runs/scan_enable.rst).
- The register-file report runs in the router's timer without the flat timing hook, so where several inputs of a gate
  switch together it reads a little worse than sign-off's timer. Its unit rule for restructured crossings (28 on this
  layout) attributes a crossing by the registers on its far side, not by a port name (runs/register_file.rst).
- The whole-run rate of the sustained workload lies 2.2% below the sustained rate (6.177 against 6.317); the
  specification's bound on it now reads 2.5%.
- Flat timing endpoint by endpoint in sign-off's own timer is still not made, and `make flat-timing-signoff-timer` still
  fails, as in 1.2. In the shift mode's setup check at FF, 18 of the 28 paths from the top's scan ports into the tiles read
  2.01 to 2.13 ps worse flat, with over 1.7 ns of slack: their budgets count from the mean clock arrival, which flat
  includes the tiles' registers (runs/flat_timing.rst, "Release 1.3, run F10").
- As in 1.2: the ECO stage repairs no timing and does not chain a tile ECO into new views and a top run; the mutant
  survivors are argued, not all proved; the whole tile is not proved equal to 1.0; no operand isolation.

## Release 1.2 targets

Figures name the run. R30, R31, F8 and H2 are the release run, with `--release`, of commit 27692b9 from a fresh clone, and
its hand-off (runs/release.rst). R28, R29 and F7 are the first release run, of 264e674, and R26, R27 and F6 the same layouts
before it; E1 is the ECO trial (runs/spares_eco.rst). Every run rebuilt the same routed layouts (sha256 of the DEF files).

| target | specification | 1.2 | run | 1.1 (R24, R25) | status |
| --- | --- | --- | --- | --- | --- |
| function | 1.1's: every bench run as before | bench_cycles 10,226, 6.321 mip tests per cycle sustained, every hit equal to the model; tb/ and the locked cases unchanged, `signoff lock` passes | R30, R31 | the same | met |
| tile power, sustained workload, TT | at most 14.8 mW | 13.51 mW | R30 | 13.38 mW | met |
| top power with its tiles | at most 300 mW | 280.6 mW | R31 | 278.3 mW | met |
| setup at SS | at least +15 ps | tile +24.9 ps, top +30.4 ps; flat +22.07 ps | R30, R31, F8 | +21.9 ps, +34.2 ps | met |
| hold at FF | at least +5 ps | tile +7.05 ps, top +8.05 ps; flat +7.09 ps | R30, R31, F8 | +6.0 ps, +9.4 ps | met |
| static drop | tile 1%, top 2% | tile 0.26%, top 1.64% | R30, R31 | 0.22%, 1.64% | met |
| tile utilization | 58% within one point, spares counted | 58.2% of the core by synthesized and spare cells, 69.2% routed | `make targets-final` in the release run | 57.2% | met |
| spares | about 2% of each level's cells, clusters over the whole core and along the spine | tile 1,080 in 30 clusters (2.11% of cells with their ties, 1.45% of cell area); top 1,368 in 38 clusters (2.19%, 1.83%) | `make spares` | none | met |
| spares in the proved netlist | equiv and rtl pass with them, nothing listed for them | pass at both levels, no entry | R30, R31 | - | met |
| metal-only ECO stage | tried on the routed base, frozen check | 29 s, 8 nets routed again, frozen PASS with 0 changes to base layers, ports, pins and outline | E1 | - | met |
| boundary, flat against each level | within 2 ps endpoint by endpoint, SS setup and FF hold, both modes | every register endpoint between a tile and the top within 1.04 ps | F6, F7, F8 | up to 2.63 ps (F4) | met |
| SIGNOFF PASS with `--release`, and the hand-off, from one clone | both levels | SIGNOFF PASS at both levels and `make handoff` PASS, one clone of 27692b9; the manifest names it (the first run, of 264e674, failed the top's record, since renewed) | R30, R31, H2 | PASS, hand-off by a later commit | met |
| register-file report | per routed tile | file 24.7% of tile cell area; ports +238.5, +401.5, +382.7, +162.0, +318.0 ps at SS, equal in all twelve tiles | H2 | 25.2%; worst port +141.1 ps | storage leg only: timed through the file's pins on the same layout, the whole ports read +51.2 to +138.2 ps (runs/register_file.rst) |

Held from 1.1 on the 1.2 layouts, by R30 and R31 and the release run's own checks: outline and die areas, pins on their
edges, layers, power grid, SLVT share (0%), channels, the sixteen scan chains at the ports, coverage and mutants (tile 27 of
30, 15 of 20; top 29 of 30, 14 of 20).

Open in release 1.2:

- Flat timing endpoint by endpoint in sign-off's own timer is not made (runs/flat_timing.rst, "Release 1.2 in OpenSTA
  alone, run F9"). Three attempts: OpenSTA alone stopped in its constraints after 20 minutes; OpenROAD timed the design but
  stopped at its limit in the annotation check; and, with two faults of the script fixed, OpenSTA alone (F9) timed the
  whole flat design in 36 minutes a session and gave the worst path of each class (setup at SS +21.99 ps, hold at FF
  +7.05 ps; inside the tiles and in the top alone equal to the levels' sign-off), but its search through a pin takes
  about 1.6 s, 3.5 hours for a session's 7,900 boundary endpoints, and it found no path through two pins of one tile that
  one wire joins. The endpoint comparison therefore runs in the router's timer with a hook that times a gate's inputs one
  by one as sign-off does; a standalone OpenSTA probe reproduced the top's sign-off within 0.01 ps on 7,889 of 7,905
  boundary endpoints of 1.1. `make flat-timing-signoff-timer` keeps the OpenROAD session and fails today.
- Outside the register boundary: the 24 scan paths that leave a tile and return into it read 4.6 to 18.4 ps better flat, the
  common clock credit that a timing view cannot carry (the top's sign-off is the safe side), and the 16 paths from the top's
  `scan_in` ports into the tiles move with the mean clock arrival, which flat includes the tiles' registers (up to 8.5 ps).
- The ECO stage repairs no timing. In its trial, new loads on a fill writer net that fans out to the crossbar cost 13.2 ps of
  setup at the router's extraction; a real fix taps such a net through a spare buffer and is signed off in full with
  `signoff/LEVEL.eco.toml`. A fix inside the tile also needs new tile views and a top run on them; the stage does not chain
  those.
- The spares' cost is in the figures: the tile's power moved from 13.38 to 13.51 mW with the spares, the clock input buffer
  and the rebuilt layout.

## Release 1.1 targets

Figures name the run. R24, R25 and F5 are the release run, with `--release`, of commit e9caa2a from a fresh clone
(runs/release.rst). R19 and R21 are the whole runs with `--record` on the same layouts, M10 and M11 the mutant checks on the
twelve-run bench, and W1 and W2 rebuilt release 1.0 (runs/power.rst).

| target | specification | 1.1 | run | 1.0 (R14, R15) | status |
| --- | --- | --- | --- | --- | --- |
| tile power, sustained workload, TT | at most 14.8 mW | 13.38 mW | R19, R24 | 18.48 mW | met |
| top power with its tiles | at most 300 mW | 278.3 mW | R21, R25 | 340.8 mW | met |
| cycles and hits | as in 1.0 | bench_cycles 10,226, 6.321 mip tests per cycle sustained, every hit equal to the model | R24, R25 | the same | met |
| setup at SS | at least +15 ps | tile +21.9 ps, top +34.2 ps; flat +21.7 ps | R24, R25, F5 | +23.1 ps, +8.9 ps | met |
| hold at FF | at least +5 ps | tile +6.0 ps, top +9.4 ps; flat +7.5 ps | R24, R25, F5 | +6.4 ps, +5.9 ps | met |
| registers behind a clock gate, tile | reported | 9,920 of 11,604 (85.5%) | R19 | 6,828 of 11,604 (58.8%) | reported |
| gate enables at SS | settle before the edge | worst enable pin +100.6 ps in the tile, +34.2 ps at the top | R19, R21 | - | met |
| mutants | 26 of 30, 14 of 20 control | tile 27 of 30, control 15 of 20; top 29 of 30, control 14 of 20 | M10, M11, R24, R25 | 26/30, 29/30 | met |
| bench | every hit equal to the model, all runs within 40 s together | 12 runs pass; 35.2 s (tile) and 34.0 s (top) together on a loaded machine | B5, B6, R24, R25 | 11 runs | met |
| boundary, flat against each level | within 2 ps, as F2 for 1.0 | hold at FF within 2 ps on every boundary endpoint; setup at SS not: up to 2.63 ps optimistic into the tiles and 2.34 ps pessimistic out of them | F4, F5 | 1.7 ps (F2) | not met |
| equivalence of each changed unit with 1.0 | where the tool decides | hit, fetch and solver proved; stepper and dispatch proved under their valid bits, their readers argued; whole tile undecided | `make equiv-release`, `equiv-release-steps`, `equiv-release-valid` | - | see runs/rtl_freeze.rst |
| SIGNOFF PASS with `--release` | both levels | SIGNOFF PASS at both levels, one run from a fresh clone; hand-off built from it by the scripts of d9412a5 | R24, R25 | PASS | met |

Every other target of release 1.0 below was held again by R24 and R25 on the 1.1 layouts: static drop (tile 0.22%, top 1.64%), die areas,
layers, SLVT share, channels, scan chains, coverage and the register-file report.

Open in release 1.1:

- The boundary between a tile and the top is not held to 2 ps at SS (runs/flat_timing.rst, "Boundary of release 1.1, run
  F4"). The tile's view puts its clock pin's load at the pin, so the top's leaf clock buffers read 1.4 to 2.7 ps slower at
  sign-off than flat. The top's sign-off is therefore pessimistic for setup out of the tiles (2.34 ps on the worst path) and
  optimistic for setup into them, by at most 2.63 ps, where that class keeps +72.59 ps. Hold at FF is within 2 ps on every
  boundary endpoint. A view that carries the tile's clock wire was not tried. (Met in release 1.2.)
- Mutant survivors: tile 22 and 23, top 20, and the control draws' 93, 97, 99, 103 and 107 (tile) and 91, 93, 98, 105, 106
  and 107 (top) are argued in runs/mutants.rst, some under their 1.0 numbers where the draw renumbered them, not proved. Tile 28 is proved by `make mutant-proof`, which the sign-off does
  not count. Tile 13 is caught only by rays whose reciprocal on one axis is the zero code while their direction there is
  large, which the packet allows; a ray with matching reciprocals cannot reach it. Top 5 is caught by a single ray.
- The whole tile is not proved equal to 1.0. Each changed unit is: hit and fetch directly, the solver in two steps through its
  first gated version, and the stepper and dispatch unit under their valid bits, where that the tile reads them only under
  those bits is argued from the RTL (runs/rtl_freeze.rst).
- The solver's multipliers still switch on every issue; operand isolation was not tried.
- On the frozen outline the gated tile fills 57.2% of the core with synthesized cells, against the plan's 58% (the floorplan
  check allows one point). With the spares of 1.2 it is 58.2%.
- Run R17, the first 1.1 tile, sized its core from the smaller gated netlist and came out at 13,534 um<sup>2</sup>; the
  floorplan now fixes the core at the 1.0 size.

## Release 1.0 targets and results

Figures name the run (records under `runs/`). R14, R15 and F3 are the release run at 67b6fe9.

| target | specification | measured | run | status |
| --- | --- | --- | --- | --- |
| clock, setup at SS | 909 ps | sign-off: tile +23.1 ps, top +8.9 ps; flat +13.3 ps | R14, R15, F3 | met |
| hold at FF | no violation | sign-off: tile +6.4 ps, top +5.9 ps; flat +5.97 ps | R14, R15, F3 | met |
| port budgets | ray 360, hit 410, fill 455 ps | port skew 7.5 ps (tile), 20.4 ps (top) against 45.45 ps; slack met | R14, R15 | met |
| tile and top agree at their boundary | flat timing | within 1.7 ps on register paths between a tile and the top, SS setup and FF hold, both modes | F2, F3 | met |
| register-file read with bypass | one cycle | by design into the operand registers; worst port +155.5 ps at SS | `make handoff` in the release run | met |
| cell fetch without a bank conflict | at most 7 cycles | 7 cycles, asserted in the crossbar in every bench run | bench | met |
| SLVT share of cells | at most 25% | 0% at both levels | `make targets-final` in the release run | met |
| tile utilization | 58% | 58.0% of the core by synthesized cells, 66.6% placed, 69.4% routed | R14 | met as sized |
| die area, fixed at freeze | tile 13,724 um<sup>2</sup>, top 278,785 um<sup>2</sup> | 13,724 and 278,784 um<sup>2</sup> | R14, R15 | met |
| plain channels between tiles | at most 12 um | widest 11.97 um | `make targets-final` | met |
| routing layers | tile M2 to M6, top M2 to M7 | no router marker, drc clean beyond the stock rules | R14, R15 | met |
| static IR drop | 1% tile, 2% top | tile 0.26% VDD, 0.30% VSS, top 1.32% VDD and 1.64% VSS | R14, R15 | met |
| power on the workload | reported | tile 18.48 mW, top 340.8 mW with its tiles | R14, R15 | reported |
| mip tests per cycle, sustained workload | at least 6 | 6.32 sustained over 10,000 rays (6.20 over the whole run); the bench fails below 6 | R14, R15 | met |
| requirement 13 report | per routed tile | file 24.8% of tile cell area; ports +223.4, +386.5, +354.2, +155.5, +248.6 ps at SS, every tile in the top within 0.1 ps | `make handoff` in the release run | met |
| tile size (estimate) | about 28,000 cells | 50,925 cells at 12 entries | R14 | above the estimate; see the specification's Size section |
| top size (estimate) | about 20,000 cells | 32,777 cells of its own | R15 | above the estimate |
| bench | every hit equal to the model | 11 runs, all pass | R14, R15 | met |
| gate-level simulation | every run on both netlists | 22 of 22 at each level, from three random starts and all ones | R14, R15 | met |
| coverage | 90% lines and branches | tile 99.7% and 99.4%, top 99.7% and 99.5% | R14, R15 | met |
| mutants | 26 of 30, 14 of 20 control | tile 26 of 30, control 15 of 20; top 29 of 30, control 14 of 20 | R14, R15 | met |

Open, or left as it is:

- Sixteen mutants survive (runs/mutants.rst). Fourteen are argued to change no output. Tile 23 and 103 only reorder the
  stepper's and the fetch arbiter's picks, which no document fixes, so they stay as weaknesses.
- The ECO stage repairs against the router's own extraction, which reads about 11% more wire capacitance than sign-off's. The
  timing views and the hand-off read an extraction with sign-off's rules (tools/README.rst).
- The top's worst setup path is the fill port input `fill_addr[0]`, at +8.9 ps on the tile's views and +13.3 ps flat.
- drc runs on a fifth of each level's windows, as the command draws them. The SRAMs are black boxes in drc and LVS, and their timing
  views are typical only.
- The bench's twelve runs take 35.2 s together at the tile and 34.0 s at the top on a loaded machine (runs B5 and B6), under the
  sign-off's 40 s; the run `step_root` takes 3.2 s of that (runs/mutants.rst, "Bench time").

## Hand-off

`make handoff` builds `build/handoff/` from both levels' routed databases and sign-off runs, and stops unless each run is a SIGNOFF
PASS on the build's own layout: GDS, LEF, Liberty at SS, TT and FF, routed netlists, one sign-off SPEF per level that serves
every corner, constraints per mode written by the timer, pin tables, the register-file report and a manifest with checksums.
The integration notes (`doc/integration.rst`) tell an SM team how to place, connect and time the block.

## Test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` at both levels, the tile through synthesis and
placement with its constraint, macro and supply checks, the equivalence proof of the placed tile against the RTL, the top's
placement on the routed tile's views, the floorplan and scan rules on both placed levels, and the early sign-off of both levels.
It took 824 s on a clean clone of bf7c2da (12 of 12 passed), 826 s on a clean clone of 7a3fce2, 933 s on a clean clone of 3c398df, 2,508 s on a clean clone of 3abe400 beside the first 1.2 release run, 922 s on a clean clone of ebe838b, and 1,845 s on a clean clone of e9caa2a beside its release run. `make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off
command at each level (the tile first, since the top reads its verdict), the flat timing across the hierarchy and the own checks
on the routed databases; `make handoff` then builds the hand-off folder. Other targets: `make synth-tile place-tile views-tile
synth-top place-top images spares targets register-file scan-shift xcheck mutant-proof eco-metal`.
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
| `scripts/` | own checks: floorplan and scan rules, targets, scan shift, reset X check; flat timing, register-file report, hand-off; spare counts and pictures |
| `runs/` | the table of runs, their records and the layout pictures |
