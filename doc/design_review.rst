Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below was worked through with a concrete case and led to a change
of the plan, which the specification carries. A second set of cases (S1 to
S4) was raised later from the plan and the requirements; each held for the
plan as written and was settled in the specification and the reference
model. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One pixel at (r, 1023) and one at (r + 1, 0) became one blob of area
       2, because W at column 0 was the last label of the line before. Two
       new labels can also be needed on consecutive events at the wrap, and
       M15 read on consecutive events.
     - serious
     - Column 0 is a run break. Two free labels are kept ready. The closure
       engine reads in any cycle without a labeler read.
     - bench run ``labeler`` (blobs at both belt edges on consecutive lines)
   * - R2
     - With one accumulator per stream, 4-line segments A to E gave a bank
       holding V0(D), V1(C), V3(B) and V6(A), and V0 - V1 could go negative.
     - serious
     - A hold register per stream. Segments of at least 13 lines; an earlier
       marker is dropped and counted.
     - bench run ``segments`` (12, 13 and 14 lines)
   * - R3
     - 8-connected traffic needs two M15 reads for one run start (line r - 1
       set at columns 0 and 2, line r at column 1), which the revision's 300
       cells cannot add.
     - serious
     - The base record store has a two-operand combine and writes within 4
       cycles at the 8-connected read rate.
     - revision bench runs; base run ``backpressure`` under closure load
   * - R4
     - "Freed once read" and "reused while waiting" contradict each other.
       With ``rec_ready`` low and 20 closures a line the first exhausts 128
       labels in about 6 lines, the second loses a record when a label closes
       twice unread.
     - serious
     - A waiting bit per slot. A closed label is free at once if its other
       slot is empty, otherwise when the older record is read. A long stall
       ends in counted label exhaustion, never a lost record.
     - bench runs ``backpressure`` and ``exhaustion``
   * - R5
     - A 1,000-pixel line followed at once by a line start left every later
       line 24 columns off, with no recovery before reset.
     - serious
     - A short line is padded with background events and the next line is
       discarded. Pixels past column 1,023 are dropped. Both are counted.
     - bench run ``linelen``
   * - R6
     - ``reg_rst_n`` asserted just after the core had taken a request cleared
       the held address and data while the core still used them. ``rst_n``
       likewise cleared read data that the front end still returned.
     - serious
     - Only the handshake levels and synchronizer flip-flops take reset. The
       acknowledge synchronizer resets to the busy level.
     - bench run ``resets`` (each reset in each cycle of a transfer)
   * - R7
     - A streak 3 pixels wide and 1,500 lines long read 476 lines high with a
       wrapping 10-bit first-row field.
     - minor
     - The record holds the height so far, saturating.
     - bench run ``saturation``
   * - R8
     - At a 0.6 ns macro clock lead, DIN hold slack was about -0.28 ns at the
       slow corner and -0.11 ns at the fast corner, so about 2,055 macro
       inputs would need delay cells.
     - serious
     - A macro clock lead of 1.0 to 1.4 ns at the slow corner and at least
       0.45 ns at the fast corner.
     - clock-lead script on the tree and the final layout; hold at macro
       pins in sign-off
   * - R9
     - The labeler needed about 244,000 um\ :sup:`2` at 60% against
       233,000 um\ :sup:`2` of channel B east.
     - serious
     - The labeler region is channel B east plus the spine at channel B
       height, about 325,000 um\ :sup:`2`.
     - placement density of the labeler region at the first placement
   * - R10
     - Channel heights came from the east column, and no edge margin was
       left for routes between channels.
     - minor
     - Heights from the west column; 20 um margins at the west and east
       edges.
     - floorplan script and its picture
   * - R11
     - At 17 um\ :sup:`2` a cell the flip-flops alone took 0.30 mm\ :sup:`2`
       and the core started near 57.9%.
     - minor
     - 21 um\ :sup:`2` a cell and a core of about 5.26 mm\ :sup:`2`, replaced by
       the first synthesis.
     - first synthesis report and the utilization check
   * - S1
     - A host reading 26 bank registers over about 5 us could read V0 to V3
       of segment n and V4 to V6 of n + 1, and a 40-bit volume could mix its
       halves. The overrun flag did not say whether a partly read bank counts
       as unread.
     - serious
     - The bank is written whole at one edge. The host reads ``SEGMENT``
       before and after the results and repeats on a change, then
       acknowledges with ``BANK_READY``; a partly read bank is unread.
     - bench run ``segments`` (bank reads across an update)
   * - S2
     - Padding in idle cycles cannot tell a short line from a gap in
       ``pix_valid``: a gap of 8 cycles after column 499 would shift the rest
       of the line.
     - serious
     - Padding starts only at a line start that arrives before column 1,023
       was taken, and never in idle cycles. The line it starts is discarded.
     - bench runs ``linelen`` and ``gaps``
   * - S3
     - A short last line of segment n made the next line, which carried
       ``pix_sos``, a discarded line, so segment n + 1 never started.
     - serious
     - The marker of a discarded line start is kept and applied to the next
       accepted line.
     - bench run ``linelen`` (short last line of a segment)
   * - S4
     - After a core reset in mid-segment the first marker could be dropped
       as too early, and the lines before it could form a spectrum that
       belongs to no segment.
     - serious
     - After a core reset nothing is summed until the first marker, which
       is always accepted; no result is published for the lines before it.
     - bench run ``segments`` (core reset in mid-segment)

