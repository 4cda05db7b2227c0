Release 1.0
===========

Release 1.0 is commit 67b6fe9. The release run started from a fresh clone of that commit in an empty folder, with an empty build
folder and an empty HOME, and ran these steps with no edit between them:

.. code-block:: text

    make signoff SIGNOFF_FLAGS="-j 14 --release"
    make handoff

``make signoff`` built both levels from the RTL to GDS with their ECO stages and the tile's views, ran the tile's whole sign-off
(R14) and then the top's (R15), both with ``--release``, then flat timing (F3) and the own checks on the routed databases. The
whole run took 78 minutes at 14 threads: the builds 5, R14 25, R15 46, and flat timing and the own checks 2. ``make handoff``
then took 97 s.

Verdicts
--------

.. code-block:: text

    R14  SIGNOFF PASS hfm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    R15  SIGNOFF PASS hfm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    R15  drc: the deck ran on 573 of the die's 2862 windows; black boxes with no layout: fakeram7_128x64, fakeram_256x64

The lock check reads as not applicable in R14 and R15 because the release clone had no locked limits beside it. Run K4
compared the lock afterwards, on 2026-12-23, in a clean clone of commit 67b6fe9 placed beside the locked limits.
``signoff run signoff/hfm_tile.toml --only lock`` and ``signoff run signoff/hfm_top.toml --only lock`` both gave PASS, each
with 3 of 3 items, and ``signoff lock`` found 0 of the 60 locked files missing or changed (LOCK PASS).

Main figures against the record
-------------------------------

The release bars compare every main figure with ``runs/signoff.csv`` within 2% (a slack within 2% of the period). The record
was renewed before the release, in commit 67b6fe9 itself, by runs of the checks whose figures the longer workload and the rebuilt top had moved
(bench, power, slack, placement, size, routing and exceptions at each level, runs K1 and K2), because a release run may not
write the record. The top counts each tile's power from the tile's own passing run, so its power was recorded (K3) after a whole
tile run with ``--record`` (R13).

.. list-table::
   :header-rows: 1

   * - figure
     - tile, R14
     - top, R15
   * - setup slack at SS
     - +23.1 ps
     - +8.9 ps
   * - hold slack at FF
     - +6.4 ps
     - +5.9 ps
   * - port skew
     - 7.5 ps
     - 20.4 ps
   * - clock slew at registers, TT
     - 32.4 ps
     - 35.1 ps
   * - static drop, VDD and VSS
     - 0.26%, 0.30%
     - 1.32%, 1.64%
   * - power on the workload, TT
     - 18.48 mW
     - 340.8 mW with its tiles
   * - mip tests per cycle, sustained and whole run
     - 6.321, 6.197
     - 6.321, 6.197
   * - synthesized cells, cell area
     - 50,925, 9,172 um\ :sup:`2`
     - 32,777, 9,281 um\ :sup:`2`
   * - die area
     - 13,724 um\ :sup:`2`
     - 278,784 um\ :sup:`2`
   * - coverage, lines and branches
     - 99.7%, 99.4%
     - 99.7%, 99.5%
   * - mutants, all and control
     - 26 of 30, 15 of 20
     - 29 of 30, 14 of 20

The timing, drop and area figures equal those of R13 and R12 on the same layouts. Against R10 and R11 the power rose
(13.09 to 18.48 mW in the tile, 265.8 to 340.8 mW at the top), because the 10,000-ray workload keeps the tiles busy for a far
larger share of the run than the 1,500-ray one did.

Flat timing and own checks
--------------------------

.. code-block:: text

    flat_timing: func SS setup WNS 13.28 ps, hold WNS 17.76 ps
    flat_timing: func FF setup WNS 201.68 ps, hold WNS 5.97 ps
    flat_timing: shift SS setup WNS 1905.90 ps; shift FF hold WNS 5.97 ps
    flat_timing: 154 s in all, PASS
    targets hfm_tile: all met          (SLVT 0%, utilization 58.0% synthesized, file ports +155.5 ps and up)
    targets hfm_top: all met           (SLVT 0%, widest channel 11.97 um)
    check_floorplan hfm_tile: all passed
    check_floorplan hfm_top: all passed
    PASS scan shift hfm_tile: every chain shows its pattern after exactly its length
    PASS scan shift hfm_top: every chain shows its pattern after exactly its length
    PASS xcheck reset: no control output unknown after reset

Hand-off
--------

