Floorplan notes
===============

The tile ``det_tile`` is a rectangle twice as wide as tall. Every pin sits on
its west edge, which faces the spine: the east column of the top places the
tile as it is, and the west column places it mirrored (MY). The tile routes
on M1 to M5 and leaves M6 and M7 to the top.

RTL freeze
----------

The RTL is frozen at commit b5eff6b, with both outlines fixed from here on
and never grown:

=========  ====================  =====================================================
level      die (um)              derived from
=========  ====================  =====================================================
det_tile   70.20 x 35.10         62% utilization of the placed cell area of the first
                                 synthesis (see Tile outline)
det_node   219.24 x 438.48       the tiles, channels, spine and SRAM stacks (see the
                                 top-level floorplan notes)
=========  ====================  =====================================================

A later RTL change needs its reason from a sign-off report, a review case or
a failing test.

Tile outline
------------

We size the core for 62% utilization from the placed cell area of the first
synthesis of the tile RTL at the slow corner.

=====================================================  ============
step                                                   area (um2)
=====================================================  ============
synthesis: 8,182 cells, 1,428 of them flops            1,219.7
scan flops: 1,428 x (0.3645 - 0.2916) for SDFH         +104.1
port buffers, placement buffers and inverters          +51.4
taps and endcaps (368)                                 +10.7
placed cell area                                       1,385.9
core for 62%: 1,385.9 / 0.62                           2,235.3
=====================================================  ============

With a core margin of ``m`` = 1.08 um (four rows) on every side, a 2:1 die
needs a core width of ``2h + 2m`` for a core height ``h``. Solving
``h (2h + 2.16) = 2,235.3`` gives ``h`` = 32.9 um, which we round to rows
and sites:

* core: 122 rows of 0.27 um by 1,260 sites of 0.054 um, 68.04 x 32.94 um
  (2,241.2 um2),
* die: 70.20 x 35.10 um, exactly 2:1,
* utilization after global placement: 61.8% for that netlist, and 63.8%
  once the stream and select registers were cloned further to meet the
  fanout target (1,590 flops, 9,329 placed cells).

The outline is smaller than the 96 x 48 um first planned, because the tile
synthesizes to about a third of the cells that were estimated before RTL.
The top shrinks with it. A column of eight tiles is about 350 um tall with
channels of 10 um.

The margin keeps the M2 and M4 pin stubs clear of the rows and gives the
router room to turn the 407 signal nets into the core.

Pins
----

The 407 signal pins are spread evenly along the west edge, south to north,
with four free slots between groups. Every fourth slot is on M2 and the
others on M4, because the platform gives M2 one pin track per 0.27 um row
against about six on M4. The slot pitch is 0.081 um, so pins on one layer
are at least 0.16 um apart.

=================  ==========================================================  =====  ==============
group              ports                                                       pins   y (um)
=================  ==========================================================  =====  ==============
held row           ``bc_held[255:0]``                                          256    0.5 to 21.5
clock              ``core_clk``, on M4 with two free slots on each side         1      17.5
stream, control    ``bc_stream[63:0]``, ``bc_stream_valid``, ``bc_stream_k``,  73     21.9 to 27.7
                   ``bc_stream_buf``, ``bc_shift``, ``bc_held_load``,
                   ``bc_held_buf``, ``core_rst_n``
result             ``res_data[63:0]``, ``res_sat[3:0]``                         68     28.1 to 33.5
scan               ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``             9      33.8 to 34.6
=================  ==========================================================  =====  ==============

Power grid
----------

* M1 and M2 rails, 0.018 um wide, follow every row.
* M5 straps, 0.12 um wide, run north to south in VDD and VSS pairs every
  5.4 um. They are the tile's supply pins, and the top lands its M6 straps
  on them.
* Nothing of the grid is above M5, and there is no ring, so the west edge
  stays free for signal pins on M2 and M4.

The straps take about 7% of the M5 tracks. The tile's share of the static
drop is 0.5% of the supply, which the sign-off run measures with the supply
fed only where the top's M6 straps land on the M5 straps, three points on
each strap (Top-level floorplan, Tile landing points).

