Throughput and the number of ray entries
========================================

Runs B1 to B4, the bench's ``workload`` run on the full RTL, and the tile syntheses beside them.

The first complete RTL (commit 215e460, eight entries) passed every bench run but gave 3.52 mip tests per cycle over the whole workload
run, against the goal of 6. At 2.9 tests per mip read the four mip banks were 31% busy, so the banks were not the bound. A ray lived
about 150 cycles: about 76 in four solver passes (slab, about 2.2 solves, and a point pass for the hit), 31 in bank fetches and 31 in
the stepper. With 96 entries in the block, that gives 96 x 6.4 / 150 = 4.1 tests per cycle at best.

The commits below shortened a ray's life without changing any result:

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - tests per cycle, whole run, 8 entries
   * - start
     - 215e460
     - 3.523
   * - hit point computed in the hit unit, no point pass through the solver
     - 85f3e96
     - 3.809
   * - the five coarse words of a slot read back to back, matched in request order
     - aca9056
     - 3.925
   * - the ray marches on while its solve is in flight, and fetches its next corner word
     - 30dc377
     - 4.509
   * - a freed entry announced to the intake a cycle earlier
     - 6b090b0
     - 4.535

Tried and not kept: two solves in flight per ray (4.533), solves ahead of slabs in the solver arbiter (4.524), a two-deep hit queue
(4.513) and a corner pool of six words (+0.6%).

The workload's rays average 6.4 tests, and the intake takes one ray per cycle, so no design exceeds 6.4 tests per cycle on it, and the
whole-run figure also counts the start, when 144 entries fill and every tile loads its coarse words, and the drain. The bench now
reports the sustained rate over the tenth to ninetieth percentile of hits (commit 0acc1a1), and the whole-run rate beside it:

.. code-block:: text

    figures: bench_mip_tests_per_cycle=6.277 bench_mip_tests_per_cycle_whole_run=5.499 bench_mip_reads_per_test=0.348
             bench_mip_bank_occupancy=0.546 bench_cycles=1736

.. list-table:: Entries against throughput and size (commit 0acc1a1 for the rates; syntheses of run S2)
   :header-rows: 1

   * - ``RAY_ENTRIES``
     - sustained tests per cycle
     - whole run
     - synthesized cells
     - registers
     - placed slack
   * - 6
     - not run
     - 3.635
     - 41,783
     - 8,607
     - +14.2 ps
   * - 8
     - 5.003
     - 4.535
     - 44,648
     - 9,609
     - +33.1 ps
   * - 10
     - 5.899
     - 5.211
     - 47,489
     - 10,611
     - +37.0 ps
   * - 11
     - 6.190
     - 5.393
     - not run
     - not run
     - not run
   * - 12
     - 6.277
     - 5.499
     - 50,982
     - 11,613
     - +31.0 ps

``RAY_ENTRIES`` was set to 12. It meets the goal with 4.6% to spare, where 11 entries leave 3.2%. No entry count brings the tile near the
planned 28,000 cells, since the solver alone is about 23,000, so the size estimate does not decide the choice.

Not checked: the figures rest on the bench's own measurement window, and on a single workload of 1,500 rays; the mip reads per test
are the model's count, and the speculative march reads a few words more that it then discards.

A longer sustained workload
---------------------------

On 1,500 rays the start, when the 144 entries fill, and the drain take a large share of the run, and the whole-run figure of
B3 lies 12% below the sustained one. Run B4 (commit 17e6fbb) sends 10,000 rays from the same generator settings (seed 21, the
same four rolling slots, heights and slopes), so the first 1,500 rays are those of B3. In the model a ray of the longer stream
takes 6.34 mip tests and 2.13 solves on average, with 0.347 mip reads per test, against 6.36, 2.18 and 0.348 for the first
1,500.

The tag field has 13 bits and the bench keeps 0x1FFF for its probe rays, so tags come round again after 8,190 rays. The
bench now loads a tag's expected hit, test count and drop flag from the ray's own hit line when the ray is taken, and a tag
sent again before the hit of its last ray is an error.

.. code-block:: text

    hfm_tb: sustained over hits 1000 to 9000, 50621 tests in 8008 of the 10226 cycles
    figures: bench_mip_tests_per_cycle=6.321 bench_mip_tests_per_cycle_whole_run=6.197 bench_mip_reads_per_test=0.347
             bench_mip_bank_occupancy=0.549 bench_cycles=10226

.. list-table:: Workload run before and after (B3 figures repeated at commit 7dc3970, B4 at 17e6fbb)
   :header-rows: 1

   * - figure
     - 1,500 rays
     - 10,000 rays
   * - cycles from the first ray to the last hit
     - 1,736
     - 10,226
   * - mip tests per cycle, sustained
     - 6.277
     - 6.321
   * - mip tests per cycle, whole run
     - 5.499
     - 6.197
   * - mip reads per test
     - 0.348
     - 0.347
   * - mip bank occupancy
     - 0.546
     - 0.549
   * - workload run, with the fill, in simulator seconds
     - 1.0 to 1.6
     - 3.0 to 3.5
   * - eleven runs one after another, in seconds
     - 9.4 to 12.3
     - 12.8 to 12.9
   * - bench check in seconds
     - 33.2 (top)
     - 40.4 (top), 40.2 (tile)

The sustained figure rose by 0.7% and the whole-run figure now lies 2% below it, against 12% before. The run takes 14,739
cycles in all, of which 4,436 carry the fill words before the first ray. Most of the bench check's time is the simulator's
build, and the check starts the eleven runs together, so the runs span 3.3 s from the first start to the last end, against
2.0 s before. The rest of the rise is the build on a machine that other jobs loaded, which also spreads the run times by
about a second.

The mutants repeat these runs, and both levels keep the survivors of R10 and R11 with three jobs:

* top, 29 of 30 over all modules and 14 of 20 in control logic (survivors 9, and 91, 93, 98, 106, 107 and 108), in 14 minutes
* tile, 26 of 30 and 15 of 20 (survivors 13, 22, 23 and 28, and 93, 97, 99, 103 and 107), in 8 minutes

Not checked: the gate-level runs and the power check, which both take the longer workload run. The bench figures in
``runs/signoff.csv`` are still those of 1,500 rays (1,736 cycles and 5.499 over the whole run), so the next whole sign-off
must record the new ones.
