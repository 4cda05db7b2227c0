Hold repair on the top's port inputs
====================================

In release 1.0 the top's worst setup path was the fill port input ``fill_addr[0]`` into ``u_fill_writer.addr[0]``, at +8.9 ps at
SS (R15), while the same endpoint held at FF by +79.9 ps. After the input buffer the path ran through seven hold buffers:

.. code-block:: text

    fill_addr[0] -> rebuffer14661 -> hold20871 -> hold47370 .. hold47374 -> hold48352 -> u_fill_writer.addr[0]/D

One came from hold repair after the clock tree, six from the repair on global routes. Every port input of the top showed the same
overshoot: hold at FF of +38 to +69 ps, against a target of a few ps.

Cause
-----

The layout of R15 was rebuilt from the 1.0 commit with an identical netlist, and the route stage's session was repeated on its clock
database with the path reported at each step (``report_checks -from fill_addr[0]``, FF, with SS and FF loaded as in the flow).

* The estimate on global routes took the platform's wire values. It put the clock tree's mean arrival at FF at 382 ps, where the
  extracted layout reads 330 ps, and the fill writer's gated clock branch 30 ps later again against the reference register. The
  path read -27.8 ps of hold there, so the repair added six buffers. With the extraction rules given to the estimator
  (``set_extraction_rules_file``), the same session read a mean of 322 ps and +0.1 ps on the path, before any repair.
* The flow loads SS and FF in one session. The sign-off helper then picks one reference register for the port budgets at both
  corners, the one nearest the mean at every corner. At FF that register reached 23 ps ahead of the mean after the tree, and 6.5 ps
  ahead on the extracted layout, so hold on port inputs read worse and setup better than in sign-off, which loads one corner a
  run. On the extracted 1.0 layout the flow's session read ``fill_addr[0]`` at +72.0 ps of hold and +23.3 ps of setup, sign-off at
  +79.9 and +8.9 ps.

The parasitics caused most of the overshoot, the reference register the rest. The tile's timing views were not involved, since the
path begins and ends at the top.

Fix
---

* The route stage estimates wires from the extraction rules (``flow/lib/stage_route.tcl``).
* With SS and FF loaded after the tree, the flow reads the functional SDC a second time with a reference register for each corner:
  the late budgets take the register nearest the SS mean, the early ones the register nearest the FF mean
  (``read_constraints`` in ``flow/lib/checks.tcl``). Sign-off reads the SDC as before, since it loads one corner a run. The route
  and ECO stages read the constraints again once the wires are estimated or extracted, so that the registers are chosen on them.

Run R16 rebuilt the top of release 1.0 (the same tile views and netlist) from its placement with the fixed flow, and timed it with
``signoff run signoff/hfm_top.toml --only slack``. The same check on the 1.0 layout reproduced R15's figures.

.. list-table:: ``fill_addr[0]`` to ``u_fill_writer.addr[0]``
   :header-rows: 1

   * - layout
     - buffers after the port
     - setup at SS
     - hold at FF
   * - 1.0 (R15)
     - rebuffer and 7 hold buffers
     - +8.9 ps
     - +79.9 ps
   * - fixed flow (R16)
     - rebuffer and 3 hold buffers
     - +142.9 ps
     - +24.3 ps

.. list-table:: Worst slack of each port input group, sign-off, functional mode
   :header-rows: 1

   * - ports
     - setup at SS, 1.0
     - hold at FF, 1.0
     - setup at SS, R16
     - hold at FF, R16
   * - ``fill_addr``
     - +8.9
     - +57.0
     - +91.5
     - +17.8
   * - ``fill_data``
     - +9.0
     - +56.3
     - +79.0
     - +23.0
   * - ``fill_valid``
     - +27.5
     - +59.8
     - +104.2
     - +31.0
   * - ``ray_data``
     - +21.4
     - +50.4
     - +123.7
     - +20.1
   * - ``ray_valid``
     - +35.5
     - +69.2
     - +54.7
     - +44.7
   * - ``hit_ready``
     - +41.8
     - +38.2
     - +67.6
     - +27.2
   * - ``rst_n``
     - +24.6
     - +65.7
     - +53.3
     - +27.0
   * - ``scan_in``
     - setup timed in shift only
     - +129.0
     - setup timed in shift only
     - +122.0

Slacks are in ps. The whole top read setup +46.4 ps and hold +9.2 ps in R16, against +8.9 and +5.9 ps in R15. The route stage
inserted 1,924 hold buffers where 1.0's inserted 3,267.

Release 1.1
-----------

The release 1.1 top (commit 49381d2, on the gated tile's views, run R20) was built with the fixed flow and timed with the same
check. The path from ``fill_addr[0]`` runs through a rebuffer and three hold buffers, at +138.1 ps of setup at SS and +26.7 ps of
hold at FF. The whole top reads setup +34.2 ps (``ray_valid`` into the intake's clock gate) and hold +9.4 ps. The port input
groups read setup +34.2 to +138.3 ps and hold +21.7 to +47.4 ps (``scan_in`` +134.9 ps), against +8.9 to +41.8 ps and +38.2 to
+69.2 ps in 1.0.
