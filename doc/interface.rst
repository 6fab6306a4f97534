Zaratite-DET interface specification
====================================

The detector node receives one frame per resource block (RB) on the ingress
link, returns one frame of detected symbols per RB on the egress link, and
is controlled through a register port on its own clock. This document gives
what is seen at the ports and registers, in enough detail to verify from.

Ports
-----

=================  =====  ======  =========================================================
port               dir    width   function
=================  =====  ======  =========================================================
``core_clk``       in     1       compute clock, 1.0 GHz
``core_rst_n``     in     1       compute reset, active low, asynchronous assertion
``cfg_clk``        in     1       register port clock, 100 MHz, asynchronous to core_clk
``cfg_rst_n``      in     1       register port reset, active low, asynchronous assertion
``in_data``        in     64      ingress beat
``in_first``       in     1       first beat of a frame (the header)
``in_last``        in     1       last beat of a frame
``in_valid``       in     1       beat offered
``in_ready``       out    1       beat accepted when ``in_valid`` and ``in_ready`` are 1
``out_data``       out    64      egress beat
``out_first``      out    1       first beat of a frame (the header)
``out_last``       out    1       last beat of a frame
``out_valid``      out    1       beat offered
``out_ready``      in     1       beat taken when ``out_valid`` and ``out_ready`` are 1
``reg_req``        in     1       register request
``reg_write``      in     1       1 for a write
``reg_addr``       in     4       word address
``reg_wdata``      in     32      write data
``reg_rdata``      out    32      read data, valid while ``reg_ack`` is 1
``reg_ack``        out    1       register acknowledge
``scan_en``        in     1       scan shift enable
``test_mode``      in     1       resets bypass their synchronizers
``scan_in``        in     17      scan chain inputs (16 on core_clk, bit 16 on cfg_clk)
``scan_out``       out    17      scan chain outputs
=================  =====  ======  =========================================================

The link ports are sampled and driven on the rising edge of ``core_clk``, the
register port on the rising edge of ``cfg_clk``. In functional operation
``scan_en`` and ``test_mode`` are 0.

Links
-----

A transfer happens at a rising edge of ``core_clk`` where valid and ready
are both 1. An offered egress beat stays unchanged until it is taken. The
ingress may take several cycles to raise ``in_ready``, and the sender may
drop ``in_valid`` between beats, and may withdraw or change a beat that waits for
``in_ready``.

Ingress frame
~~~~~~~~~~~~~

An ingress frame has 81 beats. ``in_first`` is 1 on beat 0 only and
``in_last`` on beat 80 only.

=========  ==============================================================
beats      content
=========  ==============================================================
0          header
1 .. 32    ``G^T``: word ``i`` (column ``i`` of ``G``) in beats ``4i+1`` to ``4i+4``
33 .. 80   ``y_0`` to ``y_11``: vector ``j`` in beats ``4j+33`` to ``4j+36``
=========  ==============================================================

Beat ``b`` of a word carries its elements ``2b`` and ``2b+1``, each as
``{imaginary, real}`` with the real part in the low 16 bits.

Ingress header:

=========  ==================================================
bits       field
=========  ==================================================
63:56      code, ``8'hC3``
55:16      reserved, 0
15:8       tag, returned in the egress header
7:0        Gram exponent ``e``, signed, -127 to 127
=========  ==================================================

A header is bad if the code differs, a reserved bit is 1, ``e`` is -128, or
``in_last`` is 1.

Egress frame
~~~~~~~~~~~~

An egress frame has 49 beats: the header, then ``s_0`` to ``s_11`` in beats
``4j+1`` to ``4j+4``, elements as above. ``out_first`` is 1 on the header
and ``out_last`` on beat 48.

=========  ==================================================
bits       field
=========  ==================================================
63:56      code, ``8'h3C``
55:16      0
15:8       tag of the ingress frame
7:0        output exponent ``-e``
=========  ==================================================

Egress frames leave in the order in which their ingress frames were
accepted.

Framing errors and resynchronisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress is *waiting* for a header, *inside* a frame, or *discarding*
the rest of a bad frame.

* While waiting, a beat with ``in_first`` at 1 starts a frame. A beat with
  ``in_first`` at 0 is discarded and sets ``beat_drop``.
* Inside a frame, ``in_last`` before beat 80 (a short frame), beat 80
  without ``in_last`` (a long frame) or a bad header makes the frame bad.
  A beat with ``in_first`` at 1 inside a frame ends the current frame as
  short and starts a new frame with that beat.
* A bad frame is discarded and sets ``frame_error``. The ingress then
  discards beats until the next beat with ``in_first`` at 1, which it takes
  as a header. Beats discarded in this way do not set ``beat_drop``. A long
  frame's beat 80 is discarded with the rest.
* After a reset of ``core_rst_n``, and after the last beat of a good frame,
  the ingress is waiting.

A good frame is never lost to the resynchronisation: a header that follows
a bad or interrupted frame starts a frame at once.

Back-pressure
~~~~~~~~~~~~~

``in_ready`` is 0 while

