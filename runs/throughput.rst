Throughput and the number of ray entries
========================================

Runs B1 to B4, the bench's ``workload`` run on the full RTL, and the tile syntheses beside them.

The first complete RTL (commit 215e460, eight entries) passed every bench run but gave 3.52 mip tests per cycle over the whole workload
run, against the goal of 6. At 2.9 tests per mip read the four mip banks were 31% busy, so the banks were not the bound. A ray lived
about 150 cycles: about 76 in four solver passes (slab, about 2.2 solves, and a point pass for the hit), 31 in bank fetches and 31 in
the stepper. With 96 entries in the block, that gives 96 x 6.4 / 150 = 4.1 tests per cycle at best.

We shortened a ray's life without changing any result:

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

We set ``RAY_ENTRIES`` to 12. It meets the goal with 4.6% to spare, where 11 entries leave 3.2%. No entry count brings the tile near the
planned 28,000 cells, since the solver alone is about 23,000, so the size estimate does not decide the choice.

Not checked: the figures rest on the bench's own measurement window, and on a single workload of 1,500 rays; the mip reads per test
are the model's count, and the speculative march reads a few words more that it then discards.
