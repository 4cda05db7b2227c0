Mutant survivors on the frozen RTL
==================================

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic at each level, and both levels pass
it on the frozen RTL (commit 01d517d). Runs M1 (top) and M2 (tile) repeat the check alone at commit 7dc3970 with the bench
of b7db150, and they give the same draws and the same survivors as R10 and R11. At the tile level every tile carries the
mutant, and at the top level it sits in one instance.

.. code-block:: text

    M1  PASS  mutants      2 of 2 items passed, 848 s
    M1        96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    M1        70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
    M1        note: survivors were not tried for differences that no output uses: the design is too large
    M2  PASS  mutants      2 of 2 items passed, 467 s
    M2        86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    M2        75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Each of the 16 survivors was examined for a bench check or a stimulus that catches it. Fourteen change nothing that an input
sequence can show at an output, and the reason for each is given below. The other two only reorder work inside the tile,
which the interface leaves free, so they stay as weaknesses. The bench is unchanged, because no documented rule separates
either of them from the design.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level
     - number
     - place and change
     - verdict
   * - top
     - 9 (all)
     - ``hfm_tile_hit.v:58``, ``u_tile_0``: the tag table's write enable of entry 2 no longer needs ``tag_write``
     - argued (free entry)
   * - top
     - 91 (control)
     - ``hfm_tile_sched.v:270``, ``u_tile_8``: reset of entry 5's ``status`` inverted, so it keeps its value through reset
     - argued (lost reset)
   * - top
     - 93 (control)
     - ``hfm_spine_stage.v:55``, spine stage of tile 2: ``req_bank``, ``req_row`` and ``req_ray`` load in every cycle
     - argued (valid-qualified reader)
   * - top
     - 98 (control)
     - ``hfm_tile_sched.v:270``, ``u_tile_4``: reset of ``status`` of entry 4 lost
     - argued (lost reset)
   * - top
     - 106 (control)
     - ``hfm_quad_solver.v:351``, ``u_tile_7``: reset of ``first_low_q`` lost
     - argued (lost reset)
   * - top
     - 107 (control)
     - ``hfm_quad_solver.v:1188``, ``u_tile_5``: ``!late8_span[15]`` stuck at 1 in ``quotient_fits``
     - argued (span never negative)
   * - top
     - 108 (control)
     - ``hfm_quad_solver.v:630``, ``u_tile_3``: reset of ``cross_low_q`` inverted, so it keeps its value through reset
     - argued (lost reset)
   * - tile
     - 13 (all)
     - ``hfm_solver_sqrt_step.v:23``, ``u_solver.u_root_4``: ``triple_up[0]`` stuck at 0
     - argued (root out of reach)
   * - tile
     - 22 (all)
     - ``hfm_quad_solver.v:138``: reset of ``dir_y_q`` lost
     - argued (lost reset)
   * - tile
     - 23 (all)
     - ``hfm_tile_arbiter.v:31``, ``u_sched.u_step_arbiter``: ``last[0]`` inverted in ``i > last``
     - weakness (order of stepper picks)
   * - tile
     - 28 (all)
     - ``hfm_tile_sched.v:125``: ``event_hit_found`` cleared when a slab pass ends without a miss
     - argued (flag already clear)
   * - tile
     - 93 (control)
     - ``hfm_quad_solver.v:351``: reset of ``first_low_q`` lost
     - argued (lost reset)
   * - tile
     - 97 (control)
     - ``hfm_tile_fetch.v:330``: reset of ``corner_slot`` lost
     - argued (lost reset)
   * - tile
     - 99 (control)
     - ``hfm_tile_fetch.v:364``: ``!waiting[e]`` stuck at 1 in the load of ``cell_x``
     - argued (same value)
   * - tile
     - 103 (control)
     - ``hfm_tile_fetch.v:150``: ``u_fetch.u_arbiter.accept`` inverted
     - weakness (order of bank requests)
   * - tile
     - 107 (control)
     - ``hfm_ray_state.v:212``: ``~rst_n`` stuck at 0 in the enable of entry 6's ``u_gate_time``
     - argued (lost reset)

