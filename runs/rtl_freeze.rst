RTL freeze
==========

The RTL is frozen at commit 01d517d. That commit is the last change to ``rtl/`` and ``sim/``, and every later run is made on it.
A later RTL change needs a reason from a report, a review finding or a failing test, and a new entry below.

Last changes before the freeze
------------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 45f70c2
     - The solver's point operation is removed, since the hit unit computes the hit point.
     - Synthesis of the tile: the operation was no longer issued, and its logic cost 231 cells in the solver.
   * - 01d517d
     - The intake drops the ray packet's z reciprocal, and the dispatch bus and the tile's dispatch port narrow from 176 to 160 bits.
     - The tile's structure check (run R2) found the 16 bits unread. The march steps in x and y only (specification, Ray
       packets), so the bits crossed the spine to no register. The top now lists ``ray_data[111:96]`` as unread, with that reason.

No run on the frozen RTL has shown a reason for another change. The top's control mutants, short of their bar until the
bench's drain check (13 of 20, then 14), were a test matter, and the design was not changed for them.

Outline
-------

The outline is fixed at 1056 x 264 um (0.2788 mm\ :sup:`2`), with a core margin of 1.08 um on every side. The plan's 4:1 aspect
ratio is kept, and the height is what two tile rows and the spine need:

.. list-table::
   :header-rows: 1

   * - part
     - size
   * - tile, from the frozen RTL at 58% utilization
     - 129.01 x 106.38 um
   * - height: margin, south tile, spine, north tile, margin
     - 1.08 + 106.38 + 48.87 + 106.38 + 1.08 = 263.8 um, in 264 um
   * - spine (plan: at least 46 um for the buses on M4 and M6)
     - 48.87 um
   * - width of one side: three tiles and two 12 um channels
     - 3 x 129.01 + 2 x 12 = 411.0 um
   * - centre block, between the inner tiles' 12 um channels
     - 1056 - 2 x 1.08 - 2 x 411.0 - 2 x 12 = 207.8 um (plan: about 180 um)

The tile is larger than the plan's estimate (about 51,000 cells against 28,000) because of the twelve ray entries that the
throughput goal needs, so the outline grew from the plan's 850 x 212 um (runs T1 to T5, top_outline.rst). The centre block takes
the width that the 4:1 ratio leaves; its SRAM pairs and channels need about 180 um.
