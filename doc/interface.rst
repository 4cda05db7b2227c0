Murex-HFM interface
===================

Murex-HFM has three valid/ready interfaces, a clock, a synchronous reset and the scan ports. A transfer completes at a rising edge of
``clk`` where valid and ready are both high. An offer on the ray or fill port may change or be withdrawn until it is taken. Field
layouts, number formats and the arithmetic are in the Murex-HFM specification (sections Packets, Number formats, Slab pass, March
and Cell solve); this document gives what is seen at the ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south, centre
     - the only clock, 909 ps in functional mode
   * - ``rst_n``
     - in
     - 1
     - south, centre
     - synchronous reset, active low
   * - ``ray_valid``
     - in
     - 1
     - west
     - a ray or configuration packet is offered
   * - ``ray_ready``
     - out
     - 1
     - west
     - the block takes a packet at this edge
   * - ``ray_data``
     - in
     - 176
     - west
     - the packet
   * - ``hit_valid``
     - out
     - 1
     - east
     - a hit packet is offered
   * - ``hit_ready``
     - in
     - 1
     - east
     - the traversal unit takes it at this edge
   * - ``hit_data``
     - out
     - 80
     - east
     - the hit packet
   * - ``fill_valid``
     - in
     - 1
     - north, above the centre
     - a height word is offered
   * - ``fill_ready``
     - out
     - 1
     - north
     - high whenever the block is out of reset
   * - ``fill_addr``
     - in
     - 13
     - north
     - the word's address
   * - ``fill_data``
     - in
     - 64
     - north
     - the word
   * - ``scan_en``
     - in
     - 1
     - south
     - 1 shifts every scan chain; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - sixteen scan chains

Every input goes into a register and every output comes from a register. The only logic between an input and its first register is
that register's enable (``ray_valid``, ``fill_valid``, ``hit_ready``). The only logic after an output register is the reset gating below.
No path runs from an input port to an output port in the same cycle.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers, with a BUFx4 driver and a 10 fF load on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``ray_*``
     - 360 ps
     - 360 ps
   * - ``hit_*``
     - 410 ps
     - 410 ps
   * - ``fill_*`` and all others in functional mode
     - 455 ps
     - 455 ps
   * - all ports in shift mode (5 ns)
     - 2.0 ns
     - 2.0 ns

State seen at the ports
-----------------------

The host cannot read any register. Three settings, written by configuration packets, decide what later rays do.

.. list-table::
   :header-rows: 1

   * - setting
     - width
     - after reset
     - effect
   * - shell scale
     - 16
     - 0x1000 (1.0)
     - copied into each ray accepted after the packet
   * - slot valid bits
     - 4
     - 0
     - a ray of an invalid slot returns status 3; setting a bit reloads that slot's coarse words in every tile
   * - step limit
     - 10
     - 1023
     - copied into each ray accepted after the packet

The height words (4 slots of 1,024 corner quads and 85 mip words) are written by the fill port and kept through reset.

Ray port
--------

* The block takes at most one packet per cycle. ``ray_ready`` is high while at least one tile has a free entry that the intake has not
  yet promised to an earlier packet. A configuration packet needs no entry but is accepted under the same rule.
* After reset, ``ray_ready`` rises once the tiles have announced their entries, a few cycles after the reset ends.
* Rays are spread over the tiles by free entries. A tag must be unique among the rays in flight, since hits return in completion order.
* A configuration packet takes effect for every packet accepted after it. Rays accepted before it keep their shell scale and step limit.
  A ray's slot is checked against the valid bits in force when it was accepted, so clearing a bit affects no ray in flight.

Hit port
--------

* One hit leaves for each accepted ray, except the rays dropped by a reset. Hits leave in completion order.
* ``hit_valid`` and ``hit_data`` hold while ``hit_ready`` is low. Backpressure of any length loses nothing: hits queue in the collector,
  then one in each tile's hit unit, then in the tiles' entries, which stay taken, and once every entry is taken ``ray_ready`` falls.
* Finished rays are taken in turn, within each tile and across the tiles, so new rays never starve a finished one. After a stall
  that leaves every entry holding a finished ray, those rays leave ahead of all but at most twelve rays accepted later.
* For status 1 (miss), 2 (step limit) and 3 (slot invalid), t and the point are zero.

Fill port
---------

* ``fill_ready`` is high whenever the block is out of reset, so the host can write one word per cycle.
* A word is written one cycle after it is accepted. A level 2 mip word is written to both its copies in that cycle. Mip indices 85 to
  127 are dropped.
* The host fills a slot completely before it sends the configuration packet that sets the slot valid.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two tiles read the same bank in one cycle, different rows
     - the bank's round-robin arbiter grants one; the other waits. Only latency changes.
   * - two tiles read the same bank and row in one cycle
     - one read serves both (a combined read); both get the word in the same cycle.
   * - a fill write and a tile read of the same bank in one cycle
     - the fill takes the bank; the read waits and later returns the new word.
   * - a fill write to a word that a ray of a valid slot may read
     - not allowed by the host sequence below; the ray's result may mix old and new words.
   * - a configuration packet while rays are in flight
     - rays in flight keep their scale and step limit; later rays take the new ones. Setting a slot's valid bit reloads its coarse words
       in every tile before any later ray of that slot starts its slab pass.
   * - a slot refilled while in use
     - the host clears the slot's valid bit, waits for the hits of all rays of that slot accepted before, fills it, and sets the bit again.
       A ray of the slot accepted between the clear and the set returns status 3.
   * - long ``hit_ready`` low
     - nothing is lost; the block stops taking rays once every entry holds a finished ray.
   * - two rays with one tag in flight
     - both are answered, in completion order; the host cannot tell the hits apart.
   * - ``rst_n`` sampled low during transfers
     - see Reset below.

Reset
-----

``rst_n`` must be low for at least one rising edge. It reaches every register through three register stages, so that the whole block
enters and leaves reset in the same cycle, three edges after the port samples it.

.. list-table::
   :header-rows: 1

   * - edge (e = the edge that samples ``rst_n`` low)
     - ports
   * - up to and including e
     - transfers complete as usual; a ray accepted at e is dropped, a fill word accepted at e is written
   * - after e, while ``rst_n`` is low, and until the logic is out of reset
     - ``ray_ready``, ``fill_ready`` and ``hit_valid`` are low; no transfer completes
   * - e + 3
     - every register is cleared: rays in flight and their hits are gone, all slots invalid, scale 1.0, step limit 1023
   * - after reset ends
     - ``fill_ready`` rises when the block leaves reset; ``ray_ready`` rises once the tiles have announced their entries; the host sends a
       configuration packet before its rays

The height data survives a reset, so the host need not fill again.

Scan
----

With ``scan_en`` high the block shifts its sixteen chains from ``scan_in`` to ``scan_out`` at up to 200 MHz. Each top chain runs through three
tile chains and a share of the top's registers. Clock gates pass the clock while ``scan_en`` is high. ``scan_en`` must be low in functional
mode. It reaches the scan input select of every flip-flop and the test enable of every clock gate, and it has the shift mode's budget
like any other input: it may change only between 0 and 2.0 ns after a rising edge of ``clk``, counted from the mean clock arrival
at the block's registers.