Port budgets
------------

Port delays count from the mean clock arrival at the tile's registers. The
top balances its stations against the tile's registers, not against the
tile's clock pin, so these budgets hold after both clock trees are built.

Every ``bc_*`` bit and the pipelined ``core_rst_n`` are launched by a quadrant
station in the spine, which drives at most four tiles. At the slow corner
the top's part of that path is about 135 ps:

* clock to output of the station register, 60 ps,
* one buffer for up to four tiles, 25 ps,
* spine wire to the farthest of the four tiles, about 100 um on M4 and M5
  (0.02 kohm/um, 0.18 fF/um), 20 ps,
* input slew and skew between station and tile registers, 30 ps.

The results go the other way. The collector station of the quadrant selects
one row group of four and captures ``res_data`` and ``res_sat``. The top's part
is about 90 ps: 20 ps of wire, 40 ps for the 4:1 select and 30 ps of setup.

We give the top 400 ps on both sides, about three times its estimate,
because station clones from fanout repair and hold buffers for the fast
corner add delay on these paths at the slow corner. The tile keeps 570 ps
after the 30 ps of uncertainty, for a port buffer, at most 70 um of wire
and a register, which take about 100 ps.

==========================  =====  =========  =========  ========================================
ports                       dir    max (ps)   min (ps)   outside the tile
==========================  =====  =========  =========  ========================================
``bc_*``, ``core_rst_n``    in     400        15         quadrant station, up to four tiles
``res_*``                   out    400        0          quadrant collector station
``scan_en``                 in     500        0          top's buffer tree over the whole spine
``scan_in[3:0]``            in     300        0          previous chain segment of the same tile
``scan_out[3:0]``           out    300        0          next chain segment of the same tile
==========================  =====  =========  =========  ========================================

The ``-min`` delay of the broadcast inputs comes from the top's launch. A
station register and the tile registers that it feeds are balanced by the
top's tree, so the earliest data reaches a tile pin one clock-to-output and
one short wire after the tile's own mean clock arrival, less the skew
between the two. We measured the terms in flat timing of the routed top at
FF (layout of df708b8, both modes alike):

==============================================  ==========
term                                            ps
==============================================  ==========
station register clock to QN (SDFHx1)           30.5
inverter after QN                               11.0
wire to the tile's input buffer                 0.7
station clock against the tile's mean arrival   -17.1
earliest arrival after the tile's mean          25.1
margin for hold reading worse flat              -6
margin for the next layout of the top           -4.1
``-min`` input delay                            15
==============================================  ==========

The earliest of all 16 tiles is ``u_tile_01`` (a ``bc_held`` bit into
``input262``). The other tiles lie 26.6 to 67.1 ps after their means. Flat timing at FF in both modes
confirms the budget on each new layout. The other ``-min`` delays are 0, so
the tile meets hold there without credit for any delay outside it.
``scan_en`` crosses the whole spine to all 16
tiles, about 550 um, and its tree inside the tile reaches 1,600 enable pins
(1,590 flops and 10 clock gates), so it gets the largest budget. The scan
ports join chain segments of one tile beside its edge.

Every input is driven by a BUFx2, the smallest buffer that the top uses at
a station or repeater. Every output carries 10 fF: up to 50 um of M4 to the
top's first repeater (9.5 fF) and its input pin.

The shift mode uses the same budgets at its 10 ns period.

Scan
----

Every flop of the tile is a scan flop, and the tile has no synchronizer.
The synthesis maps registers to DFFHQN only, and the layout swaps each one
for the SDFH of the same drive and threshold after the floorplan, under the
same instance name. SE joins ``scan_en``. The clock gates keep ``scan_en`` as
their test enable, so every gated register shifts.

After a first global placement the flops are dealt into four equal bands,
south to north, one chain a band. A chain runs east along the lower half of
its band and back west along the upper half, so that it starts and ends
near the west edge. The RTL ties ``scan_out`` low, so the stitch removes the tie
cells and their buffers and connects each port to the last flop of its
chain. The four chains hold 397 or 398 flops each. SDFH has only a QN output, so
each chain inverts at every flop.

