Scan enable in the shift mode
=============================

The interface gives every port 2.0 ns in the shift mode, ``scan_en`` among them, and the integration notes say that the
timing models carry its setup and hold. Up to release 1.2 both levels held ``scan_en`` by case analysis in both modes (0 in
``func``, 1 in ``shift``), so its input delays constrained nothing, and no run timed the enable to the SE pin of a scan flop
or to the test enable of a clock gate (about 149,000 pins from one south-edge port). The shift SDCs now leave it free, so
the shift mode times it as data against the 5 ns clock, setup at SS and hold at FF, with the functional paths at the
shift period beside the scan paths. The functional mode still holds it at 0.

First timing with the enable free
---------------------------------

Runs R32 (tile) and R33 (top) are ``--only`` runs of slack, electrical and the other timing checks on the layouts of the
repaired RTL (ac03997), built by the flow of release 1.2:

.. code-block:: text

    R32  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    R32  fail hold/shift/SS: -0.054581 ns, scan_en to u_dispatch.packet_high[60]$_SDFF_PP0_/SE; 1 of 34934 endpoints miss
    R33  fail hold/shift/SS: -0.043341 ns, scan_en to u_xbar.gen_bank_register[19].data[11]$_DFF_P_/SE; 30 of 31644 endpoints miss
    R33  fail hold/shift/FF: -0.033517 ns, the same endpoint; 45 of 31644 endpoints miss

Both causes were in the flow, which times the functional mode alone:

* ``buffer_ports`` skips an input under case analysis, so the tile's ``scan_en`` port drove logic directly, one SE pin
  among it.
* Hold repair never saw the enable's paths, since the functional SDC holds it at 0. The tile's flop on the port net and the
  top's crossbar flops nearest the port were reached within a few buffers of the port.

Fix and result
--------------

The place stage frees the enable around ``buffer_ports``, and every hold repair, and the ECO stage's test for one, runs with
it free (``repair_hold`` and ``worst_hold`` in ``flow/lib/platform.tcl``). Setup repair still sees it at 0, since its
shift budget leaves far more room than the functional one. Runs R34 and R35 are the same checks on the rebuilt layouts
(bec3a13):

.. list-table::
   :header-rows: 1

   * - figure
     - tile, R32
     - tile, R34
     - top, R33
     - top, R35
   * - hold, shift, SS
     - -54.6 ps
     - +19.2 ps
     - -43.3 ps
     - +22.5 ps
   * - hold, shift, FF
     - -35.2 ps
     - +6.8 ps
     - -33.5 ps
     - +7.7 ps
   * - setup of the enable, shift, SS
     - +1,513 ps
     - +1,553 ps
     - +439 ps
     - +506 ps
   * - port buffers
     - fail (``scan_en``)
     - pass
     - pass
     - pass

After the fix no path of the enable is the worst hold path of its mode: the worst are scan-in paths between flops, which
were already timed. The flow's own reading agrees (``eco: hold with the scan enable free`` 7.3 ps in the tile and 8.1 ps at
the top, with SS and FF loaded).

What is left
------------

The enable's net is buffered by ``repair_design`` for slew and load, which strings its buffers: in the tile eleven in a row
reach the farthest clock gate 1.23 ns after the port at SS, and at the top eighteen reach a tile's pin 1.0 ns after the port.
Shift at 200 MHz keeps 0.51 ns of that budget at the top. A balanced tree for the enable was not tried.
