Zaratite-DET detector node specification
=========================================

The detector node inverts one 8x8 complex Gram matrix per resource block (RB)
with three Newton-Schulz iterations and applies the inverse to twelve
matched-filter vectors. It is built from one hardened tile, ``det_tile``,
placed 16 times, and a top level, ``det_node``, that holds the five SRAMs,
the operand broadcast, the result collector and the control. All logic runs
on ``core_clk`` at 1.0 GHz except the register port, which runs on
``cfg_clk`` at 100 MHz. The ports, frames and registers are specified in the
interface specification, which this document relies on.

Arithmetic
----------

Per RB the node computes

* ``X0 = D^-1``, where ``D`` is the diagonal of ``G``,
* ``P(k) = G Xk``, ``Q(k) = 2I - P(k)`` and ``X(k+1) = Xk Q(k)`` for
  ``k = 0, 1, 2``,
* ``s_j = X3 y_j`` for the twelve vectors ``j = 0 .. 11``.

Every element is complex, with real and imaginary parts of 16 bits in two's
complement. The binary points are fixed:

=============================  ==========  ===========================
quantity                       format      value of integer ``n``
=============================  ==========  ===========================
``G``, ``P(k)``, ``Q(k)``      Q1.14       ``n / 2^14``
``y_j``, ``s_j``               Q1.14       ``n / 2^14``
``X0`` to ``X3``               Q2.13       ``n / 2^13``
=============================  ==========  ===========================

A complex product ``(a + jb)(c + jd)`` gives ``ac - bd`` and ``ad + bc``
exactly (33 bits). Eight such products are summed exactly in a 40-bit
accumulator for each part, so the order of summation never changes a
result. Each sum ``v`` is then shifted right by ``s`` bits, rounded to
nearest with ties away from zero, and saturated:

* ``v >= 0``: ``r = (v + 2^(s-1)) >> s``
* ``v < 0``: ``r = -((-v + 2^(s-1)) >> s)``, which equals
  ``(v + 2^(s-1) - 1) >>> s``
* ``r`` is clamped to ``[-32768, 32767]``; a clamped part is *saturated*.

The shift follows from the operand formats:

=====================  =================  ================  =======
product type           held operand       streamed operand  shift
=====================  =================  ================  =======
P pass, ``G Xk``       ``Xk^T`` (Q2.13)   ``G^T`` (Q1.14)   13
X pass, ``Xk Q(k)``    ``Q^T`` (Q1.14)    ``Xk^T`` (Q2.13)  14
apply, ``X3 y_j``      ``y_j`` (Q1.14)    ``X3^T`` (Q2.13)  13
=====================  =================  ================  =======

2I - P
~~~~~~

``Q = 2I - P`` is formed from the rounded ``P`` elements. On the diagonal the
real part is ``32768 - p`` (2.0 in Q1.14 is 32768) and every other part is
``-p``. The result is saturated to 16 bits, so ``p = -32768`` off the
diagonal gives 32767, and any diagonal ``p <= 0`` gives 32767. A part counts
once as saturated if either its rounding or its ``2I - P`` step saturated.

Seed
~~~~

``X0`` is diagonal with imaginary parts zero. For each diagonal element ``g``
(the real part of ``G[i][i]``; its imaginary part is ignored) the seed is
``x = round(2^27 / g)`` in Q2.13, computed as follows:

* ``q = floor(2^28 / |g|)`` and ``m = (q + 1) >> 1`` (magnitude rounded to
  nearest, ties away from zero),
* ``x = m`` for ``g > 0`` and ``x = -m`` for ``g < 0``, clamped to
  ``[-32768, 32767]``,
* ``g = 0`` gives ``x = 32767``.

A seed that is clamped, or whose ``g`` is zero, sets the sticky status bit
``seed_sat``. The seed starts once the Gram part of a frame has arrived
(beat 32 taken without ``in_first`` or ``in_last``, so a frame cut at beat
32 or before never starts it). For a frame that is discarded after that
point, ``seed_sat`` may or may not be set. Seed saturation is not added to
the saturation count. All
eight reciprocals of an RB take at most 80 core_clk cycles from the cycle
after the Gram part of its frame has arrived (radix-4 division, at most ten
cycles each).

