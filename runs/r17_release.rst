r17: release 1.1 from one clean checkout
=========================================

Run r17 builds and signs off both revisions of release 1.1 in one fresh
clone with an empty build folder, with the locked limits judged. It was
run step by step rather than by ``make signoff`` alone, so that the
8-connectivity revision's layout could be built beside the base's
sign-off and the views committed before each recorded sign-off:

1. at commit 0c18030, ``make views``: the base flow from synthesis to GDS
   and views (06:15 to 07:34);
2. the base's Liberty, SDC and pin views copied into ``views/base`` (the
   built LEF equalled the committed one, byte for byte, and was not
   copied), then ``signoff run signoff/kpsd.toml --record``, the first
   command of ``make signoff`` (07:34 to 08:21);
3. the rest of ``make signoff`` by its own targets: check-floorplan,
   check-xprop, check-scan, check-tm2, metal-density, check-lead and
   check-clock on the clock-tree and final databases, and clock-power;
4. ``signoff run signoff/kpsd.toml --release`` on the base (08:22 to
   08:42);
5. the 8-connectivity revision (below), whose script changed twice during
   the run; the clone was brought to each new commit by a fast-forward
   pull, which changed no input of a base stage (the base's stage stamps
   and ``times.txt`` show that no base stage ran again).

The base flow's scripts are those of commit 0c18030; the later commits of
the run change only ``flow/eco8.tcl``, ``eco/eco.mk``, ``Makefile``'s
digest list and the documents.

.. image:: route_r17.png

.. image:: clock_r17.png

Base revision
-------------

Recorded sign-off: ``SIGNOFF PASS kpsd-base: 31 passed; not applicable:
frozen, levels, record`` (the record written, 14 figures), with the kit's
extra DRC rules run and passed. Release: ``SIGNOFF PASS kpsd-base: 32
passed; not applicable: frozen, levels``, the record compared in 16 of 16
items; at a release of over 10,000 cells sign-off's DRC leaves the kit's
extra rules out. The rebuilt check passed 7 of 7 on the views committed
from this run; the LEF and pin view are release 1.0's. The goals of
``signoff/kpsd.toml`` passed 6 of 6.

Every own check passed: check-floorplan (56.00% at the start, labeler
region 42.0%), check-xprop, check-scan (chains of 1,052, 1,053 x 6 and 55
flip-flops, 128 bits each through exactly their length), check-tm2,
check-lead on the clock-tree database (1.120 to 1.346 ns slow, 0.520 ns or
more fast) and on the final one (1.097 to 1.388 ns slow, 0.523 ns or more
fast), check-clock on both, and clock-power, whose sum equals sign-off's
clock power.

Synthesis, floorplan and placement equal r16's byte for byte
(``4_place.odb`` SHA-256 036e8bfb...). The tree is trial t17's
(``r17_setup_trials.rst``), with the repair after the tree and after
global routing aimed at 0.2 ns and the round on the routed database at
0.25 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - goal or budget
     - r12 (release 1.0)
     - r16
     - r17 (release 1.1)
   * - clock power, bench workload
     - at most 25.0 mW
     - 39.4 mW
     - 21.7 mW
     - 20.8 mW
   * - total power
     - at most 155 mW
     - 168.2 mW
     - 150.3 mW
     - 149.5 mW
   * - setup slack, slow corner
     - at least +0.100 ns
     - +0.016 ns
     - +0.006 ns
     - +0.333 ns
   * - hold slack, slow / fast corner
     - met
     - +0.166 / +0.033 ns
     - +0.190 / +0.041 ns
     - +0.182 / +0.039 ns
   * - clk insertion, slow (final)
     - at most 4.3 ns
     - 3.563 to 3.793 ns
     - 3.032 to 3.186 ns
     - 3.083 to 3.247 ns
   * - clk insertion, fast (final)
     - at most 2.3 ns
     - 1.517 to 1.687 ns
     - 1.320 to 1.426 ns
     - 1.348 to 1.469 ns
   * - clk skew, slow / fast (final)
     - at most 0.30 ns
     - 0.231 / 0.170 ns
     - 0.153 / 0.106 ns
     - 0.165 / 0.121 ns
   * - clk skew, slow / fast (clock-tree database)
     - at most 0.30 ns
     - 0.192 / 0.228 ns
     - 0.186 / 0.198 ns
     - 0.180 / 0.220 ns
   * - macro lead, final, slow / fast
     - 1.0 to 1.4 ns / 0.45 ns
     - 1.152 to 1.395 / 0.499 ns
     - 1.134 to 1.367 / 0.513 ns
     - 1.097 to 1.388 / 0.523 ns
   * - clock-pin slew, typical corner
     - at most 150 ps
     - 54 ps
     - 60 ps
     - 63 ps
   * - static IR drop
     - at most 2% (block)
     - 0.121%
     - not read
     - 0.080%
   * - cell area
     - none
     - 932,961 um\ :sup:`2`
     - 883,845 um\ :sup:`2`
     - 878,696 um\ :sup:`2`
   * - wire length
     - none
     - 3.138 m
     - 3.060 m
     - 3.049 m

