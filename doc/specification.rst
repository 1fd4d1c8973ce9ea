Kolkwitzia-PSD specification
============================

Kolkwitzia-PSD (level and top module ``kpsd``) measures the size distribution
of ore on a conveyor belt. It takes one 8-bit pixel per core clock from the
camera front end, 1,024 pixels a line, thresholds it against a programmable
belt level and produces two results. The pattern spectrum of each belt
segment is read over the register port, and a record of each closed blob
leaves on the record port. The block is built flat in IHP SG13G2 with 16 SRAM
macros and about 29,000 standard cells. What is seen at the ports and
registers is given in the interface specification; this document describes
the design behind them.

The sizing parameter ``CLASSES`` is 6. It sets the number of erosion stages
and openings, and it is the largest value that the macro budget holds. The
RTL also elaborates at 5 (12 macros), which is the least the product
accepts, but only 6 is built, simulated and signed off.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - contents
   * - ``clk``
     - 8.333 ns (120 MHz)
     - ``rst_n``
     - everything except the register port front end
   * - ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - ``reg_rst_n``
     - register port front end and its acknowledge synchronizer

In scan shift mode both clocks run at 40 ns with ``scan_en`` and
``test_mode`` high.

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer in its own clock (``kpsd_reset_sync``). ``test_mode`` bypasses
the synchronizers so that the reset ports act directly on the flip-flops in
test. ``reg_rst_n`` must stay low for at least two ``reg_clk`` periods
(40 ns), which covers two sampling edges of its synchronizer. No handshake
state needs more, because the acknowledge synchronizer of the front end
resets to the busy level (see Register port).

``rst_n`` must stay low for at least 40 ns as well, which is set by the
register handshake and not by the core's own synchronizer. A core reset can
clear the acknowledge after the front end has already caught it. The front
end then drops its request within two ``reg_clk`` edges (40 ns) of the
reset's assertion. The core samples the request again no earlier than two
``clk`` edges after ``rst_n`` rises, so the reset must last at least
40 - 2 x 8.333 = 23.3 ns, or the core would serve the finished request a
second time and its late acknowledge would complete the host's next access
with stale data. Two ``reg_clk`` periods leave one core period of margin.

Cycle timing
~~~~~~~~~~~~

The reset synchronizer has two flip-flops that clear at assertion and load 1
at each edge after release. The core's internal reset is released at the
second ``clk`` edge after ``rst_n`` rises, so the first edge at which core
registers leave their reset values is the third. The register port is
released the same way in ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - pixel ports sampled into the input registers
     - *t*
   * - event strobe and event registers loaded; error pulses registered
     - *t* + 1
   * - event edge: network registers loaded
     - *t* + 2
   * - error, line and marker counters updated
     - *t* + 2

Time base
---------

Events
~~~~~~

The filter network and the labeler advance on pixel events, not on clock
cycles. ``kpsd_pixel_in`` registers the pixel ports (input stage, edge *t*)
and decides one clock later (edge *t* + 1) whether the sample makes an event.
The event strobe ``ev`` and the event's column ``ev_col``, thresholded pixel
``ev_pix``, mask bit ``ev_mask`` and segment flag ``ev_sos`` are registers
loaded at that edge. A clock cycle in which ``ev`` is high is an event cycle,
and the clock edge that ends it is the event edge: every register of the
network is loaded at event edges only, through a clock gate enabled by
``ev``. A gap in ``pix_valid`` therefore stops the whole network.

Events are numbered from 0 after each core reset. Every line of the network
is exactly 1,024 events, so event *e* carries raster position *e*: row
*e* div 1024, column *e* mod 1024 (``ev_col``). Row 0 is the first line
accepted after reset.

Line acceptance
~~~~~~~~~~~~~~~

``kpsd_pixel_in`` has five states. A sample is a cycle with ``pix_valid``
high, a line start is a sample with ``pix_sol`` high, and ``pix_sos`` counts
only on a line start.

.. list-table::
   :header-rows: 1

   * - state
     - line start
     - other sample
     - no sample
   * - WAIT (after reset)
     - event at column 0, go to RUN
     - ignored
     - none
   * - RUN, next column *c*
     - short line: padding event at *c*, go to PAD, keep its ``pix_sos``
     - event at *c*; after column 1,023 go to FULL
     - none
   * - FULL
     - event at column 0, go to RUN
     - long line: dropped
     - none
   * - PAD, next column *c*
     - padding event at *c*, keep its ``pix_sos``
     - padding event at *c*
     - padding event at *c*
   * - SKIP
     - event at column 0, go to RUN
     - ignored
     - none

A padding event carries a background pixel (value 0, mask 0). PAD emits one
event every cycle until column 1,023 has been emitted and then goes to SKIP;
a padding event at column 1,023 goes to SKIP at once.
The line start that ended the short line is discarded with its line, and so
is any line start that arrives during the padding; the first line start after
the padding is accepted. The ``pix_sos`` of every discarded line start is kept
and applied to the next accepted line, so a short line costs one line and
never a segment boundary. A short line is counted when its padding starts,
and a long line once, at its first dropped pixel: later pixels of the same
line give no further pulse.

A line is never padded in idle cycles: a gap in ``pix_valid`` inside a line
stops the network and the line continues with the next sample. Only a line
start that arrives before column 1,023 has been taken marks a short line.

Segments
~~~~~~~~