The place of top 9, 91 and 98 within the loop over entries was read from the mutated netlist of M1.

Lost resets
-----------

Eight survivors only take a register out of reset. Such a register starts the next run with what it held before the
reset, so the mutant shows only if something reads it before it is written again.

* ``status`` in the scheduler (top 91 and 98). Every dispatch into an entry sets its status to *slot invalid* in the same
  cycle, and retirement reads the status only of an entry in the done state, which it reaches only after a dispatch.
  The retirement status register is loaded in every cycle, but the hit unit takes it only with ``retire_valid``.
* ``first_low_q`` and ``cross_low_q`` in the solver (top 106 and 108, tile 93). Both are product registers loaded in every
  cycle. An operation reads them only in the cycle after its operands pass, so the stale value is overwritten in the first
  cycle after reset, long before ``stage_valid``, which is reset, lets a result out.
* ``dir_y_q`` in the solver (tile 22). It is loaded at every issue, and every use of it belongs to the operation issued
  with it, which has written it first.
* ``corner_slot`` in the fetch unit (tile 97). A slot is read for a solve issue, for a hit that frees a held word and for a
  corner return. Each of these needs a corner request of the ray first, and the grant of that request writes the slot.
  ``corner`` and ``holding`` keep their resets, so none of the three can fire on a stale slot.
* ``t_cur`` of entry 6 (tile 107). The gate that forces the clock during reset is off, so the entry keeps the last ray's
  march time. The slab pass writes ``t_cur`` before the first stepper operation or cell solve of the next ray, and the slab
  pass itself takes no operand from it.

Enables whose extra loads nothing reads
---------------------------------------

* Top 9 loads the tag of entry 2 in tile 0 whenever ``free_entry`` is 2, whether a ray arrives or not. The scheduler names
  an entry as free only if it was free in the cycle before, and a ray dispatched into it writes its own tag in the same
  cycle, after which ``free_entry`` moves on. The entry's tag is read at retirement, in the cycle that frees it, so every
  wrong tag is written over before it is read. When no entry is free ``free_entry`` is 0, which does not reach entry 2.
* Top 93 loads the spine stage's bank, row and ray in every cycle. The request queue behind it pushes them only with the
  stage's valid, which is registered at the same edge, so every pushed request carries the same fields as before.
* Tile 99 loads a ray's stored cell while its request is out. This happens only in the cycle after an early request was
  sent, when the stepper's write stage presents the same request again. ``write_cell_x`` is the register of
  ``fetch_cell_x``, so the stored cell does not change.

Conditions that other logic implies
-----------------------------------

* Tile 28 clears a ray's hit flag when its slab pass ends without a miss. Dispatch already clears the flag, and no cell
  solve of the ray can be in flight before its slab pass, since retirement waits for the last solve of the entry's
  previous ray. The flag is therefore clear whenever the mutant acts.
* Top 107 lets a quotient count as fitting when the cell's span is negative. The span is t_exit - t_cur at issue. Every
  boundary time is at least t_cur after a descent, an advance or an ascent, and t_end is above t_cur or the ray has
  missed, so the span is at least 0 and the solver's clamp to -1 is never used.

Tile 13 corrupts the 3Q' + 1 that the fourth root digit unit hands to the fifth. It does so only when that digit is 3 and the
root above it (bits 23:18) is odd, which needs floor(sqrt(D)) of at least 2^18 + 3 x 2^16, or 448 in units of 2^-10. For
inputs in range abs(b) is at most 224 (dz_h up to 32, slopes up to 1, twist up to 2, u0 and v0 up to 1, and dx and dy up to
32). A root is taken only for c > 0, and D exceeds b^2 only when a < 0. A cell is solved only after the level 1 test of its
block found the ray at most one height unit up at its lowest point. Since the block is crossed within 2/m, where m is the
larger of abs(dx) and abs(dy), c is at most 5 + 64/m and abs(a) at most 2m^2 (a is 0 when dx or dy is). D then stays below
107,520 square units and its root below 328, so the fault is out of reach. The largest root over all bench cases is 30.3,
from the random run's wide rays.

