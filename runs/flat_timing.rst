Flat timing of the top
======================

Sign-off times the top with each tile as a hardened block, by the tile's Liberty view, and the tile on its own with port
budgets. ``make flat-timing`` (``scripts/flat_timing``) times the whole design at once: the top's routed netlist with the
twelve tile instances linked to the tile's routed netlist, the SRAMs by their Liberty, the top's SPEF and the tile's SPEF read
at each of ``u_tile_0`` to ``u_tile_11``. Each mode and corner gets a session of its own, as at sign-off, with the top's SDC
of that mode and therefore the same derates (5%, 10% on the SRAMs) and uncertainty (27 ps setup, 8 ps hold).

What was read
-------------

The first flat run timed the layouts of sign-off runs R2 (tile) and R3 (top), on the RTL of 45f70c2, before the dispatch port
narrowed to 160 bits. Each level gives the netlist that its sign-off run exported from its layout (``layout/final.v``), the run's SPEF of
the corner and its own slack per endpoint, for the comparison. The routed builds had been rebuilt after these runs (the
tile with 56,949 cells against 57,559), so their netlists no longer match the sign-off SPEFs.

* cells: the platform's SS and FF Liberty of the LVT and RVT cells, with the clock gates' clock arc unconditional in a
  run-time copy, as sign-off reads them (else the gated registers go untimed in the shift mode)
* SRAMs: ``fakeram_256x64`` and ``fakeram7_128x64``, typical view at both corners
* parasitics: every loaded driver annotated at every run. The 313 unannotated drivers are unused adder carry outputs
  (``CON``, ``SN``) with no load and no wire.

The four sessions took 58, 56, 57 and 62 s in the router's timer with 2 threads (233 s in all), at 5.6 GB each.

Results
-------

Flat timing meets setup and hold in both modes at both corners. Slack is in ps, and "level" is the lower of the two levels' own
sign-off figures.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (level)
     - hold WNS (level)
     - TNS
     - worst setup path
   * - func, SS
     - +14.72 (+14.75)
     - +15.59 (+15.66)
     - 0, 0
     - ``u_xbar.gen_tile[7].u_corner_queue.head_valid`` to ``u_corner_bank_4.u_macro/addr_in[1]``
   * - func, FF
     - +213.55 (+217.27)
     - +6.83 (+6.83)
     - 0, 0
     - ``rst_n`` to ``port_open_east``
   * - shift, SS
     - +1,880.97 (+1,878.72)
     - +15.59 (+15.66)
     - 0, 0
     - ``scan_in[1]`` to ``u_tile_0/u_ray_state/g_entry[11].t_cur[11]/SI``
   * - shift, FF
     - +2,432.28 (+2,435.87)
     - +6.83 (+6.83)
     - 0, 0
     - ``scan_in[5]`` to ``u_tile_3/u_ray_state/g_entry[11].t_cur[11]/SI``

The worst hold path is ``u_xbar.gen_tile[3].u_spine_stage.tile_credit_mip`` to ``tile_ret_data[33]/SI`` at SS and
``u_xbar.gen_tile[7].u_corner_queue.head_valid`` to ``gen_tile[6].u_corner_queue.head_select[13]/SI`` at FF, both in the top.

Flat against each level
-----------------------

Each endpoint's worst path falls in one group by the instances of its start and end point. A path that leaves a tile and
comes back in, as the scan chains do, joins two tiles even within one tile. The level figure is the tile's own sign-off
for paths inside it (register to register, without its port budgets) and the top's sign-off on the tile's Liberty for
the rest. Each cell gives the flat worst slack and, in brackets, flat minus level, in ps.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - inside a tile
     - tile to top
     - top to tile
     - tile to tile
     - top only
   * - func, SS, setup
     - +32.19 (-1.01)
     - +80.09 (+9.73)
     - +132.75 (-0.35)
     - +191.89 (+6.21)
     - +14.72 (-0.03)
   * - func, SS, hold
     - +22.05 (-0.01)
     - +68.81 (-5.52)
     - +123.15 (+0.28)
     - +210.45 (+0.52)
     - +15.59 (-0.07)
   * - func, FF, setup
     - +423.93 (-0.46)
     - +430.05 (+3.37)
     - +459.17 (-0.96)
     - +541.87 (+3.24)
     - +213.55 (-3.72)
   * - func, FF, hold
     - +7.18 (-0.03)
     - +34.28 (-2.19)
     - +46.30 (-0.41)
     - +90.38 (+1.07)
     - +6.83 (0.00)
   * - shift, SS, setup
     - +4,123.55 (-0.65)
     - +4,171.09 (+9.73)
     - +1,880.97 (+2.25)
     - +4,282.89 (+6.21)
     - +2,484.89 (+0.32)
   * - shift, FF, setup
     - +4,514.93 (-0.46)
     - +4,521.05 (+3.37)
     - +2,432.28 (-3.59)
     - +4,632.87 (+3.24)
     - +2,694.48 (-3.74)

