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

Changes for release 1.1
-----------------------

Release 1.1 reopened the RTL for power alone. Each change names the line of the 1.0 power table (runs/power.rst, run W1) that
motivates it. Function and cycles stay as in 1.0: the locked testbench gives every hit equal to the model and 10,226 cycles on the
workload, at RTL and on both netlists.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - power-table line
     - equivalence with release 1.0
   * - 36842c3
     - Grid stepper: operand, first and write stages (691 registers) behind gates on the valid bit that feeds each stage.
     - ``u_stepper``, 1,974 registers, 1.39 mW
     - not equal as a module, by design: between operations the stages hold the last operation's fields, which every reader
       qualifies by its valid bit. Shown in two parts outside ``make equiv-release``: the outputs under their valid bits by
       k-induction, and the 1.0 tile with arbitrary values on those outputs while their valid bits are low.
   * - c30e41f
     - Hit unit: tag table, operands, point and hit data and products (474 registers) behind gates on their load conditions.
     - ``u_hit``, 0.65 mW
     - proved equal
   * - fe7310e
     - Fetch: the bank request fields of all entries (168 registers) behind one gate.
     - ``u_fetch``, 0.53 mW
     - proved equal
   * - a658958
     - Dispatch: the packet register (160) and the settings registers (30) behind gates.
     - ``u_dispatch``, 0.33 mW
     - not equal as a module, by design: the packet register holds between packets; shown in two parts as for the stepper
   * - de3213b, 45e50e6
     - Solver: operand registers behind a gate on the issue, stage and late-context registers behind gates on the stage valid
       bits that 1.0 decoded into recirculating multiplexers; the late-context stages become one register set a stage.
     - ``u_solver``, 2,648 registers, 4.38 mW, no gate
     - de3213b proved equal; after the renaming in 45e50e6 the proof finds no pairing of the late-context registers and ends
       undecided
   * - 0f36327, de3213b
     - Tile: ``scan_en`` to the solver, stepper, hit, fetch and dispatch, as the gates' test enable.
     - as above
     - the whole tile ends undecided at its 30-minute budget, with no difference found

The two-part proofs of the stepper and the dispatch unit ran as separate equivalence and k-induction jobs whose scripts are not
in the repository; ``make equiv-release`` reports both units as not equal, as it must.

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
