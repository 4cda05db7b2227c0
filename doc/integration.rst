Murex-HFM integration notes
===========================

Murex-HFM is one hard macro per SM, placed 128 times on the chip. Its outline is 1056 x 264 um (4:1). It sits between the L1 and
texture block on the north and the SM register file on the south. Rays enter on the west edge, hits leave on the east edge and fill
words arrive on the north edge above the centre. The clock, the reset and the scan ports are on the south edge near the centre.

Views
-----

``make handoff`` writes every view into one folder, ``build/handoff/``, from the routed databases of both levels and their
sign-off runs. It reads the sign-off runs and never starts them, and it stops unless each level's run is a SIGNOFF PASS on the
build's own ``final.def`` and ``final.gds``. Nothing of the folder is committed. ``manifest.csv`` lists each file with its source,
the sign-off run and commit it comes from, and its sha256.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff/``
     - made from
   * - layout
     - ``hfm_top.gds``, ``hfm_tile.gds``
     - the routed databases, with the SRAMs as empty cells
   * - abstract
     - ``hfm_top.lef``, ``hfm_tile.lef``
     - the routed databases
   * - timing models, one per corner
     - ``hfm_top_SS.lib``, ``_TT.lib``, ``_FF.lib``, and the tile's three
     - the routed database and its extraction with sign-off's rules
   * - routed netlists
     - ``hfm_top.v`` (the twelve tiles as instances of ``hfm_tile``), ``hfm_tile.v``
     - the routed databases
   * - parasitics, one for every corner
     - ``hfm_top_all_corners.spef``, ``hfm_tile_all_corners.spef``
     - the sign-off runs' extraction
   * - constraints, one per mode
     - ``hfm_top.func.sdc``, ``hfm_top.shift.sdc``, and the tile's two
     - written by the timer with every value resolved
   * - pin order
     - ``hfm_top_pins.csv``, ``hfm_tile_pins.csv`` (pin, direction, edge, layer, position)
     - the routed databases
   * - register-file report (requirement 13)
     - ``register_file.rpt``
     - the routed tile alone and each of its twelve copies in the top, at SS

The one SPEF of each level serves SS, TT and FF, because the extraction has a single RC corner. ``make handoff`` stops if
the three corner files of a sign-off run ever differ.

The written constraints load without this repository's Tcl. Each was read back on the routed netlist alone and gave the same worst
setup and hold slack as the committed SDC. ``make register-file`` writes the register-file report alone.

Placement
---------

* The block's signal pins are on M4 along the west (ray) and east (hit) edges, and on M5 along the north (fill) and south
  (clock, reset, scan) edges, as ``hfm_top_pins.csv`` lists them. Signal routing inside the block uses M2 to M7, and the LEF blocks those layers over the whole
  outline. No keep-out is needed around the block beyond the usual channel for the SM's own routing to its pins.
* M8 and M9 over the block carry its power mesh only, and the SM routes no signal across it. The mesh is fed at package bumps: each
  rail on a 50 um grid, the ground grid offset by 25 um in x and y from the supply grid. The LEF gives VDD and VSS pins on M8 and
  M9 at those bumps.
* Of the 3% static drop allowed, 2% is the top's and 1% the tile's, since the two add. Sign-off measured 1.32% (VDD) and 1.64% (VSS)
  at the top and 0.30% in the tile on the 10,000-ray workload (runs R15 and R14).

Timing at the boundary
----------------------

* ``clk`` is the only clock: 909 ps in the functional mode and 5 ns in the shift mode.
* All ports are registered inside the block. Input and output budgets count from the mean clock arrival at the block's registers:
  360 ps for the ray port, 410 ps for the hit port and 455 ps for the fill port and the rest, in and out. The driver assumed at
  each input is a ``BUFx4`` and the load at each output 10 fF. In the shift mode every port has 2 ns.
* The timing models are written with ``scan_en`` free, so one model a corner holds the arcs of both modes: those of the functional
  ports, and the setup and hold of ``scan_in`` and ``scan_en`` and the clock-to-output of ``scan_out``. The same model serves the
  functional and the shift mode. The SM's constraints hold ``scan_en`` low in the functional mode and leave it free in the shift
  mode, as ``hfm_top.func.sdc`` and ``hfm_top.shift.sdc`` do, so that its paths to every scan flip-flop and clock gate are timed
  there. The SM must bring ``scan_en`` to the block's port within the shift mode's 2 ns, and hold it for 0 ns, like any other
  input.