``make handoff`` checked that both runs are SIGNOFF PASS on the build's ``final.def`` and ``final.gds`` and wrote 26 files
(1,017 MB). Its manifest, ``release_manifest.csv`` beside this record, is copied from ``build/handoff/manifest.csv`` as the
target wrote it: each file with its source, the sign-off run's report and its sha256 (tile 81fece8d..., top 158bb857...),
the commit 67b6fe9 and the file's sha256. Each written SDC, read back on the routed netlist alone, gave the worst setup and
hold slack of the committed SDC. The register-file report gave the figures of ``register_file.rst`` on this build: the file
is 24.8% of the tile's cell area, and its ports +223.4, +386.5, +354.2, +155.5 and +248.6 ps at SS, with every tile of the
top within 0.1 ps of the tile alone.

Parasitics of the ECO stage
---------------------------

The ECO stage of each level repairs against the router's own extraction of the routed layout, made inside the stage, and reads
no SPEF. That extraction reads about 11% more wire capacitance than sign-off's. The sign-off runs then time the result with their
own extraction, and the timing views and the hand-off take an extraction with sign-off's rules (``flow/lib/extract.tcl``). In
this run both ECO stages found setup and hold met and changed nothing (tile +16.7 and +6.7 ps, top +20.2 and +6.5 ps on
the router's extraction).

Not checked in this run
-----------------------

* drc ran on the windows that the sign-off command draws, a fifth of each level.
* The SRAMs are black boxes in drc and LVS, with typical timing only.
* Flat timing covers SS and FF in both modes, not TT, and not the clock or pulse-width checks.
* The lock check is not applicable in a clone that has no locked limits beside it. The lock was compared in the project's
  own tree (LOCK PASS) at the commit that copied the limits, and on 67b6fe9 by run K4 (Verdicts).

Release 1.1, first run (f66cc51)
================================

The release run of 1.1 started from a fresh clone of commit f66cc51 in a folder beside the locked limits, with an empty build
folder and an empty HOME, and ran ``make signoff SIGNOFF_FLAGS="-j 14 --release"``. It rebuilt both levels from the RTL to GDS
with netlists, placements and clock trees identical to those of R19 and R20 (equal sha256), then ran the tile's whole sign-off
(R22), the top's (R23), flat timing (F4) and the own checks. The lock was compared in both runs. ``make handoff`` was not run,
since it needs SIGNOFF PASS at both levels.

Verdicts
--------

.. code-block:: text

    R22  SIGNOFF FAIL hfm_tile (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt,
         levels, faults
    R22  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    R23  SIGNOFF FAIL hfm_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
    R23  fail hfm_tile: build/signoff/hfm_tile/report.json says FAIL

With ``--release`` the open row ``hfm_tile:mutants:all`` no longer holds the tile open, and its mutant bar fails. Every other
check of the tile passed, its record among them (20 of 20 figures within 2% of R19's). The top passed every check but levels, which asks the tile's run to be a PASS, and its record
matched R21's (20 of 20). The layouts equal those of R19 and R20 (the routed DEF files have equal sha256), so R22 and R23 repeat
the figures of R19 and R21.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile, R22
     - top, R23
   * - setup slack at SS
     - +21.9 ps
     - +34.2 ps
   * - hold slack at FF
     - +6.0 ps
     - +9.4 ps
   * - port skew, SS
     - 8.3 ps
     - 18.5 ps
   * - clock slew at registers, TT
     - 29.6 ps
     - 31.6 ps
   * - static drop, VDD and VSS
     - 0.22%, 0.21%
     - 1.32%, 1.64%
   * - power on the workload, TT
     - 13.38 mW
     - 278.3 mW with its tiles
   * - mip tests per cycle, sustained and whole run
     - 6.321, 6.197
     - 6.321, 6.197
   * - synthesized cells, cell area
     - 49,720, 8,981 um\ :sup:`2`
     - 32,942, 8,969 um\ :sup:`2`
   * - die area
     - 13,724 um\ :sup:`2`
     - 278,784 um\ :sup:`2`
   * - coverage, lines and branches
     - 99.7%, 99.4%
     - 99.8%, 99.5%
   * - mutants, all and control
     - 25 of 30, 15 of 20
     - 28 of 30, 14 of 20

Flat timing and own checks
--------------------------

.. code-block:: text

    flat_timing: func SS setup WNS 21.67 ps, hold WNS 18.32 ps
    flat_timing: func FF setup WNS 217.20 ps, hold WNS 7.54 ps
    flat_timing: shift SS setup WNS 1766.22 ps; shift FF hold WNS 7.54 ps
    flat_timing: 333 s in all, PASS
    targets hfm_tile: all met
    targets hfm_top: all met
    check_floorplan hfm_tile: all passed   (57.2% synthesized, 67.9% placed; 4 chains of 2901 flops)
    check_floorplan hfm_top: all passed    (16 chains of 557 and 558 flops)
    PASS scan shift hfm_tile: every chain shows its pattern after exactly its length
    PASS scan shift hfm_top: every chain shows its pattern after exactly its length
    PASS xcheck reset: no control output unknown after reset

The boundary comparison of F2 (tile and top within 2 ps on paths between them) was not part of this run. It was made
afterwards from F4's logs (``flat_timing.rst``, "Boundary of release 1.1, run F4").

Not checked in this run
-----------------------

* ``make handoff``, which stops without SIGNOFF PASS at both levels. No hand-off folder of 1.1 exists.
* drc ran on the windows that the sign-off command draws, a fifth of each level.
* The SRAMs are black boxes in drc and LVS, with typical timing only.
* Flat timing covers SS and FF in both modes, not TT, and not the clock or pulse-width checks.

Release 1.2, first run (264e674)
================================

Commit 264e674 adds the spare cells, the tile's clock input buffer, the metal-only ECO stage and the endpoint-by-endpoint
boundary comparison to release 1.1. Its release run started from one fresh clone in a folder beside the locked limits, with an
empty build folder and an empty HOME, and ran ``make signoff SIGNOFF_FLAGS="-j 12 --release"`` and then ``make handoff``
(22:18 to 00:57 UTC). It rebuilt both levels to GDS with routed DEF files equal (sha256) to those of R26 and R27, then ran
the tile's whole sign-off (R28), the top's (R29, drc 6,274 s), flat timing (F7) and the own checks.

.. code-block:: text

    R28  SIGNOFF PASS hfm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    R28  all: 90 % (at least 85), 27 of 30 caught; control: 75 % (at least 70), 15 of 20 caught
    R28  record 20 of 20
    R29  FAIL  record       19 of 20 items passed
    R29          fail cell_area_um2: 9181.2, recorded as 8969.1 (within 179)
    R29  SIGNOFF FAIL hfm_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    R29  all: 96.667 % (at least 85), 29 of 30 caught; control: 70 % (at least 70), 14 of 20 caught
    lock (both runs): 0 of 60 locked files are missing or changed; 0 pending rows are not on the locked list
    handoff: FAIL, no signed-off run of hfm_top

Main figures, R28 and R29: power 13.51 mW in the tile and 280.6 mW at the top with its tiles (1.1: 13.38 and 278.3 mW), setup
at SS +24.9 and +30.4 ps, hold at FF +7.05 and +8.05 ps, static drop 0.26% and 1.64%, cell area 9,156.7 and 9,181.2 um2 (1.1:
8,981.4 and 8,969.1). The bench figures are 1.1's: bench_cycles 10,226 and 6.321 mip tests per cycle sustained.

The top failed only its record: the spares (168.4 um2 with their ties) and the rebuilt layout moved its cell area 2.4% above
1.1's record, where 2% is allowed. The tile's moved 2.0% and passed. The record's cell areas of both levels were renewed from
these layouts by ``signoff run signoff/LEVEL.toml --only placement --record`` on a build with the same DEF files; no other
figure moved beyond 2%. A release needs a new run of the renewed commit, sign-off and hand-off from one clone; it was not
made in this session.

Flat timing F7 passed, with the boundary of F6 line for line: every register endpoint between a tile and the top within
1.04 ps, setup at SS +22.07 ps and hold at FF +7.09 ps flat (``flat_timing.rst``). The own checks passed: targets of both
levels, the floorplan and scan rules (4 chains of 2,916 in the tile, 16 of 561 or 562 at the top), the scan shift of both
levels and the reset X check.

Release 1.2
===========

Release 1.2 is commit 27692b9: 264e674 with the record's cell areas renewed (d6dbb00), records and documents added, and
flat timing naming in its log the command that timed each session (3abe400). The RTL, constraints, flow and every script
that the build and the sign-off read are those of 264e674. The release run started from one fresh clone of 27692b9 in a
folder beside the locked limits, with an empty build folder and an empty HOME, and ran ``make signoff SIGNOFF_FLAGS="-j 12 --release"`` and then ``make handoff`` in the same clone (01:29 to 04:14 UTC on
25 December). It rebuilt both levels to GDS in 9 minutes, with routed DEF files equal (sha256) to those of R26, R27 and
the first run, then ran the tile's whole sign-off (R30, 41 minutes), the top's (R31, 108 minutes, of which drc took
6,458 s), flat timing (F8) and the own checks; ``make handoff`` (H2) took 4 minutes after them.

Verdicts
--------

.. code-block:: text

    R30  SIGNOFF PASS hfm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    R30  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent); control: 75 % (at least 70), 15 of 20 caught
    R30  record 20 of 20 items passed
    R31  SIGNOFF PASS hfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    R31  all: 96.667 % (at least 85), 29 of 30 caught; control: 70 % (at least 70), 14 of 20 caught
    R31  record 20 of 20 items passed
    lock (both runs): 0 of 60 locked files are missing or changed; 0 pending rows are not on the locked list
    make signoff: exit 0; make handoff: handoff: PASS, 22 files in build/handoff

Both records matched the renewed ``runs/signoff.csv`` (20 of 20 figures within 2%).

Main figures
------------

The layouts are those of R28 and R29, and every figure of the first run's table above came out again:

.. list-table::
   :header-rows: 1

   * - figure
     - tile, R30
     - top, R31
   * - power, sustained workload
     - 13.51 mW
     - 280.6 mW with its tiles
   * - setup at SS
     - +24.9 ps
     - +30.4 ps
   * - hold at FF
     - +7.05 ps
     - +8.05 ps
   * - static drop, VDD and VSS
     - 0.26%, 0.24%
     - 1.32%, 1.64%
   * - cell area (record renewed)
     - 9,156.7 um2
     - 9,181.2 um2
   * - wire length
     - 306,720 um
     - 1,299,700 um
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 29 of 30, 14 of 20

The bench figures are 1.1's: bench_cycles 10,226, 6.321 mip tests per cycle sustained and 6.197 over the whole run, every
hit equal to the model.

Flat timing and own checks
--------------------------

.. code-block:: text

    func SS setup WNS 22.07 ps, hold WNS 17.40 ps; func FF setup WNS 210.57 ps, hold WNS 7.09 ps
    shift SS setup WNS 1885.49 ps; shift FF hold WNS 7.09 ps
    func SS setup tile_to_top    1223 endpoints, flat minus level   -0.18 to    1.04 ps, 0 beyond 2 ps
    func SS setup top_to_tile    2808 endpoints, flat minus level   -0.48 to    0.33 ps, 0 beyond 2 ps
    func FF hold tile_to_top      986 endpoints, flat minus level   -0.39 to    0.18 ps, 0 beyond 2 ps
    func FF hold top_to_tile     2808 endpoints, flat minus level   -0.10 to    0.32 ps, 0 beyond 2 ps
    flat_timing: 0 register endpoints between a tile and the top differ from the top's sign-off by more than 2 ps
    flat_timing: 82 s in all, PASS
    targets hfm_tile: all met
    targets hfm_top: all met
    check_floorplan hfm_tile: all passed     (4 chains of 2,916 flops)
    check_floorplan hfm_top: all passed      (16 chains of 561 and 562 flops)
    PASS scan shift hfm_tile: every chain shows its pattern after exactly its length
    PASS scan shift hfm_top: every chain shows its pattern after exactly its length
    PASS xcheck reset: no control output unknown after reset

F8's lines equal F6's and F7's in every mode and corner (``flat_timing.rst``, "Boundary of release 1.2").

Hand-off
--------

``make handoff`` ran in the same clone right after the sign-off, rebuilding nothing:

.. code-block:: text

    sdc check hfm_tile.func.sdc: setup 24.832 ps (netlist with the committed SDC 24.832), hold 17.399 ps (17.399)
    sdc check hfm_tile.shift.sdc: setup 2681.902 ps (netlist with the committed SDC 2681.902), hold 17.399 ps (17.399)
    sdc check hfm_top.func.sdc: setup 29.765 ps (netlist with the committed SDC 29.765), hold 28.656 ps (28.656)
    sdc check hfm_top.shift.sdc: setup 1893.855 ps (netlist with the committed SDC 1893.855), hold 28.656 ps (28.656)
    handoff: PASS, 22 files in build/handoff

The folder holds 541 MB. Its manifest, ``release_1_2_manifest.csv`` beside this record, is copied from
``build/handoff/manifest.csv`` as written: every file names commit 27692b9 and the sign-off runs' reports (tile
dd40ba71..., top d1132a22...). The register-file report of the same step gives the file 24.7% of the tile's cell area (2,261.6
of 9,148.3 um2, well taps and fillers aside) and its ports +238.5, +401.5, +382.7, +162.0 and +318.0 ps at SS, equal in all
twelve tiles of the top.

