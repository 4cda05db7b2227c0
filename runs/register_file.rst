Register file of the tile (requirement 13)
==========================================

The ray-state file (``u_ray_state``) has three read ports and two write ports, and a read takes the bypass from both
write ports in the same cycle. The units on the far side of each port come from the tile's RTL: the stepper, the solver
and the hit unit read it, the dispatch port and the stepper write the entry fields, and the solver writes its results.
Each port is timed through the file's own pins that carry it. A read port is the worst path through its read outputs into
the reader's registers, whether it starts at the file's flops, at the scheduler's one-hot read select or at a writer's
register through the bypass. A write port is the worst path through its write inputs into the file's flops and clock
gates, or on through the bypass and a read output. ``make register-file`` (``scripts/register_file``) writes
``build/handoff/register_file.rpt``, and ``make handoff`` puts the same report into the hand-off folder.

The routed netlist keeps no port names of the file, so every net across its edge is named from its file-side pin in the
synthesized netlist: a port bit, the clock tree, a scan chain, a detour through hold buffers, or a repair copy of a port.
Restructuring in repair can replace synthesized gates on both sides of the edge by one gate inside the file (``remap*``);
such a crossing counts with the one unit that its far side reaches. A crossing that reaches no unit or several, a port bit
that no crossing carries, or a port with no timed path stops the report.

Each whole port, from release 1.3
---------------------------------

Up to release 1.2 a read port was timed from the file's flops to the reader's registers and a write port from the
writer's registers to the file. The select and bypass legs start outside ``u_ray_state``, so those figures held the
storage leg alone. The report now gives each whole port, with the old storage-only figure beside it. On the layouts of
release 1.2 (the tile and top of R30 and R31, tile alone and flat, both giving the same figures):

.. list-table::
   :header-rows: 1

   * - port
     - whole port
     - leg of the worst path
     - storage leg alone (as reported in 1.2)
   * - read, stepper
     - +51.2
     - bypass, from ``dispatch_step_x[10]``
     - +238.5
   * - read, solver
     - +126.6
     - select, ``read_solve_select[11]``
     - +401.5
   * - read, hit unit
     - +138.2
     - select, ``read_hit_select[11]``
     - +382.7
   * - write, dispatch and stepper
     - +51.2
     - bypass, the stepper read's path
     - +162.0
   * - write, solver
     - +93.7
     - bypass, from ``solver_entry[3]``
     - +318.0

On the 1.2 layouts every edge net mapped to a port. On the 1.3 layouts the report first stopped on 28 crossings through
restructured gates (22 from the scheduler's hit-read selects, 4 from the stepper, 2 from the dispatch unit), which led to
the unit rule above.

The release 1.3 run (R39, R40, H3, ``release.rst``) of 4a71d55 gave the file 24.9% of the tile's cell area (2,257.2 of
9,080.4 um\ :sup:`2`), and the whole ports, equal in all twelve tiles of the top, at SS:

.. code-block:: text

    step_read     +52.4  reset     reset_state$_DFF_P_/QN -> u_stepper.op_buffer_max[2]$_SDFF_PP0_/D
    solve_read    +95.3  select    u_sched.issue_entry[2]$_SDFF_PP0_/QN -> u_solver.dir_z_q[5]$_SDFF_PP0_/D
    hit_read     +126.8  select    u_sched.retire_select[11]$_SDFF_PP0_/QN -> u_hit.operand_direction[1][0]$_SDFF_PP0_/D
    entry_write   +58.6  bypass    u_stepper.write_entry[2]$_SDFF_PP0_/QN -> u_stepper.op_buffer_max[2]$_SDFF_PP0_/D
    solve_write   +76.6  bypass    u_solver.late_stage8_entry_q[0]$_SDFF_PP0_/QN -> u_stepper.op_buffer_max[2]$_SDFF_PP0_/D

The stepper read's worst path starts at the tile's reset register and enters the file through its ``rst_n`` input. The
storage legs alone read +195.5, +392.1, +387.2, +157.2 and +270.8 ps. Both
scopes run in the router's timer without the flat timing hook, so where several inputs of a gate switch together they read
a little worse than sign-off's timer would.

