Spare cells and the metal-only ECO stage (release 1.2)
=====================================================

Release 1.2 makes the base ready for a functional fix in the metal layers alone (specification, Spare cells). This record gives
the spares as built and the trial of the ECO stage.

Spares as built
---------------

``flow/lib/spares.tcl`` lays the clusters after the floorplan and the scan flop swap, before global placement, and fixes them.
``make spares`` counts them on each routed level (``spares_hfm_tile.tsv``, ``spares_hfm_top.tsv``, written by
``scripts/spares_table.tcl``) and draws them in red (``hfm_tile_spares.png``, ``hfm_top_spares.png``, written by
``scripts/spare_picture``). The counts below are from the routed levels of commit bc729e4, whose layouts the release run
rebuilt unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - input ties
     - spare area
     - share of cells
     - share of cell area
   * - tile
     - 30 (6 x 5 over the core)
     - 1,080
     - 120 TIELOx1
     - 133.0 um2
     - 2.11%
     - 1.45%
   * - top
     - 38 (28 along the spine, 8 in the corner-bank channels, 2 at the mip pairs)
     - 1,368
     - 152 TIELOx1
     - 168.4 um2
     - 2.19%
     - 1.83%

Shares count the input ties with the spares, against all other standard cells but fill, decap and taps. Per cluster:
four INVx2, two INVx4, two BUFx2, two BUFx4, four NAND2x1, four NOR2x1, one NAND3x1, one NOR3x1, two each of AOI21x1,
OAI21x1, AOI22x1, OAI22x1 and AO22x1, one XOR2x1, one XNOR2x1, one TIEHIx1, one TIELOx1 and two SDFHx1, all of the regular
threshold. The tile's synthesized and spare cells fill 58.2% of its core (57.2% without the spares; the floorplan check
allows 57% to 59%).

The spares are in the netlist that sign-off proves. On the 1.2 layouts the tile's full run passed equiv and rtl with them
(R26), and so did the top's equiv (R27); neither needed an entry for them. The scan chains grew from 2,901 to 2,916 flops in
each tile chain and from 557 or 558 to 561 or 562 at the top; ``make scan-shift-final`` shifted every chain of both levels
after exactly its new length.

Trial of the ECO stage, run E1
------------------------------

``make eco-metal`` (``flow/lib/stage_metal_eco.tcl``) reads a routed level's ``final.odb``, sources a change script that
rewires spare pins through ``eco_connect``, destroys the wiring of every net whose pins changed, routes those nets again
(incremental global route, then detailed route), and writes ``final.odb``, ``final.def``, ``final.v`` and a merged GDS to a
folder of its own. No cell is added, removed, resized or moved, fill included.

The trial ran on the routed top of commit ad5590a in the scratch folder ``build/eco_trial``, with a throw-away change beside
the fill writer (``eco_trial_change.tcl``, kept as a record only; nothing of it ships): in spare cluster 36, a NAND2 of the
fill writer's register ``u_fill_writer.addr[0]`` and a spare flop's output, an inverter after it into that flop's D, and an
XOR of the two into a spare buffer. That is three gates and a register, seven pins moved off their tie nets.

- The stage took 29 s inside the router (80 s with the GDS merge) on four threads. Eight nets were routed again: the fill
  writer's net, the three new nets, the spare flop's output and three tie nets that lost pins. Detailed routing ended with
  0 markers, no antenna violation and 0 wiring faults.
- The router's extraction gave WNS +11.9 ps and hold +8.3 ps after the change, against +25.1 ps and +8.3 ps on the base.
  The new loads on ``u_fill_writer.addr[0]``'s net, which already fans out to the crossbar, cost its paths 13.2 ps. A real
  fix would tap such a net through a spare buffer.
- Sign-off's frozen check, ``signoff run signoff/hfm_top.eco.toml -D layout=build/eco_trial --only frozen``, with
  base_layers, ports, pins and outline kept against the routed base: PASS, 4 of 4 items, 0 changes in each, in 277 s.
  Figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 8.

The other checks of sign-off were not run on the trial, since its change is thrown away.