Not checked in this run
-----------------------

* drc ran on the windows that the sign-off command draws, a fifth of each level.
* The SRAMs are black boxes in drc and LVS, with typical timing only.
* Flat timing covers SS and FF in both modes, not TT, and not the clock or pulse-width checks.
* The metal-only ECO stage is not part of the release run; its trial E1 is recorded in ``spares_eco.rst``.

Release 1.3
===========

Release 1.3 is commit 4a71d55. It reads heights and block maxima as UNORM16 in the specification, the model and the RTL
(``unorm_heights.rst``), times ``scan_en`` as data in the shift mode with the flow's port buffer and hold repair for it
(``scan_enable.rst``), and reports each register-file port through the file's own pins (``register_file.rst``). The RTL
change lies in the solver and the stepper of every tile, so both levels were laid out again by the same flow, on 1.2's
outline, pins, grid and spare plan. The record's figures were renewed from the same layouts by R36 to R38 before the run.
The release run started from one fresh clone of 4a71d55 in a folder beside the locked limits, with an empty build folder
and an empty HOME, and ran ``make signoff SIGNOFF_FLAGS="-j 12 --release"`` and then ``make handoff`` in the same clone
(15:31 to 17:38 UTC on 25 December). It rebuilt both levels to GDS in about 6 minutes, with routed DEF files equal
(sha256) to those of R34 and R35, then ran the tile's whole sign-off (R39, 38 minutes), the top's (R40, 78 minutes, of
which drc took 4,654 s), flat timing (F11) and the own checks; ``make handoff`` (H3) took 3 minutes after them.

