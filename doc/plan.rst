Murex-HFM specification
=======================

Murex-HFM is the height-field relief marcher of the RT core. The traversal unit hands it patch-local rays of displaced quads. The
block clips each ray to the quad's bounding shell, walks it cell by cell over a 32 x 32-cell height tile, skips coarse blocks whose
stored maximum lies below the ray, and solves the ray against the bilinear patch of every cell it visits. The first root inside a
cell is the hit. One block sits in each SM, 128 in all.

It is built as twelve identical marcher tiles (``hfm_tile``, hardened once and placed twelve times) under a top level (``hfm_top``)
that holds the packet intake, the fill writer, 20 SRAM banks with their request and return crossbar, and the hit collector. It closes
on ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

The reference model (``model/hfm_model.py``) follows this document bit for bit. Where the two disagree, the model is fixed.

Function
--------

Normal operation
~~~~~~~~~~~~~~~~

The host first writes the height data of a slot through the fill port, then sends a configuration packet that marks the slot valid.
Rays of valid slots can then be sent on the ray port, one per cycle. Each ray returns exactly one hit packet on the hit port, carrying
its tag. Hits leave in completion order, not in ray order.

Four height tiles (slots) are resident. A slot holds the corner quads of its 32 x 32 cells and a max mipmap of 85 words.

Per ray the block does the following.

#. The tile takes the ray into a free entry of its ray-state file and copies the current shell scale and step limit into it.
   A ray of an invalid slot returns status *slot invalid* at once.
#. The slab pass computes the ray's z origin and direction in height units and its entry and exit times in x and y. A ray
   that never lies inside the tile before its t limit returns *miss*.
#. The march descends from the whole tile (level 5) through the coarse blocks to single cells (level 0). At levels 4 to 1 one
   *mip test* compares the ray's lowest z over the block with the block's maximum. A block wholly under the ray is skipped.
   Otherwise the march descends into it.
#. At level 0 the cell is solved. A root inside the cell ends the march with *hit*. Otherwise the ray advances to the next cell,
   and climbs one level whenever it enters a new parent block.
#. Every mip test and every cell solve uses one step. A ray that runs out of steps returns *step limit*. A ray that leaves the
   tile or passes its t limit returns *miss*.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - coordinates, direction, t, t limit, hit point
     - signed Q6.10 (16 bits, LSB 2\ :sup:`-10`)
   * - heights and block maxima
     - UNORM16 (code h stands for h / 65535, so 65535 is 1.0)
   * - shell scale
     - unsigned Q4.12, height units per patch z unit; 0x1000 is 1.0
   * - reciprocal direction x, y
     - 16-bit floating point, defined below
   * - boundary times
     - signed 28 bits, LSB 2\ :sup:`-10` (the wide time)

Cells are one unit wide, so a tile spans 0 to 32 in x and y. A cell's corner quad holds h00 at (x, y), h10 at (x + 1, y),
h01 at (x, y + 1) and h11 at (x + 1, y + 1).

Rounding and narrowing follow two rules. RHE(v, n) divides the signed integer v by 2\ :sup:`n` and rounds to nearest, ties to even.
With q = floor(v / 2\ :sup:`n`) and r = v - q 2\ :sup:`n`, q is raised by one when r > 2\ :sup:`n-1`, or when r = 2\ :sup:`n-1` and q is
odd. sat16 clamps a value to -32768 .. 32767. Products are formed at full width and narrowed once, where this document says.
The square root is floor(sqrt(D)) and the root quotient is truncated toward zero.

Reciprocal format
~~~~~~~~~~~~~~~~~

The reciprocal direction has its own 16-bit format {sign, exponent e (5 bits), mantissa (10 bits)}. The traversal unit supplies it.

