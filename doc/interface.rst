Kolkwitzia-PSD interface
========================

This is what is seen at the ports and registers of ``kpsd``. A cycle below
is a cycle of the clock that the port is timed in, and an edge is a rising
edge of that clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - edge
     - function
   * - ``pix_data``
     - in
     - 8
     - ``clk``
     - west
     - pixel value
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - west
     - a pixel is presented in this cycle
   * - ``pix_sol``
     - in
     - 1
     - ``clk``
     - west
     - the pixel is the first of a line
   * - ``pix_sos``
     - in
     - 1
     - ``clk``
     - west
     - with ``pix_sol``, the line is the first of a belt segment
   * - ``rec_data``
     - out
     - 32
     - ``clk``
     - east
     - record beat, 0 while ``rec_valid`` is low
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - east
     - a beat is presented
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - east
     - the host takes the beat
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register port clock, 50 MHz, which may stop between accesses
   * - ``reg_rst_n``
     - in
     - 1
     -
     - north
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - north
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, valid with ``reg_ack``, 0 otherwise (also in reset)
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - high for one cycle when the access is done
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - bits 0 to 6 ``clk``, bit 7 ``reg_clk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - bits 0 to 6 ``clk``, bit 7 ``reg_clk``
     - south
     - scan chain outputs, 0 in functional mode

Port timing at the slow corner: pixel inputs arrive 3.75 ns after the core
clock, ``rec_ready`` 3.3 ns, and ``rec_valid`` and ``rec_data`` must be
stable 3.3 ns before the next edge. Register port inputs arrive 9 ns after
``reg_clk`` and its outputs must be stable 9 ns before the next edge. All are
counted from the mean clock arrival at the port registers.

Pixel stream
------------

The camera cannot be stalled. A pixel is taken at each edge where
``pix_valid`` is high. Lines are 1,024 pixels; the line period may be as
short as 1,024 cycles and is 1,040 cycles or less in operation.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - gap in ``pix_valid`` inside a line
     - the line continues with the next pixel; nothing is lost
   * - line start before column 1,023 has been taken (short line)
     - the line is completed with background pixels, one per cycle from the
       line start; the line that this line start begins is discarded and
       pixels are ignored until the first line start after the padding.
       ``SHORT_LINES`` counts one.
   * - pixels after column 1,023 (long line)
     - dropped; ``LONG_LINES`` counts one per line
   * - ``pix_sos`` on a discarded line start
     - kept and applied to the next accepted line
   * - ``pix_sos`` without ``pix_sol``
     - ignored
   * - ``pix_sos`` less than 13 accepted lines after the last accepted one
     - dropped, ``SOS_DROPPED`` counts one, the line stays in the current
       segment
   * - first ``pix_sos`` after a core reset
     - always accepted; lines before it belong to no segment

A pixel is part of the image when its value is greater than ``BELT_LEVEL``.
Blobs are 4-connected sets of image pixels. In the 8-connectivity revision,
an image pixel at column *c* of a row that is labelled with ``CONNECT8`` at 1
is also connected to the image pixels at columns *c* - 1 and *c* + 1 of the
row before. Which rows take the bit is given under ``CONTROL``. Column 0 and
column 1,023 are the belt edges and are not adjacent in either mode.

Blob records
------------

A blob is closed at the end of the first line in which it has no pixel. Its
record then waits in the block until the port can take it; the host can
stall ``rec_ready`` for any time without a record being lost. A record is two
beats, and bit 31 marks the first.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - first
     - 31
     - 1
   * -
     - 30:24
     - label (0 to 127), as used inside the block
   * -
     - 23:21
     - class: the deepest erosion (0 to 6) that the blob survives
   * -
     - 20:19
     - 0
   * -
     - 18:0
     - area in pixels, saturating at 524,287
   * - second
     - 31
     - 0
   * -
     - 30:11
     - 0
   * -
     - 10
     - record slot generation: 0 in a label's first record after a core
       reset, then alternating between that label's records
   * -
     - 9:0
     - height in lines, saturating at 1,023