A segment starts with the accepted line whose line start (or a kept
discarded one) carries ``pix_sos``. The first such marker after a core reset
is always accepted, and the lines before it belong to no segment: nothing is
summed for them. A later marker is accepted only when the current segment
already has at least 2 x ``CLASSES`` + 1 = 13 accepted lines (padded lines
count). An earlier marker is dropped and counted, and its line stays in the
current segment. The line count starts at 1 on an accepted marker line and
adds every accepted line after it, including one whose marker was dropped.
Kept markers are cleared at every accepted line start. ``ev_sos`` is high on the column 0 event of each accepted
marker line.

The 13-line minimum follows from the network delay. Opening 6 lags the image
by 2 x 6 x 1,026 = 12,312 events, a little over 12 lines, so only one marker
can be in flight between the image stream and the last opening.

Filter network
--------------

Threshold
~~~~~~~~~

``ev_pix`` is the pixel value where it is greater than ``BELT_LEVEL`` and 0
elsewhere. ``ev_mask`` is 1 where the pixel is greater than ``BELT_LEVEL``.
The threshold uses the register value as it stands before the edge that loads
the event, so a write at that same edge applies from the next sample.

Stages
~~~~~~

Every stage applies one 3x3 grey operation: erosion (minimum) or dilation
(maximum), with the square or the cross (the centre and its four 4-neighbours)
as structuring element. Erosion stages E1 to E6 form a chain from the
thresholded image, odd stages with the square and even ones with the cross.
Dilation chain *k* (stages D\ *k*.1 to D\ *k*.\ *k*) starts from E\ *k*. Stage
D\ *k*.\ *j* uses the same element as E\ *j*, so the chain applies the
erosion's elements again and D\ *k*.\ *k* is opening *k*.

.. list-table::
   :header-rows: 1

   * - stage
     - depth
     - input
     - element
   * - E\ *k*
     - *k*
     - E\ *k*-1 (E0 is the thresholded image)
     - square for odd *k*, cross for even *k*
   * - D\ *k*.\ *j*
     - *k* + *j*
     - D\ *k*.\ *j*-1 (D\ *k*.0 is E\ *k*)
     - square for odd *j*, cross for even *j*

With ``CLASSES`` = 6 there are 6 + 21 = 27 stages.

A pixel outside the image counts as 255 for an erosion and 0 for a
dilation. Outside means a column outside 0 to 1,023 or a row before row 0.
Every opening therefore stays at or below its image, and the openings
decrease with *k*.

Stage timing
~~~~~~~~~~~~

Each stage has an event latency of exactly 1,026 events: one line and two
pixels. The value that a stage at depth *d* presents during event *e* (its
output register, loaded at the event edge before) is its result at raster
position *e* - 1026 *d*. The value presented during event *e* by the
thresholded image is the pixel at position *e*. Inside a stage, the window
is shifted at each event edge with the input presented during that event as
its lower right pixel, and the output register is loaded at the same edge
with the result for the window's centre.

Two stages at depths *d1* and *d2* are therefore 2 (*d2* - *d1*) columns
apart with the same column parity, which lets two stages share a line-buffer
word (see Memories).

SRAM contents are not trusted after reset. Each stage counts its input rows
from reset (a stage at depth *d* takes its input row 0 from event
1026 (*d* - 1)) and substitutes the outside value for every line-buffer row
that it has not written since reset.

Output of a line leaves the network only as later lines enter, so a
segment's spectrum is complete about 12 lines after the segment ends.

Spectrum
--------

The spectrum unit sums seven streams: the thresholded image (stream 0) and
openings 1 to 6 (stream *k* is D\ *k*.\ *k*, depth 2 *k*). Stream *k* presents
during event *e* the value at position *e* - 2052 *k*. A segment marker at
row *R* therefore reaches stream *k* at event 1024 *R* + 2052 *k*, and each
stream closes its segment at its own marker event.

.. list-table::
   :header-rows: 1

   * - item
     - width
     - content
   * - volume *V*\ :sub:`k`
     - 40 bits
     - sum of stream *k* over the segment's positions
   * - difference *D*\ :sub:`k`, *k* = 1 to 6
     - 40 bits
     - *V*\ :sub:`k-1` - *V*\ :sub:`k`, modulo 2\ :sup:`40`
   * - segment number
     - 32 bits
     - 1 for the first published segment after reset, then counting

A 40-bit accumulator is split into a short adder and a pipelined carry,
because a 40-bit carry chain does not fit the period at the slow corner. Each
stream copies its closed volume into a hold register of its own, because
stream *k* closes a segment 2052 *k* events after the image stream. The
13-line minimum keeps every hold register valid until opening 6 closes the
same segment.

When stream 6 closes segment *n* at event *e*\ :sub:`c` (the event that
presents the first position of the next segment), the seven volumes, the six
differences and the segment number are written into the result bank at the
event edge of event *e*\ :sub:`c` + 3, all in that one edge. The pipeline
between is event-gated: the bank waits for events like the rest of the
network. The lines before the first accepted marker after reset produce no
bank, and a segment that never closes produces none.

Labeler
-------

Pixels and neighbours
~~~~~~~~~~~~~~~~~~~~~

The labeler works at depth ``CLASSES``. During event *e* it decides the pixel
at position *q* = *e* - 6156 (6 x 1,026): its column is (``ev_col`` - 12)
mod 1024. Events with *q* below 0 carry no pixel. The pixel's mask bit is
``ev_mask`` of position *q*, and its class is the deepest *k* for which
E\ *k* at *q* is not 0 (0 when none). The flags are nested, so the class is
also the number of nonzero flags. ``kpsd_flag_delay`` delays the mask and the
flags E1 to E5 to depth ``CLASSES`` through M14 and short shift registers.

