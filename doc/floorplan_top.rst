Top-level floorplan
===================

The top ``det_node`` is 219.24 um wide and 438.48 um tall, exactly twice as
tall as wide. Two columns of eight tiles flank a vertical spine of 76.68 um,
and the five SRAMs stand in two stacks at the south end with the root logic
between them. Signals route on M2 to M7. M8 and M9 carry power alone.

Outline
-------

We derive the outline from the tile, the SRAMs and the placement grid. A
tile has its pins on M2 and M4, so it moves in steps of 2.16 um, the least
common multiple of the 0.27 um row and the 0.048 um M4 pitch. An SRAM has
its pins on M4 and moves in steps of 0.048 um. The core is inset by 1.08 um
on every side.

======================================  ===========  ======================================
item                                    size (um)    reason
======================================  ===========  ======================================
tile                                    70.2 x 35.1  tile floorplan
tile pitch in a column                  36.72        35.1 rounded up to the 2.16 um step
channel between tiles                   1.62         pitch less tile height
tile column                             292.14       7 x 36.72 + 35.1
SRAM stack                              141.36       3 x 46.8 + 2 gaps of 0.48
gap from stack to first tile            2.256        first tile on the 2.16 um grid
die height                              438.48       1.104 + 141.36 + 2.256 + 292.14 + 0.54 + 1.08
die width                               219.24       half the height
spine                                   76.68        219.24 - 2 x 1.08 - 2 x 70.2
root region between the SRAM stacks     150.58       219.24 - 2 x 1.08 - 2 x 33.25
======================================  ===========  ======================================

The height is set by the south end and the tile columns. We then chose the
width for a 2:1 outline and checked that the spine that it leaves is wide
enough for the buses.

Spine
-----

At its south end the spine carries about 1,600 vertical wires: the held row
to four stations (4 x 256), four stream slices of 64 bits, four result lanes
of 64 bits and the pass control. In 76.68 um, M5 has 1,597 tracks and M7 has
1,198. The supply straps take about 4% of M5 and 6% of M7, so the buses use
a little under 60% of the two layers, and M3 is left to the station logic.
M6 and M7 over the inner edges of the tiles are free of tile wiring (the tile
routes on M1 to M5) and take what the spine cannot.

Tiles
-----

Tile ``t`` is in column group ``c = t / 4`` and row group ``g = t mod 4``.
Column group ``c`` fills one quadrant, and the row groups count northwards
inside it. The west column is mirrored (MY) so that every tile's pins face
the spine.

=============  ==========  ===========  ==============  ==============
column group   tiles       quadrant     orientation     y of row group 0
=============  ==========  ===========  ==============  ==============
0              00 to 03    south-west   MY              144.72
1              04 to 07    south-east   R0              144.72
2              08 to 11    north-west   MY              291.60
3              12 to 15    north-east   R0              291.60
=============  ==========  ===========  ==============  ==============

The west column spans x 1.08 to 71.28 and the east column x 147.96 to
218.16. The channels between tiles hold no rows, since the row halo of 2 um
around each macro covers them.

South end
---------

Every SRAM has its 521 pins on one 46.8 um edge on M4, so only R0 and MY are
used, and each pin edge faces the root region between the stacks. The backs
of the SRAMs face the die edge or each other's short edges.

======================  ======  ======  ============  ===================
SRAM                    stack   slot    orientation   y (um)
======================  ======  ======  ============  ===================
Gram                    west    0       MY            1.104 to 47.904
matched filter          west    1       MY            48.384 to 95.184
iterate                 west    2       MY            95.664 to 142.464
output                  east    0       R0            1.104 to 47.904
product                 east    2       R0            95.664 to 142.464
======================  ======  ======  ============  ===================

The Gram and matched-filter SRAMs are on the ingress side and the output SRAM
on the egress side. The iterate and product SRAMs sit at the top of the
stacks, nearest the broadcast and collector roots at the mouth of the spine.
The middle slot of the east stack holds the egress logic and its pins.

Pins
----

==========================================  ======  =====  ===============
pins                                        edge    layer  span (um)
==========================================  ======  =====  ===============
ingress link, ``in_*`` (68)                 west    M6     y 35.1 to 63.1
egress link, ``out_*`` (68)                 east    M4     y 58.7 to 84.5
scan, clocks, resets, register port (111)   south   M5     x 86.0 to 135.9
==========================================  ======  =====  ===============

The ingress pins lie on M6 because the Gram and matched-filter SRAMs cover M1
to M4 at the west edge. Pins skip the tracks of the supply straps on their
layer. The south group is centred under the spine, so that ``core_clk``
enters where the trunk starts.

Power grid
----------

=======  ==============  ============  ===========  ==========================
layer    direction       width (um)    pitch (um)   joins
=======  ==============  ============  ===========  ==========================
M1, M2   rails           0.018         0.54         cell rows
M5       vertical        0.12          10.8         rails, SRAM M4 supply pins
M6       horizontal      0.288         12.24        tile M5 supply pins
M7       vertical        0.544         21.6
M8       horizontal      2.0           21.6
M9       vertical        2.0           21.6         bumps
=======  ==============  ============  ===========  ==========================

The straps come in pairs, VSS first at the offset from the core edge that
the grid script gives and VDD beside it. The vias between M6 and M7 use a
cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um, because
the default arrays break the cut spacing rules. The drop budget of the top
is 2.5% of the supply.

The rows beside the west SRAM column start at x 36.4 um, just east of the
M5 pair at 36.18 um, so no M2 rail crosses that pair and the rows' west ends
were fed only from the pair 10.6 um further east. In the first release 2.0
run this put the top's worst VSS drop there, 2.551% at
``u_ingress.assembly[164]`` (38.0, 57.8), over the budget. From release 2.0
one more M5 pair stands at x 37.03 um over the full height of the SRAM
column, where the rows begin, and the drop there falls to 2.23% (run record
of release 2.0). The rows beside the east SRAMs end 6.3 um from their last
pair and need none.

Bumps
~~~~~

The top's drop analysis assumes the bump array below, so the package must
provide it. The sources of the analysis are written from the routed DEF by
``make bumps``.

==========  ==================================================================
item        requirement
==========  ==================================================================
rails       VDD and VSS, 100 bumps each
array       10 columns by 20 rows at a pitch of 21.6 um, first bump (VDD) at
            x 14.88, y 14.88 um
pattern     checkerboard, VDD where the column and row numbers add up to an
            even number and VSS where they add up to an odd one
site        the crossing of an M9 and an M8 strap of the bump's rail, so the
            VSS sites lie 3.0 um west and south of the array points
pad         16 um, fed in the analysis at three points on its M9 strap: the
            centre and 6 um north and south of it
==========  ==================================================================

Neighbouring pads of opposite rails are 18.8 um apart centre to centre and
2.6 um apart at their edges. This is a fine bump pitch, and a package with a
coarser one needs the analysis run again on its own array.

Tile landing points
~~~~~~~~~~~~~~~~~~~

The top feeds a tile only where its M6 straps cross the tile's M5 straps,
through an M5-M6 via at each crossing. The M6 pitch is a third of the tile
pitch in a column (36.72 um), and every tile origin lies at y 144.72 um plus
a whole number of tile pitches, so all 16 tiles see the same points. The
west column is mirrored in x only, which leaves the heights unchanged. In
the tile's own coordinates:

=====  ======  ==========================  ==========================
rail   points  x (um)                      y (um)
=====  ======  ==========================  ==========================
VDD    39      13 straps, 2.622 + 5.4 k    6.324, 18.564, 30.804
VSS    39      13 straps, 2.430 + 5.4 k    5.940, 18.180, 30.420
=====  ======  ==========================  ==========================

Along a tile strap the landings are 12.24 um apart, and the strap ends are
at most 4.86 um from the nearest one. At the former M6 pitch of 10.8 um the
16 tiles fell into five different sets of landings, and the worst left the
north 10.8 um of every VSS strap fed from one end only.

