Design review
=============

The plan was reviewed against the requirements alone, in three passes: ordinary operation, limits and errors with mode changes, and
the budgets. A second reading of the plan added S1 to S4. Each row gives the failing case, its severity, what changed in the
specification (the Murex-HFM specification, doc/plan.rst) and the test or run that covers it. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One 64-bit word buffer per ray gives 1.25 to 1.5 tests per mip read, so four banks hold the block to 5 or 6 tests per cycle.
     - serious
     - Coarse table of the level 3 and 4 words in every tile; level 1 and level 2 word buffers per ray.
     - ``workload`` prints ``mip_tests_per_cycle`` (goal 6), mip reads per test and bank occupancy.
   * - R2
     - Coherent rays of one quad over all tiles all read one level 2 word from one bank, about 3.4 tests per cycle.
     - serious
     - Level 2 words copied into two banks, the copy chosen by the tile's row; combined reads of one row.
     - ``coherent`` prints the same figures and checks every hit against the model.
   * - R3
     - Q6.10 holds t only below 32, but boundary times reach 16 times the reciprocal; components below 1/32 and zero have no reciprocal.
     - serious
     - Reciprocal in its own 16-bit format with a zero code; 28-bit boundary times, clipped only against t_end.
     - ``shallow`` (components 1/2, 1/64, 1/1024, 0 of both signs) and ``directed`` (axis-parallel rays over bumps).
   * - R4
     - ``ray_ready`` still high in the cycle after the reset is sampled, so a ray is taken into a register that is being reset.
     - serious
     - Port ready and valid registers ANDed with the port's stage A reset register; the ray taken in the sampling cycle is dropped.
     - ``reset``: a handshake in every cycle around the reset edge and in the first cycle after it.
   * - R5
     - The top leaves reset a cycle before the tiles, so a stale credit makes the intake count 9 entries in an 8-entry tile.
     - moderate
     - Equal-depth reset pipeline; every credit loop started by its receiver after reset; clock-gate enables forced on in reset.
     - ``reset`` at the minimum length from a random start state; the tile asserts that no ray reaches it without a free entry.
   * - R6
     - A cell fetch behind a mip request that lost arbitration in one shared queue takes 8 cycles.
     - moderate
     - Separate corner and mip queues and credits per tile; one grant per tile per cycle, corner first.
     - The crossbar's assertion of the 7-cycle fetch for every request without a bank conflict, in every bench run; ``conflict``.
   * - R7
     - Three writes to the ray-state file (stepper, solver, dispatch) can meet in one cycle on two write ports.
     - moderate
     - Entry fields written by dispatch (and the slab result), march state by the stepper and the solver; no bit has three writers.
     - The file's assertion that no entry is written by two units in one cycle; ``burst`` sends dispatch bursts while solves complete.
   * - R8
     - A single-ported side table holding slot and step count needs two or three accesses per cycle; the shell scale has no per-ray home.
     - moderate
     - Only the tag in the side table; slot, step counter and a copy of the scale per entry.
     - ``config``: step limits at a ray's exact step count and one below; scale and step-limit changes with rays in flight.
   * - R9
     - The quotient form (-b - sqrt(D)) / 2a is 0/0 for flat cells and axis-parallel rays, and wrong for a = one LSB.
     - moderate
     - Cancellation-free roots; a zero divisor means no root from that quotient.
     - ``directed`` and ``shallow``: flat cells, axis-parallel rays, a twist term of one LSB.
   * - R10
     - A hardened tile has no index, so a bank chosen by tile index sends every tile to the same bank.
     - moderate
     - The top's request stage picks the level 2 copy by the tile's position.
     - ``coherent``.
   * - R11
     - LVT scan flops take about 110 ps of clock-to-output and setup at SS and unshared clock paths carry OCV, leaving 700 ps, not 750.
     - moderate
     - Budget restated at 700 ps; SLVT for the tightest stages, counted against the cap; SRAM setup derated 10%.
     - Placed timing of both levels at SS with scan flops, clock gates, OCV and uncertainty (runs/), and the SLVT share.
   * - R12
     - 1,280 bank data wires cross the centre and a 40 um spine carries about 860 wires, 84% of its M4 and M6 tracks.
     - moderate
     - Return select split into west and east halves ORed at the centre edge; spine about 46 um with M2 for short hops.
     - Global route of the top (run R3): no edge short of real tracks, about 2,000 gcell edges at the crossbar over the router's derated capacity; detailed route clean. The congestion map is not committed yet.
   * - R13
     - Port registers clocked late by a balanced tree would leave ``fill_ready`` 20 to 50 ps short of its budget.
     - not a fault
     - None: budgets count from the mean clock arrival at the level's registers, and the tree keeps port registers near that mean.
     - Port budget and clock checks of the top's sign-off run R3: port budgets met; the clocks check failed on clock slew at three pins only.
   * - S1
     - For corners 0, 0, 0, 1 and a ray one LSB above the surface with direction (1, 1, 0.5), the root form with the wrong sign of the
       square root returns t = 0.667 for a true hit at 0.502.
     - serious
     - Roots taken as c/q and q/a with q = -(b + sign(b) r) / 2 and sign(0) = +1, in the specification and the model.
     - ``directed``, first ray: the model gives t = 513/1024 and the RTL must match it.
   * - S2
     - A ray waiting for its slab pass reads the scale of a later configuration packet, and the scaled z origin and direction have no
       storage.
     - serious
     - The scale is copied into the entry at dispatch; the slab result writes oz_h and dz_h back into the entry.
     - ``config``: scale changes every 25 rays with rays in flight.
   * - S3
     - A slot refilled while its rays march, or refilled without clearing its valid bit, mixes old coarse maxima with new heights.
     - moderate
     - Host sequence specified (clear, wait for earlier hits, fill, set); tiles reload the coarse words on every packet with the bit set.
     - ``fill_traffic``: refill of slot 1 by that sequence while other slots run.
   * - S4
     - A hit near x = 32 rounds to 32768, which is -32.0 in the 16-bit field.
     - moderate
     - Hit coordinates saturated to the Q6.10 range after rounding.
     - ``directed``: hits at the x = 32 and y = 32 edges.