The label is decided from W, the label decided one event earlier, and N, the
label stored for the same column in the previous line. Column 0 is a run
break: W is never taken there, so no blob wraps from the right belt edge to
the left. N does not exist in row 0.

Decision
~~~~~~~~

The labeler keeps a merge table *T* of 128 entries of 7 bits in flip-flops,
flat, each entry naming its root. *N*\ :sub:`res` is *T*\ [N]. For a pixel
with mask 1 (foreground):

.. list-table::
   :header-rows: 1

   * - case
     - W
     - N
     - label
     - record action
   * - continue
     - labelled
     - none, or *N*\ :sub:`res` = W
     - W
     - add the pixel to W's record
   * - merge
     - labelled
     - *N*\ :sub:`res` differs from W
     - W
     - *N*\ :sub:`res` is merged into W; read *N*\ :sub:`res`'s record, combine, add the pixel
   * - join
     - none
     - exists
     - *N*\ :sub:`res`
     - read *N*\ :sub:`res`'s record, add the pixel
   * - new
     - none
     - none
     - a free label
     - start a record with the pixel

A background pixel, or a pixel that needs a new label when none is ready, is
stored as "no label" and leaves W empty for the next pixel. Merging *b* into
*a* rewrites every entry of *T* equal to *b* to *a* in one cycle, so the table
stays flat. A new label *x* gets *T*\ [*x*] = *x*.

Only W and N meet at a pixel in 4-connectivity, so one merge per event is
enough. The 8-connectivity revision adds NW and NE; W and NW are always one
blob, so at most two roots still meet.

Loop structure
~~~~~~~~~~~~~~

The label of a pixel is decided in its own event cycle from W, which was
decided in the cycle before. The previous line's labels are read from M14
two columns ahead. The lookup *T*\ [N] is made one event ahead and corrected
in the decision cycle by a bypass on the merge decided at the event before.
The loop is then only the W register, an equality compare with the resolved
N, a three-way select (W, *N*\ :sub:`res` or the ready label) and the W
register again. Nothing of this timing may be changed by moving a cycle:
restructuring keeps the decision in the pixel's own event.

Records
~~~~~~~

A record holds the area (19 bits), the height (10 bits) and the class (3
bits), 32 bits in M15. The area counts pixels and saturates at 524,287. The
height counts the lines in which the root was seen: it is 1 for a new label
and is incremented, saturating at 1,023, when a root is first seen in a line
(the join case, when the root has not been seen in the current line). The
class is the largest pixel class. A merge adds the areas and keeps the larger
height and class, after counting the current line for the merged root if it
has not been seen in it: the height is the larger of W's height and the
merged root's height plus 1 when that root was not seen in the line. Both
sums saturate. The merged-away label keeps its generation bit, and its slot
does not become waiting.

The record update of a pixel decided at event edge *e* is written into M15
at clock edge *e* + 4. A continue or merge takes W's record, which is always
the latest update, from the write pipeline. A labeler read at clock edge *a*
does not see a write issued at that edge or later, so the record store
compares the slot that it reads with the slots written at edges *a*,
*a* + 1 and *a* + 2 and takes the latest record that matches, or the M15 data
when none does. The compare is by slot and not by label, so it serves the
merge's read of *N*\ :sub:`res` as well as a join's. For example, take *b*
at columns 3 and 6 of row *r* - 1 and row *r* foreground at columns 3, 5 and
6, with the events back to back. The join on *b* at column 3 is written at
the edge at which the merge of *b* at column 6 reads it, and the merge takes
that update from the write pipeline.

Label life
~~~~~~~~~~

Per label, the labeler keeps bit vectors for root, seen in this line, merged
in this line, merged in the last line, generation, and waiting to be freed.
M15 holds two record slots per label, addressed by {generation, label}, and a
waiting bit for each of the 256 slots.

Line-end processing takes place at the clock edge that follows the event edge
of column 1,023, whether that next cycle is an event or not:

- A root that was not seen in the line closes: its current slot becomes
  waiting, it is no longer a root, and its generation toggles. It is free at
  once if its other slot (the one its next use writes) is not waiting, and
  otherwise it waits until the closure engine reads that slot.
- Labels merged away during the last line but one become free, whatever
  the state of their other slot: their next use writes the slot that their
  generation bit names, which is not waiting. A label merged
  away in line *r* can be named by labels stored in line *r*, which line
  *r* + 1 still looks up, so it is freed at the end of line *r* + 1.
- The seen and merged-this-line vectors start afresh. If the next column 0
  event has its event edge at the same clock edge, its decision sees the
  vectors already cleared.

A root that closes has no stored label in the line just ended, so its label
can be reused at once.

Free labels
~~~~~~~~~~~

Two free labels are kept ready in a two-entry queue, because at the line
wrap (column 1,023, then column 0) two new labels can be taken on consecutive
events. At every clock edge, if the queue will hold fewer than two labels
after this edge's take, the lowest-numbered free label (as the free vector
stands before the edge) joins the queue and leaves the free vector. A new
label is taken from the head of the queue. After reset every label is free
and the queue holds labels 0 and 1 after two edges.

Closure engine
~~~~~~~~~~~~~~

M15 has a read port and a write port. The write port takes the record
updates. The read port serves the labeler first: a pixel decided at event
edge *e* in the merge or join case reads its record at clock edge *e* + 1.
The closure engine issues a read at clock edge *a* when all of these hold:

- some slot is waiting (as it stands before the edge);
- the labeler does not read at edge *a*;
- edge *a* is not a line-end processing edge;
- *Q* + *F* < 4, where *Q* is the number of records in the record queue
  before the edge (the record in the output register does not count, and a
  record leaving the queue at edge *a* does not make room at *a*) and *F* the
  number of closure reads issued at edges *a* - 1 and *a* - 2.