Evidence from the simulator
---------------------------

Run M3 is a scratch copy of the bench at 7dc3970 with monitors inside all twelve tiles. It is not committed, since the bench
must not reach inside the design. All eleven runs pass, and after the power-on reset they count no cycle in which:

* a slab pass ends without a miss for an entry whose hit flag is set (tile 28)
* a cell solve reaches the root selection with a negative span (top 107)
* a request's stored cell would be loaded with a different cell while the request is out (tile 99)
* the scheduler's ``free_entry`` names an entry that is not free, while one is free (top 9)

Weaknesses
----------

Tile 23 shifts the step arbiter's round-robin start by one, and tile 103 moves the fetch arbiter's pointer only when an early
request overrides the grant, which leaves the stored requests in a nearly fixed priority. Both change only which ray the
stepper or the bank port serves first, so hit timing and order change but no hit value does. The interface fixes neither
order. Their workload runs are as fast as the design's.

.. list-table:: Workload run of M2's bench
   :header-rows: 1

   * - mutant
     - sustained mip tests per cycle
     - cycles
   * - none
     - 6.277
     - 1,736
   * - tile 23
     - 6.285
     - 1,735
   * - tile 103
     - 6.273
     - 1,741

A starved ray would still end once the others finish, so neither mutant hangs the bench. A bound on a ray's latency would
catch a starvation, but no document gives one, and none was added.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all modules
     - control logic
     - survivors argued
     - weaknesses
   * - top
     - M1
     - 29 of 30
     - 14 of 20
     - 7
     - 0
   * - tile
     - M2
     - 26 of 30
     - 15 of 20
     - 7
     - 2

The figures are those of R10 and R11, since the bench did not change. Run M4 (``--only lock,design,bench,coverage`` at
7dc3970) passes the bench (14 of 14 items, the workload at 6.277 sustained) and coverage (3 of 3). Its lock check fails on
the two limits files, which differ from their locked copies, and is not part of this record. The arguments above are read
from the RTL and backed by M3's counts, not proved. The sign-off's own proof gave no verdict at the top, where the design is
too large for it, and none within its time at the tile.

Release 1.1
-----------

The clock gates of release 1.1 changed the text of the stepper, hit, fetch, dispatch and solver, so the draw moved. The check ran
alone on commit 45e50e6 (tile, run M5) and adc6505 (top, run M6, the same RTL), each with its own output folder.

.. code-block:: text

    tile  FAIL  mutants      1 of 2 items passed, 382 s
    tile        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    tile        control: 15 of 20 caught, one of them by a hang
    top   PASS  mutants      2 of 2 items passed, 1157 s
    top         all: 28 of 30 caught, two of them by a hang; control: 14 of 20 caught

The tile misses its bar by one mutant, so ``hfm_tile:mutants:all`` stands open in ``signoff/pending``. The survivors of the
"all" draw at the tile:

.. list-table::
   :header-rows: 1

   * - number
     - mutant
     - finding
   * - 6
     - ``u_stepper.op_steps[4]`` stuck at 0
     - Newly drawn; the same fault survives on the 1.0 RTL. It shows only on a ray that runs out of a step limit of 16 or
       more, which no run of the locked testbench has. A weakness of the bench.
   * - 13
     - ``u_solver.u_root_4.triple_up[0]`` stuck at 0 (square-root step)
     - Not examined in full. Listed as a weakness.
   * - 22
     - the solver's ``rst_n`` stuck at 1 in the reset of the operand registers (``dir_y_q``), which now stand behind the issue
       gate
     - Argued to change no output: the operand registers reload on every issue before any reader. The prover did not decide it
       within its time, so it counts as a survivor. Not proved.
   * - 23
     - ``u_sched.u_step_arbiter.last[0]`` inverted
     - 1.0's survivor 23 under a new number: only the pick order of the stepper's arbiter changes.
   * - 28
     - in the scheduler, the hit flag of an entry that is dispatched while a solve returns
     - Not examined in full. Listed as a weakness.

