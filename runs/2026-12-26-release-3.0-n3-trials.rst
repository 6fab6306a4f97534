N3 and N4 trials: the top's bus buffers and clock tree
======================================================

The top of the release 3.0 run spends 1,441 um2 on repair cells, and at
global route its buffers for slew, wire length, capacitance and setup draw
7.8 mW at TT, more than its registers (7.42 mW in the census of release
3.0). The plan books 150 um2 and 0.5 mW of it for N3
and nothing for N4 (top-level floorplan notes, Release 3.0 plan). We read
the repair logs of a copy of that run, tried each cause that they showed at
global route, and kept the changes that gained. The top's repair area falls
to 681.1 um2 and the power of its standard cells by 1.79 mW, with setup and
hold met at sign-off's slack and electrical checks. The clock tree change of
N4 saves 0.37 mW in the clock network but starts the repair's buffering
pass after the tree, so it stays off.

Builds
------

Every build took the tile of the release 3.0 run (``cp -a`` of its
``det_tile`` folder into ``build/det_tile``, kept by ``make -o``) and the
synthesized top of the first build below, which was the same netlist as the
run's. Each ran ``make node-place node-grt THREADS=4`` from an empty top
folder, or ``make node-cts node-grt`` from the placement of the best N3
build for the tree trials, and was moved aside into the folder that the
table names (under ``build/`` of this branch, not in the repository)::

    V=$PWD/build/det_tile N=$PWD/build/det_node/synth.v
    make node-place node-grt THREADS=4 -o $N -o $V/det_tile.lef \
      -o $V/det_tile_ss.lib -o $V/det_tile_tt.lib -o $V/det_tile_ff.lib
    make repair-cells
    make stage-power POWER_SIGNOFF=RUN30/signoff/det_node