It reads the lowest-numbered label that has a waiting slot. Where both of a
label's slots wait, it reads the older one, which is the slot that the
label's generation bit names. The slot's waiting bit clears at edge *a*, and
a label waiting to be freed becomes free there when the slot read is the one
that its generation bit names. A record leaves the queue when its first beat
is loaded into the output register. The record is
captured at edge *a* + 1 and enters the record queue at edge *a* + 2. The
record queue holds four records; ``kpsd_record_out`` takes them as described
in the interface specification.

A record lost to a stalled host cannot occur: a closed record waits in M15
until it is read. A stall that fills both slots of a label keeps the label
out of use until its older record has been read. A long stall therefore ends
in label exhaustion, which is counted in ``UNLABELLED``.

8-connectivity revision
-----------------------

The 8-connectivity revision adds the diagonal neighbours NW and NE to the
label decision and the merge test. Bit 0 of ``CONTROL`` (``CONNECT8``)
selects the mode, and its reset value 0 keeps the base revision's
4-connected labelling. The labeler decides each row in one mode, taken from
its own copy of the bit as Mode changes defines. A row decided with the copy
at 1 is an 8-connected row, and one decided with the copy at 0 is a
4-connected row. A 4-connected row is decided exactly as the Labeler section
describes, and everything there holds for 8-connected rows too, except what
this section changes.

From a core reset up to the first 8-connected row, the revision behaves
exactly as the base revision, cycle for cycle, at every port, except that a
read of ``CONTROL`` returns bit 0 as written. After an 8-connected row this
no longer holds, even when every later row is 4-connected. Blobs joined at
a corner stay one blob, and the labeler's state (open blobs, labels in use,
generation bits, waiting slots and free labels) carries over, so later
records can differ from the base revision's in content, label, generation,
order and timing. Only a core reset brings back the base behaviour.

Neighbours
~~~~~~~~~~

For the pixel at column *c* of row *r*, NW is the label stored for column
*c* - 1 in the previous line and NE the label stored for column *c* + 1.
NW does not exist in column 0 and NE does not exist in column 1,023, and
neither exists in row 0, so no blob wraps from one belt edge to the other.
*NW*\ :sub:`res` is the root of NW.

NE of the pixel at column *c* is N of the pixel at column *c* + 1, so the
NE test of a pixel is made one event later, as the W and N test of the next
pixel. In an 8-connected row, that test is made at every pixel, background
or foreground. NW of the pixel at column *c* is N of the pixel at column
*c* - 1, so when W is labelled it is already one blob with NW, and NW is
used only when W is not labelled. At most two roots therefore meet at an
event, and one merge per event stays enough.

8-connected decision
~~~~~~~~~~~~~~~~~~~~

In an 8-connected row, a foreground pixel is decided by the first case that
applies:

.. list-table::
   :header-rows: 1

   * - case
     - W
     - N
     - NW
     - label
     - record action
   * - continue
     - labelled
     - none, or *N*\ :sub:`res` = W
     - any
     - W
     - add the pixel to W's record
   * - merge
     - labelled
     - *N*\ :sub:`res` differs from W
     - any
     - W
     - *N*\ :sub:`res` is merged into W; read *N*\ :sub:`res`'s record,
       combine, add the pixel
   * - join
     - none
     - exists
     - any
     - *N*\ :sub:`res`
     - read *N*\ :sub:`res`'s record, add the pixel
   * - join NW
     - none
     - none
     - exists
     - *NW*\ :sub:`res`
     - read *NW*\ :sub:`res`'s record, add the pixel
   * - new
     - none
     - none
     - none
     - a free label
     - start a record with the pixel

In an 8-connected row, a background pixel whose W is labelled and whose
*N*\ :sub:`res` exists and differs from W makes a background merge:
*N*\ :sub:`res` is merged into W
exactly as in the merge case, and the two records are combined without a
pixel. The background pixel gets no label and leaves W empty for the next
pixel. Every other background pixel does nothing, as in the base revision.

N and NW are neighbours in the previous line and so belong to one blob,
which is why the join takes *N*\ :sub:`res` whenever N exists. A run start
that touches NE alone takes a new label, and NE's root is merged into that
label at the next event, so the new label survives. With no ready label,
such a pixel is unlabelled and counted, and its NE is not joined.

For example, with label *a* at column 4 and label *b* at column 6 of row
*r* - 1 (two blobs) and row *r* foreground at column 5 only, column 5 joins
*a* through NW, and the background pixel at column 6 merges *b* into *a*.
With only *b* in row *r* - 1, column 5 takes a new label *x*, and column 6
merges *b* into *x*. In a 4-connected row each of these gives separate
blobs.

Records and label life
~~~~~~~~~~~~~~~~~~~~~~

The join NW case updates the record as the join does: the height is
incremented, saturating, when *NW*\ :sub:`res` has not been seen in the
current line, and *NW*\ :sub:`res` is marked seen. A background merge
combines as a merge does, with the merged root's height counting the
current line when that root has not been seen in it, the larger height and
class kept and the areas added. It adds no pixel to the area, and its
pixel's class is 0.

Line-end closing and the free labels follow the base rules in both modes. A
root merged away by a background merge leaves the root vector and is freed
at the end of the following line, like any merged label. A blob that
reaches the next line only at a corner stays open when that line is an
8-connected row and closes at its end when it is a 4-connected row. A new
label is taken only in the new case.

Record reads
~~~~~~~~~~~~

