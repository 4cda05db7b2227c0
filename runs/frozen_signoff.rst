Whole sign-off on the frozen RTL
================================

Runs R4 to R11 and I1 to I3 are on the frozen RTL (commit 01d517d). Both levels were rebuilt from it to GDS with the flow as it
stands: the tile first, then its views, one session a corner, then the top on those views. The tile reached GDS in under two
minutes and the top in under three, with eight threads.

Tile
----

Run R4 passed every check but mutants, which caught 25 of 30 drawn over all modules (85% needed). The bench then gained a check
of the sustained rate (at least 6 mip tests per cycle, specification, Throughput), which the tile's mutant 0 misses at 5.996,
and two cases in the conflict run. For run R8 both levels were rebuilt on a new machine from the committed files (commit
4cd6164, empty build folder, four threads), and the tile's whole run took 33 minutes with four threads. Its layout is R4's:
the 18 figures that R4 recorded in ``runs/signoff.csv`` came out equal. With the new bench it passes. Run R10 repeats it,
with eight threads in 23 minutes, on the bench of commit b7db150 (the drain check below), which also catches the tile's
control mutant 109. Its figures are R8's.

.. code-block:: text

    R4  PASS  slack        30 of 30 items passed
    R4  PASS  drc          3 of 3 items passed      (36 of 143 windows)
    R4  PASS  gatesim      22 of 22 items passed
    R4  OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    R4  SIGNOFF OPEN hfm_tile (not signed off): 25 passed; open: mutants
    R8  PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught; control 70 % (at least 70), 14 of 20 caught
    R8  SIGNOFF PASS hfm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    R10 PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught; control 75 % (at least 70), 15 of 20 caught
    R10 SIGNOFF PASS hfm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Tile figures, runs R8 and R10
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +23.1 / +227.1 / +273.5 ps
   * - hold slack, func, SS / TT / FF
     - +17.8 / +12.5 / +6.4 ps
   * - setup slack, shift, SS
     - +2,687 ps
   * - clock port skew (limit 45.45 ps), clock slew at TT (limit 60 ps)
     - 7.5 ps, 32.4 ps
   * - static IR drop, fed at the tile's M6 pins (limit 1%)
     - 0.23% VDD, 0.28% VSS
   * - power on the workload, TT
     - 13.09 mW
   * - synthesized cells, cell area, die
     - 50,925, 9,172 um\ :sup:`2`, 129.0 x 106.4 um (13,724 um\ :sup:`2`)

In R10 the tile's survivors are 13, 22, 23 and 28 over all modules and 93, 97, 99, 103 and 107 in control logic (the
run's notes give each; R8 also left 109). The own targets on the routed tile (``make targets-final``, run after R10 on the
same layout): SLVT 0% of 56,938 cells, utilization 58.0% synthesized and 69.4%
placed, the register file 24.8% of the cell area, and its five port groups +299.9 (step read), +444.8 (solve read), +444.7 (hit
read), +270.6 (dispatch and stepper writes) and +439.6 ps (solver write) at SS on extracted wires.

Top IR drop
-----------

The top's last run before the freeze (R3) dropped 4.27% on VDD and 4.63% on VSS at the mip banks by the outline's north and
south edges, against 2%. The bumps stay where the plan puts them (each rail on a 50 um grid, ground 25 um off supply), and each
feeds its M9 strap at five points along the 16 um pad above it. The cause was the M8 mesh: its straps ran 25 um apart, between
the bump rows, so current from a bump ran along the thin M9 before it reached M8.

.. list-table::
   :header-rows: 1

   * - run
     - M8 and M9 straps
     - tile power counted
     - VDD
     - VSS
   * - I1
     - 1.6 um, 25 um pitch
     - no (108.8 mW)
     - 2.68%
     - 3.26%
   * - I2
     - 1.6 um, 12.5 um pitch
     - yes (265.8 mW)
     - 1.90%
     - 2.23%
   * - I3
     - pairs on a 6.25 um pitch, each rail's strap under the middle of every bump of that rail
     - yes (265.8 mW)
     - 1.33%
     - 1.63%

The first runs left out the tiles' own power, which is 157 mW of the 265.8 mW. From I2 on, each tile counts with its own
run's 13.09 mW. The worst point
stays at the mip banks (u_mip_bank_3 at 541, 12 um), farthest from the centre's bumps; the drop maps of I3 are
``hfm_top_ir_VDD.png`` and ``hfm_top_ir_VSS.png``.

Top
---

Run R5 is the whole top run without drc, R6 its drc alone (573 of the 2,862 windows, two hours with four threads). The
failures in R5 and R6 are open items that had passed by then and were still listed (gatesim, ir, drc): the command fails a
pending row under which nothing fails, and the rows were removed.