* e = 31 codes a zero component. The ray never crosses that axis.
* Otherwise e' = min(e, 24) and m = 1024 + mantissa. The value is (-1)\ :sup:`sign` m 2\ :sup:`e' - 25`, so that the magnitude stays
  below 1024, the reciprocal of one direction LSB.
* A slab product of a distance D (in 2\ :sup:`-10` units) is RHE(D m, 25 - e'), negated for a negative sign.
* The time to cross one cell is step0 = RHE(1024 m, 25 - e'). The step at level L is step0 shifted left by L, so steps at
  neighbouring levels differ by exactly a factor of two.

The reciprocal of z is carried in the packet for the traversal unit's format but is not read. The z extent of the shell is
applied by the level 4 test.

With the reciprocal below 1024, a boundary time at level 4 is at most t_cur + 16 x 1024 < 2\ :sup:`15`, and the whole tile's exit
time is at most 64 x 1024 = 2\ :sup:`16`. The wide time holds both with margin, so no boundary time wraps or saturates. It is
clipped against the t limit only where the march compares it with t_end.

Packets
-------

Ray packets and configuration packets share the ray port. Bit 175 tells them apart.

.. list-table:: Ray packet (``ray_data[175]`` = 0)
   :header-rows: 1

   * - bits
     - field
   * - 175
     - kind, 0
   * - 174:173
     - slot
   * - 172:160
     - tag
   * - 159:144
     - t limit
   * - 143:128, 127:112, 111:96
     - reciprocal direction x, y, z
   * - 95:80, 79:64, 63:48
     - direction x, y, z
   * - 47:32, 31:16, 15:0
     - origin x, y, z

The z reciprocal is accepted and never read, because the march steps in x and y only and meets heights by the mip tests. The intake
drops it, and the dispatch bus carries the other 160 bits in the same order.

.. list-table:: Configuration packet (``ray_data[175]`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - 174:159
     - shell scale
   * - 158:155
     - slot valid bits, bit 155 + s for slot s
   * - 154:145
     - step limit
   * - 144:0
     - zero

A configuration packet replaces all three settings at once and takes effect for every ray accepted after it. Rays already accepted
keep the scale and step limit that they entered with. Reset sets all slots invalid, the scale to 1.0 and the step limit to 1023.

.. list-table:: Hit packet
   :header-rows: 1

   * - bits
     - field
   * - 79:67
     - tag
   * - 66:64
     - status: 0 hit, 1 miss, 2 step limit, 3 slot invalid
   * - 63:48
     - t of the hit
   * - 47:32, 31:16
     - hit point x, y (patch units)
   * - 15:0
     - hit point z (height units)

For every status but *hit*, t and the point are zero. The point's z is in height units because the march works in them. The
traversal unit divides by the scale it set.

.. list-table:: Fill address
   :header-rows: 1

   * - ``fill_addr[12]``
     - word
     - address bits
   * - 0
     - corner quad
     - {slot 2, cell y 5, cell x 5}
   * - 1
     - mip word
     - {slot 2, index 7} in bits 8:0; bits 11:9 are ignored

A corner word is {h11, h01, h10, h00} with h00 in bits 15:0. A mip word holds the maxima of a 2 x 2 group of blocks at one level.
Lane k (bits 16k + 15 : 16k) belongs to the block with k = 2 (by mod 2) + (bx mod 2), where (bx, by) is the block index at that level
and a block at level L is 2\ :sup:`L` cells wide. The mip index within a slot is:

.. list-table::
   :header-rows: 1

   * - index
     - level
     - group
   * - 0 .. 63
     - 1 (2 x 2-cell blocks)
     - gx = index[2:0], gy = index[5:3]
   * - 64 .. 79
     - 2
     - gx = (index - 64)[1:0], gy = (index - 64)[3:2]
   * - 80 .. 83
     - 3
     - gx = (index - 80)[0], gy = (index - 80)[1]
   * - 84
     - 4 (16 x 16-cell blocks)
     - the tile's four quadrants
   * - 85 .. 127
     - none
     - the word is dropped

A block's maximum must be at least every corner height of every cell in it. The block finds no hit under a block whose stored
maximum is too low.

Slab pass
---------

The slab pass runs once per ray on the solver's multipliers, in a free solve slot, before the ray's first test. Its six products
are the x and y slab times at both tile faces and the scaled z origin and direction.

* oz_h = sat16(RHE(oz k, 12)) and dz_h = sat16(RHE(dz k, 12)), with k the ray's shell scale. They replace oz and dz in the ray's
  entry, so that no later step reads the scale.
* For x and y with a zero reciprocal: when 0 <= o < 32 the slab is open (lo = -INF, hi = +INF), otherwise empty (lo = +INF,
  hi = -INF). INF is 2\ :sup:`27` - 1.