A pixel decided at event edge *e* in the join NW case, and a background
merge at event edge *e*, read their record at clock edge *e* + 1 like the
join and merge cases, and the closure engine counts these as labeler reads.
Each event needs at most one read: a run start that touches both NW and NE
reads *NW*\ :sub:`res`'s record at its own event, and NE's record is read
at the next event, where it is merged. The record store therefore keeps one
labeler read per event. These reads take a pending write of their slot from
the write pipeline as every labeler read does (see Records), and every
update is still written into M15 at clock edge *e* + 4 of its decision.

Mode changes
~~~~~~~~~~~~

``CONTROL`` is a register of the core domain like every other (see
Register port), so the labeler's copy is loaded without a crossing. A write
changes ``CONTROL`` at the clock edge at which the core makes the access,
and the interface specification gives that edge from the register port. A
read returns the register, not the labeler's copy.

The labeler loads its copy from ``CONTROL`` at the event edge of every event
that decides column 1,023. The load edge of row *R* is the event edge of
event 1024 *R* + 6155, the event that decides position 1024 *R* - 1 (for row
0 an event without a pixel) and carries column 11 of line *R* + 6 of the
network. Row *R* is decided in the mode that ``CONTROL`` holds just before
its load edge. A write whose access edge comes after the load edge of row
*R*, up to and including the load edge of row *R* + 1, therefore applies
from row *R* + 1. A write made while row *R* is being decided leaves the
whole of row *R* in its old mode, and a write at the load edge of a row
applies from the row after it. The mode never changes inside a row, so the
background merge that makes a pixel's NE test is always made in that pixel's
own mode.

A core reset clears ``CONTROL`` and the copy. The rows after it are
4-connected until a write of 1, and row 0 is 8-connected only when that
write's access edge comes before the event edge of event 6155. A write whose
request is still up when the core reset ends is made after release (see
Register port) and counts like any later write. A register-port reset alone
changes neither ``CONTROL`` nor the copy, and a write that it cuts off may
or may not have been made, as for any register.

8-connected loop
~~~~~~~~~~~~~~~~

The W register is loaded at every event, and for a pixel without a label
its select still takes W or *N*\ :sub:`res`. When W is not labelled, that
register therefore holds the resolved N of the event before, which is
*NW*\ :sub:`res`, together with its generation bit, and after a background
merge it holds the surviving root. The join NW case takes this register, so
NW needs no table lookup and no compare in the decision cycle. The NE test
is the existing compare of W with the resolved N. The loop keeps its form:
the W register, the equality compare with the resolved N, and the three-way
select of W, *N*\ :sub:`res` or the ready label, whose controls do not wait
on W.

Register port
-------------

Every register lives in the core domain. ``kpsd_reg_front`` captures a
request in ``reg_clk`` and passes it to the core by a four-phase handshake:
the request level through a two-flop synchronizer into ``clk`` and the
acknowledge level back through a two-flop synchronizer into ``reg_clk``. The
address, write data and write bit are held in ``reg_clk`` registers while the
request is up and are read by the core only while its synchronized request
is high, so they need no synchronizer.

.. list-table::
   :header-rows: 1

   * - side
     - at each edge
   * - front (``reg_clk``)
     - If no request is up, the acknowledge synchronizer reads low,
       ``reg_ack`` is low and ``reg_req`` is high: hold address, data and
       write bit, raise the request. If the request is up and the synchronized acknowledge is
       high: drive ``reg_ack`` high for this one cycle with the core's read
       data on ``reg_rdata``, and drop the request. Otherwise ``reg_ack`` and
       ``reg_rdata`` are 0.
   * - core (``clk``)
     - If the synchronized request is high and the acknowledge is low: make
       the access (a read loads the read-data register from the register
       as it stands before this edge, a write updates the register and loads
       0), and raise the acknowledge. If the synchronized request is low and
       the acknowledge high: drop the acknowledge.

Only the request and acknowledge levels and the synchronizer flip-flops take
the reset. The held address, data and write bit and the core's read-data
register take none, so a transfer that is already in a synchronizer
completes with its own data. The acknowledge synchronizer resets to 1, so
after a register-port reset the front end starts no request until it has
sampled the acknowledge low twice; an acknowledge left high by a transfer
that the reset cut off can then never complete a new request.

The front end starts no request in the cycle in which ``reg_ack`` is high,
because the host still holds ``reg_req`` from the access just finished. A
core reset can pull the acknowledge low early, and without this rule the
front end would start that access a second time.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The core's state is cleared. Pixels are ignored until the first line
       start sampled at the third ``clk`` edge after ``rst_n`` rises or
       later, ``rec_valid`` is low (a record whose first beat has been
       transferred loses its second beat), and a register request waits in
       the front end. A request already up is served after release
       (a write may then be applied twice, which every register tolerates).
   * - ``reg_rst_n`` alone
     - The core keeps its state. The front end drops its request and
       ``reg_ack``; the core drops its acknowledge when it sees the request
       low, and the front end starts no request until it has seen that; a
       ``reg_req`` still high is then served as a new access.
   * - both
     - Both sides start clean.

The crossing delay is bounded in the constraints by ``set_max_delay`` of
8.0 ns on the synchronized levels and the held fields, with hold checks
removed there.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macros
     - kit macro
     - contents
   * - M0 to M13
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - line buffers of two stages (M13: one stage)
   * - M14
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - mask and flag history, previous line's labels
   * - M15
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - blob records at {generation, label}

Every macro sits behind a wrapper (``kpsd_sram_sp512x64``,
``kpsd_sram_tp256x32``) that ties the BIST inputs off and ``A_DLY`` and
``B_DLY`` to 1. SRAM read data is captured by a flip-flop at the DOUT pin in
the cycle after the read and held until its events arrive.