* ``core_rst_n`` is asserted or its synchronizer has not released,
* no run is active, or the run has accepted all its frames,
* the ingress waits for a header and the buffer that the next frame would
  fill is still in use,
* the ingress waits for a header, the next frame would fill slot B, and
  a pair may start within two edges,
* the Gram part of a frame is complete and the seed is still working on
  the previous frame,
* a Gram or matched-filter word waits for a free edge on its SRAM and the
  next word is complete.

Discarded beats are taken at full rate while a run is active and the buffer
that the next frame would fill is free, outside those two edges before a
start.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``:

1. the master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``,
2. the node performs the access and raises ``reg_ack``, with ``reg_rdata``
   valid for a read,
3. the master lowers ``reg_req``,
4. the node lowers ``reg_ack``. A new request may follow.

The master holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` from step 1 to
step 3. An access crosses to core_clk and back: the node raises ``reg_ack``
within 8 cfg_clk cycles of the first cfg_clk edge that samples ``reg_req``
at 1, and lowers it at the first edge that samples ``reg_req`` at 0.
``reg_ack`` rises only at an edge that samples ``reg_req`` at 1, and only
for the access that this request asked for. With core_clk at ten times
cfg_clk, it rises at the latest at the fourth edge that samples ``reg_req``
at 1 after a completed access, and at the eighth for a request that waits
while the crossing completes the access of a request lowered before its
``reg_ack`` (Resets). ``cfg_clk`` may stop while ``reg_req`` and
``reg_ack`` are 0 and both reset inputs are high.

Registers
~~~~~~~~~

All registers are in the core_clk domain.

=======  ============  ======  ====================================================================
addr     name          access  content
=======  ============  ======  ====================================================================
0x0      CTRL          W       bit 0 START, bit 1 CLEAR; reads 0
0x1      RB_COUNT      R/W     bits 15:0, RBs in the next run
0x2      RB_DONE       R       bits 15:0, egress frames sent in the current or last run, each counted when its last beat is taken
0x3      SAT_COUNT     R       saturated result parts since START, sticks at ``0xFFFFFFFF``
0x4      STATUS        R/W1C   see below
0x5      ID            R       ``0x5A0D_RRNN``, ``RR`` = revision (0x04 from 3.0), ``NN`` = NUM_TILES
0x6      ERR_COUNT     R       bits 15:0, frame discard events since START, sticks at ``0xFFFF`` (release 1.1 on)
other    -             -       reads 0, writes ignored
=======  ============  ======  ====================================================================

Bits that the table does not name read 0, and writes to them are ignored.

STATUS bits (W1C: writing 1 clears a sticky bit):

=====  =================  ==========================================================
bit    name               meaning
=====  =================  ==========================================================
0      ``busy``           a run is active (read only)
1      ``done``           the last run has sent all its frames (read only)
2      ``frame_error``    sticky: a frame was discarded (short, long, bad header)
3      ``beat_drop``      sticky: a beat was discarded while waiting for a header
4      ``start_ignored``  sticky: START was written while busy
5      ``seed_sat``       sticky: a seed reciprocal saturated
6      ``err_lost``       sticky: a frame discard event found ERR_COUNT at ``0xFFFF``
                          and went uncounted (release 2.0.1 on; reads 0 before)
=====  =================  ==========================================================

Writing START with ``busy`` at 0 latches RB_COUNT for the run, clears RB_DONE,
SAT_COUNT and ERR_COUNT, sets ``busy`` and clears ``done``. The run accepts exactly
that many good frames and ends when as many egress frames have been sent:
``busy`` then falls and ``done`` rises. A run with RB_COUNT 0 ends at once.
CLEAR clears the sticky bits (four before release 2.0.1, five from it). START
and CLEAR in one write act as CLEAR, then START.

The revision field of ID (bits 15:8) is 0x00 in releases 1.0 and 1.0.1,
0x01 in release 1.1, the first with ERR_COUNT, 0x02 in release 2.0, so that
ID reads 0x5A0D_0210 with 16 tiles and 0x5A0D_020C with 12, and 0x03 from
release 2.0.1 (0x5A0D_0310 and 0x5A0D_030C), the first with ``err_lost``.
Release 3.0, the third base, reads 0x04 (0x5A0D_0410 and 0x5A0D_040C) with
the function of release 2.0.1. In the releases before 1.1 address 0x6 reads
0 like any unused address.

Each revision bit is driven by a tie cell, one of a pair of a high and a low
tie, and the other cell of the pair is left unconnected. A metal-only change
can therefore set any revision by moving one connection for each bit that
changes.

ERR_COUNT counts the events that set ``frame_error``: a short frame, a long
frame or a bad header, as defined under framing errors. Each event adds one
at the core_clk edge after the ``frame_error`` pulse of the ingress. The count
stops at ``0xFFFF`` and holds there until the next START that begins a run.
CLEAR and writes to STATUS leave it unchanged, and a write to ERR_COUNT is
ignored. Bits 31:16 read 0. A reset of ``core_rst_n`` clears it.

``err_lost`` (STATUS bit 6, from release 2.0.1) tells firmware that ERR_COUNT
has stopped counting: it is set at the core_clk edge where a frame discard
event (one that ERR_COUNT counts while below ``0xFFFF``) finds ERR_COUNT at
``0xFFFF``, so that the event goes uncounted. Reaching ``0xFFFF`` does not set
it: the event that makes the count ``0xFFFF`` is counted. Like the other sticky
bits, CLEAR and a write to STATUS with bit 6 at 1 clear it, START leaves it
unchanged, and a reset of ``core_rst_n`` clears it. In release 2.0 and before
bit 6 reads 0.

Requests that meet
~~~~~~~~~~~~~~~~~~

* START while busy is ignored and sets ``start_ignored``; the run goes on.
* A write of RB_COUNT during a run changes the register at once, as a read
  shows, but not the running count; the next START latches it.
* A read of SAT_COUNT or RB_DONE during a run returns the value at one edge
  of core_clk during the access; the two are not read together.
* A write of 1 to a STATUS bit at the edge where the same bit is set again
  leaves it set. For ``err_lost`` the same holds for CLEAR: an uncounted
  event at the edge of CLEAR or of a write of 1 to bit 6 leaves it set.
* START, whether it begins a run or is ignored, leaves ``err_lost`` as it
  is; an uncounted event at the edge of START still sets it.
* A read of STATUS returns ``err_lost`` as it was before the core_clk edge at
  which the read is performed; a set at that edge shows in the next read.
* Two discarded frames are two events, and add two, however close together
  they come. A frame that a bad header cuts short and the bad header itself
  are discarded by one beat, which is one event, so they add one (and set
  ``frame_error`` once).
* A START that begins a run and a discard event at the same edge give
  ERR_COUNT 0: START wins and the discard is not counted. Frames are only
  discarded while a run is active, when START is ignored, so this cannot be
  reached from the ports. A START that is ignored does not clear the count.
* A read of ERR_COUNT returns the count at the core_clk edge at which the
  read is performed. An increment at that edge is not included and shows in
  the next read. Seen from the port, the value lies between the counts before
  and after the access.
* Ingress writes, seed writes, egress reads and the compute schedule share
  the SRAMs by the fixed rule in the specification's SRAM port use; their
  order never changes a result.

Resets
------

Each reset input is taken in its own domain by a synchronizer of three
stages. The first two are cleared by the input and release it after two
edges. The third is a plain register, so the registers of the domain see a
reset that begins and ends at a clock edge: it reaches them at the second
edge after the input falls, and they leave it at the third edge after the
input rises.

No port accepts or offers a transfer while the logic behind it is in reset.
``in_ready`` and ``out_valid`` are gated by ``core_rst_n`` itself, and
``reg_ack`` by both reset inputs, so each falls in the same instant as the
reset input, through gates only. At the first edge of a reset the core can
still act on a beat that the port no longer offered or accepted. The second
edge clears that work with the rest.

``core_rst_n`` alone
  clears the whole compute domain: the run (``busy`` 0, ``done`` 0), all
  registers, the buffers and any partial ingress or egress frame. SRAM
  contents are kept but are treated as empty. A partly sent egress frame is
  cut off, so the receiver sees a frame without ``out_last`` and must wait
  for ``out_first``.

``cfg_rst_n`` alone
  clears the register port and both halves of the register crossing. The
  compute domain goes on with its run.

both together
  clear everything. A port is usable from the first edge after its own
  synchronizer and the crossing synchronizer have released.

A register request that is up at the release of either reset is performed
once both domains are out of reset, and is then acknowledged, at the latest
at the seventh cfg_clk edge after the reset input rises. This holds
whether the reset came before the access was performed, after it or after its
``reg_ack``, so a write can take effect twice. After a core reset a repeated
START is issued to a core whose run the reset had ended.

A master can lower ``reg_req`` before ``reg_ack``, for instance after a reset
has taken the ``reg_ack`` of its request. That request then gets no
``reg_ack``, and its access may or may not have been performed. The crossing
completes that access before it takes the next request, which is
acknowledged for its own access within the time that the Register port
section gives. A ``reg_ack`` that rose at the last edge to sample ``reg_req`` at 1
is still seen at the next edge, and answers the lowered request.

Minimum reset lengths, with both clocks running and ``test_mode`` at 0:

.. list-table::
   :header-rows: 1

   * - input
     - low for at least
     - set by
   * - ``core_rst_n``
     - 16 core_clk cycles and 3 cfg_clk cycles
     - the crossing's cfg_clk half, which is cleared at the second cfg_clk
       edge, and the tile reset, which is two stages behind the core
       synchronizer
   * - ``cfg_rst_n``
     - 4 cfg_clk cycles
     - the cfg_clk synchronizer and the crossing, cleared at the second
       edge in each domain

The minimum keeps ``in_ready``, ``out_valid`` and ``reg_ack`` low until the
logic behind them has been cleared. With ``test_mode`` at 1 the
synchronizers are bypassed and a pulse of one edge of each clock is enough
(specification, Clocking and reset).

First access after a reset: the ingress takes a header in the first cycle
in which ``in_ready`` is 1, and a register request raised in the first
cfg_clk cycle after release is acknowledged normally.
