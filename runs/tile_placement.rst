Trial synthesis and tile placement at 909 ps
============================================

Runs S1, P1, P2 and P3. Synthesis at SS with LVT and RVT cells, placement timed at SS with 5% derates, 27 ps of setup uncertainty,
ideal clocks and placement parasitics.

The first synthesis of the full tile (eight entries) gave 41,393 cells and 6,236 um\ :sup:`2`, against the plan's 28,000 cells. The
solver is about half of it. The first placement (run P1) missed by 106 ps. The worst paths ran through the solver's coefficient stage
and its square-root recurrence:

.. code-block:: text

    u_solver.corner_q -> u_solver.twist_q                                  -106 ps   chains of 14 full adders
    u_solver.root8_remainder_q -> root9_remainder_q / root9_triple_q        -96 ps

The solver's multipliers were split so that each product leaves a stage as two halves that the next stage joins, and no stage carries a
full product and its carry chain. Placement then repairs timing after the design rules and bars the weak ``xp`` cells from repair.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - entries
     - stage
     - cells
     - WNS
     - TNS
     - utilization
   * - P1
     - 05c41ac
     - 8
     - global placement
     - 44,469
     - -106.3 ps
     - -9,959 ps
     - 64.2%
   * - P2
     - 215e460
     - 8
     - placement and repair
     - 46,276
     - +29.4 ps
     - 0
     - 67.2%
   * - P3
     - 0acc1a1
     - 12
     - placement and repair
     - 55,631
     - +31.0 ps
     - 0
     - 66.8%

The core is sized at 58% of the synthesized cell area. Taps, port buffers and repair add about nine points, so the placed utilization
is 67%. No SLVT cell is used: a trial synthesis with SLVT allowed used 19.8% SLVT and estimated a worse miss (68 ps), and repair closes
the tile without it. The placed tile is proved equal to the RTL (scan held off) in about 10 s.

Not run here: clock tree, routing and sign-off timing, which later runs cover.