Verdicts
--------

.. code-block:: text

    R39  SIGNOFF PASS hfm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    R39  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent); control: 75 % (at least 70), 15 of 20 caught
    R39  record 20 of 20 items passed
    R40  SIGNOFF PASS hfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    R40  all: 96.667 % (at least 85), 29 of 30 caught; control: 70 % (at least 70), 14 of 20 caught
    R40  record 20 of 20 items passed
    lock (both runs): 0 of 60 locked files are missing or changed; 0 pending rows are not on the locked list
    make signoff: exit 0; make handoff: handoff: PASS, 22 files in build/handoff

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile, R39
     - top, R40
     - 1.2 (R30, R31)
   * - power, sustained workload
     - 13.43 mW
     - 279.2 mW with its tiles
     - 13.51 mW, 280.6 mW
   * - setup at SS, functional mode
     - +25.8 ps
     - +33.8 ps
     - +24.9 ps, +30.4 ps
   * - hold at FF
     - +6.76 ps
     - +7.67 ps
     - +7.05 ps, +8.05 ps
   * - setup of ``scan_en`` at SS, shift mode
     - +1,553 ps
     - +506 ps
     - not timed
   * - static drop, VDD and VSS
     - 0.26%, 0.25%
     - 1.32%, 1.64%
     - 0.26% and 0.24%, 1.32% and 1.64%
   * - cell area
     - 9,088.6 um2
     - 9,060.3 um2
     - 9,156.7 um2, 9,181.2 um2
   * - wire length
     - 306,745 um
     - 1,276,354 um
     - 306,720 um, 1,299,700 um
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 29 of 30, 14 of 20
     - the same