Exponents
~~~~~~~~~

The header of an ingress frame carries the Gram exponent ``e`` (signed
8-bit, -127 to 127): the true Gram is ``2^e G``. ``X3`` then stands for
``2^-e G^-1`` and every ``s_j`` carries the exponent ``-e``, which the egress
header returns. The matched-filter scale is passed through unchanged.

Saturation count
~~~~~~~~~~~~~~~~

The saturation count adds the saturated parts of every result row written by
a pass of a valid slot (P, X and apply passes). Idle passes and absent row
groups count nothing. It is cleared by START and sticks at ``2^32 - 1``.

Data layout
-----------

Every matrix is held by columns: word ``i`` of a matrix region holds column
``i``, which is row ``i`` of its transpose. A 256-bit word holds eight
elements, element ``k`` in bits ``[32k+31:32k]`` with the real part in the
low half. A 64-bit link beat holds two elements, and beat ``b`` of a word
carries its bits ``[64b+63:64b]``.

The array computes ``OUT = H S`` for held rows ``H`` and eight streamed rows
``S``. Each step of the algorithm is one such product:

=====================  =====================  ======================  ==========================
product                held rows ``H``        streamed rows ``S``     result rows, written to
=====================  =====================  ======================  ==========================
``P(k) = G Xk``        ``Xk^T``, iterate      ``G^T``, Gram SRAM      ``Q(k)^T``, product SRAM
``X(k+1) = Xk Q(k)``   ``Q(k)^T``, product    ``Xk^T``, row store     ``X(k+1)^T``, iterate SRAM
``s_j = X3 y_j``       ``y_j``, matched       ``X3^T``, row store     ``s_j``, output SRAM
=====================  =====================  ======================  ==========================

The Gram beats on the ingress link are the columns of ``G``, so ``G^T`` is
written as it arrives.

Tile mapping
~~~~~~~~~~~~

``NUM_TILES`` is 16 (built) or 12 (supported). The tiles form 4 column
groups ``c`` and ``R = NUM_TILES / 4`` row groups ``g``. Tile ``t`` has
``c = t / R`` and ``g = t mod R``, and is instance ``u_tile_NN`` with
``NN = t``. Lane ``l`` of tile ``(c, g)`` accumulates
``OUT[g][2c + l] = sum over k of H[g][k] S[k][2c + l]``. The tile sees the
64-bit slice ``[64c+63:64c]`` of each streamed row and the full held row of
its row group.

A pass streams the eight rows ``S[0..7]`` and produces ``R`` result rows, one
per row group. A product therefore takes ``ceil(8 / R)`` passes (2 at 16
tiles, 3 at 12) and the twelve vectors take ``ceil(12 / R)`` apply passes (3
or 4). Pass ``h`` of a product holds rows ``hR .. hR + R - 1``; a row group
whose row would be 8 or more (12 for apply) is absent in that pass and
writes nothing.

Schedule
--------

Windows
~~~~~~~

Time is divided into windows of 8 core_clk cycles that run from reset
without a gap. Let ``T_w`` be the clock edge at which an SRAM captures the
address of beat 0 of window ``w``; edge ``T_w + r`` is relative edge ``r``
of the window. One pass runs in each window. Within window ``w``:

==============  ==================================================================
relative edge   access
==============  ==================================================================
0 .. 7          stream read of beat ``k = r`` of pass ``w`` (Gram SRAM or row store)
0, 5, 6, 7      held-row read for row groups 0, 1, 2, 3 of pass ``w + 1``
1 .. R          result write of row group ``g = r - 1`` of pass ``w - 2``
==============  ==================================================================

At 12 tiles the held reads use relative edges 0, 5 and 6 only. The held-row
reads and the result writes never share an edge, so one SRAM can serve both
in the same window.

Pair sequence
~~~~~~~~~~~~~