Hold in the shift mode equals the functional mode's in every group. There are 277,800 endpoints inside the tiles, 1,231
from tiles to the top, 2,100 from the top into tiles, 32 between tiles and 18,471 in the top alone (func, SS, setup).

What differs and why
--------------------

Inside a tile, flat timing is within 1 ps of the tile's own run at both corners, and hold inside the tile reads no worse
flat. The tile alone sees its clock port driven by a ``BUFx4``. Flat, the top's leaf buffer drives it with another
slew, which is taken to be the cause of the 1 ps (not traced further). The 6 ps hold margin kept in the tile is not used
up inside it.

From a tile into the top, flat reads 9.7 ps better for setup and 5.5 ps worse for hold at SS (3.4 and 2.2 ps at FF).
The top's sign-off takes these paths through the tile's view, whose clock-to-output arcs are written from the router's
own extraction of the tile, not from the sign-off SPEF. The SS view of the R2 layout was written both ways, and the arcs
from the router's extraction are 3.7 ps slower on average (-10.7 to +17.8 ps over the 104 outputs), 5 to 6 ps slower at
``disp_credit``, the port of the worst setup path, and 4 to 5 ps at ``hit_data[23]``, the port of the worst hold path.
A slow view is pessimistic for setup at the top and optimistic for hold. This accounts for about two thirds of the setup
difference and three quarters of the hold difference. The rest was not traced. The paths between tiles read 6.2 ps
better for setup. Into a tile, flat timing agrees within 1 ps.

In the top alone, flat timing agrees within 0.1 ps in the functional mode at SS. At FF the port paths read up to 3.7 ps worse, because the
port budgets count from the mean clock arrival of all registers, and flat includes the tiles'. That moves the reference
from ``u_xbar.gen_tile[10].u_spine_stage.tile_ret_data[51]`` at 370.1 ps to a tile register at 373.3 ps. At SS it moves
2.6 ps earlier (609.7 to 607.1 ps), which is why the scan inputs' setup reads 2.3 ps better there.

The 160-bit RTL, a first look
-----------------------------

``make flat-timing`` timed the tile's sign-off run on the RTL of 01d517d (setup +23.06 ps at SS, hold +6.36 ps at FF) with the top's
routed layout built on it. The top has no sign-off run yet, so the script extracted its SPEF. The four sessions and the
two extractions took 7 min 20 s. Flat timing meets every check, and inside the tile it stays within 0.6 ps of the tile's own run.
The top's groups have no level figure to compare with until the top is signed off.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - inside a tile, setup (level)
     - inside a tile, hold (level)
   * - func, SS
     - +15.37
     - +17.76
     - +22.51 (+23.06)
     - +17.76 (+17.81)
   * - func, FF
     - +195.63
     - +6.35
     - +418.37 (+418.45)
     - +6.35 (+6.36)
   * - shift, SS
     - +1,887.96
     - +17.76
     - +4,113.51 (+4,114.07)
     - +17.76 (+17.81)
   * - shift, FF
     - +2,443.79
     - +6.35
     - +4,509.37 (+4,509.45)
     - +6.35 (+6.36)

The worst setup path at SS is now the reset input ``rst_n`` to ``rst_a_west_n``, a port path.

The frozen layouts, run F1
--------------------------

