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
* mutants: open, listed in tb/pending. The twelve-entry tile's own draw catches 25 of 30 and passes the control bar.
* record: runs/signoff.csv is not written yet.

Not run yet: a whole sign-off of the twelve-entry tile and of the top.
