Power on the sustained workload
===============================

Power is the sign-off power figure: the 10,000-ray workload run on the routed netlist at the signed-off period, with the
activity of every pin, at TT. Release 1.0 drew 18.48 mW in a tile and 340.8 mW at the top. Release 1.1 aims at 14.8 mW and
300 mW (specification, Power) with clock gates alone.

The tables below are made by ``scripts/power_table`` from a sign-off run's ``power/instances.tsv`` and ``activity/activity.tcl``
and the run's routed netlist. Synthesis flattens the units, so a logic cell counts with the unit whose registers its output reaches
first. Clock buffers stay with the layout cells. A register counts as gated when its clock comes from a clock gate through buffers
only. The enable duty is the share of the workload for which the gate's enable pin is high, weighted by the registers behind it.

Runs
----

* W1: the tile of release 1.0, rebuilt from commit 1edd167 with an identical netlist (the routed netlist's checksum equals the 1.0
  hand-off's), whole sign-off, SIGNOFF PASS, 18.477 mW as in R14.
* W2: the top of release 1.0 rebuilt the same way, ``--only power`` beside W1, 340.78 mW as in R15.
* R17: the first 1.1 tile, whose core was sized from the gated netlist (off the frozen outline). R19 and R21: release 1.1 on
  the frozen outline, whole sign-off of the tile and the top; R20, the top's checks named in the table of runs.

Where the power was
-------------------

In W1 the registers and their clock took two thirds of the tile: registers 8.47 mW, clock buffers 3.64 mW, other logic 6.20 mW,
leakage 0.03 mW. The solver's 2,648 registers had no clock gate and drew 1.65 uW each, against 0.14 uW for the ray-state file
behind its gates. The stepper had gates only in its coarse table. Hit, fetch, dispatch and scheduler had none. Leakage is 0.2%
of the tile, so a change of threshold voltage recovers nothing.

At the top (W2) the SRAMs drew 62.0 mW and the top's own cells 23.4 mW (logic 12.4, registers 5.4, clock buffers 4.7, hold buffers
0.8). The check counts the twelve tiles into its macro figure of 317.3 mW, which with the SRAMs' 62.0 mW leaves 255.3 mW for the
tiles. Of these, 221.8 mW are twelve times the 18.48 mW of the tile's own run, as the check's note says, and 33.6 mW are what
the tiles' timing views state for their pins on the top's activity, which the instance table shows as zero. The top's registers were already 83% behind gates, so the top's RTL
is unchanged in release 1.1.

Release 1.1
-----------

R19 is the tile of commit 49381d2 on the frozen outline. Its check reads the activity of the same workload with the same cycle
count, so the tables compare like with like. The registers behind a gate rose from 6,828 to 9,920 of 11,604 (85.5%), and the
tile fell from 18.48 to 13.377 mW (-27.6%), under the target of 14.8 mW. The clock
buffers fell with the registers behind them, since a closed gate stops its branch of the tree. The logic fell too, because held
operand registers no longer switch the multipliers and adders behind them between operations.

.. list-table:: Tile power by group (mW)
   :header-rows: 1

   * - group
     - W1
     - R19
   * - registers
     - 8.471
     - 5.201
   * - logic
     - 6.201
     - 5.432
   * - clock buffers
     - 3.639
     - 2.535
   * - hold buffers
     - 0.105
     - 0.121
   * - clock gates
     - 0.062
     - 0.089

.. list-table:: Tile power by unit (mW); registers behind a clock gate
   :header-rows: 1

   * - unit
     - W1
     - R19
     - registers
     - gated, W1
     - gated, R19
     - weighted enable duty, R19
   * - ``u_solver``
     - 7.906
     - 5.966
     - 2648
     - 0 (0%)
     - 1569 (59%)
     - 22.1%
   * - ``(layout cells)``
     - 3.705
     - 2.574
     - 8
     - 0 (0%)
     - 0 (0%)
     - -
   * - ``u_stepper``
     - 2.400
     - 1.849
     - 1974
     - 1280 (65%)
     - 1971 (100%)
     - 19.7%
   * - ``u_ray_state``
     - 1.658
     - 1.114
     - 3756
     - 3756 (100%)
     - 3756 (100%)
     - 2.3%
   * - ``u_hit``
     - 0.768
     - 0.233
     - 495
     - 0 (0%)
     - 474 (96%)
     - 8.6%
   * - ``u_fetch``
     - 0.693
     - 0.582
     - 379
     - 0 (0%)
     - 168 (44%)
     - 31.5%
   * - ``u_dispatch``
     - 0.493
     - 0.206
     - 191
     - 0 (0%)
     - 190 (99%)
     - 4.9%
   * - ``u_words``
     - 0.446
     - 0.450
     - 1936
     - 1792 (93%)
     - 1792 (93%)
     - 1.1%
   * - ``u_sched``
     - 0.409
     - 0.404
     - 217
     - 0 (0%)
     - 0 (0%)
     - -