Run F1 times the layouts of the signed-off runs R10 (tile) and R11 (top), with both runs' SPEFs, in 145 s. Flat timing
meets every check. Slack is in ps; the bracket gives flat minus the level's own sign-off figure.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - inside a tile, setup / hold
     - tile to top, setup / hold
     - top only, setup / hold
   * - func, SS
     - +15.40
     - +17.76
     - +22.51 (-0.55) / +17.76 (-0.05)
     - +85.15 (+2.84) / +73.45 (-6.79)
     - +15.40 (-7.03) / +20.12 (+0.04)
   * - func, FF
     - +218.29
     - +6.35
     - +418.37 (-0.08) / +6.35 (-0.01)
     - +436.67 (+0.23) / +31.04 (-2.94)
     - +218.29 (-0.50) / +7.19 (-0.01)
   * - shift, SS
     - +1,863.37
     - +17.76
     - +4,113.51 (-0.56) / +17.76 (-0.05)
     - +4,176.15 (+2.84) / +73.45 (-6.79)
     - +2,534.34 (+7.22) / +20.12 (+0.04)
   * - shift, FF
     - +2,432.64
     - +6.35
     - +4,509.37 (-0.08) / +6.35 (-0.01)
     - +4,527.67 (+0.23) / +31.04 (-2.94)
     - +2,712.41 (-0.52) / +7.19 (-0.01)

Inside the tiles flat timing is within 0.6 ps of the tile's own run, and the worst hold path of the whole design is the
tile's own (+6.35 ps at FF). Hold from a tile into the top reads 6.8 ps worse at SS and 2.9 ps worse at FF than through
the tile's view, for the reason given above: the view's clock-to-output arcs come from the router's extraction. Those paths
keep 31 ps or more, so the difference costs nothing here.

The worst setup path at SS is now a port path in the top, ``u_xbar.gen_bank_register[4].data[11]`` to ``scan_out[7]``, at
+15.40 ps against +22.43 ps at the top's sign-off. Port budgets count from the mean clock arrival of all registers, and
flat that mean includes the tiles' registers (a register of ``u_tile_0`` at 541.95 ps at SS), so the reference moves.
Sign-off judges the top with the tiles as blocks, where the same path has +22.43 ps.

Views from the sign-off extraction, runs R12 and F2
---------------------------------------------------

The tile's Liberty views are now written from an extraction with sign-off's rules (``flow/lib/extract.tcl``, the platform's
pattern rules with the cut resistances set on the technology's cut layers). On the routed tile of R10 its SPEF equals the
sign-off run's net for net: 59,187 nets, 48.68 pF and 17.83 Mohm in all, against 54.18 pF from the router's own extraction,
which wrote the earlier views. The views are also written with ``scan_en`` free, so each corner's view now holds the setup
and hold arcs of ``scan_en`` beside those of ``scan_in`` and the clock-to-output of ``scan_out``, and serves both modes.

Against the views of R10, the SS view's clock-to-output arcs are 4.0 ps faster on average (-33 to +29 ps at mid-table over
104 outputs) and its setup and hold arcs move by less than 7 ps. The FF view moves by less than 3.5 ps. The top was then
rebuilt on the new views from synthesis on, and its whole sign-off run R12 (from the working tree at cd0a831, -j 6, 87
minutes) passed: setup +8.9 ps at SS, hold +5.9 ps at FF, 30 checks passed. The longer workload bench was merged into the
working tree while R12's mutant step ran, so R12's bench and power figures are of the 1,500-ray bench and its mutant
figures of a mixed one; only its layout and timing figures are used here. Its worst setup path is now the fill port input
``fill_addr[0]`` to ``u_fill_writer.addr[0]``, a port path of the top alone.

Run F2 times R10's tile and R12's top flat, with both runs' SPEFs, in 189 s. Each cell gives the flat worst slack and, in
brackets, flat minus the level's own sign-off figure (the top's on the tile's views), in ps.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - tile to top
     - top to tile
     - inside a tile
     - tile to tile
     - top only
   * - func, SS, setup
     - +94.82 (+1.63)
     - +106.07 (-1.07)
     - +22.51 (-0.55)
     - +205.44 (+0.57)
     - +13.28 (+4.36)
   * - func, FF, hold
     - +25.64 (-0.69)
     - +36.26 (+0.81)
     - +6.35 (-0.01)
     - +91.82 (+3.26)
     - +5.97 (+0.03)
   * - shift, SS, setup
     - +4,185.82 (+1.63)
     - +1,905.90 (+3.43)
     - +4,113.51 (-0.56)
     - +4,296.44 (+0.57)
     - +2,476.78 (+4.38)
   * - shift, FF, hold
     - +25.64 (-0.69)
     - +36.26 (+0.81)
     - +6.35 (-0.01)
     - +91.82 (+3.26)
     - +5.97 (+0.03)