The worst setup path at the slow corner is now the merge table's index,
``u_labeler.north_label[1]`` to ``u_labeler.table_root[450]``, at
+0.333 ns; the labeler's slot gate's enable, r16's worst, has +0.471 ns,
and the north label's path from the flag delay's odd-line flag, release
1.0's worst, has +0.539 ns. The round on the routed database found no
setup path under its 0.25 ns margin on the extracted wires, and its full
reroute left +0.333 ns. The legs' tuner in the round stopped after two
passes (``macro legs pass 1: least margin 0.059 ns, 0 steps``).

Clock power by group
--------------------

From ``make clock-power`` on r17's final database
(``build/kpsd/reports/clock_power.txt``), which takes each cell's power
from sign-off's table and sums to sign-off's clock power, 20.830 mW:

.. list-table::
   :header-rows: 1

   * - group
     - r14 (as r12)
     - r17
   * - root, trunks and channel taps
     - 0.85 mW, 33 buf_16
     - 0.70 mW, 19 buf_16
   * - channel buffers, their runs and early gate feeds
     - 0.09 mW, 6 cells
     - 0.52 mW, 31 buf_16 and 5 buf_8
   * - macro trunk, taps and legs
     - 1.30 mW
     - 1.11 mW
   * - clock gates and gate drivers
     - 1.55 mW
     - 3.02 mW (111 gates; 94 drivers sized up to buf_16)
   * - tree levels
     - 21.06 mW, 1,290 buf_16 and 245 buf_8
     - 1.98 mW, 51 buf_16 and 118 buf_8
   * - leaf drivers
     - 2.94 mW, 470 buf_8
     - 7.29 mW, 1,633 buf_4
   * - balancing pads
     - 11.49 mW, 2,724 buf_4
     - 6.22 mW, 2,299 buf_2 and 543 delay cells

The registers' own clock pins draw another 18.9 mW, which sign-off counts
as sequential power.

8-connectivity revision
-----------------------

The revision was built three times in r17 on the same base final
database; the third build is the release's.