8-connectivity revision
-----------------------

The 8-connectivity revision was reviewed in the same way, from the
requirements, the Labeler section and the revision's section of the
specification and the ``CONTROL`` register. The cases were worked by hand and
with a label-level model of the text, which was compared with a
connected-component labelling on 3,000 random images in 4-connected,
8-connected and mixed modes. Each finding was then checked against the RTL.
None needed a change of the revision's RTL. E5 also concerns the base
revision, whose record store forwards the read correctly but whose
description left the case out.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With ``CONNECT8`` cleared during row 1, foreground at (0, 2), (1, 3),
       (2, 3), (3, 3) and (0, 5) closes one record of area 4 and height 4
       after row 4, because (1, 3) joined (0, 2) through NW in the
       8-connected row 1. The base revision closes (0, 2) alone after row 1
       and a record of area 3 and height 3 after row 4, against the claim
       that the revision with the bit at 0 is the base revision cycle for
       cycle.
     - medium
     - The claim holds from a core reset up to the first 8-connected row.
       Blobs and label state carry over a change back to 0, and only a core
       reset brings back the base behaviour. A run is compared with the base
       revision only while no row has been 8-connected.
     - bench run ``modes`` (this image after a core reset, ``CONNECT8``
       written 1 before the load edge of row 0 and 0 in mid-row 1, one
       record of area 4 and height 4); the 4-connected passes of
       ``labeler``, ``exhaustion`` and ``backpressure``, with the bit at 0
       from a core reset
   * - E2
     - The row at which a ``CONTROL`` write applies was given only against
       the load edge of the labeler's copy, with no edge for the write that
       a testbench could count from the ports. A write whose request crosses
       within a cycle of that edge could decide the next row either way.
     - medium
     - ``CONTROL`` is a core register, so the copy is loaded without a
       crossing. The write takes effect at the core's access edge, which the
       interface specification now counts from the ports (third ``clk``
       edge after the ``reg_clk`` edge that takes the request). A write at
       the load edge applies one row later.
     - bench run ``modes`` (24 writes whose access edges fall one ``clk``
       edge before, at and after the load edge of a row, each case counted)
   * - E3
     - "With ``CONNECT8`` set" named the register, while the mode is the
       labeler's copy. A write taking effect at column 100 of row *R* made
       columns 101 to 1,023 of row *R* 8-connected by one reading and left
       the whole row 4-connected by the other.
     - minor
     - The specification defines 8-connected and 4-connected rows by the
       copy once and uses those terms throughout. The interface
       specification defines diagonal contact per row.
     - bench run ``modes`` (two writes in mid-row between diagonal contacts
       left and right of the write's column, and host writes every three
       lines)
   * - E4
     - With ``CONNECT8`` at 1, the mode after a core reset alone was open,
       because the text did not say which reset clears ``CONTROL``.
     - minor
     - A core reset clears ``CONTROL`` and the copy, so rows are 4-connected
       until the bit is written again. A register-port reset alone keeps
       both.
     - bench run ``resets`` (each reset alone and both in traffic with the
       bit at 1, ``CONTROL`` read in the first access after each, and a
       port reset between 8-connected rows); bench run ``modes`` (rows
       after a core reset and after a port reset)
   * - E5
     - A merge reads the record of *N*\ :sub:`res`, another label than W,
       while the forwarding rule named only a later pixel of the same label.
       With *b* at columns 3 and 6 of row *r* - 1 and row *r* at columns 3,
       5 and 6, the join on *b* at column 3 is written at the edge at which
       the merge of *b* at column 6 reads it, in both modes.
     - minor
     - None in the RTL. The base record store compares the slot read, not
       the label, with the writes at the read edge and the two edges after
       it, and the image gives the right records on both revisions with the
       merge served from the write pipeline. The Records section now states
       the write edge and the compare. The base runs do not reach the case;
       the revision's 4-connected pass of ``labeler`` does.
     - bench runs ``labeler`` in both modes and ``connect8`` (this image at
       columns 3 to 6, at both belt edges and mid-belt, events back to
       back, one record of area 9 and height 3 each)

These cases were worked through the revision without a fault:

- column 0, column 1,023 and row 0, where NW or NE does not exist and no blob
  wraps across the belt
- NW and NE naming two roots over a background N, which take a join NW and
  then a merge at the next event with one read each
- a run start that touches NE alone, whose new label survives the merge at
  the next event
- a merge through NE in the event after a merge through W, which cannot
  occur
- back-to-back labeler reads in 8-connected rows, which delay the closure
  engine and break no rule
- the W register as the root of NW at every join NW
- heights, classes, areas and the row in which each record closes, in
  4-connected, 8-connected and mixed rows
- free labels and label exhaustion, including a run start on NE alone with
  no ready label
- a mode change inside a row or a segment
- the loop's form, whose select stays three-way with controls that do not
  wait on W