* Otherwise p0 = P(0 - o), p1 = P(32 - o), lo = min(p0, p1), hi = max(p0, p1).
* t_in = max(lo_x, lo_y, 0) and t_end = min(hi_x, hi_y, t limit). The ray misses when t_in >= t_end, and uses no step.
* The march starts at level 5 with t_cur = t_in and the boundary times tx = hi_x and ty = hi_y. A zero axis takes its cell
  coordinate from the origin, floor(o), and keeps it.

March
-----

The march state of a ray is its level L, cell coordinates (cx, cy), the current time t_cur (when the ray entered the current block),
the boundary times tx and ty (when it leaves the current block's x and y range), t_end and its step counter. At level L only bits
4 .. L of a cell coordinate are meaningful. s_x is +1 for a positive reciprocal and -1 for a negative one. The *near half* of a block
along an axis is the half that the ray reaches first.

Descent from level L to L - 1
   For each axis with a non-zero reciprocal, cand = t - (step0 << (L - 1)). When cand > t_cur the ray is in the near half, t
   becomes cand and bit L - 1 of the cell coordinate is set to the near half. Otherwise the bit is set to the far half and t is
   kept. A zero axis keeps its bit. The descent from level 5 to 4 runs without a test and uses no step.

Test at levels 4 to 1
   The ray's step counter is checked first: at zero the ray returns *step limit*. Otherwise it is decremented. With
   t_exit = min(tx, ty, t_end) and t_sel = t_cur for dz_h >= 0, t_exit otherwise, the lowest z of the ray over the block is
   zfull = oz_h 2\ :sup:`10` + dz_h t_sel, exact in 2\ :sup:`-20` units. With M the block's maximum, zfull 65535 > M 2\ :sup:`20`
   skips the block (advance at L). Otherwise the ray descends. In integers the test is zfull > 16 M + (M >> 12) for M below
   65535, and zfull > 2\ :sup:`20` for M = 65535.

Solve at level 0
   The step counter is checked and decremented in the same way. The cell is solved from t0 = t_cur to t1 = t_exit. A root ends
   the march with *hit* at t0 + s. Otherwise the ray advances at level 0.

Advance at level L
   tmin = min(tx, ty). When tmin >= t_end the ray returns *miss*. The ray steps in x when tx = tmin and in y when ty = tmin, in
   both on a tie, and t_cur becomes tmin. A stepped axis moves to block b = (c >> L) + s. When b leaves 0 .. 2\ :sup:`5 - L` - 1
   the ray returns *miss*. Otherwise c becomes b << L and t grows by step0 << L.

Ascent after an advance
   When L < 4 and a stepped axis has entered the near half of a new parent block, the ray climbs to L + 1. Each non-zero axis whose
   current block is the near half of its parent adds step0 << L to its boundary time. The ray climbs at most one level per
   advance, so the next operation is the test of the new parent.

The step counter bounds every march, so a ray with degenerate reciprocals (step0 = 0) still ends.

Mip words come from two places. Levels 4 and 3 are read from the tile's coarse table. Levels 2 and 1 come from the ray's own word
buffers, one word and its index per level, empty at entry. A test whose word is not in the buffer first reads it from the mip banks
and keeps it.

Cell solve
----------

All values are integers in 2\ :sup:`-10` units unless said otherwise.

#. Cell entry point: px = ox + RHE(dx t0, 10), likewise py and pz (with oz_h, dz_h). u0 = sat16(px - 1024 cx),
   v0 = sat16(py - 1024 cy), z0 = sat16(pz). The cell's span is s1 = t1 - t0.
#. Heights: H = h 1024 / 65535 for each corner, rounded to nearest. No code falls on a half, and H = floor(h / 64) + bit 5 of h.
   A = H10 - H00, B = H01 - H00, C = H00 - H10 - H01 + H11.
#. Coefficients of f(s) = a s\ :sup:`2` + b s + c, the ray's height above the patch, summed exactly in 2\ :sup:`-30` units and
   narrowed once:

   * a = RHE(-C (dx dy), 20)
   * b = RHE(dz_h 2\ :sup:`20` - (A dx + B dy) 2\ :sup:`10` - C (u0 dy + v0 dx), 20)
   * c = RHE((z0 - H00) 2\ :sup:`20` - (A u0 + B v0) 2\ :sup:`10` - C u0 v0, 20)

   each saturated to signed 24 bits.
#. c <= 0 means that the ray is on or under the surface where it enters the cell. The root is s = 0.
#. D = b\ :sup:`2` - 4ac, exact in 2\ :sup:`-20` units. D < 0 means no root.
#. r = floor(sqrt(D)). Q2 = -(b + r) for b >= 0 and -(b - r) for b < 0, so that b and r never cancel.
#. The roots are 2c / Q2 (when Q2 is not zero) and Q2 / 2a (when a is not zero). A quotient n / d is truncated toward zero to
   2\ :sup:`-10` units. When its magnitude would reach 32 it is dropped, since no cell's span is that long.
#. A root is valid when 0 <= s <= s1. The hit is the smallest valid root.

The two roots are c/q and q/a with q = Q2 / 2, the form in which only one sign of the square root is used, so neither root loses
its precision to cancellation. A flat cell or an axis-parallel ray has a = 0. Its one root is then -c/b, and 0/0 never arises.

The solver reaches the same results with less hardware, and the model keeps the plain form above.

* For inputs in range, abs(a) <= 2\ :sup:`21` and abs(b), abs(c) < 2\ :sup:`22.1`, so the 24-bit saturation never acts and D stays below
  2\ :sup:`46`. The square root then needs twelve radix-4 digits.
* Of the two quotients, the one that can be the smallest valid root is known before dividing, and a zero root is found by a
  comparison, so the solver divides once. This was checked against the model on 5 million random coefficient sets and on every
  bench case.

While a solve is in flight, the ray marches on as if the cell had no root: it advances, tests and fetches its next corner
word. A hit makes that work void. The ray then stops at its next step, once any word that it asked for has returned, and goes to
retirement. The hit unit computes the hit point from the hit time t that the solve writes back, one axis per cycle on multipliers of
its own: x = sat16(ox + RHE(dx t, 10)), likewise y, and z = sat16(oz_h + RHE(dz_h t, 10)). Saturation keeps a hit near the far
edge (x or y rounding to 32) at 31.999 rather than wrapping to -32.

Memories
--------

All height data stands at the top, in 20 single-port SRAM banks behind the wrappers ``hfm_sram_256x64`` and ``hfm_sram_128x64``.

.. list-table::
   :header-rows: 1

   * - banks
     - macro
     - content
     - bank of a word
     - row
   * - 0 .. 15
     - ``fakeram_256x64``
     - corner quads, 4 slots x 1024 cells
     - {y[1:0], x[1:0]}
     - {slot, y[4:2], x[4:2]}
   * - 16 .. 19 (mip 0 .. 3)
     - ``fakeram7_128x64``
     - level 1 words
     - {gy[0], gx[0]}
     - {slot, gy[2:1], gx[2:1]}, rows 0 .. 63
   * -
     -
     - level 2 words, copy A
     - {gy[0], gx[0]}
     - 64 + {slot, gy[1], gx[1]}
   * -
     -
     - level 2 words, copy B
     - {~gy[0], ~gx[0]}
     - 80 + {slot, gy[1], gx[1]}
   * -
     -
     - level 3 and 4 words, k = index - 80
     - k mod 4
     - 96 + {slot, k = 4}

Neighbouring cells differ in x[1:0] or y[1:0], so a ray's next cell is always in another corner bank. Each mip bank uses 104 of its
128 rows. A level 2 fill writes both copies in the same cycle.

Coarse table
   Each tile keeps the five level 3 and 4 words of every slot in registers (20 words, 1,280 bits). Every configuration packet that has
   a slot's valid bit set makes every tile read that slot's five words again, whether the bit was set before or not. A tile starts no
   ray of that slot until its words are in.

Word buffers
   Each ray entry keeps its current level 1 and level 2 words, so that the tests within a group and a return to level 2 need no read.

Refilling a slot
   The host clears the slot's valid bit, waits for the hits of all rays of that slot accepted before, fills the slot, and sets the
   bit again. A ray whose slot changes while it is in flight returns a hit or miss computed from some mix of old and new words.

Tile
----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``hfm_ray_state`` (``u_ray_state``)
     - the ray-state file, ``RAY_ENTRIES`` entries of flip-flops, three read ports (stepper, solver, hit) and two write ports on every
       bit, read with bypass from both write ports in one cycle, a clock gate per entry
   * - ``hfm_tile_sched``
     - picks one ray per cycle for a stepper operation, one for a solver issue and one for entry or retirement
   * - ``hfm_grid_stepper``
     - descents, mip tests, advances and ascents, one operation per cycle, and the coarse table
   * - ``hfm_quad_solver``
     - slab pass and cell solve, one issue per two cycles
   * - ``hfm_tile_fetch``
     - one memory request per cycle with separate corner and mip credits, and return data to the ray's entry
   * - ``hfm_tile_hit``
     - computes the hit point on its own multipliers, forms the hit packet and holds it until a hit credit lets it go. It takes one
       finished ray at a time, and that ray's entry is free once taken

The entry fields (origin, direction, reciprocal, shell scale, t limit, slot) are written by the dispatch port, and oz and dz once more
by the slab result. The march state is written by the stepper and the solver. No bit has more than two writers, so no cycle needs
write arbitration. The tag stands in a single-ported side table, written at entry and read at retirement. A ray is with one unit at
a time, except that the stepper marches it on while its cell solve is in flight (Cell solve, above).

All functional tile ports are registered inside the tile. The tile has no index of its own. Besides ``clk``, ``rst_n``, ``scan_en``
and four scan chains (``scan_in``, ``scan_out``), it has these ports.

.. list-table:: Tile ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``disp_valid``
     - in
     - 1
     - a packet on the dispatch bus is for this tile
   * - ``disp_packet``
     - in
     - 160
     - the packet without its z reciprocal
   * - ``disp_credit``
     - out
     - 1
     - one entry is free
   * - ``req_valid``
     - out
     - 1
     - a memory request
   * - ``req_bank``
     - out
     - 5
     - its bank (16 to 19 for mip words)
   * - ``req_row``
     - out
     - 8
     - its row
   * - ``req_ray``
     - out
     - 4
     - the entry that the word returns to, or 15 for the coarse table
   * - ``req_credit_corner``, ``req_credit_mip``
     - in
     - 1 each
     - one slot of the corner or mip queue is free again
   * - ``ret_valid``
     - in
     - 1
     - a returned word
   * - ``ret_ray``
     - in
     - 4
     - its entry
   * - ``ret_data``
     - in
     - 64
     - the word
   * - ``hit_valid``
     - out
     - 1
     - a hit packet
   * - ``hit_data``
     - out
     - 80
     - the hit packet
   * - ``hit_credit``
     - in
     - 1
     - one slot of the tile's hit buffer in the collector is free again

The tile and the top keep these rules:

* After reset the tile announces ``RAY_ENTRIES`` entries, one ``disp_credit`` pulse a cycle, and one more pulse for each ray its
  hit unit takes. A ray may be dispatched from the cycle after the pulse of a free entry, and a configuration packet at any time
  after the first pulse.
* The tile sends a request only with a credit of that queue in hand, and a hit only with a hit credit in hand. Each credit pulse
  returns one slot.
* Returns come in request order within each queue, at most one a cycle, at edge 6 of the cell fetch table or later.

Top
---

Intake
   At the west edge. A ray goes to the tile with the most free entries, ties broken by a rotating pointer. The choice is made a cycle
   ahead, so that ``ray_ready`` comes from a register. A configuration packet goes on the dispatch bus to all tiles. The intake accepts one
   packet per cycle while any tile has a free entry.

Dispatch bus
   160 bits (the packet without its z reciprocal) with a valid per tile along the spine, registered about every 250 um. Each tile sees the packets in acceptance order.

Crossbar
   In the centre. Each tile has a corner queue and a mip queue at the centre edge. Each bank has a round-robin arbiter over the queue
   heads that ask for it, behind the fill writer. Every other head that asks for the winner's row is granted with it (a combined read).
   A tile gets at most one grant per cycle, corner first. Tiles of the south row read level 2 words from copy B, those of the north row
   from copy A. A tile always asks for a level 2 word at its copy A address, and the request stage of a south-row tile maps it to
   copy B. Each tile's return select is split into a west-bank half and an east-bank half, ORed at the centre edge.

Hit collector
   The west spine merges its six tiles round-robin into one stream. It crosses the centre and merges with the six east tiles ahead of
   a small output FIFO at the east edge. Credits run along the spine.

Credit loops
   Every credit loop is started by its receiver after reset. Each tile announces its entries to the intake with one ``disp_credit``
   pulse per cycle. The crossbar announces each tile's queue slots, and the collector each tile's hit buffer slots, in the same way.
   So the top needs no copy of ``RAY_ENTRIES``.

Cell fetch
~~~~~~~~~~

.. list-table:: Cell fetch without a bank conflict
   :header-rows: 1

   * - edge
     - where
     - step
   * - 0
     - tile
     - request register
   * - 1
     - spine, at the tile
     - request stage
   * - 2
     - centre edge
     - queue head (bypassed when the queue is empty)
   * - 3
     - SRAM
     - arbitration and address mux in the cycle before; the macro latches the address
   * - 4
     - centre
     - bank read register
   * - 5
     - centre edge
     - return register, after the return select
   * - 6
     - spine, at the tile
     - return stage
   * - 7
     - tile
     - data register

The latency is the same for every tile and bank, so at most one return reaches a tile in a cycle. A request is *without a bank
conflict* when no other request or fill write took its bank, nor the bank of a request ahead of it in the same queue, while it waited.

A queue is granted only at its head, so a tile's mip words return in the order of its requests, and so do its corner words. The
tile reads the five coarse words of a slot back to back on ray 15 and matches their returns by this order.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It passes through three register stages to every register of the top and the tiles,
so that all of them enter and leave reset in the same cycle. Stage A is the port register, stage B runs along the spine, and stage C is
the tile's own input register (and a third top register for the top's logic). The stages themselves have no reset.