Release 1.0, what was read
--------------------------

The tile alone is the routed layout of sign-off run R10 (``build/hfm_tile/final.def``, sha256 8f3a3295...), timed at SS in the
functional mode with R10's SS SPEF (``parasitics/SS.spef``, the same values as ``build/hfm_tile/final.spef``). The twelve
instances are timed in the flat session of ``make flat-timing``: the top's routed netlist with every tile linked to R10's
netlist, and each level's SS SPEF from its sign-off run. The top is the layout rebuilt on the new tile views, signed off
in run R12 (SIGNOFF PASS, ``report.json`` sha256 4b73305d...).

Release 1.0, results
--------------------

The file takes 2,273.9 of the tile's 9,171.8 um\ :sup:`2` of cell area (24.8%), well taps and fillers aside. Slack is setup
at SS in ps.

.. list-table::
   :header-rows: 1

   * - port
     - units
     - tile alone, R10
     - worst of the twelve in the top
     - targets check (no wires)
   * - read, stepper
     - ``u_stepper``
     - +223.4
     - +223.4
     - +299.9
   * - read, solver
     - ``u_solver``
     - +386.5
     - +386.5
     - +444.8
   * - read, hit unit
     - ``u_hit``
     - +354.2
     - +354.3
     - +444.7
   * - write, dispatch and stepper
     - ``u_dispatch``, ``u_stepper``
     - +155.5
     - +155.5
     - +270.6
   * - write, solver
     - ``u_solver``
     - +248.6
     - +248.6
     - +439.6

Every instance gives the same five figures within 0.1 ps (``u_tile_0`` to ``u_tile_11``). The file's paths start and end
inside one tile, so the top's part of the clock tree is common to both ends and drops out.

The worst paths on the tile alone, from ``register_file.rpt``:

.. code-block:: text

    step_read     u_ray_state/g_entry[2].level[1]$_SDFF_PP0_/QN -> u_stepper.op_buffer_max[7]$_SDFF_PP0_/D
    solve_read    u_ray_state/g_entry[2].t_end[15]$_SDFF_PP0_/QN -> u_solver.t_end_q[15]$_SDFFE_PP0P_/D
    hit_read      u_ray_state/g_entry[11].t_end[4]$_SDFF_PP0_/QN -> u_hit.operand_t[4]$_SDFFE_PP0P_/D
    entry_write   u_dispatch.packet_valid$_SDFF_PP0_/QN -> u_ray_state/g_entry[4].u_gate_end.u_icg/ENA
    solve_write   u_solver.late_solve_q[8]$_SDFFE_PP0P_/QN -> u_ray_state/g_entry[11].t_end[2]$_SDFF_PP0_/D

Release 1.0, earlier figures
----------------------------

The targets check (``make targets-final``) gave +299.9, +444.8, +444.7, +270.6 and +439.6 ps for the same five ports on the
same layout. Those figures carry no wires. The check extracts the routed tile with the router, whose extraction reaches the
timer only through a written and read SPEF, so the paths were timed on pin loads alone. The same script without the SPEF
gives those five figures to the tenth of a ps. Read with the sign-off SPEF, every port keeps at least 155 ps, so the
requirement is still met, but the README's requirement-13 row should take the figures above.

Not checked
-----------

* Only setup at SS in the functional mode is reported. Hold on the file's ports is covered by the levels' sign-off runs.
* The register file's share of cell area is the same in every instance, since every tile is the one layout.

The release run (R14, R15, ``release.rst``) rebuilt both levels from a fresh clone of 67b6fe9, and its ``make handoff`` gave
the same five slacks and area share in ``build/handoff/register_file.rpt``.

The release 1.2 run (R30, R31, H2, ``release.rst``) of 27692b9, on the layouts with spare cells, gave the file 24.7% of the
tile's cell area (2,261.6 of 9,148.3 um\ :sup:`2`) and setup at SS of +238.5 (step read), +401.5 (solver read), +382.7 (hit
read), +162.0 (entry write) and +318.0 ps (solver write), the same in all twelve tiles of the top.