The bench gives bench_cycles 10,260, 6.317 mip tests per cycle sustained and 6.177 over the whole run, every hit equal to
the model with the UNORM16 reading. The top's power record (278.3 mW) was left from its last whole run, since an ``--only``
run counts the top without its tiles; R40's 279.2 mW lies within its 2%.

Flat timing and own checks
--------------------------

.. code-block:: text

    func SS setup WNS 25.62 ps, hold WNS 19.27 ps; func FF setup WNS 208.59 ps, hold WNS 6.77 ps
    shift SS setup WNS 504.03 ps; shift FF hold WNS 6.77 ps
    flat_timing: 0 register endpoints between a tile and the top differ from the top's sign-off by more than 2 ps
    flat_timing: 75 s in all, PASS
    tile utilization 57.6% synthesized with spares, 68.7% routed; SLVT 0.0% at both levels; widest channel 11.97 um
    check_floorplan hfm_tile: all passed     (4 chains of 2,891 flops)
    check_floorplan hfm_top: all passed      (16 chains of 561 and 562 flops)
    PASS scan shift hfm_tile: every chain shows its pattern after exactly its length
    PASS scan shift hfm_top: every chain shows its pattern after exactly its length
    PASS xcheck reset: no control output unknown after reset

F11's boundary lines equal F10's in every mode and corner (``flat_timing.rst``, "Release 1.3, run F10").