* The minimum reset is one cycle of ``rst_n`` low at a rising edge. Every register is cleared synchronously in the same cycle, so a longer
  reset clears nothing more. SRAM contents are kept.
* ``ray_ready``, ``fill_ready`` and ``hit_valid`` are each their own register ANDed with the three reset stages at their port. From the
  edge that samples ``rst_n`` low, no transfer completes on any port until the logic behind it is out of reset and has set the port's
  register again. Stage A alone would not do: after a one-cycle reset it rises two cycles before the logic is cleared.
* A ray accepted at the edge that samples the reset is dropped with all rays in flight, and so are their hits. A fill word accepted at or
  before that edge is written, because the fill writer writes one cycle after acceptance.
* After reset all slots are invalid. The host sends a configuration packet before its rays.
* Clock-gate enables are forced on while stage C holds reset.

Clocks and modes
----------------

There is one clock, ``clk``, and no asynchronous domain.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - settings
   * - ``func``
     - 909 ps
     - ``scan_en`` = 0; setup uncertainty 27 ps, hold 8 ps; 5% OCV
   * - ``shift``
     - 5 ns
     - ``scan_en`` free, timed as data to every scan flip-flop and clock gate; all ports 2.0 ns

Port budgets count from the mean clock arrival at the level's registers. At the top they are 360 ps for ray ports, 410 ps for hit
ports and 455 ps for fill ports and the rest, in both directions. The tile's ports face spine registers placed beside them, so the
tile takes 455 ps in and out.