Two RBs are in flight, in slots A and B, and form a *pair*. With ``N =
ceil(8 / R)`` and ``M = ceil(12 / R)`` a pair takes ``12 N + 2 M`` windows
in this order (each entry runs its ``N`` or ``M`` passes back to back):

``A.P0 B.P0 A.X1 B.X1 A.P1 B.P1 A.X2 B.X2 A.P2 B.P2 A.X3 B.X3 A.apply B.apply``

At 16 tiles that is 30 windows, or 240 cycles for two RBs (120 per RB); at 12
tiles 44 windows, or 176 cycles per RB. A pair starts only at a window
boundary. Between pairs the sequencer runs idle windows.

A slot with no RB runs idle passes: they read no SRAM and no store, stream
zeros, write nothing and count no saturation.

Buffers and addresses
~~~~~~~~~~~~~~~~~~~~~

The regions of the SRAMs are indexed by a buffer number ``b = 2p + s``,
where ``p`` is the pair's parity (pairs alternate 0, 1, 0, ...) and ``s`` is
the slot (A = 0, B = 1). Row ``r`` of a product pass is ``hR + g``.

==============  ============================  ==================================
SRAM            word address                  contents
==============  ============================  ==================================
Gram            ``8b + row``                  ``G^T`` of buffer ``b``
iterate         ``8b + row``                  ``Xk^T`` of buffer ``b``, k = 0..3
product         ``8s + row``                  ``Q(k)^T`` of slot ``s``
matched filter  ``16b + j``                   ``y_j`` of buffer ``b``
output          ``16b + j``                   ``s_j`` of buffer ``b``
==============  ============================  ==================================

``X(k+1)`` overwrites ``Xk`` in the iterate SRAM, since the P product that
reads ``Xk`` has ended two products earlier.

Row stores
~~~~~~~~~~

Each slot has an 8-row store of 256-bit rows in the broadcast root. It is
written in two ways:

* during a P product's held-row reads, the row read from the iterate SRAM is
  also captured into store row ``hR + g`` (edge after the read, with the
  root register),
* during the X3 product, the collector root writes each result row into the
  store at the same edge as into the iterate SRAM.

X passes and apply passes stream store rows ``0 .. 7``. The store is read
like an SRAM: its read address is registered at the read edge, and the
root register captures the row one edge later. A write to that row at the
capture edge does not change what the root captures. At 12 tiles the X3
product's first results are written into the store while its last pass
still streams ``X2^T``: row ``r`` is written at relative edge ``r + 1``, the
capture edge of its read at edge ``r``, so every row is read before it is
overwritten.

SRAM port use
~~~~~~~~~~~~~

The compute schedule above has priority on every SRAM. The other users take
the edges that it leaves free on their SRAM:

==============  ============================================
SRAM            other user
==============  ============================================
Gram            ingress writes of ``G^T`` words
iterate         seed writes of ``X0^T`` words
product         none
matched filter  ingress writes of ``y_j`` words
output          egress reads
==============  ============================================

No SRAM is accessed twice at one edge. The reference model builds the cycle
table of a full pair at both sizes and fails on two accesses to one SRAM at
one edge, and on a store row that is overwritten before its last read.

Buffer life
~~~~~~~~~~~

The ingress fills the four buffers in turn (0, 1, 2, 3, 0, ...), each once
its input regions are free, and passes over slot B of a pair that starts
with B idle. The held rows of a pair's first pass are read in the
window before it, so the decision to start is taken at edge 0 of that
window. A pair of parity ``p`` starts in window ``w + 1`` when, at ``T_w``,

* buffer ``2p`` holds a complete frame whose seed is written, and
* buffer ``2p + 1`` holds a complete seeded frame, or it holds no frame,
  because none has begun or the one begun was discarded (the pair then runs
  with B idle), and
* the egress has read out both output regions of parity ``p`` from the
  pair before.

Once a pair starts, the ingress fills the other parity. The input regions
(Gram, matched filter, iterate) of a buffer are free again when its pair's
last window has ended. The output region of a buffer is ready for the
egress once the last apply pass of that slot has been written, and free
once the egress has read its twelve words. RBs leave in the order in which
their frames arrived.