1. The script of commit 0c18030 (``make eco-views``, 07:34 to 08:02,
   beside the base's sign-off): 61 cells added and 3 moved, setup
   -0.338 ns on placement estimates after placing the patch, +0.213 ns
   after its repair, and +0.030 ns on the final database with extracted
   wires, below the goal. The worst path runs from
   ``u_labeler.north_label[3]`` through the merge table's index buffers to
   ``u_labeler.table_root[22]``; the net of the index buffer
   ``fanout23339``, rewired by the patch, read 114 fF on placement
   estimates and 167 fF routed. Its recorded sign-off was not started.
2. The script of commit bcf7bdb, which adds a repair on the routed
   revision's extracted wires inside the script. That round sized up one
   buffer (``place19631``, sg13g2_buf_1 to sg13g2_buf_2), the same as the
   third build. The scratch test of a later form of the round, which ran
   it in a session of its own, stopped in the router with DRT-1010 on pin
   access patches, and commit eec6cc2 that carried it was replaced before
   it built anything (its build was stopped in the script's first part).
3. The script of commit 6565534 (``make eco-views``, 08:57 to 09:32): the
   same round with the resizer told that the parasitics are the routed
   ones. The round found 7 endpoints under its 0.2 ns margin at +0.030 ns
   and sized up ``place19631``, +0.349 ns on its own view; the final
   database reads +0.271 ns with extracted wires. Its report counts 0 nets
   taken up by the round, since the buffer's two nets had no wires left
   when it looked; in the final DEF both nets have new wires with a Via1
   inside the new cell's A and X pins, and sign-off's LVS passed. Commit
   aa2da60 later changed only a comment of the script.

Its recorded sign-off was run with ``-D variant=eco --record``. A first
start of it (09:34) failed the design check and could not run the
equivalence check, because the revision's patched sources and its
synthesis (``eco-sources`` and ``build/eco/1_synth.v``, prerequisites of
``make signoff-eco`` but not of ``make eco-views``) had not been built in
this clone; it was stopped, they were built by make, and the run was
started again (09:39 to 10:32): ``SIGNOFF PASS kpsd-eco: 32 passed; not
applicable: levels, record`` (15 figures written), goals 7 of 7, rebuilt
7 of 7. Release (10:32 to 10:52): ``SIGNOFF PASS kpsd-eco: 33 passed;
not applicable: levels``, the record compared in 17 of 17 items.

Every own check of ``make checks-eco`` passed: check-xprop on the patched
RTL, check-scan (chains of 1,052 to 1,059 and 55), check-tm2, check-eco
(outline, pins, macros and clock tree as in the start; 61 cells added, 3
moved, 64 of 300, 11 resized; 7,442 clock sinks), check-floorplan,
check-lead (1.098 to 1.389 ns slow, 0.524 ns or more fast) and
check-clock on the final database. ``make clock-power`` on the revision
sums to sign-off's clock power, 20.832 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - goal or budget
     - r13 (release 1.0)
     - r16
     - r17 (release 1.1)
   * - clock power, bench workload
     - at most 25.0 mW
     - not recorded
     - 21.7 mW
     - 20.8 mW
   * - total power
     - at most 155 mW
     - not recorded
     - 150.1 mW
     - 149.3 mW
   * - setup slack, slow corner
     - at least +0.100 ns
     - +0.229 ns
     - +0.021 ns
     - +0.271 ns
   * - hold slack, slow / fast corner
     - met
     - +0.173 / +0.037 ns
     - not recorded
     - +0.215 / +0.050 ns
   * - clk insertion, slow / fast (final)
     - at most 4.3 / 2.3 ns
     - 3.556 to 3.798 / 1.516 to 1.691 ns
     - not recorded
     - 3.084 to 3.245 / 1.348 to 1.472 ns
   * - clk skew, slow / fast (final)
     - at most 0.30 ns
     - 0.242 / 0.176 ns
     - not recorded
     - 0.161 / 0.124 ns
   * - cells added or moved (sign-off's eco_cells)
     - at most 300
     - 61
     - 69
     - 61
   * - clock-pin slew, typical corner
     - at most 150 ps
     - not recorded
     - not recorded
     - 72 ps
   * - cell area
     - none
     - 934,049 um\ :sup:`2`
     - 885,102 um\ :sup:`2`
     - 879,884 um\ :sup:`2`

Digests
-------

``make digests`` on r17's build (``build/kpsd/reports/digests.txt``),
SHA-256 of each stage database, the final netlists and DEF and the views of
both revisions; ``sha256sum -c`` reads these lines from the checkout's
root. The synthesized netlists name the clone's path (``/work/r17``) in
their source attributes. ``6_eco.odb`` and ``6_final.odb``, and the
revision's ``6_eco8.odb`` and ``6_final.odb``, are equal because the final
stage writes the database that it reads unchanged.

.. code-block:: text

   6385167d2a7a7cb3d26653cba293a9fedfeb1c9e15800f53e463960fc21512ce  build/kpsd/1_synth.v
   f4e5405ee87288274d883bcf6cf457628b378d7fec68aa6d55413e5215a23d3c  build/kpsd/2_floorplan.odb
   bfc886baffca8afdcd101f76598bcea8fe02cdb6f69d8878e84c47d025e55d39  build/kpsd/3_scan.odb
   979be60e197e6fb84b6c207732f823af7d3afb5eb4672e457947e8ca2fbcab4c  build/kpsd/3_pdn.odb
   036e8bfba86fba0a846ad495d9a4e72620620bae436fd7d384e5cbb944287384  build/kpsd/4_place.odb
   3d2f754482c3f99e45753f33831a35b0d954314c795a7d09ce4ca832816bd6dd  build/kpsd/5_cts.odb
   e5f8074b90e79474659fcb7aac05caf829678b64a611c922711ec113bed18ead  build/kpsd/6_grt_clock.odb
   84e5055aa42e178407fd377ba32eaa34f09907cc4dd566f39a49ef664957b066  build/kpsd/6_grt.odb
   7722c9991d3d7ec9c0d833124afd7e94dba98e19406d014c910e14c7cb177af0  build/kpsd/6_route.odb
   e89bbbed101164c440292d80599f5b2ab7c807017a40ca56bc9c440f452aba39  build/kpsd/6_eco.odb
   e89bbbed101164c440292d80599f5b2ab7c807017a40ca56bc9c440f452aba39  build/kpsd/6_final.odb
   bf39fbc688290e1794759f0afe7380a01fe6d712998f25f39358d5f2a4399e57  build/kpsd/6_final.v
   70aff89dcab99bfc0c9029dfeafa3ad87d97100d24d822210a65f6567509250d  build/kpsd/6_final.def
   5b384691ee8a74a57e068df58a322f860993c522fd914613caf06b6cd8353cc5  build/kpsd/views/kpsd.lef
   0de265a3d4f4de7c46c16f9d974ab94b9bd9cefa89de30a7da5411d677a71c0e  build/kpsd/views/kpsd_slow.lib
   a1a4e7943196e5eadf85b6c653330c5b0907543efad8ff35b9997c98c4c1bb78  build/kpsd/views/kpsd_typ.lib
   0c4974a9e9cc325f5994bb9469932b582640755bd9efc57810e2ab244947ca4b  build/kpsd/views/kpsd_fast.lib
   b0a7ec9519b3fd1db3adcada98f1f88a9ffb8519c90be4580c3bd44a703cc373  build/kpsd/views/kpsd_func.sdc
   7195b195e13ce618124c2d22fb10fc7b9a2ff95595682d7788ee6ab9e294fbcd  build/kpsd/views/kpsd_shift.sdc
   29551c8985e03fef9fc4f7939497e968097249cdc08f0d614bf5646e6a33f336  build/kpsd/views/kpsd_pins.txt
   bf39fbc688290e1794759f0afe7380a01fe6d712998f25f39358d5f2a4399e57  build/kpsd/views/kpsd.v
   74465f68ba440ac303a780dee8b11fba64214e23623eaba664b8444bd54de3b0  build/eco/1_synth.v
   afa70f097f3f881976b829aec5e15be1c86f776f7f247f15d8849e3a244e6c81  build/eco/6_eco8.odb
   afa70f097f3f881976b829aec5e15be1c86f776f7f247f15d8849e3a244e6c81  build/eco/6_final.odb
   422084fa4f6d201541cae31f10a9d26cc3f38dacde6a86acce1202e160124a32  build/eco/6_final.v
   e8818c0b5e394afb6a42b35cbdbc315a938104af31c1fd84580346939d348166  build/eco/6_final.def
   5b384691ee8a74a57e068df58a322f860993c522fd914613caf06b6cd8353cc5  build/eco/views/kpsd.lef
   cad084c29e7d1863bb575d3b4969b1099d961890fa69296e32ca8415982a9536  build/eco/views/kpsd_slow.lib
   416a9ba49d13cfa0c4aa292d337d16e8af6b9cfe848e25d62d41fbc5da61dd7c  build/eco/views/kpsd_typ.lib
   9930a6cea34719a4b258e11d3ffa94ea3ed54009ba22b0f4266e1fd9c5bbbcb5  build/eco/views/kpsd_fast.lib
   ddaedc098fe230b622332b12140e797a0ee804fd0c3e26397cef7705e7c20444  build/eco/views/kpsd_func.sdc
   5cb368d7c4c313c71f2b9ef3f2f398922896395bf34c7db6499737bd76573a9e  build/eco/views/kpsd_shift.sdc
   29551c8985e03fef9fc4f7939497e968097249cdc08f0d614bf5646e6a33f336  build/eco/views/kpsd_pins.txt
   422084fa4f6d201541cae31f10a9d26cc3f38dacde6a86acce1202e160124a32  build/eco/views/kpsd.v

Not run or not passed
---------------------

- ``make signoff`` and ``make signoff-eco`` were not run as single
  commands; their steps were run one by one as listed above, and the
  revision's first recorded sign-off was started without its sources
  (above).
- The base flow is that of commit 0c18030 and the revision's script that
  of 6565534; the release's commit 590c2c0 holds both and the views and
  record that r17 wrote. A fresh ``make signoff`` at that commit was not
  run.
- Sign-off's DRC left the kit's extra rules out of both release runs (over
  10,000 cells); the recorded runs ran them and passed. Metal density is
  not checked.
