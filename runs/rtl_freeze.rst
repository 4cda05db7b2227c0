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
     - not equal as a module, by design: between operations the stages hold the last operation's fields.
       ``make equiv-release-valid`` proves by k-induction that the valid bits equal 1.0's every cycle and each field
       equals 1.0's while its valid bit is set (PASS, 109 to 162 s in three runs). That the tile reads the held fields
       only under those bits is argued from the RTL, not proved.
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
     - not equal as a module, by design: the packet register holds between packets. ``make equiv-release-valid`` proves
       ``ray_valid``, the entry, the settings and the slot loads equal to 1.0's every cycle and the ray fields while
       ``ray_valid`` is set (PASS, 1 s). The readers are argued as for the stepper.
   * - de3213b, 45e50e6
     - Solver: operand registers behind a gate on the issue, stage and late-context registers behind gates on the stage valid
       bits that 1.0 decoded into recirculating multiplexers; the late-context stages become one register set a stage.
     - ``u_solver``, 2,648 registers, 4.38 mW, no gate
     - proved equal in two steps by ``make equiv-release-steps``: de3213b against 01d517d, then the working tree against
       de3213b (EQUIVALENT, about 10 minutes each at 3 threads). The direct proof of the renamed solver against 01d517d finds
       no pairing of the late-context registers and ends undecided.
   * - 0f36327, de3213b
     - Tile: ``scan_en`` to the solver, stepper, hit, fetch and dispatch, as the gates' test enable.
     - as above
     - the whole tile ends undecided at its 30-minute budget, with no difference found

For the solver's first step, ``tools/equiv_release.sh`` takes the new side from a commit (``NEW_COMMIT``). That path was
tried once on a scratch commit whose solver inverts bit 0 of ``slope_x_q``, against de3213b, and ended NOT-EQUIVALENT (exit 1).

``make equiv-release`` reports the stepper and the dispatch unit as not equal, as it must. ``make equiv-release-valid``
proves them against 01d517d in the form in which the tile uses them. ``scripts/equiv_valid`` reads both versions of the unit
from git, turns every clock gate into a clock enable of its registers with ``scan_en`` at 0, and runs SymbiYosys on a miter of
the two. After one reset cycle every input is free. The claim of each unit is in ``scripts/equiv_valid_MODULE.sv``, and the
script passes only when the base case and the induction step both hold at depth 3. When the induction step fails, a bounded run
of 6 cycles looks for a counterexample, and the unit fails either way. The run times above are for 2 threads, the base case and
the induction step side by side.

.. list-table::
   :header-rows: 1

   * - unit
     - equal to 1.0 every cycle
     - equal to 1.0 while the valid bit is set
     - proved with the claim, to make it inductive
   * - ``hfm_grid_stepper``
     - ``continue_valid``, ``fetch_valid``, ``write_valid``
     - ``continue_entry`` under ``continue_valid``, the six ``fetch_*`` fields under ``fetch_valid``, the eleven ``write_*``
       fields under ``write_valid``
     - operand stage under ``op_valid``, first stage under ``s1_valid``, the 20 coarse words always
   * - ``hfm_tile_dispatch``
     - ``ray_valid``, ``ray_entry``, ``ray_scale``, ``ray_steps``, ``load_slots``
     - the other 14 ray fields under ``ray_valid``
     - packet under ``packet_valid``, settings always

The script was tried on bad inputs, copies of the 1.1 RTL passed with ``--rtl``. With bit 0 of ``write_t_test`` inverted in the
stepper, the induction step failed at depth 3 and the bounded run found a counterexample at cycle 4 with ``write_valid`` set
(``write_t_test`` 28075 in 1.0 against 28074), a FAIL after 105 s. With bit 8 of ``ray_tag`` inverted in the dispatch unit, the
base case failed at cycle 2.

The following stays argued rather than proved:

- The clock gate. The kit's latch-based gate clocks its registers at an edge exactly when ``enable`` or ``test_enable`` was high
  before it, which the model writes as a clock enable. The gate cell and the timing of its enable are left to synthesis and
  sign-off timing.
- The readers. That the tile uses every held field only while its valid bit is set is read from the RTL, in the table below.
  The earlier check of the 1.0 tile with arbitrary values on these outputs while their valid bits are low has no script in the
  repository and was not repeated.
- The whole tile. The scheduler, the ray-state file and the word buffers are unchanged since 1.0, and ``make equiv-release``
  proves the 1.1 fetch and hit units equal to theirs, and ``make equiv-release-steps`` the solver. The whole tile still ends
  undecided, so the tile's outputs are unchanged by argument and not by a proof of the tile.
- Scan mode. The claim holds with ``scan_en`` at 0, and the scan shift has its own check.

.. list-table::
   :header-rows: 1

   * - outputs
     - reader
     - used only under
   * - ``continue_entry``
     - scheduler: step pick, read select and stop flag
     - ``continue_valid``
   * - ``write_entry``, ``write_action``
     - scheduler: march results
     - ``stepper_write`` with an action other than a test
   * - ``write_*`` fields
     - ray-state file: entry writes and both read bypasses
     - ``stepper_write`` with the entry matched
   * - ``write_entry``, ``write_action``, ``write_level``, ``write_slot``, ``write_cell_*``
     - fetch: new request and its stored fields
     - ``stepper_write`` with a fetch action
   * - ``fetch_*``
     - fetch: early request, which overrides the grant
     - ``fetch_valid``, through ``early_ready``
   * - ray fields
     - scheduler: dispatch event
     - ``ray_valid``
   * - ray fields
     - ray-state file: entry writes and both read bypasses
     - ``ray_valid`` with the entry matched
   * - ``ray_tag``
     - hit unit: tag table
     - ``ray_valid``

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