We chose the common pitch over a macro grid of its own for each tile,
because it changes one number of the grid script, keeps the M6 mesh
continuous over the tiles and the spine, and takes M6 tracks from the pin
gcells of the west column no more often than before (three strap pairs per
tile instead of three or four). A quarter of the tile pitch (9.18 um) would
also give the same points in every tile, with four rows, but it puts more
M6 straps over the tile pin edges, where the global router is shortest of
M6 tracks.

The landing points are generated from the grid scripts, the top's floorplan
script and the configurations by ``make tile-sources``, and the tile's drop
analysis is fed at them alone. The top's flow checks that every point of
every tile has an M5-M6 via and an M6 strap of its rail (``make
node-landing`` on the routed DEF, also part of ``make node-checks``).
``LANDING_INPUT`` set to the floorplan database gives the same answer right
after the grid is built.

The grid was tried on a top floorplan of its own, from the netlist of the
current routed top:

==========================================  ================  ==============
top floorplan                               M6 at 10.8 um     M6 at 12.24 um
==========================================  ================  ==============
M6 strap pairs                              41                36
M5-M6 vias, VDD / VSS                       1,080 / 1,093     1,032 / 1,032
M6-M7 vias on each rail                     410               360
landing check (1,248 points)                not run           pass
==========================================  ================  ==============

The landing check failed, as it must, on a copy of that floorplan's DEF
with one M5-M6 via of tile 05 removed, and on the routed top of the former
grid (1,144 of 1,248 points missing). The floorplan check passed its
outline, tile, SRAM, pin and supply items on the new floorplan. The scan
chain items were not judged there, because the chains are stitched after
placement.

The tile's drop, from the sign-off IR check run alone on the routed tile:

=====  ==================================  ==================================
rail   over all M5 straps (tile sign-off)  at the 39 landing points
=====  ==================================  ==================================
VDD    0.181%, 1.27 mV                     0.323%, 2.26 mV
VSS    0.137%, 0.96 mV                     0.337%, 2.36 mV
=====  ==================================  ==================================

Both stay within the tile's share of 0.5%. The top's own drop with the new
M6 pitch has not been measured, because it is only judged on a routed top.
The worst point in the top's third sign-off run is the current node of the
Gram SRAM (2.04% on VSS), and the Gram and output SRAMs are now crossed by
four M6 strap pairs instead of five. The routed top's sign-off run gives the
top's drop, and ``make ir-sum`` adds it to the tile's. Should the top exceed
its share, the pitch of 9.18 um is the fallback, and the landing points and
their check follow it without change.

Scan
----

The 8,637 scan flops of the top form 17 chains. Chain ``i`` (0 to 15) runs
from ``scan_in[i]`` through a band of about 536 top flops and then through
the four chains of tile ``i`` in order, and ends at ``scan_out[i]``. The
bands are dealt from south to north and go to the tiles in the same order.
Chain 16 holds the 55 ``cfg_clk`` flops. The 12 synchronizer flops stay out
of the chains.

Results through global placement
--------------------------------

The tile is timed by an abstract of its placed database, and the SRAM by its
only (typical) view, so all timing below is an estimate.

=========================================  =================================
figure                                     value
=========================================  =================================
synthesized cells                          19,744 (19,723 standard cells)
registers                                  8,649
standard cell area after synthesis         3,571 um2
placed standard cells                      31,581, of which 11,866 buffers
taps and end caps                          5,809
placed standard cell area                  5,238 um2
utilization, macros included               55.6%
SLVT share                                 1.6%
setup WNS / TNS at SS, placed              +67.3 ps / 0
hold WNS at FF, ideal clocks               -11.0 ps
global route overflow                      18 gcell edges by one track
setup WNS / TNS at SS, global route        +69.8 ps / 0
=========================================  =================================

The synthesized top has 19,723 standard cells against the 18,000 planned,
9.6% more. Placement adds 11,866 buffers, 10,923 of them from timing repair
and 6,469 of them in the spine, where the 256-bit rows fan out to the
stations and tiles.

The worst setup path runs from ``in_data[43]`` to the ingress ready register,
followed by ``scan_en`` into the north tiles (+77.5 ps). Paths between the
stations and the tiles keep more slack. The tightest routing is at the pin
edge of the west column (107% at x 70.7, y 207.5), where the tile pins enter
from the spine. The hold misses are on the data inputs of the
matched-filter SRAM, which need hold buffers after the clock tree.

Not yet run: the clock tree, detailed routing, IR drop against real bump
positions and timing on the routed tile's views.

Clock tree and routing
----------------------

The top is taken from placement to GDS with the tile's views written from
the routed tile. Every stage saves its database, so a change restarts at
the stage that it touches (``make node-cts``, ``node-grt``, ``node-route``,
``node-final`` and ``node-report``, in that order).

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the south pin group and its tree is built from there
up the spine. It has 659 buffers of LVT BUFx4 to BUFx12f in 6 to 12 levels
and 505 leaf buffers for 8,865 sinks, with a skew bound of 15 ps.
``cfg_clk`` has its own small tree of 7 buffers at the south end (61 sinks,
72 ps).

The tile's view carries the insertion delay of the tile's own tree as a clock
tree path on its clock pin (181 to 226 ps at SS and 107 to 131 ps at FF,
by input slew). The tree builder reaches each tile clock pin earlier by
that much, so that the tile's registers, not its pins, are balanced with the
top's. A view written from a tile without its tree carries no delay. The
flow then times the tile from a copy of the view with a provisional delay
of 200 ps at SS, 150 ps at TT and 120 ps at FF added to its arcs and its
clock tree path, and says so in the log.

The five SRAM clock pins are taken off the clock net before the tree is
built, since the tree builder would otherwise put them on a macro tree of
their own. Once the tree stands, each gets a BUFx12f of its own on a net of
the tree, so that its 25 fF slows no register. Every net from the leaf of
its nearest register up to the root is tried, with the buffer at the SRAM
and at the net's driver, and the tap that clocks the SRAM nearest 60 ps
ahead of the median register at FF is kept (``NODE_SRAM_CLOCK_LEAD``). The
SRAM inputs need about 50 ps of hold. A larger lead moves the hold misses to
the read data, which leave the SRAM 218 ps after its clock. Joining the pin
straight to a net one buffer above a leaf, as before, made every register
under that net 10 to 60 ps late (run record of the release 3.0 repair
trials).