The first attempt at the tile draw found no survivor tried for equivalence at all: the solver's late-context stages, an array
written under seven gated clocks, became a memory that the prover cannot model. Commit 45e50e6 writes them as one register set a
stage, after which the prover ran and replaced one mutant. The testbench is locked for this release, so none of the survivors gets
a better test here.

Two more attempts on the tile drew the same five survivors (runs M7 and M8, ``--only mutants -j 7``, each with its own output
folder, on commit df94703):

.. list-table::
   :header-rows: 1

   * - run
     - change against M5
     - all
     - control
   * - M7
     - ``patience = 4`` in a scratch copy of the tile's configuration, to give the prover more time on survivors 13 and 22
     - 25 of 30
     - 15 of 20
   * - M8
     - as M7, with a solver variant, not merged, that keeps the late-context stages as an array read through whole-array
       copies
     - 25 of 30
     - 15 of 20

In M7 the prover's time limits stayed as in M5 (``prlimit --cpu=20`` for the proof and ``--cpu=17`` for the spread step in
``proofs/proof22.log.cmd`` and ``spread22.log.cmd``), and neither run wrote a verdict for 13 or 22. The mutants section of
the sign-off help gives its prover about a minute, and patience did not change that limit. With the RTL as landed, the
solver variant and a longer proof tried, the tile's bar stays open at 25 of 30. What limits it is the locked testbench, which
has no ray that reaches the stepper's step limit, and the prover's fixed time on the tile.

Release 1.1, bench runs for the survivors
-----------------------------------------

Two of the tile's survivors lie within reach of the bench's inputs, so the bench has a twelfth run, ``step_root``. Its case
folder is written by ``tests/gen_cases.py`` from the reference model, beside the thirteen locked folders, which regenerate
byte-identical (sha256 of their 55 files before and after). The testbench is unchanged. The sign-off takes twelve bench runs
at most, and a first version with two new runs failed the design check (``13 runs (at most 12)``), so the step-limit rays and
the square-root rays share one case. All 274 rays are checked hit for hit against the model: 154 hits, 85 misses and 35
step-limit ends, in 7,134 cycles.

Step limits
~~~~~~~~~~~

The configuration packets set the step limits 0 to 4, 7 to 9, 15 to 17, 23, 24, 31 to 33, 47 to 49, 63 to 65, 79, 80, 95 and
96. Under each limit the case sends rays whose march takes one step fewer, exactly as many and one step more, with steps counted
as in the model (mip tests and cell solves), and with a hit and a miss where both were found. Two kinds of ray are used:

* Fine walks run along a diagonal valley, three height points wide between high ground, so that every block above level 0
  reads high and the ray solves cell after cell. A second copy of the valley has a wall point that ends the walk with a hit.
  These cover every limit up to 96.
* Coarse skips descend over low bumps from above, with more tests than solves and tests at levels 3 and 4. They reach 41 steps
  and cover the limits up to 33.

A straight line crosses at most 63 cells of the tile, and the longest walk found takes 97 steps. The limits 97, 127, 128, 255,
256, 511, 512, 767, 1022 and 1023, up to the largest that the packet holds, are therefore shown with the longest walks, which
must complete. A limit with one counter bit set and the bits below it clear (16, 32, 64, 128, 256, 512) reads as 0 when that
bit is stuck at 0, so those rays end at once.

Square root
~~~~~~~~~~~