The boundary is held to 2 ps. On every path between a tile's registers and the top's, flat timing and the top's sign-off on the
tile's views agree within 1.7 ps, for setup at SS and hold at FF, in both modes. In F1, with the views from the router's
extraction, the same paths differed by up to 2.8 ps for setup and 6.8 ps for hold. The only boundary path outside 2 ps is
the shift mode's worst setup into a tile, which starts at the top's port ``scan_in[0]`` (+3.4 ps at SS, -6.1 ps in the FF
setup check). Port budgets count from the mean clock arrival, and flat that mean includes the tiles' registers (546.85 ps at
SS), so the reference moves, as it does for the top's own port paths (up to 5.6 ps). The scan paths between tiles read up
to 5.7 ps better flat for hold, where the next tile's clock arrives through the top's tree.

The top's shift mode is timed on the same views as its functional mode. ``scan_en`` is held by case analysis at the top in
both modes, so its new arcs are carried by the views but judged in neither. Shift setup and hold agree with flat timing as
the table shows.

Boundary of release 1.1, run F4
-------------------------------

Run F4 timed the layouts of the release run flat, the tile of R22 and the top of R23 with both runs' SPEFs, in 333 s. These are
the layouts of R19 and R20. The top's views of the tile come from the sign-off extraction, as in F2. Each cell gives the flat
worst slack and, in brackets, flat minus the level's own sign-off figure (R22 inside a tile, R23 on the tile's views
elsewhere), in ps.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - tile to top
     - top to tile
     - inside a tile
     - tile to tile
     - top only
   * - func, SS, setup
     - +86.47 (+2.34)
     - +72.59 (-1.82)
     - +21.67 (-0.25)
     - +192.11 (+0.99)
     - +32.07 (-2.15)
   * - func, FF, hold
     - +31.46 (-0.46)
     - +45.37 (+1.00)
     - +7.54 (+0.01)
     - +72.83 (+2.92)
     - +9.44 (+0.01)
   * - shift, SS, setup
     - +4,177.47 (+2.34)
     - +1,766.22 (+0.81)
     - +4,112.86 (-0.06)
     - +4,283.11 (+0.99)
     - +2,487.65 (+2.43)
   * - shift, FF, hold
     - +31.46 (-0.46)
     - +45.37 (+1.00)
     - +7.54 (+0.01)
     - +72.83 (+2.92)
     - +9.44 (+0.01)

There are 277,891 endpoints inside the tiles, 1,225 from tiles to the top, 2,273 from the top into tiles, 32 between tiles and
18,381 in the top alone (func, SS, setup).

A class figure sets the worst flat path of the class against the worst path of the class at the top, and the two need not be
the same path. The boundary classes were therefore also compared endpoint by endpoint. Every endpoint of R23's timing table in
these classes was matched with the flat slack of the paths through the same tile port: for a path out of a tile, from that port
to the same top endpoint, and for a path into a tile, the worst path through the port. The flat sessions were rebuilt from F4's
inputs in the router's timer and give F4's worst slacks exactly. The ranges are flat minus R23, in ps.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - tile to top: endpoints, range
     - beyond 2 ps
     - top to tile: endpoints, range
     - beyond 2 ps
   * - func, SS, setup
     - 1,225, -6.42 to +3.44
     - 997
     - 2,808, -2.63 to -1.02
     - 225
   * - func, FF, hold
     - 987, -1.46 to -0.34
     - 0
     - 2,824, -1.21 to +1.84
     - 0
   * - shift, SS, setup
     - 1,225, -6.42 to +3.44
     - 999
     - 2,824, -2.63 to +1.38
     - 224
   * - shift, FF, hold
     - 987, -1.46 to -0.34
     - 0
     - 2,824, -1.21 to +1.84
     - 0