Arrivals at the clock pins after routing the 738a773 layout, with the late
derate at SS and the early one at FF (the integration notes, section Clocks,
give the released layout's, midway between early and late):

===========================  ====================  ====================
clock pins of ``core_clk``   SS (ps)               FF (ps)
===========================  ====================  ====================
8,849 registers              405 to 450, mean 421  220 to 239, mean 224
16 tile clock pins           220 to 232, mean 223  123 to 131, mean 125
5 SRAMs                      403 to 420            219 to 228
===========================  ====================  ====================

The tile pins are 198 ps ahead of the register mean at SS and 99 ps at FF,
so the tile's registers come within about 15 ps of the top's at both corners.

Scan chains after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

A shift hop from QN to SI has no logic between the flops, so any skew
between two flops on different leaves misses hold and takes hold buffers.
The chains are stitched by location after placement, which puts most hops
between leaves. After the tree is built, the inner flops of each of the 16
``core_clk`` chains are threaded again, one leaf after another, with the
leaves of one parent buffer kept together and the flops of one clock gate
ahead of the next gate's. Each chain keeps its flops, its
length and both ends. The ``cfg_clk`` chain is left as stitched.

=========================================  ===================  ============
tree and chains (placed tile views)        hops between leaves  hold buffers
=========================================  ===================  ============
skew bound 30 ps, chains by location       not counted          7,333
skew bound 15 ps, chains by location       5,326                6,788
chains threaded by leaf                    1,221                2,587
chains threaded by leaf and parent         1,221                1,928
=========================================  ===================  ============

With the routed tile's views the same steps leave 1,244 hops and 1,920 hold
buffers after the tree. The remaining hold buffers are mostly on the SRAM
write data and on the row stores' chain hops between parents.

Timing repair
~~~~~~~~~~~~~

Timing is not repaired by the tree step itself. After the SRAM pins are
joined and the chains threaded, the functional and scan SDC files are read
again with the tree marked as built, so the port budgets count from the
mean arrival at the registers, and setup and hold are repaired with a hold
margin of 10 ps.

Global routing
~~~~~~~~~~~~~~

The west column is mirrored, so its tile pins end 0.03 um past a gcell line
and the global router puts them in gcells that lie wholly inside the tile.
There only M6 and M7 are free, and at the default reserve of 25% such a
gcell holds 6 M6 tracks against about 6.6 pins. The east column's pin gcells
reach 0.33 um into the spine and never overflowed. The detailed router
reaches the pins on M2 and M4 from the spine side, so we lowered the reserve
of the upper layers (M5 to 20%, M6 and M7 to 10%) rather than give the pins
room that they never use. A soft placement blockage 5.4 um deep along each
tile pin edge also keeps the cells out of the first microns of spine, where
the wires turn onto the pins.

The flow's design repair at this stage once buffered about 12,000 nets into
and over the tiles (13,364 buffers) for sharper edges than any slew or load
limit asks for. Those edges came from the layout tool's crosstalk cures,
which the top has turned off since the N3 trials (run record of the N3 and
N4 trials). The flow's own repair stays skipped, and the post-route script
runs the design repair and then the timing repair. In the first build with
the cures off, 64 pins of the long SRAM write data nets broke the transition
limit on the global routes, and the design repair mended them with 97
buffers.

================================================  =====================
global route                                      gcell edges over
================================================  =====================
placed tile views, before any change              23 (126 after repair)
reserve lowered on M5 to M7                       1 (21 after repair)
soft blockage at the tile pin edges as well       0 (1 after repair)
routed tile views, timing repair only             0 (0 after repair)
================================================  =====================

Detailed routing and GDS
~~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7, with M1 for pin access only. M8 and M9 carry
the supply straps alone. The router ended with no violations and the
antenna check found none. Filler cells of both flavours fill the rows,
without decap cells. The GDS is merged with the routed tile's GDS
(``build/det_tile/final.gds``). The SRAM has no drawn layout in the platform,
so it stays an empty cell.

Results
~~~~~~~

Timing is from estimated wires up to global routing and from the extracted
parasitics after routing, read once for each corner. Standard cells exclude
the 5,809 taps and end caps and the fill.

==================  ==============  =========  ========  =======  ===============  ============
stage               setup SS (ps)   hold FF    overflow  router   standard cells   hold
                    WNS / TNS       (ps)                 DRC      (buffers)        buffers
==================  ==============  =========  ========  =======  ===============  ============
placement           -18.7 / -40.3   -11.1      \-        \-       31,207 (10,811)  0
clock tree          +2.3 / 0        +10.0      \-        \-       33,514 (13,118)  1,920
global route        +20.2 / 0       +10.4      0         \-       34,196 (13,800)  2,602
detailed route      +32.2 / 0       +11.1      \-        0        34,196 (13,800)  2,602
==================  ==============  =========  ========  =======  ===============  ============

Buffers count repair and clock buffers (666). Placement hold is with ideal
clocks. The worst setup path after routing runs from ``in_data[62]`` to the
ingress ready register, and the worst hold path from the broadcast root to a
row store. Routed wire is 781 mm, of which 147 mm is on M7.

Not yet checked: sign-off timing and electrical checks, the supply drop
against the real bump positions, and the equivalence of the routed netlist.

Spare cells
-----------

From release 2.0 the top carries spare cells of its own beside the tiles'
(floorplan notes of the tile, Spare cells), so that a change after tape-out
can be made in metal alone. They stand in clusters of the tile's mix (one
SDFHx1, 13 gates of two to nine inputs, seven of them AND-OR and OR-AND
kinds, two inverters, two BUFx2 and a TIELO) beside nine regions of the
top's control logic:

==========  ==================================================================  ========  ===========
region      own cells                                                           clusters  cells found
==========  ==================================================================  ========  ===========
regs        the register block and its bridge (``u_regs``, ``u_bridge``)         2         257
ingress     ``u_ingress``                                                       2         695
egress      ``u_egress``                                                        2         337
sequencer   the sequencer, the seed unit and the 2I - P copies of the pass      2         590
            flag (``u_sequencer``, ``u_seed``, ``u_collector.twos_copy``)
collector   the collector's stations, row and saturation count                  2         661
station0    broadcast station 0 (``u_broadcast.g_station[0]``)                  2         333
station1    broadcast station 1                                                 2         333
station2    broadcast station 2                                                 2         333
station3    broadcast station 3                                                 2         333
==========  ==================================================================  ========  ===========

The cells found are those of the insertion stage in the release 2.0 run.
2I - P is computed inside the collector, whose gates have only the names
that synthesis gives them, so its region is found by the 32 registers of
the pass flag that select it. The stations run along the spine, and each
of their two clusters takes one half of the station's length.

The sizing follows the tile's (floorplan notes, Spare cells). Each region
can take a change of 2 flops and 20 gates with buffers for hold and drive,
as the ECO of release 1.1 needed for ERR_COUNT, and the change of release
2.0.1 takes five cells of one cluster of the register block's region in
place of ten (floorplan notes, Release 2.0.1 on the present mix). Release
2.0 and 2.0.1 carry the earlier mix of simple gates. The nine regions hold
342 spare cells, 1.00% of the top's 34,044 other standard cells in the
final DEF of the release 2.0 run (taps and fill not counted).
The 16 tiles add 1,824 of their own. The cell counts of the top are always
given without spares.

The spares are inserted after global placement by the tile's script, here
after the reset bypass gates are marked dont_touch, with the plan in
``flow/det_node/spares.txt``. Names, ties and dont_touch follow the tile. The
spare flops join no chain, because the chains are stitched before the spares
exist and the stitch skips the ``spare_`` prefix. They join no clock tree,
because their clock pins are on the tie. No later script that walks flops
reaches them: the restitch after the tree follows the chain nets and the
SRAM clock join follows the clock nets.

The spare check reads the routed DEF and the same plan. In the release 2.0
run it found every region and kind at its plan and no miss. Every spare
input was on its cluster's tie, no output had a load, no other cell sat on
a tie net, and the spares lay at most 4.3 um from their region's own cells
(station2) against the plan's 20 um.

The check of release 2.0.1 also read the ECO's connections report and the
patched package, and found the ten used spares wired as listed and 0x03 on
the ties (run record of release 2.0.1, Sign-off). Those options left the
check with the ECO stage, so it now takes every spare as intact.

With the present mix, a development build of both levels through routing
found every region and kind at its plan with no miss, in the placed and
in the final DEF of the top, with the spares at most 4.4 um (collector)
from their region's own cells (floorplan notes, Trial of the present mix).

Revision ties
-------------

The revision field of ID is set by eight pairs of tie cells in
``u_regs.u_revision``, a TIEHI and a TIELO for each bit. For 0x02 the net of
bit 1 is on ``u_tie_high_1`` and every other bit's net on its
``u_tie_low_i``. The other tie of each pair is unloaded. A metal change of
the revision moves each changed bit's net to the other tie of its pair.

The floorplan's tie repair replaces every loaded tie by new ones beside its
loads. The footprint script therefore sets dont_touch on all 16 ties and
their nets before that step, and the placement stage stops if any tie is
missing or any bit has other than one loaded tie.

The ties are fixed (FIXED, on legal sites) in one row, bit 0 at the west end
and each bit's high tie west of its low one, at the free run of sites
nearest the centroid of the ID read gates that they feed. This happens
after global placement, ahead of the spares. Two earlier tries fixed them
sooner and were dropped, because the register block settled about 20 um
north of them in the main placement. The development builds gave:

===================================================  ==================================
place of the ties                                    ID read gates from their tie (um)
===================================================  ==================================
row 2 um above the register port pins (floorplan)    3.4 to 22.3
middle of the register block's estimated area        4.3 to 28.2
centroid of the read gates after first placement     12.1 to 34.9
centroid of the read gates after global placement    1.3 to 6.9
===================================================  ==================================