Hand-off
--------

``make handoff`` ran in the same clone right after the sign-off, rebuilding nothing:

.. code-block:: text

    sdc check hfm_tile.func.sdc: setup 25.312 ps (netlist with the committed SDC 25.312), hold 19.271 ps (19.271)
    sdc check hfm_tile.shift.sdc: setup 1554.027 ps (netlist with the committed SDC 1554.027), hold 19.271 ps (19.271)
    sdc check hfm_top.func.sdc: setup 33.297 ps (netlist with the committed SDC 33.297), hold 22.503 ps (22.503)
    sdc check hfm_top.shift.sdc: setup 505.677 ps (netlist with the committed SDC 505.677), hold 22.503 ps (22.503)
    handoff: PASS, 22 files in build/handoff

The folder holds 532 MB. Its manifest, ``release_1_3_manifest.csv`` beside this record, names 4a71d55 and the sha256 of
both sign-off reports (tile a6ef9d61..., top 77658b50...). The written shift-mode SDCs leave ``scan_en`` free, as the
committed ones do. The register-file report gives the file 24.9% of the tile's cell area and, through the file's own pins,
+52.4 (stepper read), +95.3 (solver read), +126.8 (hit read), +58.6 (dispatch and stepper write) and +76.6 ps (solver
write) at SS, equal in all twelve tiles of the top.

Not checked in this run
-----------------------

* drc ran on the windows that the sign-off command draws, a fifth of each level.
* The SRAMs are black boxes in drc and LVS, with typical timing only.
* Flat timing covers SS and FF in both modes, not TT, and not the clock or pulse-width checks.
* No metal-only ECO was made or signed off for 1.3.

Release 1.1
===========

Release 1.1 is commit e9caa2a. It adds the bench run ``step_root`` to f66cc51 (``mutants.rst``) and removes the tile's pending
row; the RTL, constraints and flow are those of f66cc51. The release run started from a fresh clone of e9caa2a in a folder
beside the locked limits, with an empty build folder and an empty HOME, and ran ``make signoff SIGNOFF_FLAGS="-j 14 --release"``
(15:40 to 18:02 UTC). It rebuilt both levels to GDS in 9 minutes, with routed DEF files equal to those of R19, R20 and R22
(sha256), then ran the tile's whole sign-off (R24, 41 minutes), the top's (R25, 86 minutes, of which drc took 5,194 s), flat
timing (F5) and the own checks. The lock was compared in both runs. A clean clone of e9caa2a ran CI beside it at a lower
priority and passed 12 of 12 in 1,845 s.

Verdicts
--------

.. code-block:: text

    R24  SIGNOFF PASS hfm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    R24  all: 90 % (at least 85), 27 of 30 caught; control: 75 % (at least 70), 15 of 20 caught
    R25  SIGNOFF PASS hfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    R25  all: 96.667 % (at least 85), 29 of 30 caught; control: 70 % (at least 70), 14 of 20 caught
    lock (both runs): 0 of 60 locked files are missing or changed; 0 pending rows are not on the locked list

Both records matched (20 of 20 figures within 2% of ``runs/signoff.csv``), so the record was not renewed. The bench figures did
not move with the added run, since ``bench_cycles`` and the throughput figures come from the workload run.

Main figures
------------

The layouts equal those of R22 and R23, and so do every timing, drop, power and area figure of the first run's table above.
Only these changed:

.. list-table::
   :header-rows: 1

   * - figure
     - tile, R24
     - top, R25
   * - bench runs
     - 12
     - 12
   * - coverage, lines and branches
     - 99.7%, 99.4%
     - 99.8%, 99.5%
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 29 of 30, 14 of 20