``RUN30`` is the clean run's folder at cecd31a. The power is that of the
top's standard cells at TT by ``make stage-power``, with the run's own
workload activity on every function pin (104,690 of 104,690 pins
annotated, since the netlist is the run's) and estimated global-route
parasitics. A build takes 50 to 65 s to global route. A clean build of the
top at c10e213, synthesis included, gave build 4's figures to the cell.

=====  ====================  =======================================================  ================
build  folder                change against the one before                            commit
=====  ====================  =======================================================  ================
0      ``t0_base``           none, release 3.0 flow at 4 threads                      440b33c
1      ``t1_dontuse``        floorplan reads the flow's dont_use list                 737d7e3
2      ``t2a_station``       1 and station drivers moved level with their tiles       not committed
3      ``t3c_nodontuse``     0, noise cures off, design repair on global routes       d6f0d7d less 737d7e3
4      ``t3_final``          1 and 3 together                                         d6f0d7d
5      ``t4_size``           4 and inverters sized for their wires before repair      not committed
=====  ====================  =======================================================  ================

Build 0 matches the census of the release 3.0 run's final database to the
cell: 13,702 repair cells of 1,440.99 um2, 5,787 slew and 1,811 wire-length
buffers, 929 BUFx12f. So 4 threads against the run's 8 change nothing, and
the top carries the same repair at global route as in its final DEF.

Reading the repair
------------------

The placement repair of build 0 found 2,262 slew violations, 1,892
capacitance violations and 3,242 long wires, and inserted 9,666 buffers in
3,410 nets. We traced each buffer back to the driver of its net at global
placement and sorted the nets by their driver and loads:

====================================  ======  ==================  ======================  ===================
buffered nets at global placement     nets    buffers             driver                  length, loads
====================================  ======  ==================  ======================  ===================
tile ``bc_*`` pins from the stations  1,308   2,984 slew          INVxp33 (904),          118 um, 4
                                                                  INVxp67 (400)
station inputs from the root          268     1,086 slew          INVxp33 (262)           242 um, 4
SRAM write data                       508     1,041 slew,         INVxp67 (409),          59 um, 4 and
                                              103 capacitance     INVx1 (99)              241 um, 5
SRAM read data                        724     3,087 wire length   SRAM output             109 um, 1
====================================  ======  ==================  ======================  ===================

Lengths are the median half-perimeter of the net before the repair.

Three causes stand out.

* The drivers are INVxp33 and INVxp67, cells that the flow's dont_use list
  excludes. Synthesis wrote INVx1 (4,617 of them). The floorplan's timing
  repair, which runs without parasitics before any stage applies the flow's
  list, sized 3,453 of them to INVxp33 and 1,018 to INVxp67, and 2,394
  such cells are still in the run's final DEF. An INVxp33 on a tile net of
  138 um gives 918 ps at the far pin at SS, INVx1 340 ps and INVx2 206 ps
  (the tile's limit is 319.8 ps).
* The SRAM read data nets meet every limit by far (18 ps at the SRAM pin,
  24 ps at the load, 300 ps or more of setup slack), yet each got a
  repeater about every 21 um (Gram ``rd_out[0]``: five buffers at y 15, 36,
  57, 78 and 99 um). The wire-length rule that placed them is one of the
  layout tool's crosstalk cures, derived from the SRAM model's ideal driver
  (a fixed 218 ps with any load). Giving the repair a longest wire of our
  own (300 um) did not replace the rule but added to it (3,581 repeaters on
  these nets against 3,087).
* With the drivers at INVx2 and INVx3 the tile nets still took 2,700 slew
  buffers, since the same cures then asked for sharper edges into the
  tiles (828 such nets against 4). No project limit asks for these edges,
  and sign-off checks slew and capacitance against Liberty alone (tools
  notes, Notes).

The placement of the stations was read as well. The held-row registers of
stations 2 and 3 stand at the south end of their tile group (median y 300
um against the group's 291 to 437 um), and the stream registers of every
station stand near the root (y 80 to 168 um). Wire length alone leaves a
driver anywhere in the box of its four tile pins, but the transition of an
INVx1 there is set by the net's whole load, not by where it stands: at the
middle of its pins the same inverter gives 305 ps against 340 ps at the end.

Trials
------

Build 1, the flow's list in the floorplan. The footprint script sets the
dont_use list before the floorplan's repair, so the bus inverters stay
INVx1. We expected fewer slew buffers. There were as many (5,729 against
5,787), because the placement repair buffers an INVx1 net of this length as
well, and the cures still ran.

Build 2, stations at their tiles. After global placement each station
driver moved level with the middle of its tile pins, 6.5 um into the spine,
with its register beside it (1,328 registers, 79.5 um on average). The tile
nets kept 2,615 buffers, 1,124 of them for wire length, and the station
inputs doubled (2,251), since the root's nets now reach the middle of the
north groups. Repair area fell by 89 um2 but the power rose by 0.24 mW, and
the script was dropped.

Build 3, noise cures off. The top now turns the layout tool's crosstalk
cures off before global placement (tools notes). The placement repair then
inserts 2,712 buffers in place of 9,666 and no repeater for wire length.
The flow had skipped the design repair on global routes for the cures'
sake (top-level floorplan notes, Global routing), and it now runs there
again before the timing repair, for the reason given under build 4. The
repair area falls to 877.8 um2, but the INVxp drivers now take large slew
buffers (966 of BUFx12f), most of them from a buffering pass that the
repair after the tree kept (V1 below).

Build 4, builds 1 and 3 together. This is the best build. Its placement
repair inserts 3,013 buffers in place of build 1's 9,681. In its first
global route, still without the design repair there, 64 pins of long SRAM
write data nets broke the transition limit (worst 388.5 ps against 320), on
buffers that the repair after the tree had put in with the placement's
shorter wires. The design repair on global routes added 97 buffers and sized
118 cells, and left no violation. The BUFx12f count falls from 929 to 365,
since the repair no longer upsizes slew buffers on nets of INVxp drivers. It
was routed in detail (0 violations, 791 mm of wire against 804 mm in the
run) and taken to a final DEF with ``make node-final``, whose repair cells
equal those at global route. The sign-off command's slack and electrical
groups on it (``--only slack,electrical --out build/signoff/n3_t3b``, 6 min
41 s) gave::

    PASS  electrical   13 of 13 items passed, 400 s
    PASS  slack        45 of 45 items passed, 400 s
    figures: period_ns=1 setup_slack_ns=0.037603 hold_slack_ns=0.009509

The floorplan, landing, SLVT (9.5% at placement) and fanout checks passed
on its placed DEF (most sinks 17).

Build 5, drivers sized for their wires. A script ahead of the placement
repair sized each inverter or buffer whose net broke the transition limit
to the smallest size of its flavour that brought every load within 80% of
the limit (984 sized, 598 left to buffering). Slew buffers fell from 2,796
to 2,004, but the setup repair after the tree added 451 more rebuffers on
these nets, and the power rose by 0.12 mW. The script was dropped.

Results at global route
-----------------------

Counts and areas (um2) of repair cells by the origin in their names
(``make repair-cells``), power of the top's standard cells at TT in mW
(``make stage-power``), and the flow's worst slack in ps after the repair
that follows the tree (``4_1_cts.log``) and after the repair on global
routes (``5_1_grt.log``). Setup is at SS, hold at FF.

=============================  ================  ================  ================  ================  ================  ================
figure                         0: release 3.0    1: dont_use       2: stations       3: cures off      4: 1 and 3        5: sizing
=============================  ================  ================  ================  ================  ================  ================
repair cells                   13,702 / 1,441.0  13,295 / 1,449.5  13,516 / 1,352.1  6,896 / 877.8     7,124 / 681.1     7,038 / 678.8
slew (``load_slew``)           5,787 / 685.8     5,729 / 678.9     5,396 / 558.5     2,454 / 402.8     2,796 / 264.8     2,004 / 195.7
wire length (``max_length``)   1,811 / 152.4     1,664 / 143.6     2,762 / 248.8     0                 0                 0
capacitance (``max_cap``)      131 / 10.5        29 / 2.5          29 / 2.7          7 / 0.9           10 / 0.7          11 / 0.8
setup repair                   2,771 / 263.1     2,353 / 247.8     2,583 / 261.8     1,735 / 193.5     1,838 / 139.4     2,287 / 184.0
hold                           2,431 / 196.1     2,663 / 224.4     1,816 / 147.1     1,799 / 146.8     1,717 / 141.8     1,947 / 161.4
clock tree                     535 / 114.9       620 / 133.8       693 / 114.9       661 / 115.3       524 / 116.3       549 / 118.9
port buffers                   225 / 17.9        226 / 18.2        226 / 17.8        229 / 18.1        228 / 17.6        229 / 17.5
BUFx12f, every origin          929               1,039             441               1,573             365               356
function cell area             4,358.9           4,350.4           4,351.3           4,354.8           4,353.8           4,365.6
power, function cells          9.18              9.21              9.37              10.39             10.14             10.25
power, clock tree              3.46              4.05              3.52              3.44              3.62              3.68
power, slew, length, cap       6.46              6.45              6.76              4.08              3.90              2.69
power, setup repair            1.36              1.13              1.19              1.58              1.16              2.30
power, hold, ports, ties       0.53              0.53              0.40              0.39              0.37              0.40
power, top standard cells      20.99             21.37             21.23             19.89             19.20             19.32
setup / hold after the tree    +7.8 / +10.02     +9.2 / +10.10     +15.8 / +10.21    +12.9 / +9.75     +14.1 / +9.74     +11.2 / +10.05
setup / hold at global route   +22.4 / +10.06    +30.7 / +10.20    +27.8 / +10.08    +27.7 / +10.32    +23.9 / +10.38    +17.8 / +10.15
=============================  ================  ================  ================  ================  ================  ================

The function cells draw 0.96 mW more in build 4 than in build 0 because
they now drive the wires that the removed buffers drove. The saving is in
the buffers' own internal power and input pins. Against build 0, build 4
saves 759.9 um2 of repair cells and 1.79 mW, and the sign-off slack group
gives +37.6 ps setup at SS against the run's +22.7 ps, with hold +9.5 ps at
FF as in the run.

The repair after the tree (V1)
------------------------------

In build 4 that repair starts with 375 endpoints short at SS, worst
``u_collector.sat_inc[3]`` at -208.5 ps. A list of them before the repair
(the flow's post-tree script with one report added, run on the same
placement into a folder of its own) gives by block: register block 84
(worst -173.0 ps), sequencer 73, scan enable pins of the top's flops 57,
egress 47, collector 46, ingress 43, tile ``scan_en`` pins 14 (-170.0 ps),
seed 10 and broadcast 1. After its first sizing and buffering passes 52
endpoints stay under its aim, the worst ``u_tile_15/scan_en`` by 38.5 ps.
Its next buffering pass is taken back, and a later one (rows in the tools
notes) closes them with 181 more buffers at the same added area of 0.3%,
ending at +34.4 ps. The BUFx12f count falls from 929 to 365, so no
upsizing pass ran. In every build of this record the worst endpoint after
those passes is a tile ``scan_en`` pin:

=====  ======================  ==================================  ======================  =======
build  endpoints after row 2b  worst                               next buffering pass     BUFx12f
=====  ======================  ==================================  ======================  =======
0      2                       ``u_tile_15/scan_en``               kept, 3 buffers, +0%    929
1      1                       ``u_tile_15/scan_en``               taken back              1,039
2      4                       ``u_tile_08/scan_en``               taken back              441
3      16                      ``u_tile_15/scan_en``               kept, 291, +0.4%        1,573
4      52                      ``u_tile_15/scan_en``, -38.5 ps     taken back              365
5      19                      ``u_tile_15/scan_en``               taken back              356
6      36                      ``u_tile_11/scan_en``               taken back              125
7      11                      ``u_tile_06/scan_en``               taken back              386
8      15                      ``u_tile_15/scan_en``, -34.7 ps     kept, 218, +0.4%        1,431
=====  ======================  ==================================  ======================  =======

Tile 15 is ``g_tiles_16.u_tile_15`` in the netlist. Where that pass is
kept and raises the added area (builds 3 and 8), the slew buffers end as
BUFx12f. A change that mends the ``scan_en`` paths into the north tiles at
their cause would take that trigger away. We tried none.

The repair does not name the endpoints that it leaves after a pass. Runs
that stopped it after one, two or three rounds changed its passes as well
(49 to 51 endpoints after the second row, the same worst), so they do not
give that list, and we have none beyond the count and the worst endpoint.
After the repair the path into ``u_tile_15/scan_en`` runs from the south
pin through a chain of 14 inverters over about 400 um, and meets setup by
58.8 ps with placement wires. Its budget is small because the tile's clock
pin is reached about 250 ps before the top's registers.

Clock tree (N4)
---------------

In build 4 the tree of ``core_clk`` has 368 leaves of mean fanout 24, 180 of
them BUFx12f and 191 BUFx8, and the worst clock slew at a register is 39.4
ps at SS. Sign-off allows 60 ps at TT, and the run's tree gave 29.3 ps
there. The layout tool reports the cause: its leaves aim at 32.6 ps at the
registers, taken from the libraries (tools notes). We tried three changes
from build 4's placement, with ``make node-cts node-grt``:

=====  ====================  ===========================================================
build  folder                change
=====  ====================  ===========================================================
6      ``t5_leafbuf``        BUFx8 as the one leaf cell
7      ``t6_sinkslew``       sign-off's 60 ps as the slew limit at register clock pins
8      ``t7_maxslew48``      the leaves aim at 48 ps, four fifths of sign-off's limit
=====  ====================  ===========================================================

=============================  ================  ================  ================  ================
figure                         4: best N3        6: BUFx8 leaves   7: sink limit     8: aim 48 ps
=============================  ================  ================  ================  ================
leaves, largest clock slew     368, 39.4 ps      645, 31.4 ps      650, 32.5 ps      468, 47.5 ps
clock tree cells               524 / 116.3       790 / 143.6       823 / 142.4       569 / 92.5
power, clock tree              3.62              3.61              3.82              3.25
repair cells                   7,124 / 681.1     7,894 / 743.0     7,796 / 738.1     7,442 / 896.7
hold cells                     1,717 / 141.8     2,232 / 185.4     2,239 / 188.1     2,381 / 195.6
BUFx12f, every origin          365               125               386               1,431
power, top standard cells      19.20             19.34             19.40             19.85
setup / hold after the tree    +14.1 / +9.74     +4.1 / +10.25     +10.3 / +10.01    +8.1 / +10.05
setup / hold at global route   +23.9 / +10.38    +29.7 / +10.56    +13.3 / +10.10    +31.0 / +10.03
=============================  ================  ================  ================  ================

A BUFx8 alone cannot meet the 32.6 ps aim at 24 sinks, so the tree cut its
clusters to 14 sinks and built 645 leaves. The limit at the register pins
left the aim where it was. The aim of 48 ps is the change at the cause. The
leaves are smaller cells (73 BUFx12f among 468 leaves, against 180 among
368), 98 buffers stand above them against 150, and the clock network draws
0.37 mW less. After its first passes the repair after the tree leaves 15
endpoints, the worst again ``u_tile_15/scan_en`` (-34.7 ps), and this time
its next buffering pass is kept. That pass raises the added area from 0.3%
to 0.7%, and 926 slew buffers and 372 rebuffers end as BUFx12f, release
2.0's failure mode. We did not trace why the pass was kept here and taken
back in build 4. The setting stays in the flow, off by default
(``NODE_CTS_MAX_SLEW``), to be tried again once the clock gates of N2 change
the tree.

Not checked
-----------

* Only build 4 was routed in detail and only its slack and electrical
  groups ran at sign-off. No build had a whole sign-off run, and the top's
  drop, DRC, LVS, antenna, equivalence and clock checks were not run on it.
  The clock slew at TT was measured on no trial build.
* Crosstalk is not analysed by sign-off. With the cures off the tile inputs
  and the long bus wires have the edges that their limits allow and no
  more. The tiles' inputs have port buffers of their own.
* Hold after the tree is +9.74 ps in build 4, 0.26 ps under the repair's
  10 ps margin, after the legalization that follows the repair. It is
  +10.38 ps at global route and +9.5 ps at sign-off, as in the run.
* Global route ends with 6 gcell edges one track over the adjusted
  capacity near the west column's pin edge (x 72 to 74 um), all with free
  tracks, against none in the run. The detailed router left no violation.
* The power uses estimated parasitics and the release 3.0 run's activity.
  The tile and the SRAMs are left out. Beside the clean rebuild of build 4,
  which gave the same figures, no setting was built twice, and the clock
  tree moves by up to 0.6 mW between builds one placement change apart
  (builds 0 and 1).
* The scripts of builds 2 and 5 and the trial's probes are not in the
  repository.