Scan is full. Each tile has four chains stitched by location, and the top has sixteen, each threading three tile chains and a share of
the top's registers. Clock gates are ICG cells behind ``hfm_clock_gate`` with the test enable on ``scan_en``.

The clock enters at the south edge centre. A trunk along the spine feeds each tile's clock pin early by the tile's insertion delay, so
that tile and top registers are balanced. The SRAM clock pins hang on the register tree.

Timing budget
-------------

Of 909 ps, uncertainty takes 27 ps and an LVT scan flop's clock-to-output and setup about 110 ps. The 5% OCV takes about 40 ps on
the data path and 15 to 30 ps on unshared clock paths. About 700 ps remain for logic and wire per stage. A 16 x 16 multiply with its
rounding takes two stages. SLVT cells are kept for the register-file read with bypass, the queue-to-SRAM stage and the multiplier
stages, and count against the 25% cap.

The SRAM read path uses 218 ps of access and 50 ps of setup, each plus 10% because the macros have a typical view only, so figures
on those paths are estimates.

Floorplan
---------

The outline is long and narrow, 4:1, between the L1 and texture block on the north and the SM register file on the south. It is fixed
at RTL freeze. Rays enter on the west edge, hits leave on the east edge, and fill arrives on the north edge above the centre.

.. code-block:: text

    north: L1 and texture                 fill pins
    +------+------+------+--[mip][mip]--fill--+------+------+------+
    |  T0  |  T1  |  T2  | [C|ch|C] [C|ch|C].. |  T6  |  T7  |  T8  |
    W=====intake== west spine ==  queues, arbiters, return select == east spine ==collector=====E
    |  T3  |  T4  |  T5  | [C|ch|C] [C|ch|C].. |  T9  |  T10 |  T11 |
    +------+------+------+--[mip][mip]---------+------+------+------+
    south: SM register file                clk, rst_n, scan

