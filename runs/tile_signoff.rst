First whole sign-off of the tile
================================

Run R1: ``signoff run signoff/hfm_tile.toml`` on the routed eight-entry tile (the RTL of commit 215e460 with the flow of the clock,
route and GDS stages), the first time the tile reached GDS. It took 33 minutes with eight cores.

.. code-block:: text

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  structure    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": disp_packet[100] ...
    FAIL  electrical   fail port_buffers: 222 ports meet logic with no buffer or pad between: disp_packet[0] ...
    FAIL  gatesim      fail synth/test=directed: fails from seed3, ones: hfm_hit_collect.v:72: Assertion failed ...
    FAIL  mutants      fail control: 65 % (at least 70), 13 of 20 caught
    SIGNOFF FAIL hfm_tile (not signed off): 22 passed; failed: mutants, gatesim, structure, electrical, record

.. list-table:: Figures of run R1
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +18.4 / +228.9 / +285.0 ps
   * - hold slack, func, SS / TT / FF
     - +18.4 / +12.0 / +6.4 ps
   * - setup slack, shift, SS
     - +2,679 ps
   * - clock latency, skew, port skew
     - 215 ps, 12.1 ps, 3.8 ps
   * - router violations, DRC markers beyond the stock ones
     - 0, 0
   * - static IR drop
     - 0.22% (limit 1%)
   * - power on the workload
     - 12.1 mW
   * - placed cells, utilization
     - 48,094, 70.5%

Causes and fixes:

* gatesim: the hit collector's assertion (RTL of the top around the tile) fired at the first edges from random and all-ones start
  states, before any reset had acted. The bench now holds assertions off until the power-on reset has passed the three reset stages
  (commit after 3ebb48b).
* electrical: 222 tile ports met logic directly. Placement now buffers every switching port (commit 8905237).
* structure: the 16 unread inputs are the dispatch register's bits of the z reciprocal, which the block does not read
  (specification, Reciprocal format). They need an ``[[allow]]`` entry with that reason, or the bits left out of the port; open.
* mutants: open, listed in signoff/pending. The twelve-entry tile's own draw catches 25 of 30 and passes the control bar.
* record: runs/signoff.csv is not written yet.

Not run yet: a whole sign-off of the twelve-entry tile and of the top.

Twelve-entry tile and the top
-----------------------------

Runs R2 and R3, on main's RTL of about 01:00 UTC (twelve entries, commit 45f70c2) with the flow of commit 49ea830's parents.

.. list-table::
   :header-rows: 1

   * - figure
     - tile (R2, whole run)
     - top (R3, all but drc)
   * - verdict
     - FAIL, 23 checks pass
     - FAIL, 21 checks pass
   * - setup slack, SS
     - +33.2 ps
     - +14.8 ps
   * - hold slack, FF
     - +7.2 ps
     - +6.8 ps
   * - static IR drop
     - 0.35% (limit 1%)
     - VDD 4.27%, VSS 4.63% (limit 2%)
   * - power on the workload
     - 12.75 mW
     - 262 mW
   * - failing checks
     - structure (unread z reciprocal bits), gatesim (assertion before reset), mutants (83.3%)
     - ir, clocks (61.4 ps clock slew at TT on three pins, limit 60), electrical (65 scan-enable pins up to 353 ps,
       limit 320), crossings (scan inputs in the functional mode), gatesim, mutants (control 50%), levels

The top's IR drop sits at the mip banks by the outline's edges: the M8 and M9 mesh fed from one point per bump is too thin there. The
flow now feeds five points per bump and puts the M9 straps under the bump columns; that is not measured yet. The clock slew, scan-enable
slew and crossing entries were fixed in the flow after R3 and are not rerun. The top's drc did not run: a fifth of its 10 um windows is
about 560 runs of the deck, over an hour and a half. The open items stand in signoff/pending.
