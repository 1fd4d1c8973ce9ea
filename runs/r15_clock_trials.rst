t1 to t6: clock tree trials on release 1.0's placement
=======================================================

Release 1.0 spends 39.4 mW of its 168.2 mW in the clock network (run r12,
sign-off's power check in the bench workload). ``make clock-power`` on r14's
final database puts 21.1 mW of it in the tool tree builder's levels, where
1,290 sg13g2_buf_16 drive clusters of a few sinks, 11.5 mW in 2,724
sg13g2_buf_4 balancing pads, 2.9 mW in 470 sg13g2_buf_8 leaf drivers and
about 4 mW in the trunks, taps, macro legs, gates and gate drivers.

Each trial reran only the clock-tree stage (``flow/cts.tcl``) on a copy of
r14's ``4_place.odb``, in a build folder of its own, with the flow's fixed
thread count. The clock power below is the clock group of OpenSTA's
``report_power`` at the typical corner with placement estimates, summed over
the tree's buffers and delay cells, which read 36.7 mW on r14's own
``5_cts.odb`` against 39.4 mW signed off on its final database. Skew and
insertion delay are the clock-tree stage report's, with derates.

Natural arrivals
----------------

Before padding, r14's gated registers arrived 2.69 to 3.56 ns after the
clock pin at the slow corner and its 242 ungated registers 2.09 to
2.39 ns. The latest decile came almost only from four gates: the labeler's
table gate (903 registers, 3.56 ns), the spectrum's event and bank gates and
the flag delay's event gate. Every gate's clock input arrived within
1.87 to 2.10 ns, after 16 buffer stages, twelve of them the trunk's at
200 um steps. Every other register was padded up to the table gate's
latest, so the spread cost pads everywhere.