The places of the release 2.0 run, in one row at y 26.190 um (FS), with
the loads that its spare check found in the final DEF:

===================  ============  ==============  ====================
tie                  x (um)        load for 0x02   farthest load (um)
===================  ============  ==============  ====================
``u_tie_high_0``     101.466       none
``u_tie_low_0``      101.628       bit 0           0.5
``u_tie_high_1``     101.790       bit 1           4.1
``u_tie_low_1``      101.952       none
``u_tie_high_2``     102.114       none
``u_tie_low_2``      102.276       bit 2           0.5
``u_tie_high_3``     102.438       none
``u_tie_low_3``      102.600       bit 3           1.0
``u_tie_high_4``     102.762       none
``u_tie_low_4``      102.924       bit 4           0.5
``u_tie_high_5``     103.086       none
``u_tie_low_5``      103.248       bit 5           1.5
``u_tie_high_6``     103.410       none
``u_tie_low_6``      103.572       bit 6           1.6
``u_tie_high_7``     103.734       none
``u_tie_low_7``      103.896       bit 7           3.3
===================  ============  ==============  ====================

The places depend on the placement, so the stage writes them to the results
folder (``revision_ties.txt``), and the spare check compares the routed DEF
with that table. It also checks that each bit's net is on the tie that the
revision value of the plan gives (0x02 in release 2.0, 0x04 from release
3.0), that the other tie is unloaded, and that every read gate lies within
the plan's 20 um of its tie. In the release 2.0 run the check found the
places of the table equal to those of ``revision_ties.txt``, and the read
gates 0.5 to 4.1 um from their ties after routing. In the release 3.0 run
the ties stand in one row at y 32.670 um from x 102.384 to 104.814 um,
bit 2 on ``u_tie_high_2`` and every other bit on its low tie, with the
read gates 0.6 to 2.9 um from their ties.

Timing with spares
------------------

We read the worst paths after placement in a development build with the
spare stage against a build of the same commit without it (whose revision
ties were still replaced by the tie repair). Placement timing is with ideal
clocks, as in the results through global placement above. The sign-off
rows compare release 1.0.1, which had no spares, with the release 2.0 run.

======================================  ===================================  ===================================
figure                                  without spares                       with spares
======================================  ===================================  ===================================
setup WNS after placement (SS)          -195.0 ps, ``scan_en`` to            -186.6 ps, ``in_data[61]`` to
                                        ``u_tile_15``                        ``u_ingress.ready_q``
setup TNS after placement (SS)          -2,889 ps                            -7,396 ps
hold WNS after placement (FF)           -7.4 ps, ingress to the              -7.5 ps, ingress to the
                                        matched-filter SRAM                  matched-filter SRAM
setup at sign-off (SS, func)            +34.0 ps (1.0.1)                     +43.9 ps (2.0)
setup at sign-off (SS, shift)           +450.5 ps (1.0.1)                    +412.8 ps (2.0)
hold at sign-off (FF)                   +9.2 ps (1.0.1)                      +7.3 ps (2.0)
======================================  ===================================  ===================================

The worst placement paths of the development build with spares are ingress
port paths, and the repair after the tree closes them. The release 2.0 run
passed every check of the node's sign-off. Its worst functional setup path
runs from ``in_data[44]`` to ``u_ingress.ready_q``, its worst shift setup
path from ``core_rst_n`` to ``u_egress.out_valid_q``, and its worst hold
path from ``scan_in[16]`` to ``u_bridge.held_addr[0]``.

Release 3.0 plan
----------------

Release 3.0 is an area and power spin for the four nodes of the chip. It
keeps the function of release 2.0.1 (STATUS bit 6 ``err_lost``), the
outlines, pins, ports, clocks and every limit of the specification, reads
ID revision 0x04, and lowers the power on the workload and the repair area
at both levels. The plan starts from the census of the release 3.0 run at
cecd31a (run record of release 3.0, Census; tables in ``runs/census``),
beside the census of release 2.0's final databases (``make census`` on the
clean run of release 2.0.1 at 01fb021, which rebuilt release 2.0), from
which the plan was first drawn, and the trial builds at global route (run
records of the repair-area trial and of the recovery trials). Power is at
TT on the bench's sustained workload, with the sign-off command's
gate-level activity of the workload run over the whole run (3,583 cycles
of ``core_clk`` at 1 ns).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 2.0's node and the release 3.0 run, from their censuses:

=====================================  ===========  ===========  ==========================================
part                                   2.0 (mW)     3.0 (mW)     note on release 3.0
=====================================  ===========  ===========  ==========================================
16 tiles                               65.90        66.83        4.18 mW each, from the tile's own run
5 SRAMs                                29.44        29.32        estimate: 14.32 from Liberty, 15.0 added
top registers                          7.53         7.42         4,772 flops clocked in every cycle
top slew buffers                       6.94         5.48         5,787 buffers, 686 um2
top clock network                      3.46         3.26         535 buffers
top setup repair buffers               2.02         1.30         2,771 buffers, 263 um2
top combinational function cells       1.67         1.56
top wire-length, hold and port         1.32         1.21         1,811, 2,431 and 225 buffers
buffers
node total                             118.30       116.39       leakage 1.08 (SRAMs 0.64, tiles 0.36)
=====================================  ===========  ===========  ==========================================

The SRAM row holds the Liberty's power of the five macros and the 3 mW
for each that the locked limits add for the drop analysis, so it counts
SRAM power twice and rests on a model. We keep the SRAMs out of the
targets.

Inside a tile of the release 3.0 run, registers take 1.54 mW,
combinational function cells 1.49, the clock network 0.61 and repair cells
0.54 (port buffers 0.17, hold 0.12, placement buffering 0.11, rebuilt logic
0.09, setup repair 0.06), against 1.54, 1.48, 0.58 and 0.52 in release 2.0.
Only 11 of the tile's 1,596 flops are clocked in every cycle: the pipeline
and the held rows are already gated.

The census also splits the tile by unit, each unit taking the cells that
feed its registers. In the release 3.0 run the lanes take most of it:

==========================================  ==========  ============
unit                                        power (mW)  clock duty
==========================================  ==========  ============
partial products, lanes 0 and 1 (E+4)       0.79, 0.81  0.670
complex sums and accumulators, both lanes   0.72        0.670
held row with its element select            0.45        0.042
stream stage (E+3)                          0.47        0.670
control                                     0.22        0.716
round and saturation, result port           0.08        0.084
scan                                        0.04
clock network                               0.61
==========================================  ==========  ============

The clock duty is the enable duty of the unit's clock gates in the workload
run. Of the clock network, the ungated root takes 0.13 mW, the stream
stage's branch 0.15 mW and each lane's E+4 branch 0.08 mW.

The figures above count the whole workload run, as the sign-off figure
does, and so they understate the rated rate. The run's 20 RBs take 2,520
of its 3,583 cycles at the measured interval of 126 cycles (70.3%), and
the rest is reset, register set-up, fill and drain. The sign-off command
makes no activity over a part of a run, so the census scales the figure.
It keeps the power spent in every cycle (leakage, the ungated clock
branches with their flops, the clock gates, the SRAMs' clock charge and
the locked SRAM estimate) and takes the rest as the RBs' work, done once
an interval. That gives about 5.87 mW a tile and 147.9 mW at the node at
one RB in 126 cycles in the release 3.0 run. Both are estimates that
assume the logic idles between RBs. The targets stay on the whole run.

Repair area: 1,441 um2 at the top (13,702 cells) and 223 um2 in each tile
(2,498 cells) in the release 3.0 run, against 2,156 um2 (13,549) and 211
um2 (2,382) in release 2.0. Release 2.0's top carries the same repair at
global route and in the final DEF (repair-area trial), so figures of the
two stages compare.

The tile by unit
~~~~~~~~~~~~~~~~