In F2 the boundary classes agreed within 1.7 ps. In F4, hold at FF is within 2 ps on every boundary endpoint in both modes.
Setup at SS is not. The worst path out of a tile differs by 2.34 ps, and 997 of the 1,225 endpoints out of the tiles differ by
more than 2 ps. The boundary of 1.1 is therefore not held to 2 ps at SS. Hold at SS, which is not in the table, is outside 2 ps
as well. Out of the tiles, 48 endpoints read up to 2.37 ps worse flat, and into the tiles 1,079 read up to 3.01 ps better.

The worst path out of a tile is the same path flat and at R23, ``u_tile_11/u_fetch.req_row[4]`` to
``u_xbar.gen_tile[11].u_spine_stage.req_bank[1]``, at +86.47 against +84.13 ps. Its capture side agrees within 0.04 ps. The
launch reaches ``load_slew26509/A``, the first top cell after the port, at 794.21 ps flat and 796.72 ps at R23. Of these 2.5
ps, 2.2 ps lie in the top's leaf clock buffer ``clkbuf_leaf_11_clk``, which drives ``u_tile_11/clk``. It takes 26.50 ps on the
tile's view and 24.27 ps flat. The view puts the clock pin's 9.59 fF at the pin, so the buffer drives an effective load of 9.84
fF of its 11.8 fF. Flat, the same capacitance lies partly behind the resistance of the tile's own clock wire (1.09 against 0.32
kohm in the net's pi model), and the effective load falls (5.3 fF in the FF session). The remaining 0.3 ps lie in the view's
clock-to-output arc against the tile's own cells and wires. The top's sign-off is the pessimistic side on this path.

The same buffer is 1.4 to 2.7 ps slower on the view than flat for every tile at SS, and 0.7 to 2.1 ps at FF. The tile's clock
therefore arrives late in R23. That is pessimistic for setup out of a tile and for hold into a tile, and optimistic for setup
into a tile and for hold out of a tile. Against the router's own timing of the views (below), every boundary endpoint follows
this sign at both corners, except the scan paths from the top's ``scan_in`` ports, whose budgets move with the mean clock
arrival. On the optimistic side, R23 overstates setup into the tiles by at most 2.63 ps at SS (``u_tile_3/ret_data[53]``),
where that class keeps +72.59 ps flat, and hold out of the tiles by at most 2.37 ps, where that class keeps +76.84 ps. No check
fails flat because of it.

The wide range out of the tiles at SS has a second cause, the two timers. The router's timer on R23's own inputs, with the
tile's views, gives R23's slack on the path above within 0.01 ps. On 44 endpoints out of the tiles, however, it reads up to
9.19 ps less setup slack than sign-off (``u_xbar.gen_tile[1].u_spine_stage.req_row[2]``, +118.99 against +128.18 ps). The
router's timer adds a delay for multi-input switching, 8.7 ps before derate on the top's ``AO32x1`` cell ``_56904_``, and
sign-off's timer adds none. Sign-off's timer, run again on R23's inputs, reproduces R23's table within 0.001 ps on every
boundary endpoint of the functional mode at SS. Flat timing runs in the router's timer, so these endpoints read up to 6.42 ps
worse flat than R23 for reasons unrelated to the boundary. Against the router's own timing of the top on the views, flat timing
reads 1.93 to 3.42 ps better on each of the 1,225 setup endpoints out of the tiles at SS, and 1.22 to 2.10 ps worse on the
endpoints into them. The top-only figure at SS in the functional mode (-2.15 ps) also lies between the two timers, since the
router's timer gives +32.07 ps on the views as well. Its cause was not traced. In the shift mode the top's worst path is the
port path ``ray_valid`` to ``u_intake.u_packet_gate.u_icg/ENA``, and it reads 2.43 ps better flat. Port budgets count from the
mean clock arrival, which is 553.89 ps at R23 and 550.63 ps flat. This is taken to be the cause (not traced further).