Setup at SS is +21.9 ps in the tile and +34.2 ps at the top, hold at FF +6.0 and +9.4 ps, static drop 0.22% and 1.64%, power
13.38 mW and 278.3 mW with the tiles. Both ECO stages found setup and hold met and changed nothing.

Flat timing and own checks
--------------------------

.. code-block:: text

    flat_timing: func SS setup WNS 21.67 ps, hold WNS 18.32 ps
    flat_timing: func FF setup WNS 217.20 ps, hold WNS 7.54 ps
    flat_timing: shift SS setup WNS 1766.22 ps; shift FF hold WNS 7.54 ps
    flat_timing: 233 s in all, PASS
    targets hfm_tile: all met
    targets hfm_top: all met
    check_floorplan hfm_tile: all passed     (4 chains of 2901 flops)
    check_floorplan hfm_top: all passed      (16 chains of 557 and 558 flops)
    PASS scan shift hfm_tile: every chain shows its pattern after exactly its length
    PASS scan shift hfm_top: every chain shows its pattern after exactly its length
    PASS xcheck reset: no control output unknown after reset

F5's class figures equal F4's line for line, so the boundary comparison of ``flat_timing.rst`` holds for this run: hold at FF
within 2 ps on every boundary endpoint, setup at SS not.

Hand-off
--------

``make handoff`` at e9caa2a, in the release clone right after the run, stopped in its own SDC check:

.. code-block:: text

    sdc check hfm_tile.func.sdc: setup 21.667 ps (database with the original SDC 21.861), hold 18.320 ps (18.320)
    Error: handoff_sdc_check.tcl, 28 sdc check: hfm_tile.func.sdc times differently from the original SDC

The check compared the written SDC on the routed netlist with the committed SDC on the routed database. Both SDCs give 21.861
ps on the database and 21.667 ps on the netlist: the timer reads the worst path's inverter ``_62613_`` 0.13 ps slower from the
netlist, with the same loads and parasitics. The written SDC was faithful, and the check mixed two inputs. Commit d9412a5 sets
the written SDC against the committed one on the same netlist and still reports the database's slack. It changes
``scripts/handoff``, ``handoff_sdc_check.tcl`` and a new ``handoff_sdc_reference.tcl``, none of which the sign-off or the
build reads. Between e9caa2a and d9412a5 main also took the records and ``make mutant-proof`` (``mutants.rst``). The release
clone was brought to d9412a5 and ``make handoff`` ran again on the same build, rebuilding nothing:

.. code-block:: text

    sdc check hfm_tile.func.sdc: setup 21.667 ps (netlist with the committed SDC 21.667), hold 18.320 ps (18.320)
    sdc check hfm_tile.shift.sdc: setup 2678.286 ps (netlist with the committed SDC 2678.286), hold 18.320 ps (18.320)
    sdc check hfm_top.func.sdc: setup 32.068 ps (netlist with the committed SDC 32.068), hold 26.246 ps (26.246)
    sdc check hfm_top.shift.sdc: setup 1766.325 ps (netlist with the committed SDC 1766.325), hold 26.246 ps (26.246)
    handoff: PASS, 22 files in build/handoff

The folder holds 533 MB. It has one SPEF per level that serves every corner, where 1.0's had one per corner, hence 22 files
against 26. Its manifest, ``release_1_1_manifest.csv`` beside this record, is copied from
``build/handoff/manifest.csv`` as written: each file with its source, the sign-off run's report and its sha256 (tile
6540e0aa..., top 91a0b7b0...), the commit of the scripts (d9412a5) and the file's sha256. The corrected check fails on a bad
SDC: the written tile SDC with its period cut to 908 ps gives ``setup 20.667 ps (netlist with the committed SDC 21.667)`` and
the error above, exit 1. The register-file report, written in the same step, gives the file 25.2% of the tile's cell area
and its ports +205.9, +382.5, +382.9, +141.1 and +303.9 ps at SS, equal in all twelve tiles of the top.

Not checked in this run
-----------------------

* The hand-off was built by the scripts of d9412a5, not of e9caa2a, on the build of e9caa2a's release run. No run from a
  fresh clone of d9412a5 was made.
* drc ran on the windows that the sign-off command draws, a fifth of each level.
* The SRAMs are black boxes in drc and LVS, with typical timing only.
* Flat timing covers SS and FF in both modes, not TT, and not the clock or pulse-width checks.
