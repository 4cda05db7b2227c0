Heights read as UNORM16
=======================

The corner quads and the block maxima are UNORM16 codes, so a code h stands for h / 65535 and 65535 is 1.0. Up to release
1.2 the tile read them as unsigned 0.16, that is h / 65536, in two places:

* The solver's corner height was RHE(h, 6). Where h mod 64 = 32 and h div 64 is even (one code in 128) it rounded down,
  while h x 1024 / 65535 lies above the half.
* The stepper's mip test compared the ray's lowest z with 16 M in 2\ :sup:`-20` units, which is M / 65536 and lies up to 16
  units below M x 2\ :sup:`20` / 65535 for M of 4096 and more.

The model and the specification (Number formats, the test at levels 4 to 1, Cell solve step 2) carried the same reading, so
the bench agreed with the RTL. The case generator wrote heights as round(v x 65535) all along.

Fix
---

* Solver: H = floor(h / 64) + h[5], which is nearest(h x 1024 / 65535). No code falls on a half.
* Stepper: the threshold is 16 M + (M >> 12), which is M followed by its own top four bits, and 2\ :sup:`20` for M = 65535.
  The block is skipped when zfull is above it, which equals zfull x 65535 > M x 2\ :sup:`20` for every integer zfull.
* The model computes both as plain divisions (``unorm_height`` and the product test in ``march``). Both identities were
  checked against the divisions for every 16-bit code, and for the threshold at its value and one above.

The generator with the new model writes the eleven locked case folders byte-identical to the locked copies. Only
``hits.hex`` of backpressure, burst, conflict, fill_traffic, random and reset, and the workload's ``hits.hex``,
``counts.hex`` and ``tests.hex`` change. ``step_root`` is regenerated and ends with two rays that tell the readings apart
(``unorm_rays`` in ``tests/gen_cases.py``):

.. list-table::
   :header-rows: 1

   * - ray
     - expected (UNORM16)
     - RTL of 1.2
   * - slot 0 flat at 32800, origin (5420, 7768, 614), straight down
     - hit, t 101, point (5420, 7768, 513)
     - hit, t 102, point (5420, 7768, 512)
   * - slot 0 flat at 65535, level ray at z = 1.0 from (3172, 20487)
     - hit, t 0, point (3172, 20487, 1024)
     - miss

Runs
----

All bench runs are ``signoff run signoff/hfm_top.toml --only bench`` with the cases of commit ac03997.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - B7
     - ac03997 (repaired)
     - PASS, 15 of 15 items, 58 s; every hit equal to the model
   * - B8
     - 84b6039 (release 1.2)
     - FAIL, 7 of 15 items: backpressure, burst, conflict, fill_traffic, random, reset, workload and step_root, each on a
       hit mismatch (in step_root first at tag 46, t 0x2843 against 0x2848, before the two new rays)
   * - B9
     - 84b6039, with a scratch case of the two rays above alone in place of ``directed``
     - FAIL, both rays mismatch as in the table; the scratch case is not committed
   * - M12
     - ac03997, tile mutants
     - PASS, 27 of 30 and 15 of 20 control, the same survivors as release 1.2
   * - M13
     - ac03997, top mutants
     - PASS, 29 of 30 and 14 of 20 control, the same survivors as release 1.2

The two new rays come last in ``step_root``, so B8 stops before them. B9 shows that each of them fails on its own.

Figures of B7 against release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (R30, R31)
     - B7
   * - bench_cycles
     - 10,226
     - 10,260
   * - mip tests per cycle, sustained
     - 6.321
     - 6.317
   * - mip tests per cycle, whole run
     - 6.197
     - 6.177
   * - mip reads per test
     - 0.347
     - 0.347

The whole-run rate now lies 2.2% below the sustained one, so the specification's bound on it (Throughput) reads 2.5%.