We split the tile's 4.177 mW of the release 3.0 run by unit. Every cell of
the sign-off netlist is charged to the unit whose registers its output
reaches, with the cell power of the sign-off power table and the workload
activity of the same run. Registers are placed in units by name. Port,
hold and repair buffers go with the unit they feed. A lane's multipliers
are its eight 8x16 multiplies with the E+4 partial-product registers, its
complex sums the E+5 adders and registers, and its accumulators the E+6
adders and registers. The duty is the share of cycles in which the unit's
clock gate is open, and power is in mW.

=====================================  =====  ======  ==========  =====  ======  =====  =====
unit                                   flops  cells   registers   logic  repair  total  duty
=====================================  =====  ======  ==========  =====  ======  =====  =====
lane 0 stream copies (``s3_stream``)   128    32      0.198              0.040   0.239  0.67
lane 0 multipliers                     192    2,079   0.262       0.494  0.033   0.789  0.67
lane 0 complex sums                    66     447     0.095       0.073  0.020   0.188  0.67
lane 0 accumulators                    80     356     0.097       0.067  0.002   0.166  0.67
lane 1 stream copies                   128    32      0.195              0.038   0.233  0.67
lane 1 multipliers                     192    2,096   0.265       0.496  0.044   0.806  0.67
lane 1 complex sums                    66     434     0.098       0.073  0.019   0.191  0.67
lane 1 accumulators                    80     351     0.101       0.070  0.004   0.175  0.67
held row buffers                       512    760     0.092              0.142   0.234  0.042
held row select (``s3_k``, mux)        64     791     0.103       0.168  0.118   0.390  0.67
round and saturate                            526                 0.038  0.012   0.050  0.084
result register and port               68     136     0.018       0.001  0.009   0.028  0.084
control (valid, first, last, shift)    14     22      0.018       0.002          0.020  1
scan path hold buffers                        586                        0.042   0.042
other (shared logic, spares)           6      205                 0.004  0.017   0.021
clock network                                 119                                0.610
tile                                   1,596  8,972   1.543       1.485  0.539   4.177
=====================================  =====  ======  ==========  =====  ======  =====  =====

The clock network splits by gated branch as follows. A branch holds the buffers after its gate, and its sinks are registers.

=============================  ===================  =====  =======  =====  ==========
branch                         gate enable          duty   buffers  sinks  power (mW)
=============================  ===================  =====  =======  =====  ==========
trunk, ungated                 none                 1      25       21     0.125
stream and select (E+3)        ``bc_stream_valid``  0.67   15       323    0.149
lane 0 and lane 1, E+4         ``s3_valid``         0.67   11, 11   192    0.076, 0.076
lane 0 and lane 1, E+5         ``s4_valid``         0.67   7, 6     66     0.039, 0.042
lane 0 and lane 1, E+6         ``s5_valid``         0.67   4, 6     80     0.037, 0.038
held buffers 0 and 1           ``bc_held_load``     0.042  12, 8    256    0.006, 0.006
result                         ``s6_last``          0.084  4        68     0.003
the ten gates                                                               0.012
=============================  ===================  =====  =======  =====  ==========

The trunk's 21 sinks are the 11 ungated control flops and the ten gates.
What we read from the split:

* The lanes take 2.79 mW. Every gate of the datapath opens with the
  stream valid and no earlier, and each of its registers loads a new value
  whenever its gate is open. The partial products, sums and accumulators
  toggle 0.28 to 0.39 times a bit in each valid beat, as random data do.
  No register of a lane is clocked in a cycle in which it does not load.
* The stream copies and the 16 select copies exist for the limit of 24
  sinks per register. A stream register now drives 17 sinks on average and
  24 at most, so two copies instead of four would break the limit.
* The held row's registers load in 4.2% of the cycles each, but their D
  pins, their 256 port buffers and their 504 hold buffers toggle 0.18 times
  a cycle, because ``bc_held`` carries the rows of all four row groups of
  the quadrant. The hold buffers stand between the pins and the port
  buffers, so an AND with ``bc_held_load`` behind each port buffer would
  quieten only the D pins. Our estimate from cells of like activity in
  this split is about 0.15 uW for each AND against about 0.11 uW saved at
  the two D pins of a bit, so we do not plan it.
* The round and saturate logic took the accumulators directly, so it
  switched on every valid beat while the result register takes one beat in
  eight. The result register's D pins toggled 0.186 times a cycle against
  0.042 at their outputs. This is N7.
* The trunk takes 0.125 mW for 21 sinks. Nine of the ten gates sit behind
  a leaf buffer of their own, five of them BUFx12f. The trunk's delay is part of the tile's
  fixed insertion delay of 180 ps, against which the top's tree is
  balanced, so a smaller trunk would change the top's balance. We leave it.

Changes
~~~~~~~

Each change is made at its cause and placed by a trial at placement or
global route before it is built into the release. No change rests on
relaxing a limit, a margin, an uncertainty or a constraint of the
specification.

N1, ingress header decode (RTL). The next value of ``u_ingress.ready_q``
depends on ``state_next`` and so on ``header_good``, a 40-bit zero test of
``in_data[55:16]`` behind the input budget of 450 ps. At placement the
path misses by 133 ps. In release 2.0 the repair after the clock tree left
it and 15 other endpoints short after its first passes, and its next
buffering pass upsized about 3,500 slew buffers and 1,000 rebuffers to
BUFx12f on bus paths with about 600 ps of slack (repair-area trial). The
change computes the next value of ``ready_q`` for a good and for a bad
header and selects between them with ``header_good`` last. Both
candidates depend on the registered frame state, ``in_valid``,
``in_first``, ``in_last``, ``run_accept``, the buffer state and the reset,
so the cycle behaviour is unchanged. Equivalence of ``det_ingress`` before
and after is proved with the reset included, and the path is budgeted at
SS with 5% OCV: 1,000 ps less 450 ps input, 30 ps uncertainty and the
flop's setup leaves about 500 ps, of which the select and its buffer must
take at most 133 ps less than the present chain.

The build of each later change reads the endpoints that the repair after
the tree leaves after its first passes (the repair's own rows) and mends
each at its cause. In release 3.0's netlist those were two tile
``scan_en`` pins, and the pass did not run. The census gives the BUFx12f
count and the repair area of every build, so a new upsizing pass shows.
It also lists the repair's rows, the endpoints still short after its first
two passes and what the later passes added. The log names only the worst
endpoint of each row, so for the release 3.0 run the census names one of
the two (``g_tiles_16.u_tile_15/scan_en``), and the later passes there add
3 buffers and no area.
Saving: the trial built from release 3.0's RTL, where the pass did not
run, kept 1,421 um2 of repair at the top against 2,156 um2 (-735 um2) and
2.36 mW less in the top's standard cells at global route. N1 makes that
hold for every later netlist; it saves nothing against the release 3.0
run.

N2, clock gates on the top's registers that hold (RTL). Of the top's
flops, 4,771 are clocked in every cycle, at 1.2 to 1.8 uW each, against
0.1 uW for an idle flop behind a gate. The groups below load in few
cycles. Each share is the duty of the group's load condition in the
workload activity where that condition is a net of its own (a), and
otherwise stands as an upper bound from the outputs' toggles (b: twice the
share of cycles in which a bit toggles, which holds for random data only).
Before N2 is built, every (b) share is replaced by the measured duty of
its load condition.

===========================================  =====  ==========  ==========  =========  ===================  ==========
register group                               flops  power (mW)  load share  save (mW)  measured duty        trial (mW)
===========================================  =====  ==========  ==========  =========  ===================  ==========
broadcast stations, ``tile_held``            1,024  1.60        0.33 (a)    1.0        0.348                0.97
broadcast root, ``root_held``                256    0.40        0.33 (a)    0.25       0.348                0.24
broadcast stores, ``read_select``            256    0.34        0.05 (b)    0.30       0.226                not gated
broadcast root and stations, stream          512    0.91        0.67 (a)    0.28       0.683                0.25
ingress ``assembly``, ``wr_data``, ``diag``  640    0.80        0.2 (a)     0.60       0.112, 0.112, 0.006  not gated
egress ``word``                              256    0.31        0.07 (a)    0.27       0.067                0.27
collector stations ``data``, ``row``         512    0.93        0.3 (b)     0.58       0.507, 0.348         0.46
seed ``waiting_diag``                        128    0.16        0.01 (b)    0.16       0.050                0.14
sequencer buffers, register block            300    0.35        0.01 (b)    0.30       0.001 to 0.016       not gated
egress ``out_data`` and beat flags           66     0.10                               0.273                0.05
seed divider registers                       103    0.14                               0.045 to 0.402       0.10
===========================================  =====  ==========  ==========  =========  ===================  ==========