Tile 13 hands the fifth root digit a 3Q' + 1 that is 4 too low when the root after three digits is odd and the fourth digit is
3, that is, when floor(sqrt(D >> 32)) is 7 modulo 8, which needs D of at least 49 x 2\ :sup:`32`. Each later digit multiplies
the deficit by 4, and a digit 3 taken with a low trial carries the excess into the remainder, so the root comes out wrong in
82% of such radicands (random D). The bound given above for tile 13 holds for rays whose reciprocals match their direction, whose
root stays below 328 x 2\ :sup:`10`. The packet carries the reciprocal apart from the direction, however, and the plan's
reciprocal format defines the zero code as an axis that the ray never crosses. A ray with the zero code on one axis and a
direction near 32 on that axis stays in one column of cells, while each cell solve takes its far point, and D reaches
2\ :sup:`37.6` to 2\ :sup:`40`.

The case sends 80 such rays over a noise terrain and picks them by the radicand of the solve that gives the hit: 48 whose fifth
digit sees a value less than 32 below its trial 24Q + 9, 16 more on an odd root and 16 on an even root. Under the mutant the root
of the first group is about 2\ :sup:`13` too high, and where that moves t by one LSB the hit changes. No ray with consistent
reciprocals was found above D = 2\ :sup:`34.4`.

Runs
~~~~

The case was run on the simulators that the sign-off runs R19 (tile) and R21 (top) built, which hold the same RTL and
netlists, from the working tree at 19fb3fa, eight at a time on the 15-core machine.

.. list-table::
   :header-rows: 1

   * - simulator
     - verdict
     - seconds
   * - tile RTL
     - BENCH PASS, 274 hits
     - 2.3
   * - tile mutant 6 (``op_steps[4]`` stuck at 0)
     - BENCH FAIL, 77 errors, the first a hit returned as a step-limit end
     - 3.5
   * - tile mutant 13 (``triple_up[0]`` stuck at 0)
     - BENCH FAIL, 11 hits wrong, each with t one LSB low
     - 3.5
   * - tile mutants 22, 23 and 28
     - BENCH PASS
     - 2.4 to 3.8
   * - tile gate level, routed and synthesized netlists, seeds 1 to 3 and all ones
     - BENCH PASS, 8 of 8
     - 35 to 40 (routed), 8 to 12 (synthesized)
   * - top RTL
     - BENCH PASS
     - 1.9
   * - top mutant 5 (``u_tile_3.u_stepper.advance_x_early`` stuck at 0)
     - BENCH FAIL, 1 hit wrong (tag 40 ends at its step limit instead of its hit)
     - 3.8
   * - top mutant 20 (``operand_origin`` reset in ``u_tile_1.u_hit``)
     - BENCH PASS
     - 4.2
   * - top gate level, routed and synthesized netlists, seeds 1 to 3 and all ones
     - BENCH PASS, 8 of 8
     - 6 to 8 (routed), 2.6 to 3.6 (synthesized)

The check's own runs in M10 give the same verdicts: ``mutants/runs/6.log`` ends in ``hfm_tb: 77 errors`` and ``BENCH FAIL``,
and ``13.log`` in ``hfm_tb: 11 errors``, each from the run command in the ``.log.cmd`` beside it (``+test=step_root
+signoff_mutant=13`` on the mutated simulator). The first catch of mutant 13:

.. code-block:: text

    ERROR cycle 5395: hit mismatch, tag 206
        got      tag 206 hit t 1.9385 (07c1) x 0.2314 (00ed) y 31.9990 (7fff) z 0.9346 (03bd)
        expected tag 206 hit t 1.9395 (07c2) x 0.2461 (00fc) y 31.9990 (7fff) z 0.9316 (03ba)

The top's survivor 5 is caught by the step-limit part alone, with one ray. Top 20 is a lost reset of the hit unit's operand
origin, which loads at every retirement (its clock gate opens with ``retire_valid``) and is read only in the three product
cycles that follow ``operand_valid``, which keeps its reset. No case can show it.

The remaining survivors of the tile are unchanged: 22 and 28 are argued under "Lost resets" and "Conditions that other logic
implies", and 23 only reorders the stepper arbiter's picks (see "Weaknesses").

Mutant checks
~~~~~~~~~~~~~

