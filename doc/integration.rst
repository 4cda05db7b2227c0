Murex-HFM integration notes
===========================

Murex-HFM is one hard macro per SM. Its outline is 1056 x 264 um (4:1). It sits between the L1 and texture block on the north
and the SM register file on the south. Rays enter on the west edge, hits leave on the east edge and fill words arrive on the north
edge above the centre. The clock, the reset and the scan ports are on the south edge near the centre.

Views
-----

Every view is built from this repository by make. None is committed.

.. list-table::
   :header-rows: 1

   * - view
     - target
     - file
   * - tile netlist, placed and routed
     - ``make route-tile``
     - ``build/hfm_tile/final.v``
   * - tile GDS and LEF
     - ``make gds-tile views-tile``
     - ``build/hfm_tile/final.gds``, ``build/hfm_tile/hfm_tile.lef``
   * - tile timing models, one per corner
     - ``make views-tile``
     - ``build/hfm_tile/hfm_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - top netlist, GDS
     - ``make route-top gds-top``
     - ``build/hfm_top/final.v``, ``build/hfm_top/final.gds``
   * - constraints
     - committed
     - ``constraints/hfm_top.func.sdc``, ``constraints/hfm_top.shift.sdc`` and the tile's two
   * - the tile's pin order
     - committed
     - ``flow/hfm_tile/pin_order.tcl``
   * - register-file report (requirement 13)
     - ``make targets``
     - printed table
   * - parasitics
     - sign-off run
     - ``build/signoff/NAME/parasitics/CORNER.spef``

Each timing model of the tile is written in a session of its own with one corner loaded, from an SDC without a driving cell, so that
the fast model does not take the slow corner's clock-to-output.

Connection
----------

* All ports are registered inside the block. Budgets count from the mean clock arrival at the block's registers: 360 ps for the ray
  port, 410 ps for the hit port and 455 ps for the fill port and the rest, in and out. The driver assumed is a BUFx4 and the load 10 fF.
* ``clk`` is the only clock. The block has no asynchronous input. ``rst_n`` is synchronous, and one cycle low is enough.
* ``scan_en`` must be held low in functional mode. The sixteen scan chains run from ``scan_in[k]`` to ``scan_out[k]`` and are shifted at up to
  200 MHz.
* Power is VDD and VSS. The top's M8 and M9 mesh meets package bumps on a 50 um grid, ground offset by 25 um from supply. Of the 3%
  static drop, 2% is the top's and 1% the tile's.
* Signal routing stays on M2 to M7. M8 and M9 over the block carry only power.

Use
---

The host fills a slot, sends a configuration packet that sets its valid bit, then sends rays. Hits return in completion order with the
ray's tag. The interface (Murex-HFM interface) gives what happens when requests meet, and the specification (Murex-HFM specification)
gives the arithmetic.

Status
------

Both levels are signed off on the frozen RTL: the tile's and the top's whole sign-off runs pass on the same GDS, and no item is
open. The figures and the runs that made them stand in the README.