Enable duty on the workload, weighted by the registers behind each gate (R19):

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - registers behind
     - weighted duty
     - lowest
     - highest
   * - ``u_dispatch``
     - 2
     - 190
     - 4.9%
     - 0.1%
     - 5.8%
   * - ``u_fetch``
     - 1
     - 168
     - 31.5%
     - 31.5%
     - 31.5%
   * - ``u_hit``
     - 6
     - 474
     - 8.6%
     - 5.8%
     - 22.9%
   * - ``u_ray_state``
     - 84
     - 3756
     - 2.3%
     - 0.3%
     - 5.8%
   * - ``u_solver``
     - 11
     - 1569
     - 22.1%
     - 17.8%
     - 82.2%
   * - ``u_stepper``
     - 23
     - 1971
     - 19.7%
     - 0.1%
     - 56.0%
   * - ``u_words``
     - 28
     - 1792
     - 1.1%
     - 0.4%
     - 4.7%

The solver's gates open with an operation's stage, 18 to 82% of the cycles. Its stage registers that 1.0 loaded every cycle stay on
the free clock, because gating them would change their values between operations and the equivalence proof with 1.0 would no
longer close. The solver remains the largest unit, 5.97 mW, of which 3.2 mW is logic, most of it the multipliers. Operand isolation of the
multipliers is the next step if more power is needed; it was not tried.

At the top, R20 reads 117.8 mW: 84.2 mW for the top's own cells and the SRAMs in the instance table (W2: 85.45 mW) and 33.6 mW
from the tiles' timing views. The route stage's rule-based estimates left 5,280 hold buffers where 1.0 had 6,234. R20 ran with
its own output folder, so the check found no run of the tile beside it and left out the tiles' own power. The whole run R21 on the
same layout, beside R19 in the build's sign-off folder, counts each tile with R19's 13.38 mW (the check's note) and gives
278.33 mW for the top with its tiles, under the target of 300 mW. That equals 1.0's composition (W2: 85.45 + 33.6 + 12 x 18.48 =
340.8 mW) applied to 1.1: 117.8 + 12 x 13.377 = 278.3 mW. R21 is SIGNOFF OPEN only for its levels check, which asks the tile's
run to be a PASS.

Gate enable paths
-----------------

An enable must settle before the clock edge at its gate, so the enable pins were read at SS in the sign-off timing tables of
R19 and R21 (``timing/func/SS/sta.tsv``, every endpoint with its slack). The tile has 155 gate enable pins. The worst of each
unit:

.. list-table:: Worst setup slack at a gate's enable pin, SS (R19)
   :header-rows: 1

   * - unit
     - slack
     - gate, from
   * - fetch
     - +100.6 ps
     - ``u_request_gate``, from the stepper's ``s1_product_0``
   * - word buffers
     - +136.0 ps
     - ``g_entry[10].u_gate_1``, from the fetch unit's ``returned_ray``
   * - ray-state file
     - +141.1 ps
     - ``g_entry[6].u_gate_scaled``, from the dispatch unit's ``packet_valid``
   * - dispatch
     - +150.8 ps
     - ``u_packet_gate``, from the port ``disp_valid``
   * - stepper
     - +194.4 ps
     - ``u_coarse.g_word[4].u_gate``, from ``returned_ray``
   * - solver
     - +264.8 ps
     - ``u_gate_late6``, from the reset register
   * - hit
     - +346.4 ps
     - ``u_product_gate``, from the reset register

At FF the worst hold at an enable pin is +73.3 ps (``u_dispatch.u_packet_gate``). At the top, whose RTL is unchanged, 203 enable
pins are timed and the worst is the top's worst path, +34.2 ps from the port ``ray_valid`` to ``u_intake.u_packet_gate``; the
next are the crossbar's corner-queue head gates at +43.1 ps.