.. code-block:: text

    R5  PASS  slack        36 of 36 items passed
    R5  PASS  ir           2 of 2 items passed
    R5  PASS  gatesim      22 of 23 items passed   (fail pending/*: nothing fails under the pending row hfm_top:gatesim:*)
    R5  OPEN  mutants      control 13 of 20 caught (at least 14)
    R5  OPEN  levels       build/signoff/hfm_tile/report.json says OPEN
    R6  FAIL  drc          3 of 4 items passed     (fail pending/*: nothing fails under the pending row hfm_top:drc)
    R6        note: 514089 markers lie in 15 rules that stock blocks break too, and are not judged

.. list-table:: Top figures, runs R5 and R6
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +22.4 / +167.7 / +218.8 ps
   * - hold slack, func, SS / TT / FF
     - +20.1 / +14.0 / +7.2 ps
   * - setup slack, shift, SS
     - +1,859 ps
   * - clock port skew at SS (limit 45.45 ps), clock slew at TT
     - 23.5 ps, 33.9 ps
   * - static IR drop at the bumps (limit 2%)
     - 1.33% VDD, 1.63% VSS
   * - power on the workload, TT, with each tile's 13.09 mW
     - 265.8 mW
   * - own cells, cell area
     - 32,880 synthesized, 9,162 um\ :sup:`2`
   * - drc
     - no marker beyond the rules that stock blocks break, on 573 windows

The own targets on the routed top (``make targets-final`` after R10): SLVT 0% of 67,727 cells, and eight plain channels between tiles, the widest 11.97 um. The
tiles' timing is read from their Liberty views here. Flat timing of the same layouts is in flat_timing.rst.

Top on the new machine
----------------------

Run R9, on the layout rebuilt from commit 4cd6164 (that of R5), passed every check up to drc and was OPEN on the control
mutants only (13 of 20). It was stopped before drc once the drain check below had caught mutant 96, since only a whole run
on the new bench could pass. Run R11 is the whole top run on that bench, with twelve threads in 40 minutes. It passes: the top
is signed off, and its figures equal R5's.

.. code-block:: text

    R9  OPEN  mutants      fail control: 65 % (at least 70), 13 of 20 caught
    R11 PASS  mutants      2 of 2 items passed   (survivors 9 over all modules; 91, 93, 98, 106, 107, 108 in control)
    R11 PASS  drc          3 of 3 items passed   (573 of 2,862 windows; 514,089 markers in 15 stock rules, not judged)
    R11 PASS  levels       build/signoff/hfm_tile/report.json says PASS
    R11 SIGNOFF PASS hfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top figures, run R11
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +22.4 / +167.7 / +218.8 ps
   * - hold slack, func, SS / TT / FF
     - +20.1 / +14.0 / +7.2 ps
   * - setup slack, shift, SS
     - +1,859 ps
   * - clock port skew at SS (limit 45.45 ps), clock slew at TT
     - 23.5 ps, 33.9 ps
   * - static IR drop at the bumps (limit 2%)
     - 1.33% VDD, 1.63% VSS (u_mip_bank_3)
   * - power on the workload, TT, with each tile's 13.09 mW
     - 265.8 mW
   * - own cells, cell area, placed cells
     - 32,880 synthesized, 9,162 um\ :sup:`2`, 67,727
   * - bench, coverage
     - 11 runs in 9.2 s; 99.7% of lines, 99.5% of branches
   * - mutants
     - 29 of 30 over all modules, 14 of 20 in control logic

Top control mutants
-------------------

Through R9 the top's draw caught 13 of its 20 control mutants, against 14 needed. Three earlier rounds of bench work had
raised it from 10, and the seven survivors stood in ``signoff/pending`` with their reasons. Six of them change nothing that
an input can show (lost resets of registers written before every read, an enable that its reader masks, a sign that is
never negative). The seventh, 96, inverts the enable of the east hit merge's round-robin pointer, so the merge of the east
tiles keeps a fixed priority. Hit order at the port is free, so a check on the order alone could not catch it.

The bench of commit b7db150 checks what the fixed priority breaks, which is that finished rays are taken in turn. The
backpressure run now opens with a capacity count, and after every count the rays held through it must leave with at most
40 hits of later rays ahead of the last of them. The bound counts the west stream's 8 words and two rounds of the other 11
tiles, with margin (interface, Hit port). It is an estimate from the structure, not a proof.

.. list-table::
   :header-rows: 1

   * - run
     - later hits ahead of the last held ray
   * - correct design, seeds 1 to 13, backpressure and reset runs
     - 5 or 6
   * - mutant 96, backpressure run
     - 123 (fails at 41)
   * - mutant 96, reset run
     - 263 (fails at 41)

With it the top's draw catches 14 of 20 control mutants and 29 of 30 over all modules, and the tile's 15 of 20 and 26 of
30. The bench's 11 runs take 11.1 s together in the tile's run R10.

make signoff from a clean clone
-------------------------------

Run R7 was ``make signoff`` in a fresh clone of the physical design branch (commit 274eaa2), with an empty build folder. It
rebuilt both levels to GDS, ECO stages included, in about four and a half minutes, with DEFs equal to those of R4 and R5.
The tile's run then ended OPEN on its mutants as R4 did, since that branch did not yet have the bench's throughput check.
The machine was shut down during the top's run, so R7 has no top verdict and no own-check results.

Runs R8 and R9 repeat the sequence of ``make signoff`` on a new machine from main: the build steps in an empty build
folder, then the tile's run, the removal of the top's levels row once the tile passed, then the top's run, the flat
timing and the own checks. The own checks on the routed databases all pass:

.. code-block:: text

    targets hfm_tile: all met          (SLVT 0.0%, utilization 58.0% synthesized, file ports +270.6 ps and up)
    targets hfm_top: all met           (SLVT 0.0%, 8 channels, widest 11.97 um)
    check_floorplan hfm_tile: all passed
    check_floorplan hfm_top: all passed   (32 macros in their orientations, 40 keep-outs clear, 16 chains of 557 and 558 flops)
    PASS scan shift hfm_tile: every chain shows its pattern after exactly its length   (4 chains of 2,901)
    PASS scan shift hfm_top: every chain shows its pattern after exactly its length    (16 chains of 9,260 and 9,261)
    PASS xcheck reset: no control output unknown after reset   (39 control outputs)

Not checked
-----------

* The SRAMs are black boxes in drc and LVS, and their timing is typical only (the command's notes).
* drc ran on a fifth of each level's windows, as the command draws them.
* The record check compares the next whole runs with ``runs/signoff.csv``; R6 gave no figure to record, since drc alone
  has none.