A beat is transferred at each edge where ``rec_valid`` and ``rec_ready`` are
both high. ``rec_valid`` and ``rec_data`` are registers. At each edge the
output takes the next beat when it is empty or its beat is transferred: the
second beat after the first, otherwise the first beat of the record at the
head of the record queue, otherwise nothing (``rec_valid`` low, ``rec_data``
0). A record read from the block's store enters the queue two edges after its
read and can be presented at the edge after that.

Order of records:

- Records that close at the same line end leave in ascending label order.
- Records wait in the store when the host stalls. The store is then read in
  ascending label order whatever the closing order, so after a stall the
  order across lines is free. A label that has two records waiting delivers
  the older one first.
- A blob's area and class include every pixel that joined it before it
  closed, including blobs that merged into it.

Classes and heights: the class of a pixel is the number of erosions E1 to E6
after which it is still nonzero. The class of a blob is the largest class of
its pixels. The height of a blob is the number of lines in which it has a
pixel, counted on the blob that survives merges (the larger height of the two
is kept at each merge).

Register port
-------------

An access is made by raising ``reg_req`` with ``reg_write``, ``reg_addr``
and, for a write, ``reg_wdata``, and holding them until ``reg_ack`` is
sampled high. ``reg_ack`` is high for exactly one cycle, with ``reg_rdata``
holding the read value (0 for a write). ``reg_req`` may stay high into a new
access at the edge after ``reg_ack``; the front end starts it once the
previous handshake has fully returned. An access takes about 2 ``reg_clk``
cycles plus 2 core cycles in each direction.

Registers are 32 bits, one per address. Addresses not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x4B505344
     - block identifier
   * - 0x01
     - ``BELT_LEVEL``
     - RW
     - 0x40
     - bits 7:0 threshold; a pixel above it is image
   * - 0x02
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``CONNECT8``: 1 labels blobs 8-connected, 0 4-connected.
       The labeler takes the bit once per image row, when it labels the
       last pixel of the row before, so a write applies from the first row
       that takes it after the write's access edge, as the specification's
       8-connectivity revision defines to the edge. A read returns the
       register at once. A core reset clears the bit and a register-port
       reset leaves it. In the base revision bit 0 reads 0 and ignores
       writes. Bits 31:1 read 0
   * - 0x03
     - ``STATUS``
     - W1C
     - 0
     - sticky flags, each cleared by writing 1 (see below)
   * - 0x04
     - ``SHORT_LINES``
     - RC
     - 0
     - short lines, 16 bits saturating
   * - 0x05
     - ``LONG_LINES``
     - RC
     - 0
     - long lines, 16 bits saturating
   * - 0x06
     - ``SOS_DROPPED``
     - RC
     - 0
     - segment markers dropped as too early, 16 bits saturating
   * - 0x07
     - ``UNLABELLED``
     - RC
     - 0
     - image pixels that found no free label, 16 bits saturating
   * - 0x08
     - ``RECORDS``
     - RC
     - 0
     - records sent (second beats transferred), 32 bits wrapping
   * - 0x09
     - ``LINES``
     - RC
     - 0
     - lines accepted into the network, padded lines included, 32 bits
       wrapping
   * - 0x10
     - ``SEGMENT``
     - RO
     - 0
     - segment number of the result bank
   * - 0x12 + 2 *k*, 0x13 + 2 *k*
     - ``VOLUME_LO``\ *k*, ``VOLUME_HI``\ *k*
     - RO
     - 0
     - volume *V*\ :sub:`k` for *k* = 0 to 6: bits 31:0, then bits 39:32
       in bits 7:0
   * - 0x1E + 2 *k*, 0x1F + 2 *k*
     - ``DIFF_LO``\ *k*, ``DIFF_HI``\ *k*
     - RO
     - 0
     - *V*\ :sub:`k-1` - *V*\ :sub:`k` modulo 2\ :sup:`40`, for *k* = 1 to 6,
       split as the volumes

RC counters are cleared by a write of any value, and a read leaves them
unchanged. A write to a read-only or unlisted address is ignored.
``BELT_LEVEL`` keeps bits 7:0 and reads 0 in bits 31:8. A core reset returns
every register to its reset value. ``VOLUME`` addresses run from 0x12 to 0x1F
and ``DIFF`` addresses from 0x20 to 0x2B.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - name
     - set when
   * - 0
     - ``BANK_READY``
     - the result bank is updated
   * - 1
     - ``BANK_OVERRUN``
     - ``BANK_READY`` is set before the edge at which a bank update sets it
   * - 2
     - ``EXHAUSTED``
     - an image pixel found no free label
   * - 3
     - ``SHORT_LINE``
     - a short line is padded
   * - 4
     - ``LONG_LINE``
     - a long line's pixel is dropped
   * - 5
     - ``SOS_DROP``
     - a segment marker is dropped
   * - 6
     - ``SATURATED``
     - a record leaves the store with its area or height at the maximum

