Register file of the tile (requirement 13)
==========================================

The ray-state file (``u_ray_state``) has three read ports with bypass and two write ports. Each port is timed between
the file's registers and the registers of the units on its other side, which the tile's RTL gives: the stepper, the
solver and the hit unit read it, the dispatch port and the stepper write the entry fields, and the solver writes its
results. ``make register-file`` (``scripts/register_file``) writes ``build/handoff/register_file.rpt``, and ``make handoff``
puts the same report into the hand-off folder.

What was read
-------------

The tile alone is the routed layout of sign-off run R10 (``build/hfm_tile/final.def``, sha256 8f3a3295...), timed at SS in the
functional mode with R10's SS SPEF (``parasitics/SS.spef``, the same values as ``build/hfm_tile/final.spef``). The twelve
instances are timed in the flat session of ``make flat-timing``: the top's routed netlist with every tile linked to R10's
netlist, and each level's SS SPEF from its sign-off run. The top is the layout rebuilt on the new tile views, signed off
in run R12 (SIGNOFF PASS, ``report.json`` sha256 4b73305d...).

Results
-------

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

Earlier figures
---------------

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