* Tile: synthesis gives about 51,000 cells and 7,700 um\ :sup:`2` of cell area at twelve entries (Size, below), far above the first
  estimate of 28,000 cells and 4,600 um\ :sup:`2`. At 58% utilization the tile's core is 127.3 x 104.2 um and its outline about
  129.4 x 106.4 um. North-row tiles stand R0 with their pins on the south edge and south-row tiles MX with their pins on the north edge,
  so every tile faces the spine.
* Utilization is the synthesized cell area over the core area, and the tile is sized by it: 7,667 um\ :sup:`2` of synthesized
  cells in a core of 13,220 um\ :sup:`2` is 58.0%. The same core holds 66.6% once placed, with scan flops, taps and repair
  buffers, and 69.4% routed, with the clock tree and timing repair (run R10).
* Three tiles and two 12 um channels make a half row of about 3 x 129.4 + 2 x 12 = 412 um. With the centre block of about 190 um and the
  edge channels that hold the intake and the collector, the width is about 1,052 um.
* Two tile rows and a 46 um spine give 106.4 + 46 + 106.4 = 259 um, and 264 um with the core margins. The outline is 1056 x 264 um
  (4:1, 0.279 mm\ :sup:`2`). The first estimate of 850 x 212 um leaves only 15 to 18 um of spine between tiles of the synthesized size.
