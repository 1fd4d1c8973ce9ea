Kolkwitzia-PSD integration notes
================================

``kpsd`` is delivered as a hard block for the camera chip: GDS, LEF
abstract, Liberty timing models at the slow, typical and fast corners, the
final Verilog netlist, SPEF and the SDC of both modes. Ports, protocols and
registers are given in the interface specification.

Outline and pins
----------------

The die is 1915.20 x 2766.96 um with the core inset by 5.28 um at the west
and east edges and 7.56 um at the south and north edges. Pins are on Metal2
(south and north edges) and Metal3 (west and east edges).

The pin order is the block's own, written in ``flow/pin_order.txt`` and
placed by the floorplan: each edge is one run of pins, centred on channel B
(west and east) or on the spine (north and south), one pin on every fourth
routing track (1.68 um on Metal3, 1.92 um on Metal2), with 16 tracks between
interfaces. Buses run in bit order from the lower coordinate. The positions
below are pin centres along the edge, from the pin view of run r12, the
frozen base (``kpsd_pins.txt`` among the views; r09's was the same).

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - from (um)
     - to (um)
   * - west (y)
     - ``pix_valid``, ``pix_sol``, ``pix_sos``, ``pix_data[0]`` to ``pix_data[7]``
     - 1030.26
     - 1047.06
   * - east (y)
     - ``rec_valid``, ``rec_ready``, ``rec_data[0]`` to ``rec_data[31]``
     - 1010.94
     - 1066.38
   * - north (x)
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``,
       ``reg_addr[0]`` to ``reg_addr[7]``
     - 884.16
     - 907.20
   * - north (x)
     - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 909.12
     - 968.64
   * - north (x)
     - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 970.56
     - 1030.08
   * - south (x)
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``test_mode``
     - 931.20
     - 948.48
   * - south (x)
     - ``rst_n``, ``clk``
     - 958.08
     - 960.00
   * - south (x)
     - ``scan_out[0]`` to ``scan_out[7]``
     - 969.60
     - 983.04

The pixel and record pins face the threshold, E1 and the record output at
channel B. The register port sits above the register block at the spine's
north end, and ``clk`` enters at the spine's centre, where the trunk of the
clock tree starts.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal. Its
supply pins are the TopMetal1 straps, 2.2 um wide and running north to
south, alternating ``VDD`` and ``VSS`` every 37.8 um (75.6 um between two
straps of one net). Metal5 straps cross every macro and join its Metal4
supply pins (VDD! and VDDARRAY! to ``VDD``, VSS! to ``VSS``), and Metal1
rails feed the standard cells.

Nothing is drawn on TopMetal2, which belongs to the chip. The chip's
TopMetal2 straps must run east to west over the block with one ``VDD`` strap
every 100 um at 25 um above each multiple of 100 um from the die's south
edge, and one ``VSS`` strap every 100 um at 75 um, with TopVia2 at every
crossing with a block strap of the same net. Wide chip straps that run side
by side for more than 50 um must keep 5 um apart (the kit's TM2.bR).

The static IR-drop limit of 3% per rail is shared between the block and the
chip, since their drops add. The block takes 2%, measured by sign-off with
the crossings above as the only feed points
(``signoff/kpsd.power.toml``, written by ``flow/power_sources.tcl``). The
chip's TopMetal2 grid must hold its own drop up to those crossings within
1%.

In the bench workload at the typical corner, sign-off puts the base
revision at 149.5 mW in release 1.1 (run r17): 105.8 mW in the macros,
20.8 mW in the clock network, 19.9 mW sequential and 3.0 mW
combinational; its worst static drop is 0.08% (0.95 mV). Release 1.0 drew
168.2 mW, 39.4 mW of it in the clock network (run r12).

Clocks and resets
-----------------

``clk`` (120 MHz) and ``reg_clk`` (50 MHz) are asynchronous to each other
and are balanced inside the block. The ``clk`` tree starts at a root
buffer beside the pin, and a trunk up the spine feeds a tap at the height
of each channel, from which the registers' trees are built. The SRAM clock
pins are fed from a second trunk beside it, one leg to each pin, so that
the macros lead the registers by 1.0 to 1.4 ns at the slow corner. Port
timing is stated against the mean clock arrival at the port registers, so
the chip's budget uses the insertion delay in the Liberty model.

Clock arrival at the registers, from the clock pin, measured by
``check-clock`` on the base revision's final database with its extracted
wires (minimum, mean and maximum), in release 1.1 (run r17) and in release
1.0 (run r12). Release 1.1's new clock tree shortens ``clk`` by about
0.48 ns at the slow corner and 0.18 ns at the fast corner, and the
Liberty views of release 1.1 carry the new figures:

.. list-table::
   :header-rows: 1

   * - clock
     - release
     - slow
     - typical
     - fast
   * - ``clk``
     - 1.1 (r17)
     - 3.083 / 3.165 / 3.247 ns
     - 1.981 / 2.041 / 2.105 ns
     - 1.348 / 1.407 / 1.469 ns
   * - ``reg_clk``
     - 1.1 (r17)
     - 0.339 / 0.351 / 0.365 ns
     - 0.214 / 0.223 / 0.231 ns
     - 0.145 / 0.151 / 0.156 ns
   * - ``clk``
     - 1.0 (r12)
     - 3.563 / 3.643 / 3.793 ns
     - 2.244 / 2.311 / 2.436 ns
     - 1.517 / 1.588 / 1.687 ns
   * - ``reg_clk``
     - 1.0 (r12)
     - 0.462 / 0.467 / 0.471 ns
     - 0.289 / 0.294 / 0.299 ns
     - 0.193 / 0.198 / 0.203 ns

Both resets are asynchronous and must stay low for at least 40 ns. In scan
test, ``test_mode`` high makes the reset ports act directly on the
flip-flops, and they are then timed as ports with recovery and removal
checks against ``clk`` and ``reg_clk``.

Scan
----

There are 8 chains. Chains 0 to 6 are clocked by ``clk`` and hold 1,052 or
1,053 flip-flops each; chain 7 is clocked by ``reg_clk`` and holds 55.
``scan_en`` and ``test_mode`` must both be high for shift, at 25 MHz on
both clocks. ``scan_out`` reads 0 in functional mode.

Metal fill
----------

The block holds no metal fill, and sign-off's DRC does not check density,
so the chip's fill must bring every layer into the kit's density range.
The block's own drawn density, measured on the GDS of run r12 by
``make metal-density`` (SRAM macros included, share of the die):

.. list-table::
   :header-rows: 1

   * - layer
     - block density
     - outside the macros
     - kit's global range
   * - Metal1
     - 28.1%
     - 19.9%
     - 35% to 60%
   * - Metal2
     - 20.8%
     - 7.0%
     - 35% to 60%
   * - Metal3
     - 23.0%
     - 8.3%
     - 35% to 60%
   * - Metal4
     - 24.1%
     - 5.1%
     - 35% to 60%
   * - Metal5
     - 9.7%
     - 2.4%
     - 35% to 60%
   * - TopMetal1
     - 5.8%
     - 5.9%
     - 25% to 70%
   * - TopMetal2
     - 0
     - 0
     - 25% to 70%

Every layer is below its minimum, Metal5 by 25 points. The fill must
keep off the block's routing and pins, and the 800 x 800 um window rule and
the slit rule for wide metal were not measured.

Views
-----

``make views`` writes the hand-off views of a routed database into
``build/kpsd/views``: the GDS, the Verilog netlist, the LEF abstract, a
Liberty timing model at each of the slow, typical and fast corners, each
written in a session that holds its corner alone, SPEF at each corner, the
SDC of each mode and the pin view ``kpsd_pins.txt``, which lists every pin
in order along its edge with its layer and centre. The LEF, Liberty, SDC
and pin views of the base revision are committed in ``views/base``
(release 1.1, run r17; the LEF and pin view are unchanged since release
1.0's run r12), and sign-off compares them with each new build.

Chip integration must check
---------------------------

- The chip's clock tree meets ``clk`` and ``reg_clk`` at the insertion
  delays of the Liberty models, whose port timing is counted from the mean
  arrival at the registers.
- The TopMetal2 straps and TopVia2 crossings of the Supply section, and the
  chip's own drop within 1%.
- Metal fill of every layer over the block (Metal fill).
- The resets' minimum width of 40 ns, and the scan ports held low in
  functional mode.
- The pins' positions against the chip's own routes to them.

8-connectivity revision
-----------------------

The revision keeps the base revision's outline, pins, pin order, macros
and clock tree, so its pin view and LEF abstract equal the base's, and it
differs at the ports only in ``CONTROL`` bit 0 (``CONNECT8``, reset 0),
which selects 8-connected labelling row by row as the interface
specification states. Its layout is made on the base revision's final
database by ``make signoff-eco`` and its views are written into
``build/eco/views`` by ``make eco-views``; the small ones are committed in
``views/eco``.

Its seven new flip-flops join existing clock leaves and the nearest scan
chains. The chains of clk hold 1,052, 1,053, 1,059, 1,053, 1,053, 1,054
and 1,053 flip-flops (chains 0 to 6), and chain 7 on ``reg_clk`` holds 55
(``check-scan`` on the revision's netlist of run r13).

Clock arrival at the registers in the revision, measured by
``check-clock`` on the final database of run r13 (minimum, mean and
maximum):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 3.556 / 3.641 / 3.798 ns
     - 2.242 / 2.311 / 2.442 ns
     - 1.516 / 1.589 / 1.691 ns
   * - ``reg_clk``
     - 0.463 / 0.468 / 0.473 ns
     - 0.290 / 0.295 / 0.300 ns
     - 0.193 / 0.199 / 0.204 ns

Chip integration checks the revision as it checks the base revision, with
the revision's own Liberty models, whose figures differ from the base's.
