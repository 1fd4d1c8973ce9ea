Kolkwitzia-PSD release notes
============================

Status
------

Release 1.0 is declared on run r14 at commit 61d7ac1
(``runs/r14_release.rst``). From one clean checkout of that commit with an
empty build folder and the locked limits judged, ``make signoff
SIGNOFF_FLAGS=--record`` and ``make signoff-eco SIGNOFF_FLAGS=--record``
built both revisions from synthesis and passed sign-off (SIGNOFF PASS, 31
and 32 checks) and every own check, and ``signoff run signoff/kpsd.toml
--release`` and ``signoff run signoff/kpsd.toml -D variant=eco --release``
then passed on that build with nothing open. The databases of r14 equal
those of r12 and r13 byte for byte, so the earlier records stand for its
figures. Release 1.0 stays buildable from commit 61d7ac1.

Release 1.1, in preparation, changes the clock tree of the base revision to
recover clock power, with the abstract unchanged: pins, pin order, outline,
macro places and the LEF stay as in release 1.0, and only the Liberty and
SDC views change. Its first full build, run r16 (``runs/r16_clock_power.rst``),
draws 21.7 mW in the clock network and 150.3 mW in all in the bench
workload, against 39.4 and 168.2 mW in release 1.0, with a clk insertion
delay of 3.03 to 3.19 ns at the slow corner and 1.32 to 1.43 ns at the fast
corner (3.56 to 3.79 and 1.52 to 1.69 ns in release 1.0). It is not yet a
release: its setup slack at the slow corner is +0.006 ns against the
release's goal of +0.100 ns.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - what it is
     - signed off by
   * - base
     - 4-connected labelling; the RTL of commit 6b53822 (``rtl/``)
     - run r14, release 1.0 at commit 61d7ac1; first run r12, ``make
       signoff`` from a clean checkout at commit 01302c1: SIGNOFF PASS and
       every own check (``runs/r12_base_freeze.rst``); its final database
       is the base netlist freeze
   * - 8-connectivity
     - the base with ``CONTROL`` bit 0 (``CONNECT8``, reset 0) adding the
       NW and NE neighbours to the label decision and the merge test; the
       RTL is the base patched by ``eco/rtl.patch``, and the layout a
       scripted change of r12's final database (``flow/eco8.tcl``)
     - run r14, release 1.0 at commit 61d7ac1; first run r13 on r12's
       final database: the layout by ``make signoff-eco`` at commit
       56c1964, SIGNOFF PASS at commit 7cf9412 and every own check by
       ``make checks-eco`` at commit 69436a9 (``runs/r13_eco8.rst``)

Views
-----

Each revision's views are built by the Makefile into its own folder:
``make views`` into ``build/kpsd/views`` and ``make eco-views`` into
``build/eco/views``: GDS, Verilog netlist, LEF abstract, Liberty at the
slow, typical and fast corners (one session a corner), SPEF at each
corner, the SDC of each mode, and the pin view. The LEF, Liberty, SDC and
pin views are committed in ``views/base`` and ``views/eco``
(``views/README.rst``), and sign-off's rebuilt check compares them with
each new build; in r14's full runs they matched, 7 of 7 for each
revision. The integration notes say how to use them.

Known limitations
-----------------

- Setup at the slow corner keeps little margin on the base revision: one
  endpoint at +0.016 ns (the labeler's north label, fed from the flag
  delay through repair buffers), after the round on the routed database
  repaired it to 0.1 ns and its full reroute took the rest.
- The round on the routed database reroutes every net, which moves clock
  arrivals and leads by up to about 40 ps; the clock tree is balanced and
  the legs are set with margin for it rather than kept.
- The block holds no metal fill, and every metal layer is below the kit's
  minimum density; the chip's fill must bring it up (integration notes).
- Two mutants survive in both revisions; both change only values that no
  port can see.
- The clock tree draws 39.4 mW of the 168.2 mW bench workload (base, r12),
  much of it in the pad buffers of the leaf-by-leaf balancing.
- The flow's stage stamps hash the RTL by its absolute path, so a
  checkout at another path synthesizes again; in run r13 the floorplan
  database came out byte for byte the same, and no later stage ran again,
  and in r14 the new netlist differed from r12's only in its source-path
  attributes.
- At a release of over 10,000 cells, sign-off's DRC leaves out the kit's
  extra rules; in r14 the recorded run of each revision ran them and
  passed.
- The locked cell-count limit (58,000) is about twice the requirements'
  estimate of 29,000 cells.
- In the 8-connectivity revision the seven new flip-flops join their
  nearest scan chains, which then hold 1,052 to 1,059 flip-flops.
- The revision's bound of 300 cells is counted two ways: sign-off counts
  53 added and 8 moved, ``check-eco`` 55 and 8. A listing of the cells in
  r13's final database that r12's lacks gives 53 logic cells, 2 antenna
  diodes (``sg13g2_antennanp``) and 140 fill cells; ``check-eco`` counts
  every cell with a signal pin, the diodes with them, and sign-off's figure
  equals the logic cells alone.