* The spine is top logic, about 46 um high, carrying the dispatch bus, requests, returns, hits and credits on M4 and M6 with M2 for short
  hops. Each half of the centre block holds eight corner SRAMs in four pairs (left MY, right R0, pins facing a 10 um logic channel) and two
  mip SRAMs nearer the outline's edge. No SRAM is rotated. Over the SRAMs only M5 to M7 are free.
* Signal layers are M2 to M6 in the tile and M2 to M7 at the top. Power uses M8 and M9.

Power
-----

The tile grid has M1 and M2 rails, M5 and M6 straps and its supply pins on M6. The top grid has M5 and M6 in top logic and over the
SRAMs, M7 straps onto the tiles' M6 pins, and an M8 and M9 mesh fed at package bumps, each rail on a 50 um grid offset by 25 um. The
3% static drop is shared as 1% inside the tile and 2% at the top, since the drops add. For IR analysis an SRAM draws 1.8 mW
(256 x 64) or 1.2 mW (128 x 64).

Power on the sustained workload is the sign-off power figure at TT (0.7 V, 25 C), with the activity of the workload run on the
routed netlist. Release 1.0 drew 18.48 mW in a tile and 340.8 mW at the top with its twelve tiles. Release 1.1 must draw at most
14.8 mW in a tile and 300 mW at the top, with the function, the cycle count of every run and every other target unchanged.

Registers that hold their value between loads stand behind a clock gate (``hfm_clock_gate``), not behind a multiplexer that feeds
them back. A gate's enable is the load condition of its registers, is decoded from registers, and is held open during reset so that
the synchronous reset still reaches them. Every gate takes ``scan_en`` as its test enable, so the chains shift through gated
registers.

Spare cells
-----------

Each tile goes into 128 copies on the GPU, so a late functional fix must be possible in the metal layers alone. Both levels carry
spare cells in the base layers from release 1.2 on. A fix most likely touches control, not the datapath: at the top the intake's
packet decode and configuration registers, the fill writer, the crossbar arbiters and the hit collector; in the tile the scheduler,
the stepper's control and the hit formatting. A typical fix of such logic is a few to a few tens of gates and up to a few registers:
a missed condition (an AND or OR term more), an inverted or swapped select, a qualifier on a valid, a counter bit or a delayed copy
of a flag.

Mix. One cluster holds 36 spares of the regular threshold (they leak little, and a fix is rarely on the worst path):

* inverters and buffers of two drives: four INVx2, two INVx4, two BUFx2 and two BUFx4, for polarity, fan-out and repeaters;
* NAND and NOR: four NAND2x1, four NOR2x1, one NAND3x1 and one NOR3x1, for the missed terms;
* AOI and OAI: two each of AOI21x1, OAI21x1, AOI22x1 and OAI22x1, for a term in a decoded condition or a qualified select;
* XOR2x1 and XNOR2x1, one each, for a compare or a counter bit;
* two AO22x1 as two-input multiplexers with an inverter on the select, since the library has no multiplexer cell;
* one TIEHIx1 and one TIELOx1, for a constant that the fix needs;
* two SDFHx1 scan flip-flops, for up to two registers a cluster, or more from neighbouring clusters.