Latency
-------

The pass latency runs from the edge at which the operand memory delivers the
last streamed row of a pass (the read edge of beat 7, ``T_w + 7``) to the
edge at which the SRAM captures the last of the pass's result rows. For X
and apply passes the operand memory is the row store, which is read in the
same pipeline slot as an SRAM. Counted in core_clk edges after the read
edge ``E`` of a beat:

======  ==========================================================
edge    stage
======  ==========================================================
E+1     broadcast root register, south end of the spine
E+2     quadrant station
E+3     tile input register (stream slice, held-row load)
E+4     multiplier stage: partial products
E+5     multiplier stage: 33-bit complex sum
E+6     40-bit accumulate
E+7     round and saturate into the tile's result register
E+8     quadrant collector station, row group 0 (row group g at E+8+g)
E+9     collector root: 2I - P, saturation count (row group g at E+9+g)
E+10    SRAM captures row group 0 (row group g at E+10+g)
======  ==========================================================

For beat 7 of pass ``w`` (``E = T_w + 7``) the last row group is written at
``E + 9 + n``, where ``n`` is the number of row groups present in the pass.
At 16 tiles every pass has four, so the latency is 13 edges. At 12 tiles it
is 12, and 11 for the last pass of a product, which holds only rows 6 and 7.
The bound is 14. Every result row is written exactly ``10 + g`` edges after
the read of beat 7, on relative edge ``1 + g`` of window ``w + 2``.

The held row of pass ``w + 1`` for row group 0 is read at ``T_w`` and
reaches the tile's held buffer at ``T_w + 3``, the same edge at which the
multiplier takes the last element of pass ``w - 1`` from that buffer, so
the tile keeps two held buffers and each pass names the one it uses.

Observability
-------------

The testbench sees the SRAM accesses through its model of the macro, which
records every access (edge, SRAM, address, write data) for the bench. The
stream reads of X and apply passes are store reads and are not visible. The
bench finds each pass's window from its held-row reads, which happen at the
fixed relative edges 0, 5, 6 and 7 of the window before, and measures the
latency of every pass from ``T_w + 7`` of that window.

Floorplan
---------

The tile is a rectangle about twice as wide as tall, with every pin on the
short edge that faces the spine, on M2 and M4, in groups from south to
north: held row, stream and control, result, scan. It routes on M1 to M5.
The top is about twice as tall as wide: two columns of eight tiles flank a
vertical spine, the west column mirrored (MY) so that every tile's pins face
the spine. Quadrant ``c`` (the south and north halves of each column) holds
column group ``c``. The south end holds the five SRAMs, the roots and the
control. The ingress link is on the west edge near the south end, the
egress on the east edge, and the register port on the south edge. The
outlines are derived in the floorplan notes.

Size
----

The requirements estimate the node at about 434,000 cells, 26,000 in each
tile and 18,000 at the top. At full function the tile synthesizes to a
third of that estimate, so we plan each level at twice its own synthesis,
the bar that the sign-off limits carry:

==========================  ===========  ===========  ==================
level                       estimated    planned      synthesis
==========================  ===========  ===========  ==================
``det_tile``                26,000       17,000       8,449
``det_node`` (own cells)    18,000       36,000       20,480
node with 16 tiles          434,000      308,000      155,664
==========================  ===========  ===========  ==================

Sixteen tiles is the top of the sizing range, so the node stays about half
the estimate. The top's planned size is twice the estimate because its
synthesis already exceeded it. Placed and routed, the tile has 10,168
cells and the top 33,233 of its own, 195,921 in all (closure run, 94f8a0d).

Clocking and reset
------------------

=============  =========  ===============================================
clock          period     use
=============  =========  ===============================================
``core_clk``   1.0 ns     everything but the register port
``cfg_clk``    10 ns      register port; asynchronous to ``core_clk``
=============  =========  ===============================================