A shift hop has no logic, so its hold slack is the flop's clock to QN less
the SI hold time, the 8 ps of hold uncertainty, the 10 ps repair margin and
the clock skew between the two flops after reconvergence pessimism. In the
release 3.0 run at FF, clock to QN is about 33 ps and the SI hold time
about 6 ps (run record of the N5 trial). Two flops on one leaf see 0.4 ps of
that skew and two on sibling leaves 3.6 ps on average, which the hop meets
without help. Two flops under different parents of their leaves share
only the top of the tree, and their 7 to 17 ps of skew takes a hold buffer.
Stitched by location, 742 of the 1,586 hops are of that kind.

Once the tree is built, and before any timing repair, the post-tree script
threads the inner flops of every chain again. Each chain keeps its flops
and its two end flops. The inner flops are walked from the first flop to
the nearest parent, the nearest leaf in it and the nearest flop, and then
stretches of the walk are reversed wherever that lowers the summed hop
cost. A hop costs its Manhattan length, plus 2 um for a change of leaf and
20 um for a change of parent, so the walk takes up to about 20 um more wire
to stay under one parent. The placement repair has put inverter pairs and buffers into some
hops, so the chain is traced through both. Each flop's new successor is
connected to the net that fed its old one, its QN net or one behind such a
pair, so that the chain's inversions and the repair's load isolation on
QN stay as they were. ``TILE_SCAN_RESTITCH=0`` keeps the chains of the
placement. The trace stops the run if a net reaches other than one scan
end.

The setup repair after the tree runs on the restitched chains by default.
``TILE_SCAN_RESTITCH_AFTER_SETUP=1`` runs it on the chains of the
placement and threads them again ahead of the hold repair. The tile then
leaks less but takes more power and repair area (run record of the tile
leakage trials), so the setting is off.

=========================================  ==============  ===============
shift hops (cecd31a placement)             as stitched     threaded again
=========================================  ==============  ===============
hops between leaves                        889             140
hops between parents of leaves             742             43
summed hop length, flop to flop            4,042 um        2,729 um
hold cells on SI pins after routing        574             41
=========================================  ==============  ===============

The hold cells that remain on SI pins sit on 28 of the 43 hops between
parents and on the four hops from ``scan_in`` (13 cells), whose input delay
counts from the mean arrival.

Threshold voltages
------------------

LVT is the default flavour, and the flops, taps, ties and port buffers are
LVT. Synthesis may use SLVT cells on late paths. The share of SLVT cells is
22.7% after global placement, against a limit of 25% at each level.

The repairs size for slack and area and give leakage no price. The repair
on global routes therefore aims at 16 ps of setup slack, the floor of the
threshold voltage swap after routing, so that the swap can move the SLVT
cells of the multiplier paths to LVT. The floorplan and post-tree repairs
aim at 0 ps. ``TILE_GRT_SETUP_MARGIN`` sets the margin (run record of the
tile leakage trials).

After the SLVT cells, the swap moves LVT function cells to RVT under the
same floors. Registers, clock cells, spares and the cells of the port paths
stay LVT, so the routed tile holds all three flavours, while every stage
before the swap uses LVT and SLVT alone. An RVT cell leaks a tenth of its
LVT twin (run record of the tile leakage trials, third attempt).

Clock tree
----------

``core_clk`` enters at the west edge and drives one tree to the 1,590 flops
and the 10 clock gates. The tree has six levels of LVT buffers (BUFx4, BUFx8
and BUFx12f, 112 in all) and is routed on M4 and M5. Its skew is bounded at
20 ps, because nearly every register of the tile sits on a port path and the
port budgets count from the mean clock arrival at the registers.

The tile's insertion delay is a fixed budget of 180 ps at SS. The top's tree
reaches the ``core_clk`` pin of each tile that much earlier than the clock
pins of the stations, so that the tile's registers, not its pins, are
balanced with the top's registers. A later tile run must arrive within this
budget, or the top's tree is balanced again. The routed tile measures as
follows (mean arrival at the registers, extracted parasitics, derates
included):

