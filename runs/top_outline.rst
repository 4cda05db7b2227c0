Top outline against the synthesized tile
========================================

Runs T1 to T3, the top floorplan and placement at 909 ps, on the tile placed in run P2.

The plan's first estimate put the top in 850 x 212 um, for tiles of about 28,000 cells in 99 x 81 um. Trial synthesis gave a tile of
about 43,000 cells and 6,400 um\ :sup:`2` of cells (run S1), so at 58% utilization the tile is about 118 x 97 um. Two tile rows then
leave a spine of 15 to 18 um in a 212 um height, where the plan needs 46 um for the buses on M4 and M6, and the floorplan stage stops:

.. code-block:: text

    floorplan at 850 x 212    hfm_top   STOPS: the tile rows leave 15 to 18 um of spine (plan 46 um)

The 4:1 aspect ratio and the plan's channels (12 um between tiles, 46 um spine, 10 um between SRAM pairs) were kept, and the
outline was grown to fit the tiles. At 976 x 244 um the top placed (run T2). The worst path before repair was a dispatch stage register that drives the
tiles at both ends of the east half, about 500 um of buffered wire. Placement repair closed it:

.. code-block:: text

    global placement        hfm_top   WNS -304.8 ps   TNS -16,553 ps
    placement + repair      hfm_top   WNS  +24.3 ps   TNS 0          65,291 cells

Later tile changes made the tile 119.9 x 98.8 um, and 976 x 244 um left a 44 um spine (run T3, stopped at the floorplan). The outline
was first widened to 1000 x 250 um, and then the tile was given twelve ray entries (Throughput and the number of ray entries), which
makes it 129.4 x 106.4 um. The outline is now 1056 x 264 um, and the top places with a 48.9 um spine (run T5):

.. code-block:: text

    floorplan: tile 129.44 x 106.38 um, spine 48.87 um high
    place: WNS 19.5 ps, TNS 0.0 ps
    place: 64570 cells, 7954.1 um2, 2.9% of the core

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - tile
     - result
   * - T1
     - 850 x 212 um
     - 118 x 97 um
     - floorplan stops, spine 15 to 18 um
   * - T2
     - 976 x 244 um
     - 118 x 97 um
     - placed, WNS +24.3 ps after repair
   * - T3
     - 976 x 244 um
     - 119.9 x 98.8 um
     - floorplan stops, spine 44.0 um
   * - T4
     - 1000 x 250 um
     - 119.9 x 98.8 um
     - not run; the tile grew to twelve entries first
   * - T5
     - 1056 x 264 um
     - 129.4 x 106.4 um
     - placed (commit 37cd440), WNS +19.5 ps after repair

Not checked here: routing of the spine (global route congestion, R12), and whether one dispatch stage per tile pair is needed once the
clock tree is in.