Line buffers
~~~~~~~~~~~~

A stage needs the last two lines of its input. Word *w* of a line-buffer
macro holds, for each of its two stages, the two older rows at columns 2 *w*
and 2 *w* + 1: 32 bits per stage, four pixels. Both stages use the word of
the first stage's column pair: the second stage is 2 *d* columns behind, so
its column pair *p* stands at word *p* + *d*, and one read and one write
serve both. Each macro does one read and one write for every two events:
the read of the next column pair is issued one pair ahead, and the write of
a pair's new rows follows its second event. The bit mask is used where only
one half of a word is written (M13 serves one stage).

.. list-table::
   :header-rows: 1

   * - macro
     - first stage
     - second stage
   * - E1 and E2
     - E1
     - E2
   * - ...
     - ...
     - ...

The pairs are listed with their floorplan channels under Floorplan.

Flag delay
~~~~~~~~~~

M14 holds, per column, the mask history (``CLASSES`` bits), the flag history
(``CLASSES`` (``CLASSES`` - 1) / 2 = 15 bits: 5 for E1, 4 for E2 and so on)
and the previous line's label (7 bits and a valid bit): 29 bits per column,
two columns per word. The mask needs a delay of 6,156 events and flag E\ *k*
one of 1026 (6 - *k*) events. The line part of each delay runs through the
history in M14, and the remaining 2 (6 - *k*) or 12 events run through short
shift registers.

Clocking
--------

``clk`` enters on the south edge at the spine. The tree has a register part
and a macro branch taken from the trunk ahead of it, so that every SRAM clock
pin leads its launching and capturing flip-flops by 1.0 to 1.4 ns at the
slow corner and at least 0.45 ns at the fast corner.

The lead comes from the macro input hold time. DIN and BM hold is 1.05 ns at
the slow corner and 0.41 ns at the fast corner, against a flip-flop
clock-to-Q of about 0.38 ns and 0.17 ns, and the tree's own 5% derate adds
to the hold time as the insertion delay grows (see Clock tree budget). The
read path gains from
the lead too: clock to DOUT is 6.42 to 6.56 ns at the slow corner for the
512x64 and 5.25 to 5.39 ns for the 256x32, and 6.56 x 1.05 plus the capture
flip-flop's setup must fit within 8.083 ns (the period less the setup
uncertainty) plus the lead. Pins that stay short of the lead get hold
buffers.

Leaf clusters hold at most 8 sinks, the kit's fanout limit, and at most 6 in
the labeler region, to leave room for the 8-connectivity revision's
flip-flops. ``reg_clk`` enters on the north edge with its own small tree.