======  ===================  ============
corner  insertion delay      skew
======  ===================  ============
SS      176.1 ps             6.5 ps
TT      129.8 ps
FF      103.6 ps
======  ===================  ============

The largest clock-pin slew is 22.8 ps at TT, and the registers on port
paths lie within 3.4 ps of the mean. The SS timing view gives clock tree
paths of 160 to 181 ps.

Timing repair waits until the tree is built. The port delays are then read
again from the constraints, which place them at the mean arrival, and setup
and hold are repaired together. Hold is repaired to 10 ps at FF, because
hold inside a tile reads a few ps worse in flat timing at the top. This
takes 1,100 hold buffers and utilization reaches 68.7% after routing
(closure run, 94f8a0d). With a minimum input delay of 0 on the broadcast
inputs it took 1,591, about 1,070 of them on the paths from the input pins,
and 71.0%.

Spare cells
-----------

From release 2.0 the tile carries spare cells, so that a change after
tape-out can be made in metal alone. They are part of the tile macro, so
every one of the 16 tiles at the top has them. The spares stand in clusters
beside three regions of the tile's control logic:

=========  ==========================================================  ========  ===========
region     own cells                                                   clusters  cells found
=========  ==========================================================  ========  ===========
control    the s3 to s6 pipeline flags (``s3_valid`` to ``s6_shift``)   2         24
           and the ten clock gates
round      the round and saturate logic of ``g_round`` (``u_re``,       2         469
           ``u_im``)
result     the result registers ``res_data`` and ``res_sat``            2         68
=========  ==========================================================  ========  ===========

The cells found are those of the insertion stage in the release 2.0 run.
``det_round_sat`` has no registers, so its cells keep only the names that
synthesis gives them. The round region is therefore found as the logic that
feeds the D pins of the result registers, back to the accumulators and
``s6_shift``.

Every cluster has the same mix of LVT cells. Areas are those of the kit's
L-Vt Liberty and the cell height is 0.27 um:

=====  =====================  ======  ===========  ===========
kind   cell                   inputs  area (um2)   per cluster
=====  =====================  ======  ===========  ===========
sdfh   SDFHx1_ASAP7_75t_L     4       0.3645       1
buf    BUFx2_ASAP7_75t_L      1       0.0729       2
inv    INVx1_ASAP7_75t_L      1       0.0437       2
nand2  NAND2x1_ASAP7_75t_L    2       0.0875       1
nor2   NOR2x1_ASAP7_75t_L     2       0.0875       2
and2   AND2x2_ASAP7_75t_L     2       0.0875       1
or2    OR2x2_ASAP7_75t_L      2       0.0875       1
xor2   XOR2x1_ASAP7_75t_L     2       0.1750       1
ao21   AO21x1_ASAP7_75t_L     3       0.0875       1
ao22   AO22x1_ASAP7_75t_L     4       0.1312       1
ao333  AO333x1_ASAP7_75t_L    9       0.1750       1
oa21   OA21x2_ASAP7_75t_L     3       0.1021       1
oa211  OA211x2_ASAP7_75t_L    4       0.1166       1
oa31   OA31x2_ASAP7_75t_L     4       0.2187       1
oai21  OAI21x1_ASAP7_75t_L    3       0.1166       1
tie    TIELOx1_ASAP7_75t_L    0       0.0437       1
all                           50      2.2016       19
=====  =====================  ======  ===========  ===========

The spare flop is the LVT SDFHx1, the cell of 1,564 of the 1,596 flops in
the tile's final DEF of the release 2.0 run. The complex kinds are taken
in the sizes that the layout may use, never the xp sizes that synthesis
and repair leave out. The kit's OAI31 comes only in xp sizes, so the mix
has OA31 and OAI21 instead.