* Each model is written in a session of its own with one corner loaded, from an SDC without a driving cell, so that the fast model
  does not take the slow corner's clock-to-output. Its wires come from the sign-off extraction of the routed layout. Flat timing of
  the top with its tiles agreed with the top's sign-off on the tile's models within 1.7 ps on the paths between a tile and the top
  (run F2, Flat timing of the top).

Reset
-----

``rst_n`` is synchronous, active low and must be low for at least one rising edge. The block has no asynchronous input. The whole
block enters and leaves reset three edges after the port samples ``rst_n`` low. Until the logic is out of reset ``ray_ready``,
``fill_ready`` and ``hit_valid`` are low and no transfer completes. After reset every slot is invalid, the scale is 1.0 and the step
limit 1023. The height data in the SRAMs survives a reset, so the host need not fill again. The interface (Murex-HFM interface,
Reset) gives the cycle-by-cycle behaviour.

Scan
----

The block has sixteen scan chains from ``scan_in[k]`` to ``scan_out[k]``. They shift with ``scan_en`` high at up to 200 MHz, the
5 ns period of the shift mode's constraints. Clock gates pass the clock while ``scan_en`` is high. ``scan_en`` must be low in the
functional mode.

Each chain threads three tile chains of 2,891 flip-flops and 561 or 562 flip-flops of the top, so the longest holds
3 x 2,891 + 562 = 9,235. The sixteen chains shift together, and one load takes as many shift cycles as the longest chain has
flip-flops, 9,235 x 5 ns = 46.2 us at 200 MHz. The lengths are those of release 1.3, whose spare flip-flops (60 in a tile, 76
at the top) are scan flops on the chains (the stitching logs of the tile and the top, and ``make scan-shift-final``). Release
1.2 had 2,916 in a tile, and releases 1.0 and 1.1 had 2,901 and 557 or 558.

Spare cells
-----------

From release 1.2 both levels carry spare cells for a metal-only fix (specification, Spare cells): 30 clusters in each tile
and 38 at the top, instances named ``spare_<cluster>_<cell>_<n>``, with their input ties ``spare_<cluster>_tie_<n>``. Their
gates' inputs are tied low and their outputs open; their flip-flops are on the clock tree and the scan chains. They are part
of the base layers: keep them, and count them in any cell or power figure taken from the netlist. A later fix rewires them in
metal only with ``make eco-metal`` and is signed off with ``signoff/LEVEL.eco.toml``, whose frozen check holds the base
layers, ports, pins and outline.

Use
---

The host fills a slot, sends a configuration packet that sets its valid bit, then sends rays. Hits return in completion order with the
ray's tag. To refill a slot that is in use, the host clears the slot's valid bit, waits for the hits of all rays of that slot
accepted before the clear, fills the slot and sets the bit again. A ray of the slot accepted between the clear and the set returns
status 3 (slot invalid). Setting the bit reloads the slot's coarse words in every tile before any later ray of that slot starts.
The interface (Murex-HFM interface) gives what happens when requests meet, and the specification (Murex-HFM specification) gives
the arithmetic.

Not checked
-----------

* The SRAMs are black boxes in drc and LVS: their pins and the metal around them are checked, not their contents.
* The SRAMs have a typical timing view only, which serves every corner with a 10% derate, so paths that touch them are estimates.
* drc runs on the windows that the sign-off command draws, a fifth of each level's area.
* Timing at TT was not run flat, and the clock and pulse-width checks were not repeated flat.

Status
------

Release 1.0 is commit 67b6fe9. From a fresh clone of it, ``make signoff`` with ``--release`` gave SIGNOFF PASS at both
levels (the tile's run R14 and the top's run R15), and ``make handoff`` built the hand-off folder from that run. Release 1.0's
folder holds each level's SPEF as three identical files (``hfm_top_SS.spef``, ``_TT.spef``, ``_FF.spef`` and the tile's
three) in place of the one file above. The README gives the figures and the runs that made them, and the release record
(``runs/release.rst``) the run itself.