The register part has a trunk of its own. It runs from the root buffer at
the pin up the spine to the middle of the channels and branches there to a
tap at the height of each channel, with the same number of repeaters on
every branch. Trunk repeaters stand 500 um apart. At that step a sg13g2_buf_16
stage still spends most of its delay in the cell, so the trunk scales between
corners as the rest of the tree does, and it has fewer stages than at the
earlier 200 um step. Each register and clock gate on ``clk`` hangs on the tap
of its channel, or of the nearest channel for those in the spine. A clock gate
with more than 256 registers takes its clock from the end of the trunk
instead, through a buffer of its own beside the gate and a run along the
channel repeated at the trunk's step. Its own tree is one or two levels
deeper than that of most gates, which have 64 registers or fewer and need
no level at all. The registers of a clock
gate that lie in another channel than the gate hang on a buffer of their
own in the spine at that channel's height. The run from
the gate to that buffer is repeated at the trunk's step, and such a gate
drives it with a sg13g2_buf_16. No clock net then crosses a macro row. A net
that did was routed round through the spine, at up to three times its
length, because the macros block Metal1 to Metal4 and Metal5 runs east to
west. Registers in the spine itself cross no macro row to reach the gate,
so those that lie between the middles of the two channels next to the
gate's stay on the gate's own tree. On a channel buffer at the channel's
middle they came three stages deeper behind the gate than its near
registers (0.45 ns at the slow corner behind the labeler's slot gate in run
r16), the near ones were padded behind the gate to match, and the gate's
clock then came 1.87 ns ahead of the registers that launch its enable,
which cost that enable the setup goal. Kept on the gate's tree, they put
the slot gate's clock 1.15 ns ahead of them at the clock-tree stage
(trial t17 on run r16's placement, ``runs/r17_setup_trials.rst``).

Below the taps, the gates and the channel buffers, the tree is built by
the flow's own clustering rather than by the tool's tree builder, whose
binary trees put a sg13g2_buf_16 at every branch and left leaves of four
sinks. Registers are halved by count along the longer side of their spread
until each cluster has at most 8 sinks (6 in the labeler region) within
150 um of width plus height. Each cluster gets a sg13g2_buf_4 at its
centre. The loads of a net are then grouped by place under sg13g2_buf_8
buffers, level by level, until the net drives at most 8 loads. A clock
gate drives one sg13g2_buf_8 beside it, and that buffer drives the gate's
tree. A leaf whose slew at the slow corner passes 90 ps with estimated wires
is split in two, and any other buffer of the tree that passes it takes a
sg13g2_buf_16 in place.

The tree is not balanced as it is built. Every register group is padded up
to the latest one in two steps, and neither step passes it. A clock gate's
registers are first moved together at the gate's clock input, and so is each
leaf of ungated registers at its own input, by delay cells
(sg13g2_dlygate4sd3_1, then sg13g2_dlygate4sd1_1) and then by sg13g2_buf_2
pads. Every leaf, behind the gates too, then gets sg13g2_buf_2 pads at its
own input. The delay cells carry the coarse part at a fraction of a
buffer's power for each nanosecond. Their delay at the fast corner is 0.40
to 0.43 of that at the slow corner, as it is for the tree's buffers
(0.39 to 0.43), so they do not spread the fast corner.

Each macro clock pin has a leg of its own from the macro trunk, with delay
cells that put the leads of its registers in the middle of the slow window.
The delay cells stand at the input of the leg's sg13g2_buf_8, which drives
the leg's wire to the pin. They are taken from sg13g2_buf_2,
sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd3_1, which
give 0.11, 0.20, 0.28 and 0.56 ns at the slow corner in place, so that a
leg's delay can be set in steps of about 0.1 ns.

Clock power
~~~~~~~~~~~

The clock network draws its power mostly in its many small buffers, so the
tree is sized for the load that each buffer drives: a sg13g2_buf_16 only at
the root, on the trunks and taps and on the spine runs to channel buffers, a
sg13g2_buf_8 at each clock gate and tree level unless its load needs more,
and a sg13g2_buf_4 at each
leaf. The table gives the clock network's power at the typical corner,
estimated from placement at the clock-tree stage, as each change was added.
Runs t1 to t15 are the clock-tree trials on release 1.0's placement
(``runs/r15_clock_trials.rst``). The figures of the release runs are in
their records.

.. list-table::
   :header-rows: 1

   * - structure
     - buffers and delay cells
     - clock power
     - run
   * - release 1.0: the tool's tree builder, sg13g2_buf_16 at every branch, sg13g2_buf_4 pads
     - 3,901
     - 36.7 mW
     - r14
   * - the tool's tree builder with sg13g2_buf_8 branches and sg13g2_buf_4 leaves, sg13g2_buf_2 pads
     - 5,205
     - 26.9 mW
     - t3
   * - and the trunk at 500 um steps, early clock for gates of over 256 registers
     - 4,360
     - 24.2 mW
     - t5
   * - own clustering tree, delay cells before pads
     - 4,024
     - 18.2 mW
     - t8
   * - and channel buffers for spine registers, repeated spine runs
     - 5,428
     - 20.8 mW
     - t10
   * - and delay cells and pads at the lowest tree level too
     - 3,281
     - 17.3 mW
     - t11

Run t11 needs far fewer cells than t10 because a delay at a lowest-level
buffer moves its leaves together, where t10 padded each leaf alone. The
repeated spine runs cost pads but brought the fast corner's skew from
0.307 ns to 0.216 ns. Leaves of four sinks or fewer on a sg13g2_buf_2 were
tried in run t12 and gave 17.6 mW, because more of them passed the leaf slew limit and
were split. Wider clock wires on the upper layers were not used, since each
trunk stage spends most of its delay in the cell.

Clock tree budget
~~~~~~~~~~~~~~~~~

The budgets hold at the corners where hold is signed off. Insertion delay is
the clock arrival at a register's clock pin from the clock port, and skew is
the spread of those arrivals over the registers of one clock. The SRAM
clock pins are a group of their own, held to the lead window and not to the
register skew.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - register skew
     - register insertion delay
   * - ``clk``
     - slow
     - at most 0.30 ns
     - at most 4.3 ns
   * - ``clk``
     - fast
     - at most 0.30 ns
     - at most 2.3 ns
   * - ``reg_clk``
     - slow and fast
     - at most 0.30 ns
     - not budgeted

The registers that one macro port talks to must all sit inside its 0.4 ns
lead window. Their spread is held to 0.30 ns, so that 0.1 ns of the window is
left for the step of the leg's delay cells and for the change between
estimated and extracted wires. The fast corner is held to the same spread,
because its cells are faster but its wires are not, so skew does not shrink
with the insertion delay.

The insertion delay comes from the DIN hold of the macros. The macro branch
leaves the register tree at the root, so the 5% derate acts on nearly the
whole of both paths. With a register insertion delay *L*, a lead *d*, a
flip-flop clock-to-Q *q* and a DIN hold time *h*, the hold slack at DIN is
0.95 x (*L* + *q*) - 1.05 x (*L* - *d*) - *h* - 0.05 ns, the last term being
the hold uncertainty. At the slow corner (*d* = 1.05 ns, the shortest lead
with the legs in the middle of the window and the registers within
0.30 ns, *q* = 0.38 ns, *h* = 1.05 ns) that is 0.36 - 0.1 x *L*, so DIN holds
without buffers up to an *L* of 3.6 ns. At the fast corner (*d* = 0.45 ns,
*q* = 0.17 ns, *h* = 0.41 ns) it is 0.17 - 0.1 x *L*, up to 1.7 ns. Above
those figures the DIN pins take hold buffers for the difference, 0.07 ns at
the budget's 4.3 ns slow and 0.06 ns at its 2.3 ns fast, and sign-off times
them. ``reg_clk`` drives 55 registers near its
pin and talks to the core only through the crossings, so its insertion delay
has no budget of its own.

``check-clock`` measures both figures at every corner and in both modes, on
the clock-tree database with estimated wires and on the final database with
extracted ones. The typical corner is reported without a budget.

Scan and clock gating
---------------------

Every stage, labeler register group and accumulator has a
``kpsd_clock_gate`` (the kit's sg13g2_slgcp_1) whose test enable is
``scan_en``. Every flip-flop is scanned. There are 8 chains: 0 to 6 on
``clk`` and balanced, 7 on ``reg_clk``. Chains 0 to 6 differ by at most one
flip-flop in the base revision. The 8-connectivity revision splices each of
its seven new flip-flops into the nearest chain, so there they differ by at
most eight. No chain mixes clocks or ends on a
synchronizer's first stage, and chains are stitched by placement. The scan
ports are declared in the RTL, with ``scan_out`` tied low until scan
insertion.

Floorplan
---------

Outline
~~~~~~~

Macro area is 15 x 150,102 + 96,267 = 2.348 mm\ :sup:`2` (the 512x64 is
784.48 x 191.34 um and the 256x32 702.83 x 136.97 um). With about 0.60
mm\ :sup:`2` of standard cells, 56% starting utilization gives a core of
about 5.26 mm\ :sup:`2`. Two columns of 784.48 um macros, a spine of about
300 um between them and a 20 um margin at the west and east edges give a
core about 1,909 um wide. The west column holds eight 191.34 um macro rows,
1,531 um, and four channels of about 300 um bring the height to about
2,757 um (1.44:1, within 1.6:1). The figures are fixed from the first
synthesis in the floorplan script.

Macro placement
~~~~~~~~~~~~~~~

Macros stand in eight rows in two columns, pins facing a channel: rows 1 and
2 face channel A, 3 and 4 channel B, 5 and 6 channel C, 7 and 8 channel D
(south to north). The lower row of each pair is mirrored (MX), and the east
column is mirrored about the spine. A stage pair's logic sits in the channel
at its macro's pins. The macros block Metal1 to Metal4 and Metal5 runs
east-west, so channels connect only through the spine and the edge margins.

.. list-table::
   :header-rows: 1

   * - channel
     - west, lower
     - west, upper
     - east, lower
     - east, upper
   * - D
     - D6.3, D6.4
     - D6.5, D6.6
     - D4.3, D4.4
     - D5.5
   * - C
     - E5, E6
     - D6.1, D6.2
     - D5.1, D5.2
     - D5.3, D5.4
   * - B
     - E1, E2
     - E3, E4
     - M14
     - M15
   * - A
     - D1.1, D2.1
     - D2.2, D3.1
     - D3.2, D3.3
     - D4.1, D4.2

Pixel pins are on the west edge at channel B, where the threshold and E1
sit. The labeler region is channel B east between M14 and M15 together with
the spine at channel B height, about 325,000 um\ :sup:`2`, which keeps the
labeler (1,536 flip-flops of merge table and label vectors, the rewrite and
lookup logic, the record store) at or below 60% density. The record output
sits at the region's east end beside the record pins, the spectrum unit in
the spine at mid-height where the openings converge, and the register block
at the spine's north end under the register pins. Clock, reset and scan pins
are on the south edge within the spine.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, Metal5 straps over every macro to its Metal4
supply pins (VDD! and VDDARRAY! to VDD, VSS! to VSS), and TopMetal1 straps as
the block's supply pins. Nothing is drawn on TopMetal2. Static IR drop is
held to 3% per rail, fed at the crossings with the chip's TopMetal2 straps.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% OCV.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - SRAM clock to DOUT to its capture flip-flop
     - 6.56 x 1.05 + setup within 8.083 ns plus the macro lead
     - 8.333 ns less 0.25 ns setup uncertainty
   * - labeler decision loop, after routing
     - at least 1.5 ns of slack
     - kept for the 8-connectivity revision's compares
   * - pixel ports to the first register
     - 4.33 ns
     - 8.333 - 3.75 - 0.25
   * - register to ``rec_valid`` and ``rec_data``; ``rec_ready`` to register
     - 4.78 ns each
     - 8.333 - 3.3 - 0.25
   * - register port paths in ``reg_clk``
     - 10.4 ns
     - 20 - 9 - 0.6
   * - clock-domain crossings
     - ``set_max_delay`` 8.0 ns, hold removed
     - the lesser clock period less margin

The flow's timing repair aims at 0.2 ns of setup slack and 0.05 ns of hold
slack at both corners after the clock tree, after global routing and in the
8-connectivity revision's script, and at 0.25 ns of setup slack and 0.05 ns
of hold slack in the round on the routed database, where it reads the
extracted wires. The setup goal is +0.1 ns on the final database. The
round reroutes every net after its repair, which moved the labeler's
worst paths by 54 ps in run r09, its north-label path by 84 ps in run r12
and the labeler's slot gate enable by 0.119 ns in run r16, where a round
that aimed at 0.1 ns left +0.006 ns. The incremental routes that follow
the repair at global routing took up to 0.12 ns back (trial t18), and the
revision's reroute of its changed nets 38 ps (run r16). In run r17 that
reroute took the revision's worst path, from the north label to the merge
table, from +0.213 ns to +0.030 ns, because the placement estimates of the
nets that the revision rewired read short of their routed wires (114 fF
estimated, 167 fF routed on one index buffer's net). So the script then
extracts the routed revision, repairs setup to 0.2 ns and hold against
the extracted wires with its own moves, legalizes only the cells that this
changes and routes their nets again; the resizer is told that the
parasitics come from the routed wires, since the script's session had set
them to placement estimates. In run r17 the round took the revision from
+0.030 ns to +0.271 ns by sizing up one buffer of the index nets. The
round cannot run in a session of its own: the router, given the revision's routed database in a new session,
stops on off-grid pin access patches that it reads as non-orthogonal
wires (DRT-1010), as it did in run r10. Release 1.0 aimed at 0.05 ns after
the tree and global routing and 0.1 ns in the round. Capacitance and slew are
repaired to 20% and 10% inside their limits, because the macro pins'
nets came out of the last reroute up to 13% over the estimates.