Release 2.0 and 2.0.1 carry the earlier mix of the same 19 cells: the
SDFHx1, three NOR2, two OR2, an XNOR2, NAND2, AND2, XOR2, AND3, OR3, AND4
and OR4, two inverters, two BUFx2 and the tie (1.983 um2 a cluster). The
present mix is built from the next base-layer spin on, because spares are
base-layer cells.

Sizing
~~~~~~

We first sized the clusters from the ECO of release 1.1, which added
ERR_COUNT to the routed node with 16 scan flops and 96 gates: 35 NOR2, 22
OR2, 16 XNOR2, 10 OR4, 6 OR3, 3 AND4, an AND3, a NOR3 and two inverters.
That is about 12 gates for every two flops, and a decode of about six gates
on top. Each region therefore takes a change of 2 flops and 20 gates, with
buffers for hold and drive, in two clusters.

Release 2.0.1 then used ten spares of that mix for one sticky bit, STATUS
bit 6 ``err_lost`` (run record of release 2.0.1, Spares used and start
cells changed). Synthesis of the patched RTL builds its next state as one
AO32, and release 2.0 builds ``frame_error_flag`` from an OA211 (the kept
term) and an OA21 (set or kept, gated by reset). A mix of simple gates
spends one gate on every AND and every OR of such a function. The mix
therefore trades seven simple gates for complex ones of the kinds that
synthesis uses:

* ``sdfh``, ``buf``, ``inv``: a new register bit on a scan chain, its hold
  buffers, and Q from the SDFH's QN. The second inverter gives a select its
  complement.
* ``nand2``, ``nor2``, ``and2``, ``or2``: decodes and the reset gating of a
  next state. NOR2 was the most numerous gate of the release 1.1 ECO and
  keeps two.
* ``xor2``: compares and parity. An XNOR is the XOR and an inverter.
* ``ao21``: a term ORed into an enable or a next state, as the ERR_COUNT
  increment (AO21 ``_25239_``) does.
* ``ao22``: the 2:1 multiplexer. The kit's 7.5-track library has no MUX2
  cell in any threshold, so an AO22 with one of the inverters on the
  select makes one.
* ``ao333``: a sticky bit's set and kept terms in one cell, the kept term
  once for each condition that lets it stay (nine inputs). It also stands
  for an AND3, or with joined inputs for an OR3.
* ``oa21``, ``oa211``: the OR-AND pair of release 2.0's sticky bits
  (``_34037_`` and ``_25077_`` for ``frame_error_flag``).
* ``oa31``: a term into a read data bit. Bit 6 of ``acc_rdata`` is an
  OA331 and an inverter in release 2.0, and an OA31 on one AND input of
  the OA331 ORs a new read term into the bit without touching the flop.
* ``oai21``: an OR-AND whose output is wanted inverted, without a
  separate inverter.

XNOR2, AND3, OR3, AND4 and OR4 and one each of NOR2 and OR2 left the mix.
An AND4 or an OR4 now takes two cells.

Release 2.0.1 on the present mix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change of release 2.0.1 maps onto five cells of one cluster, from the
same start nets of release 2.0 as the run record traces, against the ten
that it used. The spares are named below without the cluster's prefix
(``spare_regs_1_`` in release 2.0.1), and the cluster keeps 14 free cells
in place of nine:

==============  ========  ======================================================================
spare           cell      connections
==============  ========  ======================================================================
``sdfh_0``      SDFHx1    ``err_lost`` flop: D from ``and2_0``, QN ``eco2_err_lost_n``, and CLK,
                          SE and SI as release 2.0.1 wired them
``inv_0``       INVx1     ``err_lost`` from QN
``ao333_0``     AO333x1   set or kept: A1 to A3 ``_14062_`` (``frame_error`` pulse), ``_13919_``
                          and ``_13920_`` (ERR_COUNT at 0xFFFF). B1 to B3 ``err_lost``,
                          ``_13750_`` (no CLEAR) and ``_13747_`` (no STATUS write). C1 to C3
                          ``err_lost``, ``_13750_`` and ``_00151_`` (``acc_wdata[6]`` low)