A flag that is set and cleared at the same edge stays set.

Register timing
~~~~~~~~~~~~~~~

The core makes an access at one ``clk`` edge. A read returns the register as
it stood before that edge, and a write takes effect at it. The front end takes
the request at the first ``reg_clk`` edge that samples ``reg_req`` high once
the previous handshake has returned. The access edge is the third ``clk`` edge
after the take or the fifth after ``rst_n`` rises, whichever is later.
``reg_ack`` rises at the third ``reg_clk`` edge after the access edge. These
counts are exact in simulation, except that an edge of one clock at the same
instant as an edge of the other may count on either side of it. In the
hardware each synchronizer can take one edge more when the two clock edges are
close, so a host cannot place a write at a chosen core edge.

Events count into the registers one ``clk`` edge after the unit that saw
them:

.. list-table::
   :header-rows: 1

   * - event
     - counted at
   * - short line, long line, dropped marker, accepted line
     - the second edge after the pixel ports were sampled
   * - pixel that found no free label
     - the edge after its decision
   * - saturated record
     - the edge after it is captured from the store
   * - record sent
     - the edge after its second beat is transferred
   * - bank update
     - ``BANK_READY`` and ``BANK_OVERRUN`` at the edge after the bank is
       written; the bank registers themselves at that write

Reading a spectrum
~~~~~~~~~~~~~~~~~~

The result bank (``SEGMENT``, ``VOLUME`` and ``DIFF``) is written whole at
one edge, about 12 lines after the segment ends, and the next segment's
results overwrite it. Reading the 27 bank registers takes about 5 us, and a
segment can be as short as 13 lines (about 113 us), so the host reads
``SEGMENT`` first and last and repeats the reads when the two differ. It then
writes 1 to ``BANK_READY``. A bank that arrives while ``BANK_READY`` is still
set sets ``BANK_OVERRUN``; a partly read bank counts as unread.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register read at the edge of a bank update
     - the old bank is returned
   * - counter write at the edge of an increment
     - the counter is cleared and the increment is lost
   * - flag cleared at the edge it is set
     - the flag stays set
   * - ``CONTROL`` write at the edge at which the labeler takes the bit for
       the next row
     - that row keeps the old mode, and the write applies from the row
       after it
   * - several blobs close at one line end
     - records leave in ascending label order
   * - host stalls ``rec_ready``
     - records wait; a label is held out of use only while both of its
       record slots wait, so a long stall ends in label exhaustion
       (``UNLABELLED``) and never in a lost record
   * - no free label
     - the image pixel is left unlabelled and counted; its blob's record
       misses it, and a run of such pixels forms no blob. Labels freed at a
       line end become ready one per clock edge, so with every label in use
       a blob that starts in the first two columns of the next line can
       find none
   * - short segment
     - its marker is dropped and counted
   * - core reset (``rst_n``) alone
     - the core clears; blobs open or waiting and the result bank are lost;
       the register port waits for the core; pixels are ignored until the
       first line start sampled at the third ``clk`` edge after ``rst_n``
       rises or later; a record whose first beat has been transferred loses
       its second beat, so the host starts a record at each beat with bit 31
       at 1
   * - register-port reset (``reg_rst_n``) alone
     - the core keeps its state; an access in progress may or may not have
       been made in the core and returns no ``reg_ack``; a ``reg_req`` still
       high after the release is served as a new access
   * - both resets
     - the block starts clean

Resets
------

Each reset is asynchronous on assertion and is released inside the block
through a synchronizer in its own clock. Each must stay low for at least
40 ns (two ``reg_clk`` periods); for ``rst_n`` the length is set by the
register handshake, as the specification derives. The first access may be made in the first cycle
after ``reg_rst_n`` rises; it is then served once both sides are out of
reset.