Count and spread. About 2% of each level's cells:

* Tile: 30 clusters on a 6 x 5 grid over the core, 1,080 spares, so no point of the tile lies more than about 15 um from a cluster.
* Top: 38 clusters, 1,368 spares: two lines of fourteen along the spine (at a quarter and three quarters of its height, about 75 um
  apart), one in the logic channel of each of the eight corner-bank pairs, and one at each mip pair, the north one beside the fill
  writer. Every unit along the spine, the intake and collector at its ends among them, has a cluster within about 40 um.

Ties and outputs. The gates' inputs are tied low by tie cells of the cluster's own (one TIELOx1 for each 24 inputs), so that
no input floats and the gates draw only leakage. Their outputs stay open. Gates and ties are dont_touch, so that repair neither sizes
nor removes them. A fix cuts a spare input from its tie net and joins it to a signal, in metal only.

Flip-flops. The spare flops are scan flops (SDFHx1) and are treated like the others: the clock pin is on the clock tree, SE on
``scan_en``, D tied low, and they join the scan chains stitched by location. The choice and its costs:

* Clock on the tree, not tied: a fix then needs no clock wire of its own, which would be long and would skew the new register
  against its neighbours. The cost is about 0.5 fF of clock pin a flop, 60 flops in a tile and 76 at the top, some microwatts of
  clock power at 1.1 GHz, and a few more sinks for the tree. A tied clock would cost nothing until used, but a used flop would
  then hang on a leaf net by a new wire, unbalanced.
* Hold: D is a constant, so no data path starts or ends at a spare flop in the functional mode. In the shift mode the spare flops
  are ordinary chain stages, with hold repaired on their scan inputs like the rest.
* In the chains, not beside them: the chains test the spare flops before a fix uses them, and a used spare stays scannable, since only
  its D and output gain new wires. The chains grow by 15 stages each in a tile and about five at the top.

A plain flop outside the chains would need a listing in every check that expects all flops scanned.

Placement. The clusters are laid in the rows nearest their centres after the floorplan and the scan flop swap, before global placement,
and fixed there, so that placement, the clock tree and repair work around them. They count in the tile's utilization.

Throughput
----------

The block accepts one ray or packet per cycle. Each tile performs at most one mip test per cycle and one cell solve per two cycles. The
twelve tiles must sustain six mip tests per cycle on the sustained workload, which the bench's ``workload`` run measures and prints as
``mip_tests_per_cycle``. Four mip banks give at most four reads per cycle, so the coarse table and the word buffers must serve about
two tests per read or more. ``RAY_ENTRIES`` (6 to 12) sets the offered load.

The sustained workload is 10,000 rays over four slots of rolling relief, each starting 0.55 to 0.95 height units up at a random point
and heading down at 1.7 to 7 degrees in a random direction, sent back to back with the hit port always ready. Its rays average 6.4 mip
tests, 2.2 solves and 0.35 mip reads per test in the model. Since the intake takes at most one ray per cycle, no design can exceed 6.4
tests per cycle on it, so the goal asks that the intake run nearly full. The figure is the sustained rate: the tests of the rays whose
hits arrive between the tenth and the ninetieth percentile of all hits, over the cycles between those two hits. This leaves out the start,
when the entries fill and the coarse words load, and the drain. The bench also prints the rate over the whole run, which on 10,000
rays lies within 2.5% of the sustained rate.

Size
----

A tile is planned at about 28,000 cells and the top at about 20,000 of its own, 48,000 unique and about 356,000 placed. The tile's
size follows ``RAY_ENTRIES``, planned at 8 and set after trial synthesis.

Trial synthesis gave about 41,800 cells at 6 entries and 51,000 at 12, so no entry count comes near 28,000. The solver alone is about
23,000 cells. ``RAY_ENTRIES`` is set to 12, the value with the most margin on the locked throughput goal: the sustained workload gives
5.00 mip tests per cycle at 8 entries, 5.90 at 10, 6.19 at 11 and 6.28 at 12. The size is a planning estimate and the throughput a
target, so the target decides.