Clock structure of release 1.1
------------------------------

The clock tree built for release 1.1 (specification, Clocking and Clock
power) was reviewed in the same way, from the requirements and the
specification's clock section alone. The cases were timed in OpenSTA on a
model of the tree drawn from the section, with the kit's cell tables and
wire figures from the technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A gate of over 256 registers at a channel's far corner, clocked from
       the trunk's end by one unrepeated run of 826 um up the spine and
       900 um along the channel, sees 187 ps of slew at the slow corner and
       158 ps at the typical corner at its buffer.
     - serious
     - The run along the channel is repeated at the trunk's 500 um step.
     - the clock-tree stage report's worst clock slew; sign-off clocks
   * - C2
     - A gate whose registers reach another channel drove a sg13g2_buf_16
       beside it, 23.9 fF with its wire, at 175 ps of slew at the slow
       corner.
     - serious
     - Every gate drives a sg13g2_buf_8; the spine run behind it is
       repeated instead.
     - sign-off electrical
   * - C3
     - A sg13g2_buf_8 level buffer whose eight loads spread across a
       channel (1,666 um of wire) reaches 165 to 189 ps at the slow corner;
       only leaves had a span and a slew rule.
     - moderate
     - Any tree buffer whose slew at the slow corner passes 90 ps with
       estimated wires takes the sg13g2_buf_16 in place. Splitting it, with
       each copy moved to the centre of its loads, was tried first and left
       510 ps at a copy's input, because the net that fed the copies grew
       longer.
     - clock-tree stage log (split passes); sign-off electrical
   * - C4
     - With the last delay cell of a leg driving 900 um of wire, the SRAM
       clock pin sees 738 ps at the slow corner, above its own limit.
     - moderate
     - None in the flow: the delay cells stand at the input of the leg's
       buffer, which drives the wire. The section now says so.
     - sign-off electrical (SRAM pin limits)
   * - C5
     - With only sg13g2_dlygate4sd1_1 and sd3, a far leg's lead can be set
       only 0.085 ns from the middle of the window, which with 0.30 ns of
       register spread passes 1.4 ns.
     - moderate
     - None in the flow: the legs also use sg13g2_buf_2 and sd2, steps of
       about 0.1 ns. The section now lists them.
     - check-lead on the clock-tree and final databases
   * - C6
     - The DIN hold budget left out the 50 ps hold uncertainty and the
       launch derate on clock-to-Q: at 4.3 ns of slow insertion and a
       1.05 ns lead DIN misses hold by 0.067 ns without buffers, and at
       2.3 ns and 0.45 ns fast by 0.056 ns.
     - moderate
     - The derivation is corrected: DIN holds without buffers up to 3.6 ns
       slow and 1.7 ns fast; above that, DIN pins take hold buffers, which
       sign-off times. The tree budget of 4.3 and 2.3 ns stands.
     - sign-off timing, hold at both corners
   * - C7
     - A 1.05 ns slow lead scales by 0.42 to 0.443 ns at the fast corner,
       under the 0.45 ns floor, although DIN still holds there.
     - note
     - None: the legs are set against both ends of the slow window and the
       fast floor at once, so the floor binds only where it is reached.
     - check-lead
   * - C8
     - The stated reason for the 256-register threshold did not match the
       tree's depths: gates of 65 to 512 registers have one level and
       those of 513 or more two.
     - note
     - The section now gives the depths.
     - specification
   * - C9
     - The power table's cell count fell from run t10 to t11 although t11 adds
       delay cells at the lowest level.
     - note
     - The section now says why: one delay at a lowest-level buffer moves
       its leaves together.
     - specification

These cases were worked through without a fault: skew and macro lead
between the nearest and the farthest channel corner (0.049 ns apart slow,
0.060 ns fast in the model; leads 1.196 to 1.284 ns slow, 0.502 to
0.556 ns fast), hold between neighbouring spine leaves of two taps at the
fast corner (+0.068 ns), scan shift at 40 ns (setup 38.8 ns or more, hold
+0.028 ns at the fast corner on the worst adjacent link), the slew of a
sg13g2_buf_4 leaf with 8 sinks over 150 um (110 ps slow, 72 ps typical),
the 8-connectivity revision's labeler leaves going from 6 to 8 sinks
(110 ps slow) and the trunk's 500 um step, whose wire takes about 10 ps of
a 0.12 ns stage.

After the review, release 1.1's tree changed once more: a clock gate's
registers in the spine between the middles of the channels next to the
gate's stay on the gate's own tree instead of a channel buffer
(specification, Clocking; trial t17 in ``runs/r17_setup_trials.rst``).
The review's cases were not worked through again on that change. Run r17
measures what they covered on both revisions' clock-tree and final
databases: register skew 0.180 ns slow and 0.220 ns fast at the clock-tree
stage and 0.165 and 0.121 ns on the base's final database, macro leads of
1.097 to 1.388 ns slow and 0.523 ns or more fast, hold +0.039 ns at the
fast corner in both modes, and the 8-connectivity revision's new sinks on
existing leaves (``check-clock``, ``check-lead``, ``check-eco`` and
sign-off).