``and2_0``      AND2x2    next state: the AO333 and ``net108066`` (reset released)
``oa31_0``      OA31x2    STATUS read term: A1 to A3 ``_13745_`` (not STATUS address),
                          ``_13727_`` (no access or in reset) and ``eco2_err_lost_n``. B1
                          ``_13789_``, and Y to C1 of ``_25119_``
==============  ========  ======================================================================

The two kept terms of the AO333 are the flag, no CLEAR, and either no
STATUS write or bit 6 of the write data low, which is the flag not cleared
by ``clear_err_lost``. The read data bit ``acc_rdata[6]`` takes the
inverse of OA331 ``_25119_`` through INV ``_25120_``. Its C1 net
``_13789_`` has no other load in release 2.0, so the OA31 in its path
gives ``_25119_`` the term (``_13789_`` and no STATUS read of a set flag).
The bit's next state becomes the old one ORed with a STATUS read of the
flag, and ``u_regs.acc_rdata[6]`` keeps its D net.

Against release 2.0.1 the change needs five new nets in place of ten, and
21 nets change their pins in place of 26: the five, the nine start nets of
the run record, ``_13789_``, the clock leaf, the scan enable branch, the
chain net, the cluster's tie net and both nets of revision bit 0.
``_13794_`` keeps its pins. The mapping is derived here on paper. It has
not been built by the ECO stage nor proved by the equivalence checker,
because the routed node of release 2.0 holds the earlier mix.

Totals
~~~~~~

The cluster keeps its 19 cells, so the totals stay as in release 2.0:

* 114 spare cells in the tile, 1.10% of the 10,405 other standard cells in
  the final DEF of the release 2.0 run (taps and fill not counted),
* 342 at the top, 1.00% of its 34,044 (top-level floorplan, Spare cells),
* 2.202 um2 a cluster against 1.983 um2 (11% more), 13.2 um2 in the tile,
  and 8.15 um of row a cluster against 7.34 um,
* 50 inputs on each cluster's tie against 40,
* every spare within 20 um of its region's own cells.

Spares are a planned figure, and every cell count in these notes and in the
run records is given without them.

Insertion
~~~~~~~~~

The spares are inserted by ``flow/spares.tcl`` after global placement and
ahead of the clock tree and repair. The script reads the plan in
``flow/det_tile/spares.txt``, which the spare check reads as well. It stops
before it adds a cell if a kind's cell is missing, has other than one
output or no input (the tie apart), or if a kind's name or count cannot be
read back by the check. Each region's own cells are split into two equal
groups along the region's longer side. A cluster is laid in rows of about
2.7 um from the cell nearest the centroid of its group, and detailed
placement legalizes it.

* Names start with ``spare_``, then region, cluster and kind, for example
  ``spare_control_0_nor2_1`` and ``spare_control_0_tie``.
* Every input of a cluster is on its tie, and every output is left open.
* The gates, the tie and the tie net are dont_touch, so that no repair
  buffers, resizes or removes them.
* The spare flops have D, SI, SE and CLK on the tie and no dont_touch,
  because the tree builder stops on a dont_touch flop (ODB-0370). They join
  no scan chain and no clock tree. The chains are stitched before the
  spares exist, and the stitch skips the ``spare_`` prefix as well.

After routing, the spare check (``make spare-check``) counts the spares by
region and kind against the plan, and checks that each input is still on
its tie, that no output has a load, that no other cell (a buffer, say)
sits on a tie net and that each spare lies within the plan's distance of
its region's own cells, as a Manhattan distance between cell centres. It
fails if a kind's cell is not in the LEFs, has other than one output or,
but for the tie, no input. It writes its counts to
``build/checks/spares/det_tile.rst``. ``make spare-check-fault`` cuts input
B2 of ``spare_control_0_ao333_0`` in a copy of the DEF and passes only if
the check then fails on that input. A placed DEF holds the spares as well,
and ``SPARE_TILE_DEF`` and ``SPARE_NODE_DEF`` point the check at one.

In the release 2.0 run, with the earlier mix, the spare check found every
region and kind at its plan and no miss, with the spares at most 8.6 um
(control), 1.5 um (round) and 2.0 um (result) from their region's own
cells. The fault copy failed on the cut input, as it must.