Hold between tiles reads 2.92 ps better flat at FF in both modes, which is outside 2 ps on the safe side. The worst path of the
class leaves a tile at ``scan_out[0]`` and enters the same tile at ``scan_in[1]`` (``u_tile_3/u_dispatch.packet_high[52]`` to
``u_tile_3/u_ray_state/g_entry[4].dir_z[0]``). Launch and capture share the tile's own clock tree. Flat timing removes the
reconvergence pessimism of that shared part. The view carries the tile's clock latency inside its arcs, so the top removes only
the part up to the tile's clock pin. Per endpoint, the chains that return to the same tile read 2.89 to 2.94 ps better flat
from ``scan_out[0]``, 5.24 to 5.30 ps from ``scan_out[1]`` and 13.57 to 13.60 ps from ``scan_out[2]``. For ``u_tile_5``, the
credit is 38.86 ps flat against 25.46 ps on the view. Chains from one tile into the next read -0.79 to +0.85 ps.

Not checked for 1.1:

* the endpoints inside the tiles and in the top alone, one by one
* the effective load of the tiles' clock buffers flat at SS (it was read at FF)
* the multi-input switching delay on endpoints other than the one through ``_56904_``, where it is inferred from the two
  timers' difference on the same inputs
* flat timing in sign-off's timer, which would separate the boundary from the timers on every endpoint directly

Boundary of release 1.2, runs F6 and F7
---------------------------------------

Two changes address the two causes found in F4.

* The tile's clock pin. The tile now has a clock input buffer (``BUFx6f``) beside its clock pin, put there once the tree
  stands (``flow/hfm_tile/clock.tcl``), so that the whole tree, the long wire to its root included, lies behind it. The
  view's clock pin carries 1.35 fF, the buffer's input and a short wire, where in 1.1 it lumped 9.59 fF of wire and root
  buffer at the pin. A Liberty view has no place for the wire's resistance, so the fix moves the wire behind a cell whose
  delay the view's arcs do carry.
* The timers. Flat timing runs in the router's timer, which adds a delay where several inputs of a gate switch together;
  sign-off's timer, OpenSTA inside OpenROAD, adds none. A hook of the flow (``tools/flat_timer_hook.tcl``) now has the
  router time each input alone. On R25's inputs, OpenSTA run standalone gave sign-off's slack within 0.01 ps on 7,889 of
  the 7,905 boundary endpoints of the functional mode at SS (the rest are port paths whose budgets the probe referenced
  differently); the router's timer with the hook gives the flat figures below.