In the shift mode both clocks run at 10 ns with ``scan_en`` at 1.

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous. Each is
taken in its own domain by a synchronizer of two flops with an asynchronous
clear, followed by a plain register. Every functional register resets
synchronously from that register, so its reset starts and ends at a clock
edge. The ports that must fall at once with a reset (``in_ready``,
``out_valid``, ``reg_ack``) are gated by the reset inputs themselves. The
tile receives ``core_rst_n`` through two pipeline registers in the broadcast
path. The synchronizers' first two flops are the only non-scan flops:

=================================  ========  ===========================================
synchronizer                       clock     input
=================================  ========  ===========================================
core reset synchronizer            core_clk  ``core_rst_n``
cfg reset synchronizer             cfg_clk   ``cfg_rst_n``
crossing reset, core side          core_clk  ``core_rst_n`` and ``cfg_rst_n``
crossing reset, cfg side           cfg_clk   ``core_rst_n`` and ``cfg_rst_n``
request synchronizer               core_clk  register request level from cfg_clk
acknowledge synchronizer           cfg_clk   register acknowledge level from core_clk
=================================  ========  ===========================================

Resets with test_mode at 1
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1 every reset synchronizer passes its reset input
straight through, so that scan controls the resets. Every register then
takes the reset input itself as its synchronous reset. It is reset at each
edge of its clock at which the input is low, and runs from the first edge
after the input rises. The request and acknowledge synchronizers of the
register crossing are cleared by the input at once. The tiles take the core
reset through the two station registers, so they are reset at as many
core_clk edges as the rest of the compute domain, two edges later, and
leave reset at the third core_clk edge after ``core_rst_n`` rises. A pulse
that spans a single core_clk edge gives the tiles a reset of a single edge.

Each reset clears what it clears with ``test_mode`` at 0, and the same
ports fall with it in the same instant through gates only (interface
specification, Resets): ``in_ready`` and ``out_valid`` with ``core_rst_n``,
and ``reg_ack`` with either input. The length of a pulse is counted in the
rising edges of each clock that it spans:

=================  ==========================  ==================================================
input              low across at least         cleared
=================  ==========================  ==================================================
``core_rst_n``     1 core_clk and 1 cfg_clk    the compute domain and the crossing's core half at
                   edge                        each core_clk edge, the crossing's cfg half at
                                               each cfg_clk edge, the tiles two core_clk edges
                                               later
``cfg_rst_n``      1 cfg_clk and 1 core_clk    the register port and the crossing's cfg half at
                   edge                        each cfg_clk edge, the crossing's core half at
                                               each core_clk edge
both together      each its own minimum        everything
=================  ==========================  ==================================================

One edge is enough for every register of a domain. In the tiles it is
enough because the stations clear the tiles' stream valid at the core's
reset edge, two edges before the tiles' own. The edge of the other clock is
needed by the register crossing, whose halves are reset on their own
clocks. A core reset that spans no cfg_clk edge leaves the cfg half holding
its request or its acknowledge, so that ``reg_ack`` can return at the
release without an access. A cfg reset that spans no core_clk edge leaves
the core half's acknowledge or access pulse standing.

After the release ``in_ready`` and ``out_valid`` are 0 at the first two
core_clk edges, while the tiles are still in reset, and ``reg_ack`` is 0 at
the first cfg_clk edge. A core reset ends the run, so ``in_ready`` stays 0
until START has been written. A register request and an ingress header
raised in the instant of the release are taken as after any other reset.

The reset inputs act as synchronous inputs here, so each must rise and fall
away from the edges of the clocks that it clears. The functional mode does
not time these paths.

``test_mode`` is a static input, 0 in functional operation. It may change
only while both reset inputs are high and every synchronizer has seen three
edges of its clock since its input last rose. Every synchronizer's output
is then 1 at either value, so the change resets nothing. With ``scan_en``
at 0 the node runs normally with ``test_mode`` at 1, apart from the resets.

Test
----

Every register but the synchronizers is a scan flop. Each tile has four
chains on core_clk. The top has 16 chains on core_clk, chain ``i`` passing
through the four chains of tile ``i``, and one chain on cfg_clk. Every clock
gate takes ``scan_en`` as its test enable.