Timing with spares
~~~~~~~~~~~~~~~~~~

The spares take sites beside the control logic, so we read the worst paths
after placement in a development build with the spare stage against a
build of the same commit without it, both from an empty build folder on 4
threads. The sign-off rows compare release 1.0.1, which had no spares, with
the release 2.0 run.

======================================  ==================  ==================
figure                                  without spares      with spares
======================================  ==================  ==================
setup WNS after placement (SS, ideal)   +29.6 ps            +28.9 ps
hold WNS after placement (FF, ideal)    +1.9 ps             +2.0 ps
setup at sign-off (SS, func)            +38.7 ps (1.0.1)    +33.5 ps (2.0)
hold at sign-off (FF)                   +9.8 ps (1.0.1)     +9.5 ps (2.0)
======================================  ==================  ==================

The worst setup path after placement is the same in both development
builds (``g_lane[0].u_lane.ir_low[0]`` to ``sum_im[32]``). The release 2.0
run passed every check of the tile's sign-off, and its worst setup path
runs from ``s3_buf[9]`` to ``g_lane[1].u_lane.ii_low[22]``.

Trial of the present mix
~~~~~~~~~~~~~~~~~~~~~~~~

We built the present mix in a development build from an empty build folder
on 4 threads, both levels through routing, the top on the tile views of the
release 2.0.1 run. The layouts are those of the plan and insertion stage
of 27bfe60, and the checks those of e810307:

=========================  ==========  ==========
step                       tile        top
=========================  ==========  ==========
synthesis                  5 s         17 s
floorplan and placement    14 s        32 s
clock tree to final DEF    22 s        96 s
=========================  ==========  ==========

The project's checks on the placed layouts passed::

    check_floorplan: 6 spare flops, 114 spare cells in all
    check_floorplan: PASS
    slvt_share: 114 spare cells left out, 0 of them SLVT
    fanout_check: PASS
    check_floorplan_node: 18 spare flops of the top, 342 spare cells in all
    check_floorplan_node: PASS
    check_landing: 16 tiles x 78 points (VDD 39, VSS 39), 1248 M5-M6 landings checked
    slvt_share: 342 spare cells left out, 0 of them SLVT
    fanout_check: det_node, 7223 registers (limit 24 sinks)

The spare check found every region and kind at its plan with no miss, on
the placed and on the final DEFs, and the fault copy failed::

    check_spares det_tile: PASS, 114 spares, 0 misses     (placed, 8,961 other cells, 1.27%)
    check_spares det_node: PASS, 342 spares, 0 misses     (placed, 30,529 other cells, 1.12%)
    check_spares det_tile: PASS, 114 spares, 0 misses     (final, 10,454 other cells, 1.09%)
    check_spares det_node: PASS, 342 spares, 0 misses     (final, 33,829 other cells, 1.01%)
    check_spares det_tile: FAIL spare spare_control_0_ao333_0: input B2 on no net, not on its tie

In the final DEFs the spares lie at most 8.6 um (control), 1.6 um (round)
and 1.8 um (result) from their region's own cells in the tile, and at most
4.4 um (collector) at the top. The router ended with no violation at either
level.

The sign-off command's slack and electrical checks (``signoff run ...
--only slack,electrical``, each level in its own folder) passed on both
final DEFs, the top again on the release 2.0.1 tile views:

=====  ======================================  ===================  =======
level  checks                                  worst setup, hold    time
=====  ======================================  ===================  =======
tile   slack 30 of 30, electrical 13 of 13     +52.9 ps, +9.7 ps    49 s
top    slack 45 of 45, electrical 13 of 13     +42.5 ps, +6.9 ps    407 s
=====  ======================================  ===================  =======

The rest of sign-off, the equivalence of the routed netlists and the scan
shift were not run on the present mix. The placed tile's netlist was proved
equal to the RTL (``make tile-equiv``), and the early sign-off of each
placed level (``make tile-early``, ``make node-early``) passed its four
checks.