``scripts/flat_timing`` now also compares the boundary endpoint by endpoint in every session. Each endpoint of the top's
sign-off table whose worst path crosses a tile's pins is timed flat through the same pins, and ``boundary_CHECK.tsv`` in each
session's folder lists it with both slacks. Classes: tile to top (from a tile's output pin to the same top endpoint), top to
tile (the worst path through a tile's input pin from a top register), tile to tile (through both pins), and port to tile
(from a top port through a tile's input pin).

Run F6 timed the 1.2 layouts flat before the release run: the tile of R26 and the top of its partial run R27, with both runs'
SPEFs, four sessions side by side in 122 s. Ranges are flat minus the top's sign-off, in ps, with the count beyond 2 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - tile to top
     - top to tile
     - tile to tile
     - port to tile
   * - func, SS, setup
     - 1,223: -0.18 to +1.04, 0
     - 2,808: -0.48 to +0.33, 0
     - 32: +0.52 to +18.37, 24
     - none timed
   * - func, FF, hold
     - 986: -0.39 to +0.18, 0
     - 2,808: -0.10 to +0.32, 0
     - 32: +0.03 to +10.12, 24
     - 16: +3.53 to +3.73, 16
   * - shift, SS, setup
     - 1,223: -0.18 to +1.04, 0
     - 2,808: -0.48 to +0.33, 0
     - 32: +0.52 to +18.37, 24
     - 16: -8.47 to -8.13, 16
   * - shift, FF, hold
     - 986: -0.39 to +0.18, 0
     - 2,808: -0.10 to +0.32, 0
     - 32: +0.03 to +10.12, 24
     - 16: +3.53 to +3.73, 16

Every register endpoint between a tile and the top agrees with the top's sign-off within 2 ps, endpoint by endpoint, at SS
setup and FF hold in both modes, as F2 did for 1.0: at most 1.04 ps, against 2.63 ps optimistic and 2.34 ps pessimistic in
F4. The same session without the hook (run F6n, functional mode at SS) read 47 endpoints out of the tiles up to 7.86 ps worse
flat, the timers' switching delay alone, with every other figure unchanged.

Outside the register classes:

* Tile to tile: the 8 paths from one tile's ``scan_out`` into the next tile's ``scan_in`` agree within 0.22 ps. The 24 paths
  that leave a tile and come back into the same tile read 4.57 to 18.37 ps better flat: launch and capture share the tile's
  own clock tree, whose common part flat timing credits and a timing view cannot, since it carries the tree inside its
  arcs. The top's sign-off is the pessimistic side.
* Port to tile: the 16 paths from the top's ``scan_in`` ports into the tiles' first chain stages count their budget from
  the mean clock arrival, which flat includes the tiles' registers (560.75 ps at SS flat against 554.14 ps at the top's
  sign-off), so they move with that reference, as in F2. They are timed in the shift mode, where they keep over 2 ns.

OpenSTA alone and OpenROAD were also tried on the whole flat design, as sign-off's timer, in the functional mode at SS.
Neither gave a figure. OpenSTA was still in its constraints step, where the port budgets find the mean clock arrival over
every register, after 20 minutes and was stopped. OpenROAD, on the 1.2 layouts (R26 and R27), read the netlists and
parasitics in 8 minutes, the constraints in 14 and finished its first timing after 22, but then the annotation check's
driver names did not resolve in its hierarchical mode ("net 'NULL' not found") and the session reached its 50-minute
limit there. The comparison above therefore rests on the router's timer with the hook, and on the standalone probe of
R25's inputs. ``make flat-timing-signoff-timer`` keeps the OpenROAD session for a later try.

Run F7, the flat timing of the release run (``release.rst``), gave the same figures as F6 line for line.

Run F8, the flat timing of the release 1.2 run of 27692b9 (``release.rst``), gave the same figures as F6 and F7 line for
line.

Release 1.2 in OpenSTA alone, run F9
------------------------------------

A third attempt timed the 1.2 layouts flat in OpenSTA alone (``sta``), the timer inside sign-off, on the sign-off files of
R28 and R29 (the same layouts as R30 and R31), functional mode, SS and FF in two sessions side by side, three threads each.
Two faults of the script had stopped the earlier try. The slack figures were caught from a report into a variable, which
hides an error, and came back empty after the whole design was timed: they are now read as numbers. Outputs without a net,
such as the spares' open outputs, gave "NULL" nets in the annotation check: they now count as unloaded, as they are.

With both fixed, each session read the netlists and parasitics in half a minute, then spent about 15 minutes each on the two
mean clock arrival searches (the constraints' port budgets, and the reference line of the report). It timed the whole
design in 36 minutes, at 16.5 GB each:

.. code-block:: text

    func SS: setup WNS 21.99 ps, hold WNS 17.34 ps; reference u_tile_3/u_ray_state/g_entry[0].org_x[12]$_SDFF_PP0_/CLK 560.82 ps
    func SS setup inside         278877 ends  flat  24.89  level  24.89  difference  0.00
    func SS setup tile_to_top      1223 ends  flat  76.90  level  76.30  difference  0.60
    func SS setup top_to_tile      2007 ends  flat  65.03  level  65.00  difference  0.03
    func SS setup tile_to_tile       32 ends  flat 179.25  level 178.33  difference  0.92
    func SS setup top_only        18459 ends  flat  21.99  level  30.37  difference -8.38   (port path ray_valid)
    func FF: setup WNS 211.10 ps, hold WNS 7.05 ps
    func FF hold  inside         279793 ends  flat   7.05  level   7.05  difference  0.00
    func FF hold  tile_to_top       986 ends  flat  23.78  level  24.25  difference -0.47
    func FF hold  top_to_tile      1107 ends  flat  39.20  level  39.19  difference  0.01
    func FF hold  top_only        18696 ends  flat   8.05  level   8.05  difference  0.00

These are the worst paths of each class, not endpoint by endpoint. Inside the tiles and in the top alone at FF, OpenSTA
alone gives the levels' own sign-off figures to the hundredth of a picosecond; the router's timer with the hook gives the
same classes within 0.06 ps. The top's worst setup path is the port path from ``ray_valid``, whose budget counts from the
mean clock arrival (560.82 ps flat against 554 at the top's sign-off), as in F6.

The endpoint-by-endpoint comparison did not complete in OpenSTA alone. Each search through a pin is a new search of the
design there, about 1.6 s, against milliseconds in the router's timer, so the 7,900 boundary endpoints of a session would
take about 3.5 hours. Two quicker readings were tried and dropped, and neither is in the script:

* Starting each search from the startpoints in the pin's fan-in (``-from``) did not help: on the tile alone a search took
  366 ms with it and 239 ms without.
* Reading the endpoints into a tile from the pin slacks of the loads inside it, and those out of a tile from the worst path to
  the top's endpoint (fast in both timers), matched the searches within 0.01 ps in the router's timer in every mode and
  corner, but in OpenSTA alone 274 of the first 2,469 endpoints into a tile at SS read more than 2 ps, and up to 37.18 ps,
  more slack than the level. Why OpenSTA's pin slack differs from its path search there was not traced.
* The search through two pins of one tile that one wire joins (a chain leaving a tile at ``scan_out[2]`` and coming back at
  ``scan_in[3]``) found no path in OpenSTA alone, with the second pin given as a pin or as its loads, and stopped both
  sessions after 3,349 and 3,340 of the setup endpoints.

Flat timing therefore stays in the router's timer with its hook, whose boundary tables are byte-identical after these
changes. The comparison of the router's timer with OpenSTA rests on the class figures above and on the standalone probe
of R25's inputs. ``make flat-timing-signoff-timer`` still runs the OpenROAD session and was not run again.

Failures and open points
------------------------

* The script fails on a negative slack, a loaded driver without parasitics, a missing input, an unparsed report line
  or a time-out (900 s a session). A missing tile SPEF stops it at the input check, and a tile netlist of the
  160-bit port against the top's 176-bit netlist stops it on the port widths.
* A level whose sign-off run has no SPEF is extracted by OpenROAD from that run's layout. On R2 and R3 this gave the
  same figures as the sign-off SPEFs. The router's own extraction of the same layouts read 6.5 ps worse inside the tile
  and up to 20 ps worse between tiles, so it is not used.
* TT, pulse width and the clock checks were not timed flat.

Release 1.3, run F10
--------------------

Run F10 timed the 1.3 layouts flat before the release run: the tile and the top of the record runs R36 and R37 (commit
bec3a13, the layouts of R34 and R35), with both runs' SPEFs, in the router's timer with the hook, four sessions side by
side in 82 s. The shift mode now leaves ``scan_en`` free at the top, as at each level, so its paths to every scan flop and
clock gate in the tiles are timed flat too: the 12 paths from the top's ``scan_en`` port into the tiles join the 16 from
``scan_in`` in the port-to-tile class of the shift mode. Ranges are flat minus the top's sign-off, in ps, with the count
beyond 2 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - tile to top
     - top to tile
     - tile to tile
     - port to tile
   * - func, SS, setup
     - 1,224: -0.29 to +0.99, 0
     - 2,808: -0.47 to +0.40, 0
     - 32: +0.37 to +14.85, 24
     - none timed
   * - func, FF, hold
     - 987: -0.36 to +0.20, 0
     - 2,808: -0.16 to +0.22, 0
     - 32: -0.07 to +8.30, 24
     - 16: +1.63 to +1.85, 0
   * - shift, SS, setup
     - 1,224: -0.29 to +0.99, 0
     - 2,808: -0.47 to +0.40, 0
     - 32: +0.36 to +14.85, 24
     - 28: -1.93 to -1.38, 0
   * - shift, FF, hold
     - 987: -0.36 to +0.20, 0
     - 2,808: -0.16 to +0.22, 0
     - 32: -0.07 to +8.30, 24
     - 28: +1.63 to +1.87, 0

Every register endpoint between a tile and the top agrees with the top's sign-off within 0.99 ps. Flat, setup at SS is
+25.62 ps and hold at FF +6.77 ps in the functional mode, and the shift mode keeps +504.03 ps of setup at SS, on the path
from ``scan_en`` to a clock gate's test enable in ``u_tile_2``. The tile-to-tile paths are the scan paths that leave a
tile and return into it, as in F6. In the shift mode's setup check at FF, 18 of the 28 port paths read 2.01 to 2.13 ps
worse flat, with over 1.7 ns of slack: their budgets count from the mean clock arrival, which flat includes the tiles'
registers.
