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

Release 1.1 is declared on run r17 (``runs/r17_release.rst``), at commit
590c2c0, which holds the views and record that r17 built. From one
fresh clone with an empty build folder and the locked limits judged, the
base flow of commit 0c18030 and the 8-connectivity script of commit
6565534 built both revisions; ``signoff run signoff/kpsd.toml
--record`` passed on each (SIGNOFF PASS), every own check passed, and
``signoff run signoff/kpsd.toml --release`` and ``signoff run
signoff/kpsd.toml -D variant=eco --release`` then passed with nothing
open. ``make digests`` lists the SHA-256 of each stage database, the final
netlists and the views of both revisions in r17's record.

What changes from release 1.0:

- Nothing in the abstract: outline, pins, pin order and pin shapes, macro
  places and the LEF are release 1.0's (sign-off's rebuilt check compares
  the new build with the committed LEF and pin view).
- The clock tree below the taps (specification, Clocking and Clock power).
  The base draws 20.8 mW in the clock network and 149.5 mW in all in the
  bench workload, against 39.4 and 168.2 mW in release 1.0. The ``clk``
  insertion delay at the registers is 3.08 to 3.25 ns at the slow corner
  and 1.35 to 1.47 ns at the fast corner (3.56 to 3.79 and 1.52 to
  1.69 ns in release 1.0); the Liberty views carry the new port timing,
  and the integration notes list the arrivals at each corner.
- Setup slack at the slow corner is +0.333 ns in the base (release 1.0:
  +0.016 ns) and +0.271 ns in the 8-connectivity revision (release 1.0:
  +0.229 ns). Hold at the fast corner is +0.039 ns in the base and
  +0.050 ns in the revision.
- The timing repairs aim at 0.2 ns of setup slack (0.25 ns in the round on
  the routed database), and the 8-connectivity script repairs once more
  against its extracted routed wires.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - what it is
     - signed off by
   * - base
     - 4-connected labelling; the RTL of commit 6b53822 (``rtl/``)
     - release 1.1: run r17, the flow of commit 0c18030
       (``runs/r17_release.rst``); release 1.0: run r14 at commit 61d7ac1;
       first run r12, ``make signoff`` from a clean checkout at commit
       01302c1: SIGNOFF PASS and every own check
       (``runs/r12_base_freeze.rst``); its final database is the base
       netlist freeze
   * - 8-connectivity
     - the base with ``CONTROL`` bit 0 (``CONNECT8``, reset 0) adding the
       NW and NE neighbours to the label decision and the merge test; the
       RTL is the base patched by ``eco/rtl.patch``, and the layout a
       scripted change of the base's final database (``flow/eco8.tcl``)
     - release 1.1: run r17 on r17's base, the script of commit
       6565534; release 1.0: run r14 at commit 61d7ac1; first run r13 on r12's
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
each new build; in r14's and r17's release runs they matched, 7 of 7 for
each revision. The integration notes say how to use them.

Known limitations
-----------------

- The merge table's index nets and the flag delay's odd-line flag are
  still buffered by repair buffers of low drive: on release 1.1's base the
  north label's path from the flag passes a sg13g2_buf_2 at 0.62 ns of
  slew on 194 fF and keeps +0.539 ns, which the new clock tree, not a fix
  of that buffering, gave it (release 1.0: +0.016 ns). A placement and
  buffer-tree change for those nets was tried to global routing on
  release 1.0's tree and is not in the flow.
- The round on the routed database reroutes every net, which moves clock
  arrivals and leads by up to about 40 ps; the clock tree is balanced and
  the legs are set with margin for it rather than kept.
- The block holds no metal fill, and every metal layer is below the kit's
  minimum density; the chip's fill must bring it up (integration notes).
- Two mutants survive in both revisions; both change only values that no
  port can see.
- The clock tree of release 1.1 still spends 6.2 mW in balancing pads and
  delay cells and 7.3 mW in its 1,633 leaf drivers (run r17); release 1.0
  drew 39.4 mW in the clock network.
- The synthesized netlist names the checkout's path in its source
  attributes, so its digest matches only a run from a checkout at the same
  path; the stage stamps of release 1.1 hash content and repository-relative
  paths, so another checkout reruns no stage.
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
