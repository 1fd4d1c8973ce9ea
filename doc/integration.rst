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
below are pin centres along the edge, from the pin view of run r06
(``kpsd_pins.txt`` among the views).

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

Clocks and resets
-----------------

``clk`` (120 MHz) and ``reg_clk`` (50 MHz) are asynchronous to each other
and are balanced inside the block. The SRAM clock pins are fed from a
branch of the ``clk`` tree ahead of the register tree, so the macros lead
the registers by 1.0 to 1.4 ns at the slow corner. Port timing is stated
against the mean clock arrival at the port registers, so the chip's budget
uses the insertion delay in the Liberty model.

Both resets are asynchronous and must stay low for at least 40 ns. In scan
test, ``test_mode`` high makes the reset ports act directly on the
flip-flops.

Scan
----

There are 8 chains. Chains 0 to 6 are clocked by ``clk`` and hold 1,052 or
1,053 flip-flops each; chain 7 is clocked by ``reg_clk`` and holds 55.
``scan_en`` and ``test_mode`` must both be high for shift, at 25 MHz on
both clocks. ``scan_out`` reads 0 in functional mode.
