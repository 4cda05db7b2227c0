Runs
====

Each run that decided something has a record beside this table. Timing is at SS, 909 ps, with 5% derates and 27 ps of setup
uncertainty. Placement figures use ideal clocks and placement parasitics. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - S1
     - 215e460
     - tile, 8 entries
     - synthesis, 42,947 cells
     - -8 ps (estimate)
     - -
     - -
     - -
     - -
     - 6,403 um2
     - tile_placement.rst
   * - P1
     - 05c41ac
     - tile, 8 entries
     - global placement
     - -106.3 ps
     - -9,959 ps
     - -
     - -
     - -
     - 6,971 um2
     - tile_placement.rst
   * - P2
     - 215e460
     - tile, 8 entries
     - placement and repair
     - +29.4 ps
     - 0
     - -
     - -
     - -
     - 7,417 um2
     - tile_placement.rst
   * - T1
     - 215e460
     - top, 850 x 212 um
     - floorplan stops (spine 15 to 18 um)
     - -
     - -
     - -
     - -
     - -
     - -
     - top_outline.rst
   * - T2
     - 215e460
     - top, 976 x 244 um
     - placement and repair
     - +24.3 ps
     - 0
     - -
     - -
     - -
     - 8,013 um2
     - top_outline.rst
   * - T3
     - c89d4da
     - top, 976 x 244 um
     - floorplan stops (spine 44.0 um)
     - -
     - -
     - -
     - -
     - -
     - -
     - top_outline.rst
   * - B1
     - 215e460
     - top bench, 8 entries
     - workload run
     - 3.52 tests per cycle (whole run)
     - -
     - -
     - -
     - -
     - -
     - throughput.rst
   * - B2
     - 6b090b0
     - top bench, 8 entries
     - workload run
     - 4.54 tests per cycle (whole run)
     - -
     - -
     - -
     - -
     - -
     - throughput.rst
   * - B3
     - 0acc1a1
     - top bench, 12 entries
     - workload run
     - 6.28 sustained, 5.50 whole run
     - -
     - -
     - -
     - -
     - -
     - throughput.rst
   * - P3
     - 0acc1a1
     - tile, 12 entries
     - placement and repair
     - +31.0 ps
     - 0
     - -
     - -
     - -
     - 8,856 um2
     - tile_placement.rst
   * - T5
     - 37cd440
     - top, 1056 x 264 um
     - placement and repair
     - +19.5 ps
     - 0
     - -
     - -
     - -
     - 7,954 um2
     - top_outline.rst

   * - R1
     - 215e460 RTL
     - tile, 8 entries
     - routed, GDS, whole sign-off (FAIL: 22 passed)
     - +18.4 ps (sign-off, SS)
     - 0
     - +6.4 ps (FF)
     - 0
     - 0 router, 0 beyond stock
     - 7,686 um2
     - tile_signoff.rst
   * - R2
     - 45f70c2
     - tile, 12 entries
     - routed, GDS, whole sign-off (FAIL: 23 passed)
     - +33.2 ps (sign-off, SS)
     - 0
     - +7.2 ps (FF)
     - 0
     - 0 router, 0 beyond stock
     - -
     - tile_signoff.rst
   * - R3
     - 45f70c2
     - top, 1056 x 264 um
     - routed, GDS, sign-off without drc (FAIL: 21 passed)
     - +14.8 ps (sign-off, SS)
     - 0
     - +6.8 ps (FF)
     - 0 (2,000 gcell edges over the derated capacity at the crossbar)
     - 0 router; drc not run
     - -
     - tile_signoff.rst
   * - R4
     - 01d517d
     - tile, frozen RTL
     - routed, GDS, whole sign-off (OPEN: mutants)
     - +23.1 ps (sign-off)
     - 0
     - +6.4 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,172 um2
     - frozen_signoff.rst
   * - I1
     - 01d517d
     - top, 25 um M8 and M9 mesh
     - power and IR only
     - -
     - -
     - -
     - -
     - -
     - -
     - frozen_signoff.rst
   * - I2
     - 01d517d
     - top, 12.5 um mesh
     - power and IR only
     - -
     - -
     - -
     - -
     - -
     - -
     - frozen_signoff.rst
   * - I3
     - 01d517d
     - top, 6.25 um mesh pairs
     - power and IR only (1.33%, 1.63%)
     - -
     - -
     - -
     - -
     - -
     - -
     - frozen_signoff.rst
   * - R5
     - 01d517d
     - top, 1056 x 264 um
     - routed, GDS, whole sign-off without drc
     - +22.4 ps (sign-off)
     - 0
     - +7.2 ps (FF)
     - 0 (1,922 gcell edges over the derated capacity)
     - 0 router
     - 9,162 um2
     - frozen_signoff.rst
   * - R6
     - 01d517d
     - top
     - drc alone, 573 of 2,862 windows
     - -
     - -
     - -
     - -
     - 0 beyond stock rules
     - -
     - frozen_signoff.rst
   * - R7
     - 01d517d
     - both, flow of 274eaa2
     - make signoff from a clean clone; tile OPEN (mutants), cut off in the top's run
     - -
     - -
     - -
     - -
     - -
     - -
     - frozen_signoff.rst
   * - R8
     - 01d517d
     - tile, rebuilt from 4cd6164
     - whole sign-off, SIGNOFF PASS
     - +23.1 ps (sign-off)
     - 0
     - +6.4 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,172 um2
     - frozen_signoff.rst
   * - R9
     - 01d517d
     - top, rebuilt from 4cd6164
     - whole sign-off, stopped before drc (OPEN: control mutants)
     - -
     - -
     - -
     - -
     - -
     - -
     - frozen_signoff.rst
   * - R10
     - 01d517d
     - tile, bench of b7db150
     - whole sign-off, SIGNOFF PASS
     - +23.1 ps (sign-off)
     - 0
     - +6.4 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,172 um2
     - frozen_signoff.rst
   * - R11
     - 01d517d
     - top, bench of b7db150
     - whole sign-off, SIGNOFF PASS
     - +22.4 ps (sign-off)
     - 0
     - +7.2 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,162 um2
     - frozen_signoff.rst
   * - F1
     - 01d517d
     - top with its tiles, flat
     - flat timing of R10 and R11
     - +15.4 ps
     - 0
     - +6.35 ps (FF)
     - -
     - -
     - -
     - flat_timing.rst
   * - B4
     - 17e6fbb
     - top bench, 12 entries
     - workload run of 10,000 rays
     - 6.32 tests per cycle sustained, 6.20 whole run
     - -
     - -
     - -
     - -
     - -
     - throughput.rst
   * - M1
     - 7dc3970
     - top, bench of b7db150
     - mutants alone, 29 of 30 and 14 of 20 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - M2
     - 7dc3970
     - tile, bench of b7db150
     - mutants alone, 26 of 30 and 15 of 20 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - R12
     - cd0a831
     - top on the views from sign-off's extraction
     - whole sign-off, SIGNOFF PASS
     - +8.9 ps (sign-off)
     - 0
     - +5.9 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,281 um2
     - flat_timing.rst
   * - F2
     - cd0a831
     - top with its tiles, flat
     - flat timing of R10 and R12
     - +13.3 ps
     - 0
     - +5.97 ps (FF)
     - -
     - -
     - -
     - flat_timing.rst
   * - K1
     - 87407f8
     - tile
     - record of bench, power, slack, placement, size, routing, exceptions
     - +23.1 ps (sign-off)
     - 0
     - +6.4 ps (FF)
     - -
     - -
     - 9,172 um2
     - release.rst
   * - K2
     - 87407f8
     - top
     - the same checks, in a clone without the tile's run
     - +8.9 ps (sign-off)
     - 0
     - +5.9 ps (FF)
     - -
     - -
     - 9,281 um2
     - release.rst
   * - R13
     - 87407f8 and record
     - tile, 10,000-ray bench
     - whole sign-off with --record, SIGNOFF PASS
     - +23.1 ps (sign-off)
     - 0
     - +6.4 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,172 um2
     - release.rst
   * - K3
     - 87407f8 and record
     - top
     - power with R13's tile power, --record
     - -
     - -
     - -
     - -
     - -
     - -
     - release.rst
   * - R14
     - 67b6fe9
     - tile, release 1.0
     - whole sign-off with --release, SIGNOFF PASS
     - +23.1 ps (sign-off)
     - 0
     - +6.4 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,172 um2
     - release.rst
   * - R15
     - 67b6fe9
     - top, release 1.0
     - whole sign-off with --release, SIGNOFF PASS
     - +8.9 ps (sign-off)
     - 0
     - +5.9 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,281 um2
     - release.rst
   * - F3
     - 67b6fe9
     - top with its tiles, flat
     - flat timing of R14 and R15
     - +13.3 ps
     - 0
     - +5.97 ps (FF)
     - -
     - -
     - -
     - release.rst
   * - K4
     - 67b6fe9
     - tile and top
     - ``--only lock`` on a clean clone beside the locked limits: PASS, 3 of 3 items each
     - -
     - -
     - -
     - -
     - -
     - -
     - release.rst
   * - W1
     - 1edd167
     - tile, release 1.0 rebuilt
     - whole sign-off, SIGNOFF PASS, 28 passed; power 18.477 mW
     - +23.1 ps (sign-off)
     - 0
     - +6.4 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,172 um2
     - power.rst
   * - W2
     - 1edd167
     - top, release 1.0 rebuilt
     - ``--only power`` and ``--only slack``: 340.78 mW, slack as R15
     - +8.9 ps (sign-off)
     - 0
     - +5.9 ps (FF)
     - -
     - -
     - -
     - power.rst
   * - R16
     - f0988c2
     - top of release 1.0, flow with rule-based estimates and per-corner port references
     - clock tree to ECO from the 1.0 placement, ``--only slack``
     - +46.4 ps (sign-off)
     - 0
     - +9.2 ps (FF)
     - 0
     - -
     - -
     - port_hold.rst
   * - M5
     - 45e50e6
     - tile, release 1.1 RTL
     - ``--only mutants``: 25 of 30 (bar 26), control 15 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - M6
     - adc6505
     - top, release 1.1 RTL
     - ``--only mutants``: 28 of 30, control 14 of 20, PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - M7
     - df94703
     - tile, release 1.1 RTL, ``patience = 4`` in a scratch configuration
     - ``--only mutants``: 25 of 30, control 15 of 20, OPEN
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - M8
     - df94703
     - tile, as M7 with an unmerged solver variant
     - ``--only mutants``: 25 of 30, control 15 of 20, OPEN
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - M9
     - 4bdf7b6
     - tile, bench with the step-limit rays
     - ``--only mutants``: 26 of 30, control 15 of 20; fails only on the pending row, then removed
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - M10
     - 19fb3fa
     - tile, bench with ``step_root``
     - ``--only mutants``: 27 of 30, control 15 of 20, PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - M11
     - 19fb3fa
     - top, bench with ``step_root``
     - ``--only mutants``: 29 of 30, control 14 of 20, PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - B5
     - 19fb3fa
     - tile, bench with ``step_root``
     - ``--only lock,design,bench,coverage``: PASS; twelve runs 35.2 s together, loaded
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - B6
     - 19fb3fa
     - top, bench with ``step_root``
     - ``--only lock,design,bench,coverage``: PASS; twelve runs 34.0 s together, loaded
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - R17
     - adc6505
     - tile, release 1.1 RTL, core sized from the gated netlist
     - whole sign-off with --record, SIGNOFF OPEN (mutants), 26 passed; 13.526 mW; die 13,534 um2, off the frozen outline
     - +20.3 ps (sign-off)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,121 um2
     - power.rst
   * - R19
     - 49381d2
     - tile, release 1.1, frozen outline
     - whole sign-off with --record, SIGNOFF OPEN (mutants), 26 passed; 13.377 mW; die 13,724 um2
     - +21.9 ps (sign-off)
     - 0
     - +6.0 ps (FF)
     - 0
     - 0 beyond stock rules
     - 8,981 um2
     - power.rst
   * - R20
     - 49381d2
     - top, release 1.1, on R19's views
     - ``--only`` slack, power, placement, size, clocks, electrical, sdc, constrained, exceptions, parasitics, corners: all pass;
       117.8 mW without the tiles' own power
     - +34.2 ps (sign-off)
     - 0
     - +9.4 ps (FF)
     - -
     - not run
     - -
     - port_hold.rst, power.rst
   * - R21
     - df94703
     - top, release 1.1, R20's layout
     - whole sign-off with --record, SIGNOFF OPEN (levels: the tile's R19 is OPEN), 28 passed; 278.3 mW with its tiles
     - +34.2 ps (sign-off)
     - 0
     - +9.4 ps (FF)
     - 0
     - 0 beyond stock rules
     - 8,969 um2
     - power.rst
   * - R22
     - f66cc51
     - tile, release 1.1 run, fresh clone
     - whole sign-off with --release, SIGNOFF FAIL (mutants, 25 of 30), 27 passed
     - +21.9 ps (sign-off)
     - 0
     - +6.0 ps (FF)
     - 0
     - 0 beyond stock rules
     - 8,981 um2
     - release.rst
   * - R23
     - f66cc51
     - top, release 1.1 run, fresh clone
     - whole sign-off with --release, SIGNOFF FAIL (levels: R22 is not a PASS), 29 passed; 278.3 mW
     - +34.2 ps (sign-off)
     - 0
     - +9.4 ps (FF)
     - 0
     - 0 beyond stock rules
     - 8,969 um2
     - release.rst
   * - F4
     - f66cc51
     - flat, release 1.1 run
     - flat timing of both levels, PASS
     - +21.7 ps (flat)
     - 0
     - +7.5 ps (FF)
     - -
     - -
     - -
     - release.rst, flat_timing.rst
   * - R24
     - e9caa2a
     - tile, release 1.1 run, fresh clone
     - whole sign-off with --release, SIGNOFF PASS, 28 passed; 13.38 mW; mutants 27 of 30, 15 of 20
     - +21.9 ps (sign-off)
     - 0
     - +6.0 ps (FF)
     - 0
     - 0 beyond stock rules
     - 8,981 um2
     - release.rst
   * - R25
     - e9caa2a
     - top, release 1.1 run, fresh clone
     - whole sign-off with --release, SIGNOFF PASS, 30 passed; 278.3 mW; mutants 29 of 30, 14 of 20
     - +34.2 ps (sign-off)
     - 0
     - +9.4 ps (FF)
     - 0
     - 0 beyond stock rules
     - 8,969 um2
     - release.rst
   * - F5
     - e9caa2a
     - flat, release 1.1 run
     - flat timing of both levels, PASS; class figures equal to F4's
     - +21.7 ps (flat)
     - 0
     - +7.5 ps (FF)
     - -
     - -
     - -
     - release.rst, flat_timing.rst
   * - H1
     - d9412a5
     - both levels, hand-off of the release 1.1 run
     - ``make handoff`` on the build of R24 and R25: PASS, 22 files (at e9caa2a it stopped in its SDC check)
     - -
     - -
     - -
     - -
     - -
     - -
     - release.rst
   * - R26
     - bc729e4
     - tile, 1.2 layouts with spares and the clock input buffer
     - whole sign-off, SIGNOFF PASS, 28 passed (frozen n/a); 13.51 mW; record 20 of 20
     - +24.9 ps (sign-off)
     - 0
     - +7.05 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,157 um2
     - spares_eco.rst
   * - R27
     - bc729e4
     - top, 1.2 layouts with spares, on R26's views
     - ``--only structure,size,placement,slack,electrical,clocks,equiv,crossings``: 8 passed, PARTIAL
     - +30.4 ps (sign-off)
     - 0
     - +8.05 ps (FF)
     - 0
     - -
     - 9,181 um2
     - spares_eco.rst
   * - E1
     - ad5590a
     - top, metal-only ECO trial in a scratch folder
     - ``make eco-metal`` with a throw-away change of three gates and a register: 29 s, 8 nets routed again, 0 markers;
       frozen check PASS (base layers, ports, pins, outline: 0 changes)
     - +11.9 ps (router)
     - 0
     - +8.3 ps
     - -
     - 0 markers
     - -
     - spares_eco.rst
   * - F6
     - 264e674
     - flat, R26 and R27
     - flat timing with the timer hook; every register endpoint between a tile and the top within 2 ps
     - +22.07 ps (flat)
     - 0
     - +7.09 ps (FF)
     - -
     - -
     - -
     - flat_timing.rst
   * - F6n
     - 264e674
     - flat, R26 and R27, func SS
     - as F6 without the timer hook: 47 endpoints out of the tiles up to 7.86 ps worse flat
     - +22.07 ps (flat)
     - 0
     - -
     - -
     - -
     - -
     - flat_timing.rst
   * - R28
     - 264e674
     - tile, release run, fresh clone
     - whole sign-off with --release, SIGNOFF PASS, 28 passed; 13.51 mW; mutants 27 of 30, 15 of 20
     - +24.9 ps (sign-off)
     - 0
     - +7.05 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,157 um2
     - release.rst
   * - R29
     - 264e674
     - top, release run, fresh clone
     - whole sign-off with --release, SIGNOFF FAIL on the record alone (cell area +2.4%); 29 passed; 280.6 mW
     - +30.4 ps (sign-off)
     - 0
     - +8.05 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,181 um2
     - release.rst
   * - F7
     - 264e674
     - flat, release run
     - flat timing PASS; boundary as F6
     - +22.07 ps (flat)
     - 0
     - +7.09 ps (FF)
     - -
     - -
     - -
     - release.rst, flat_timing.rst
   * - R30
     - 27692b9
     - tile, release 1.2 run, fresh clone
     - whole sign-off with --release, SIGNOFF PASS, 28 passed; 13.51 mW; mutants 27 of 30, 15 of 20; record 20 of 20
     - +24.9 ps (sign-off)
     - 0
     - +7.05 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,157 um2
     - release.rst
   * - R31
     - 27692b9
     - top, release 1.2 run, fresh clone
     - whole sign-off with --release, SIGNOFF PASS, 30 passed; 280.6 mW; mutants 29 of 30, 14 of 20; record 20 of 20
     - +30.4 ps (sign-off)
     - 0
     - +8.05 ps (FF)
     - 0
     - 0 beyond stock rules
     - 9,181 um2
     - release.rst
   * - F8
     - 27692b9
     - flat, release 1.2 run
     - flat timing PASS; boundary as F6 and F7
     - +22.07 ps (flat)
     - 0
     - +7.09 ps (FF)
     - -
     - -
     - -
     - release.rst, flat_timing.rst
   * - H2
     - 27692b9
     - both levels, hand-off of the release 1.2 run
     - ``make handoff`` in the release clone after R30 and R31: PASS, 22 files, manifest names 27692b9
     - -
     - -
     - -
     - -
     - -
     - -
     - release.rst
   * - F9
     - 2791320 to 31e9c32
     - flat, R28 and R29, func SS and FF, OpenSTA alone
     - worst path of each class; endpoint comparison stopped after 3,349 and 3,340 setup endpoints (no path through two
       pins of one tile that one wire joins)
     - +21.99 ps (flat)
     - 0
     - +7.05 ps (FF)
     - -
     - -
     - -
     - flat_timing.rst
   * - B7
     - ac03997
     - top, bench of the UNORM16 reading
     - ``--only bench``: PASS, 15 of 15; 10,260 cycles, 6.317 tests per cycle sustained, 6.177 whole run
     - -
     - -
     - -
     - -
     - -
     - -
     - unorm_heights.rst
   * - B8
     - 84b6039
     - top, bench of 1.2's RTL on the new cases
     - ``--only bench``: FAIL, 7 of 15 (eight runs on a hit mismatch)
     - -
     - -
     - -
     - -
     - -
     - -
     - unorm_heights.rst
   * - B9
     - 84b6039
     - top, the two UNORM16 rays alone
     - ``--only bench``: both rays mismatch (t 102 z 512; a miss)
     - -
     - -
     - -
     - -
     - -
     - -
     - unorm_heights.rst
   * - M12
     - ac03997
     - tile, mutants
     - ``--only mutants``: 27 of 30, 15 of 20 control
     - -
     - -
     - -
     - -
     - -
     - -
     - unorm_heights.rst
   * - M13
     - ac03997
     - top, mutants
     - ``--only mutants``: 29 of 30, 14 of 20 control
     - -
     - -
     - -
     - -
     - -
     - -
     - unorm_heights.rst
   * - R32
     - ac03997
     - tile, flow of 1.2, enable free in shift
     - ``--only`` timing: FAIL, shift hold and port buffer of ``scan_en``
     - +25.3 ps
     - 0
     - -54.6 ps (shift, SS)
     - -
     - -
     - -
     - scan_enable.rst
   * - R33
     - ac03997
     - top, flow of 1.2, enable free in shift
     - ``--only`` timing: FAIL, shift hold on 30 crossbar flops
     - +38.6 ps
     - 0
     - -43.3 ps (shift, SS)
     - -
     - -
     - -
     - scan_enable.rst
   * - R34
     - bec3a13
     - tile
     - ``--only`` timing: PASS
     - +25.8 ps
     - 0
     - +6.8 ps (FF)
     - -
     - -
     - -
     - scan_enable.rst
   * - R35
     - bec3a13
     - top
     - ``--only`` timing: PASS
     - +33.8 ps
     - 0
     - +7.7 ps (FF)
     - -
     - -
     - -
     - scan_enable.rst
   * - R36
     - bec3a13
     - tile, record
     - ``--record --only bench,placement,exceptions,slack,power,size,constrained,routing``: 17 figures written; power stopped (the simulator was killed for memory beside other runs)
     - +25.8 ps
     - 0
     - +6.76 ps (FF)
     - -
     - -
     - 9,088.6 um2
     - signoff.csv
   * - R37
     - bec3a13
     - top, record
     - the same without power: 17 figures written, every check passed
     - +33.8 ps
     - 0
     - +7.67 ps (FF)
     - -
     - -
     - 9,060.3 um2
     - signoff.csv
   * - R38
     - bec3a13
     - tile, record of power
     - ``--record --only power``: 13.431 mW, PASS, 1,714 s
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff.csv
   * - F10
     - bec3a13
     - flat, R36 and R37, both modes, SS and FF
     - every register endpoint between a tile and the top within 0.99 ps; ``scan_en`` timed flat in the shift mode
     - +25.62 ps (flat)
     - 0
     - +6.77 ps (FF)
     - -
     - -
     - -
     - flat_timing.rst
   * - R39
     - 4a71d55
     - tile, release run
     - SIGNOFF PASS with ``--release``, 28 passed; mutants 27 of 30, 15 of 20; record 20 of 20
     - +25.8 ps
     - 0
     - +6.76 ps (FF)
     - -
     - 0
     - 9,088.6 um2
     - release.rst
   * - R40
     - 4a71d55
     - top, release run
     - SIGNOFF PASS with ``--release``, 30 passed; mutants 29 of 30, 14 of 20; record 20 of 20; drc 4,654 s
     - +33.8 ps
     - 0
     - +7.67 ps (FF)
     - -
     - 0
     - 9,060.3 um2
     - release.rst
   * - F11
     - 4a71d55
     - flat, R39 and R40
     - PASS, the boundary of F10 line for line
     - +25.62 ps (flat)
     - 0
     - +6.77 ps (FF)
     - -
     - -
     - -
     - flat_timing.rst
   * - H3
     - 4a71d55
     - hand-off of the release run
     - ``make handoff`` PASS, 22 files; register file +52.4 to +126.8 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - register_file.rst

The pictures ``hfm_tile_place.png``, ``hfm_tile_route.png``, ``hfm_top_place.png`` and ``hfm_top_route.png`` are written by
``make images`` from the placed and routed databases of release 1.3, the layouts of R34 and R35, which the release run
rebuilt unchanged. ``hfm_tile_spares.png`` and ``hfm_top_spares.png`` (``make spares``) mark the spare cells of the same
layouts in red, and ``spares_hfm_tile.tsv`` and ``spares_hfm_top.tsv`` count them. ``hfm_top_ir_VDD.png`` and
``hfm_top_ir_VSS.png`` (``scripts/ir_picture``) show the top's static drop in R40.

Release 1.0 is commit 67b6fe9 (runs R14, R15 and F3, ``release.rst``). ``release_manifest.csv`` is the manifest that
``make handoff`` wrote in that run, copied unchanged.

Release 1.1 is commit e9caa2a (runs R24, R25 and F5, ``release.rst``). ``release_1_1_manifest.csv`` is the manifest that
``make handoff`` wrote on that run's build with the scripts of d9412a5 (H1), copied unchanged.

Release 1.2 is commit 27692b9 (runs R30, R31, F8 and H2, ``release.rst``). ``release_1_2_manifest.csv`` is the manifest
that ``make handoff`` wrote in that run, copied unchanged.

Release 1.3 is commit 4a71d55 (runs R39, R40, F11 and H3, ``release.rst``). ``release_1_3_manifest.csv`` is the manifest
that ``make handoff`` wrote in that run, copied unchanged.