The trial column of the broadcast and collector rows is their measured
saving in the N2 trial of the broadcast and collector, and that of the
egress and seed rows the drop of the group's flop power at TT at global
route of the trial of the link and seed groups (run records of both).

The held-row valid is high in 33% of the cycles (four groups of 8.4%), the
stream valid in 67%, a slot of the assembly loads once in four beats, and
the egress word once in four beats of ``out_valid`` (27% over the run).
The saving is the group's internal power times the share of cycles without
a load, 3.7 mW in all (``scripts/gating_estimate.py`` gives the table of
every group). The figures count the whole workload run, as the sign-off
figure does. At the rated rate of one RB in 128 cycles the stream and
egress shares are higher and the saving is about 3.3 mW. About 250 gates
at about 1.5 uW each take 0.4 mW of it. The clock network's leaf buffers
that feed the gated flops (about 3,400 of the top's 8,948 flops, 0.9 mW of
the 2.39 mW of BUFx8 leaves) then toggle in a third of the cycles or
fewer, which saves about 0.5 mW more. We count 3.0 mW for N2 in all.

The measured duties of the broadcast and collector groups come from
``scripts/load_duty.py``, which runs the bench's workload run on the
release 3.0 RTL in the simulator (3,584 cycles of ``core_clk``) with a
probe of its own beside the bench, counts the cycles in which each load
condition is high, and prices the rest of the cycles with the internal
power of the group's flops in the release 3.0 run, less 1.5 uW for each
gate. Each condition includes the 49 cycles of core reset, since the
enables will. The conditions are:

* held rows: the held-row valid one stage ahead of the register (0.348 at
  the root and at each station),
* stream: the stream valid one stage ahead (0.683 at the root and at each
  station),
* store read selects: a row selected at this read edge or at the last one
  (0.226 in each store),
* collector station data: a row group taken in this window beat, which
  holds in four of the eight beats of every window, busy or idle (0.507),
* collector row: ``count``, the valid slot and present row group (0.348).

The bounds of the read selects (0.05) and of the collector (0.3) were too
low, because neither group loads random data. A read select copy holds a
one-hot row for every beat of a streamed window of its slot and toggles
only two of its eight bits at a beat, and the station data loads in every
window, busy or idle. With the measured duties and the gates as built,
the five gated groups save 1.93 mW before the clock network's share,
against 2.11 mW estimated for them, and each at least 0.19 mW against its
gates' 1.5 to 7.5 uW. The read selects would save 0.26 mW.

The read selects stay ungated. Behind gates of their own they made
synthesis read each select copy on two tied pins of an OA332 cell, so that
145 of the 256 copies drove 30 to 32 sink pins and the fanout check of the
placed top failed. A copy per byte would keep each under 24 sinks but would
give the sequencer's ``stream_store`` 32 copies to drive, over its own
limit. The other five groups are gated, with one gate for each group at the
root and at each station (15 gates). Gates of 64 flops (36 gates) split
each bus into slices whose flops lie side by side, and the tree builder
then clocked them from leaf buffers of 6 to 16 flops, which doubled the
tree (run record of the N2 trial on the broadcast and collector).

That trial measured the saving on the workload at TT, with the sign-off
command's power group on its final layout: 113.00 mW at the node against
the release 3.0 run's 116.39 mW (-3.40 mW), of which sequential cells
-1.67 mW, combinational cells -1.51 mW (mostly the slew buffers behind the
held-row and stream buses, which no longer toggle between loads) and the
clock network -0.21 mW. That is more than the 1.93 mW estimated for the
five groups, because the estimate counted the flops alone.

Each gate goes through the clock gate wrapper, whose test enable is
``scan_en`` as in the tile, so a capture cycle runs the functional
enable. Each enable is the group's load condition ORed with its domain's
synchronized reset, since no scan flop has a reset pin and a gated
register must still take its reset value. The synchronizers and the
register bridge are not gated: a gated synchronizer can miss a request of
the other clock. The broadcast keeps its latency and its cloned registers.
The enables are built from registered state and the ports' valid alone,
never from ``header_good`` or ``state_next``; each station takes a clone
of the held-row valid of its own, so that no enable register drives more
than 24 sinks. The gate's setup and the gated branch's delay are budgeted
at SS before the build. The bench's recovery checks (testbench notes,
Checks for area and power recovery) cover a stale value reaching a port,
and the reset runs reset each group while it holds, with an access in the
first cycle after the reset.