Each level ran ``--only mutants -j 6`` with its own output folder on the bench with ``step_root``. M9 is the tile with the
step-limit rays alone (commit 4bdf7b6), M10 and M11 are the tile and the top on commit 19fb3fa. The draws did not move.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all
     - control
     - survivors
     - seconds
   * - M9
     - tile
     - 26 of 30
     - 15 of 20
     - 13, 22, 23, 28; 93, 97, 99, 103, 107
     - 437
   * - M10
     - tile
     - 27 of 30
     - 15 of 20
     - 22, 23, 28; 93, 97, 99, 103, 107
     - 426
   * - M11
     - top
     - 29 of 30
     - 14 of 20
     - 20; 91, 93, 98, 105, 106, 107
     - 784

M9 failed only on its pending row, which nothing under it failed any more, and the row was removed from
``signoff/pending``. The tile passes its bar of 26 of 30 in M10. The top keeps 14 of 20 in control logic, exactly its bar,
with the same six control survivors as R21.

Bench time
~~~~~~~~~~

The sign-off keeps all bench runs under 40 s together. B5 and B6 (``--only lock,design,bench,coverage``, commit 19fb3fa) ran
while the machine also ran the mutant checks M10 and M11 (load 7 to 10 on 15 cores). The simulator's own wall time of each run:

.. list-table::
   :header-rows: 1

   * - run
     - tile, B5, s
     - top, B6, s
   * - directed
     - 2.15
     - 2.44
   * - shallow
     - 1.47
     - 1.54
   * - config
     - 3.21
     - 1.27
   * - conflict
     - 4.28
     - 4.70
   * - coherent
     - 0.84
     - 1.37
   * - burst
     - 1.40
     - 1.29
   * - backpressure
     - 3.25
     - 2.94
   * - fill_traffic
     - 3.74
     - 3.64
   * - reset
     - 2.51
     - 2.44
   * - random
     - 2.89
     - 3.12
   * - workload
     - 6.28
     - 6.20
   * - step_root
     - 3.18
     - 3.09
   * - all twelve
     - 35.2
     - 34.0

``step_root`` adds 3.2 s at the tile and 3.1 s at the top. The check starts the runs together, so
the wall time of the bench step is the build and the workload run.

Survivor 28 proved
~~~~~~~~~~~~~~~~~~

Tile survivor 28 is proved to change no output of the scheduler. ``make mutant-proof`` rebuilds the mutant from
``rtl/hfm_tile_sched.v`` as one exact text change (a slab pass that ends without a miss also clears ``event_hit_found``) and
proves the mutated unit equal to the working tree by k-induction at depth 3, at the tile's 12 entries. The scheduler's own
checks of its inputs are taken as assumptions while ``rst_n`` is high:

* dispatch only into a free entry
* a slab result only for an entry in its slab pass, and a solve result only for an entry with a solve in flight
* stepper results and continues only for entries with the stepper
* returns only for entries that wait for a word

Three invariants are proved with the claim. No solve is in flight for an entry that is free, or before or in its slab pass,
the hit flag of such an entry is clear, and an entry taken for retirement has no solve in flight. Every register and
registered output agrees on every cycle. ``retire_take``, which is combinational, is compared only while ``rst_n`` is high.
During reset the input checks do not hold, and the hit unit, its only reader, is held in reset by the same register stage.
That exception is argued, not proved: a run that also compared it during reset, at 8 entries, ended undecided.

.. code-block:: text

    PASS hfm_tile 28: proved by k-induction at depth 3 against rtl in 127 s

The claim fails where it should. The same spot stuck at 1 ends in a counterexample at step 2 on ``retire_take``, with legal
inputs (entry 10 dispatched, then a slab result without a miss), and so does the proof with the assumption on solver results
dropped. That the tile's other units keep the scheduler's input checks rests on those checks, which are assertions in the RTL
and run in every bench run. The sign-off counts only its own prover's verdicts, so 28 stays a survivor in M10 and in the
release run.