The ingress, egress and seed groups were built first. The measured duty
is the share of the 3,584 ``core_clk`` cycles of the bench's workload run
in which the group's load condition is true, counted on the RTL by
``scripts/hold_duty`` (the simulator, with the bench's own file list). For
the ingress it gives 0.112 for each assembly slot and for ``wr_data``, and
0.006 for each Gram diagonal, so the (a) share of 0.2 was high. The
sequencer buffers load in 0.1% of the cycles and the register block in 0.03
to 1.6%. The trial column is the drop of the group's flop power at TT at
global route of the trial build (run record of the release 3.0 N2 trial of
the link and seed groups), with the measured duty of each gate's enable on
its clock pins.

* 20 gates: one for each of the four assembly slots (the word's address
  and flags share slot 3's, since a word completes only there), one for
  ``wr_data``, one for each Gram diagonal, the egress ``word`` and beat
  registers, and five in the seed (``waiting_diag``, the prepared divisor,
  the divisor, the remainder and the quotient). Each gate costs 0.7 uW at
  TT in the trial.
* Registers with no reset value load their data behind a gate whose
  enable is exactly their load condition, so the enable does not take the
  reset. The egress beat registers have a reset value, and their enable
  holds the reset. Every enable takes registered state and ``in_valid``
  alone, and the egress beat enable leaves ``out_ready`` out.
* Each unit was proved equivalent to its RTL at cecd31a, register by
  register with the reset free and ``scan_en`` at 0 (``make unit-equiv``).
* The ingress, the sequencer buffers and the register block are not
  gated. The formal jobs behind mutant 91 and the ERR_COUNT and err_lost
  proofs read ``det_ingress``, ``det_seq_buffers`` and ``det_regs`` in a
  single-clock flow that refuses a gated clock, and 20 fault entries of
  the sign-off configuration rest on the last. The first trial gated the
  ingress (13 of its 20 gates, 0.59 mW at global route) and stopped the
  three drop-rule jobs, so the ingress gates were taken out again and
  only the egress and seed keep theirs, 7 gates (design review, V14).

The enable is checked at the gate, whose clock arrives earlier than the
flops' by the gated branch's delay. At SS with 5% OCV we budgeted an
enable from ``in_valid`` as 1,000 ps less the 450 ps input budget, 30 ps
of uncertainty, about 50 ps of gate setup and about 100 ps of branch,
which leaves about 370 ps for the port buffer and the decode, and an
enable from a register about 800 ps after its clock-to-output delay. The
trial used 310 ps of the first (41 ps of slack at global route, a Gram
diagonal gate, behind two hold buffers on the shared decode) and left at
least 299 ps on the register enables. Its gated branches took 50 to 105
ps from the gate to the flops.

The trial also shows the cost of the gates' direct data paths. With the
hold multiplexers gone, ``in_data`` reaches the assembly and diagonal
flops through the port buffer alone, and ``wr_data`` and ``waiting_diag``
take flops of another gated branch, so the hold repair added 1,091 cells
(101 um2, 0.42 mW) against the release 3.0 run at global route. The top's
repair area there rose to 1,515 um2, over the 1,450 um2 bound of the
targets, while its function cells fell by 146 um2 (design review, V15).

The broadcast and collector gates were budgeted at SS as follows. A gate
samples its enable at its own clock pin, which the tree reaches ahead of
the gated flops by the gate's delay and the buffers below it. With 64
flops to a gate we allowed 150 ps for that branch (40 to 60 ps in the gate
and two buffer levels). The 1,000 ps period less 30 ps of uncertainty,
85 ps of enable setup (the largest in the gate's SS Liberty), the branch's
150 ps and about 40 ps of OCV at 5% on the clock and enable paths leaves
about 695 ps from the launching edge to the enable pin. Each enable
starts at a register (a held-row valid copy, a stream valid, ``count`` or
a station's select copy) and passes one OR with the reset, about 100 ps
with the clock-to-output. The store's enable also passes the 8-input OR of
the sequencer's read row, about 150 ps in all. That leaves more than 500
ps for the wires, where a net across the root region takes about 50 ps,
so the trial must show only that no branch is much longer than allowed.
At global route the branches read 81 to 169 ps with one gate to a group.
The worst enable paths start at the reset, whose buffered net took about
400 ps from its register to the gates, and not at the load condition.
They leave 254 ps of slack from the reset register and 118 ps from the
``test_mode`` port through the reset bypass, under that port's maximum
delay.

N3, slew and wire-length buffers on the broadcast and SRAM buses
(synthesis and the placement repair). Without the BUFx12f pass, the trial
from release 3.0's RTL kept 5,922 slew buffers (693 um2) and 1,641
wire-length buffers (136 um2). Every station input and each of the tiles'
5,248 ``bc_*`` pins hangs on an INVx1 net of four loads, and the
placement repair buffers these long nets for the Liberty's 320 ps
transition limit, with no wire-length limit of the flow's own. The change
makes synthesis drive these buses with cells sized for their loads, so
that the placement repair meets fewer long INVx1 nets.

The trials (run record of the N3 and N4 trials) found other causes. The
floorplan's timing repair had sized 4,471 of synthesis's INVx1 down to
INVxp33 and INVxp67, cells of the flow's dont_use list, before any stage
applied that list. The layout tool's crosstalk cures put a repeater every
21 um on the SRAM read data, which meet every limit by far, and asked for
sharper edges into the tiles than their limit does. Drivers sized for their
wires only moved the buffers into the setup repair. The flow now applies its
list in the floorplan, turns the cures off at the top and runs the design
repair on global routes. Saving, measured at global route against a copy of
the release 3.0 run: 759.9 um2 of repair cells (681.1 against 1,441.0 um2),
1.79 mW in the top's standard cells (19.20 against 20.99 mW) and 564 fewer
BUFx12f (365 against 929). We count 750 um2 and 1.7 mW.

After the recovery run the repair area was still over its target, and
three more causes were tried at global route (run records of the repair
trials, parts one to three). SRAM clock pins on buffers of their own with
a 60 ps lead and scan chains kept within one gate's branch took 1,120 um2
to 946 um2, and a repeater spine for the tiles' ``scan_en`` to 851 um2 (743
um2 on a later tile). Sizing the QN inverters that drive the broadcast
buses moved the slew buffers into setup repair, and a slower slew aim for
the clock tree moved them into the repair after the tree, so neither was
kept. The repair after the tree then met one or two port paths from
``out_ready`` short after its sizing pass and ran its buffering pass over
the whole top, 1,406 buffers. On the trial build the repair on global routes
closed those paths by sizing alone, and a repair after the tree that only
sizes and swaps cells gave 706.8 um2, with setup +24.5 ps and hold +10.5
ps in sign-off. It is a trial setting (``NODE_CTS_REPAIR=sizing``) that no
whole run has built, so the release keeps the full repair.

N4, the top's clock tree (clock tree settings). The 406 BUFx8 leaf buffers
take 2.39 mW of the network's 3.46 mW. N2's saving on the gated branches is
booked under N2. A smaller leaf buffer saves only the buffers' own share
on the branches that still toggle in every cycle, under 0.15 mW, and
lengthens N2's gated branches.

The tree's leaves aim at a slew of 32.6 ps at the registers, a figure that
the tree builder takes from the libraries, against the 60 ps at TT that
sign-off allows. In the trial (run record of the N3 and N4 trials) an aim of
48 ps gave smaller leaves and 0.37 mW less in the clock network at global
route, but the repair after the tree then kept a buffering pass that left
1,431 BUFx12f (against 365) and 0.65 mW more in the top's standard cells.
The aim is a setting of the flow (``NODE_CTS_MAX_SLEW``), off by default.
Tried again with N2's gates (run record of N4 with the clock gates), it
saved 0.41 mW and about 2,100 hold cells at global route, but left hold at
FF at +1.7 ps in sign-off, against the flow's 10 ps. We count nothing for
N4.

N5, hold cells in the tile (scan stitch and clock tree). The tile of the
release 3.0 run holds 1,085 hold cells (82.5 um2): 511 on function data and
574 on scan inputs, which the 10 ps hold margin of the tile's flow meets
with 10.5 and 11.4 ps. Read hop by hop, every one of the 562 repaired flop
hops joins flops under different parents of their clock leaves, with 12.8
ps of skew on average after reconvergence pessimism, and none of them
would need a hold cell at zero skew. The other 12 cells sit on the four
hops from ``scan_in``. The change threads the chains again by clock leaf
after the tree and before the repair, following the inverter pairs that
the placement repair put into the hops (floorplan notes, Scan; run record
of the N5 trial). Saving, counted as half of the scan hold cells: 290
cells and 21 um2 a tile (340 um2 at the node) and 0.03 mW a tile.
Measured at af4cb33 against the release 3.0 run, from the tile's own
sign-off power and census:

==============================  ==================  ==========================
figure, one tile                plan                measured
==============================  ==================  ==========================
scan hold cells                 -290                -533 (574 to 41)
scan hold cell area             -21 um2             -39.3 um2
all hold cells                  not counted         -474, -35.0 um2
hold cell power at TT           -0.03 mW            -0.028 mW
tile power at TT                -0.03 mW            -0.079 mW (4.098 mW)
repair area                     -15 um2 (target)    -89.3 um2 (133.7 um2)
leakage at TT                   not higher          +3.9 uW (26.2 uW)
==============================  ==================  ==========================

N5 is confirmed for the hold cells: more of them go than the plan counted,
and their power falls by about the estimate. The rest of the tile's saving
comes from the repair after the tree, which rebuilt fewer cones of logic
on the restitched netlist and kept more SLVT cells. That share is not
counted for N5, and its leakage rise misses the leakage target until N6
lists cells to swap. The node figure (0.5 mW over 16 tiles) has not been
measured, because the top has not been rebuilt on the new tile.

The repair prices no leakage, and the restitch changes the timing that it
starts from, so it took another course and left 651 SLVT cells with slack
in hand that the run's repair had moved to LVT. Its multiplier paths end a
little above the swap's floor, which then keeps their SLVT cells. Running
the setup repair before the restitch brings back the run's course and
lowers the tile's leakage from 18.19 to 16.48 uW, but raises its power by
0.064 mW and its repair area to 189.1 um2 (run record of the tile leakage
trials), so that order stays off. The repair on global routes now aims at
the swap's 16 ps floor, which lets the swap move 1,404 cells in place of
1,075. The tile then leaks 17.72 uW and takes 4.020 mW, and still misses
15.3 uW.

N6, threshold voltage (layout). The tile is 22.7% SLVT and the top 8.2%,
and their SLVT cells leak 11.0 of the tile's 21.7 uW and 21.6 of the top's
95.5 uW at TT. ``repair_timing -recover_power`` took every step back in
the recovery trials, so no headroom has been shown. The change swaps SLVT
cells to their LVT twins by a stage of the flow after routing at both
levels, wherever the stage's floors at every corner still hold. In the
tile only register-to-register cells move: cells on a path from an input
port or to an output port keep their flavour, as do the loads on the
output cone's nets, so that the tile's Liberty and abstract keep their
port arcs and the top is built from the same views. The one arc that moves
is the minimum period of the tile clock, which is the tile's worst
register-to-register path (984.0 against 969.6 ps at SS).

The stage's setup floor is 16 ps at both levels. Sign-off and flat timing
must keep 10 ps of setup, and the stage times the same paths a few ps
apart from them. On the first trial (run record of the N6 trial) the stage
read the tile 4.6 to 6.0 ps worse than sign-off and the top 0.9 to 5.7 ps
worse, and flat timing read the tile's worst path 0.3 ps better than the
stage. We add the largest of these, 6 ps, to the 10 ps, since the sign can
change from one path to the next. It did at the top of this branch, whose
sign-off reads 0.7 ps below the stage. Hold keeps the flow's 10 ps margin,
or its starting value where that is lower (9.6 ps at the top).

Measured on this branch's integrated build (run record of the N6 trial,
second build), against the same build before its swap:

==================================  ==================  ==================
figure                              tile                top's own cells
==================================  ==================  ==================
SLVT cells, routed netlist          1,866 -> 791        2,323 -> 32
moved to LVT                        1,075               2,291
kept by the floor / on port paths   734 / 25            31 / 0
setup at SS, stage                  +30.4 -> +16.1 ps   +53.5 -> +16.1 ps
setup at SS, sign-off               +20.3 ps            +15.4 ps
hold at FF, sign-off                +10.4 ps            +10.0 ps
==================================  ==================  ==================

Flat timing of the node keeps +16.1 ps of setup at SS (on a path inside a
tile) and +10.6 ps of hold at FF in the functional mode. The top built
against the swapped tile's views is the same, byte for byte, as the top
built against the views of the tile before its swap, from the synthesized
netlist to the routed database. The tile takes 4.059 mW on its workload at
TT and leaks 18.42 uW, against 4.098 mW and 26.2 uW for the N5 tile
without the swap, and the node's leakage without the tiles is 0.696 mW
against the run's 0.719 mW. The node's power on the workload was not
measured, because its power step left the tiles out of this build's total.
N6 stays in the flow at both levels, since sign-off and flat timing keep
their margins.

The tile's leakage stayed above its target after N6 (17.72 uW after the
repair on global routes aimed at the swap's floor, run record of the tile
leakage trials), because each step of threshold voltage costs ten times
the leakage and the flow used only LVT and SLVT. In the tile the swap now
runs a second pass, from LVT to RVT, under the same floors and rules, and
registers, clock cells and the port paths keep LVT. On one build it moved
4,241 cells and took the tile from 16.95 to 14.42 uW and from 4.031 to
3.960 mW (run record of the tile leakage trials, third attempt). Only the
swap stage reads the RVT views, and the final steps, the tile's views and
the hand-off constraints read them after it. The tile's Liberty views then
differ from those written before the swap by 0.01 ps in ``core_rst_n``'s
setup and hold tables, where the timer takes the worst slew of a kept
gate's inputs and one input comes from logic that moved.

N7, isolation of the tile's rounding (RTL). The round and saturate logic
took the accumulators directly and switched on every valid beat, while the
result register loads only with ``s6_last``, one beat in eight. Each
accumulator part now reaches ``det_round_sat`` through an AND with
``s6_last``. The results, latency and ports are unchanged. We built the
tile to its final database and priced it with the sign-off command's power
step on its own netlist (run record of the release 3.0 tile trials):

==========================================  ===========  ===========
figure                                      3.0 run      N7 trial
==========================================  ===========  ===========
result register D toggles a cycle           0.186        0.080
rounding and result register (mW)           0.067        0.051
stage power at placement (mW)               6.511        6.495
tile power, sign-off power step (mW)        4.177        4.041
==========================================  ===========  ===========

The rounding row holds the round and saturate cells, the result register
and the three buffers that the repair put on ``s6_last`` for the
isolation. Of the 0.137 mW by which the trial's tile is lower, 0.017 mW
is that row and 0.016 mW shows at placement. The rest lies in the clock
tree (0.065 mW) and in the other repair cells (0.064 mW) of another layout,
which no unit of the change explains, so we count 0.016 mW for N7.

N7 is not built into release 3.0. The change was reviewed against the
requirements before its build (design review, Review of the tile's
rounding isolation, rows T1 to T12). The review found the results
unchanged at the ports in every mode, but the isolation turns ``s6_last``
from a register with one load into one with about 160 (158 in the trial)
at the head of the round stage, which costs a clone tree or a longer path,
and it makes the isolation's own faults and mutants invisible at the
ports. The trial's final setup slack fell from +52.9 to +34.0 ps and its
hold from +9.7 to +8.4 ps, though neither worst path runs through the
change. Against 0.016 mW a tile (0.26 mW at the node) we keep the tile's
RTL as it is. The tile's saving in release 3.0 is N5's.

Considered and not planned:

* The SRAMs' Liberty charges 1.345 pJ at every clock edge, whether or not
  the memory is enabled (CE is high in 13 to 31% of the cycles). A clock
  gate before each SRAM would lower that figure by about 10 mW, but the
  figure is an estimate of a model, and a real macro gates its own clock.
  We leave the SRAM clocks as they are.
* The tile's input port buffers (0.17 mW a tile) isolate the pins that the
  top's timing reads from the tile's Liberty view. We keep them.
* Lower hold or setup margins, a lower clock uncertainty or wider port
  budgets are not used.

Targets
~~~~~~~

Against the release 3.0 run that these notes start from, on the same
workload, corner and stage. Each change counts its estimate, or the saving
that its own trial measured against the run where that is larger, and a
saving that two changes share is counted once. N2's trial on the broadcast
and collector saved 3.40 mW against 1.93 mW priced from its duties, the
rest being the slew buffers of the gated buses that N3 removes as well, so
N2 keeps its estimate of 3.0 mW and the buffers count under N3. N5 counts
its hold cells alone (0.03 mW and 39.3 um2 a tile), not the rest of its
trial's different repair. The targets are:

* node power on the workload at TT at most 110.5 mW, 5.89 mW below the
  run's 116.39 mW (N2 3.0, N3 1.7, N5 0.5 over 16 tiles, N6 0.69 from its
  trial on the run's databases),
* tile power on its workload at TT at most 4.107 mW (N5 0.03, N6 0.04),
* leakage at TT at most 703 uW at the node without the tiles and 15.3 uW in
  the tile, the run's 719 uW and 22.3 uW less the swap's saving in its
  trial on the run's databases (15.8 uW and 7.0 uW),
* repair area at most 691 um2 at the top (N3's trial at global route) and
  never above 1,450 um2, and at most 183.6 um2 in the tile (N5's hold cells).

The power targets are checked by the sign-off command as goals. The census
checks the leakage and repair area targets of both levels, which it reads
from ``flow/census_targets.toml``, and fails on a miss once its tables are
written. A target that a build misses stands in the sign-off command's
pending list under a key of the project's own (``census:LEVEL:FIGURE``).

The recovery run at 9b0887f (run record of the release 3.0 recovery run)
meets the power targets (109.81 mW and 4.023 mW), the node's leakage
(696 uW) and the tile's repair area (133.7 um2), and misses the top's
repair area (1,120.3 um2) and the tile's leakage (18.2 uW). The later
attempts at both stand in the run records of the repair trials and of the
tile leakage trials. The release run at bd4f6d0 (run record of the release
3.0 release run) meets both power targets (108.28 mW and 3.960 mW), both
leakage targets (690 uW and 14.4 uW) and the tile's repair area (164.1
um2), and misses the top's repair area with 813.8 um2, which stands on the
pending list with the best figures of its attempts.

Review
~~~~~~

N1 and N2 change the RTL, so the plan was reviewed before any build,
independently of its drafting and against the requirements and the plan
alone. The findings and what the plan now does about each stand in the
design review (Review of the release 3.0 plan, rows V1 to V13). N1 and N2 are built only after those
rows are closed or carried into the build's own checks.
N7 changed the tile's RTL as well. It was built only as a trial, reviewed
against the requirements, and left out of the release (N7 above).
