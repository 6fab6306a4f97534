Release 3.0: the top's repair area after the recovery
=====================================================

The integrated release 3.0 build at aab3f47 carries 1,120.3 um2 of repair
cells at the top's global route, against the plan's 691 um2 (top-level
floorplan notes, Release 3.0 plan, Targets). Against the N3 trial's best
build the growth is in hold cells (4,234 against 1,717) and in BUFx12f
(1,835 against 365). We read the hold paths and the repair log of that
build, tried a fix at each cause that they showed, and kept two of them.
The repair area falls to 946.2 um2, still 255 um2 over the target.

Builds
------

Every trial started from a copy of the integrated build's folders (tile,
synthesized top, floorplan and placement), re-stamped so that make rebuilt
neither the tile nor the netlist. Each ran ``make node-grt THREADS=4``, or
``make node-place node-grt THREADS=4`` where a placement script changed, and
took 20 to 47 s. Its figures come from ``make repair-cells`` and from
``make stage-power POWER_SIGNOFF=RUN30/signoff/det_node``, where ``RUN30``
is the clean run at cecd31a. The integrated build's own sign-off folder
had no port loads yet when the trials ran, so the power takes the release
3.0 run's activity, which annotates only 63 to 65% of the pins of this
netlist. The power figures compare the trials with one another and not with
the census. Logs and reports of each trial stand in ``build/trials/NAME``
(not in the repository).

=====  ====================  ===================================================  ===========
trial  folder                change                                               commit
=====  ====================  ===================================================  ===========
0      ``t0_base``           none, the integrated build at global route           aab3f47
1      ``t1_sram_own``       each SRAM clock pin on a buffer of its own at the    not kept
                             driver of the net 60 ps ahead, judged before the
                             buffer's wire
2      ``t2_sram_climb``     1, the buffer climbs the tree until the SRAM         not kept
                             meets its lead
3      ``t3_sram_lead90``    every net up to the root tried, 90 ps lead           not kept
4      ``t4_sram_both``      every net tried with the buffer at the SRAM and at   d920afe
                             the driver, 60 ps lead, nearest to the aim kept
5      ``t5_gate_chains``    4 and scan chains that keep each clock gate's        a744953
                             flops together
6      ``t6_scan_en``        5 and the tiles' ``scan_en`` pins on a net of        not kept
                             their own from the port, before placement repair
7      ``t7_final``          5 rebuilt from the floorplan, SRAM clock buffers     6fd40e6
                             on the supply nets
=====  ====================  ===================================================  ===========

Hold paths before the repair
----------------------------

We stopped a copy of the flow's post-tree script before its repair, on the
integrated build's placement, and listed every endpoint with less than the
10 ps hold margin at FF (1,323 endpoints, worst -92.1 ps). Each endpoint
was classed by its pin and by the branch of the tree at its launch and
capture flops (under a clock gate or free):

=======================  ==================  =========  ==========  ==========================
endpoint pin             launch -> capture   endpoints  worst (ps)  capture less launch (ps)
=======================  ==================  =========  ==========  ==========================
flop D                   port -> free        406        -55.6       40.5 median
SRAM input               free -> free        324        -55.0       50.5 median
flop D                   gated -> gated      186        -10.4       38.5 median
flop SI                  gated -> gated      178        -18.1       40.3 median
SRAM input               gated -> free       135        -44.9       107.5 median
flop SI                  free, port or       53         -69.3
                         gated -> free
other                                        41
=======================  ==================  =========  ==========  ==========================

Three causes came out of the paths.

* The SRAMs were clocked after their registers. At FF the registers' early
  arrival has a median of 268 ps, while the SRAM clock pins arrived at 273
  to 333 ps. Each SRAM clock pin (25 fF) had joined a net one buffer above
  its nearest register's leaf, and with its wire (up to 44 um) it slowed
  every register under that net. The 60 to 356 registers under each joined
  net arrived at 266 to 328 ps, and these late registers form the tail of
  free flops up to 566 ps at SS. The port paths into ``u_ingress.assembly``
  (input delay at the mean arrival, one AO32 to the flop, capture at 343 ps
  late at FF) end on such late flops as well.
* Scan hops and data paths between two gates' branches see each gate and
  its buffers on one side only. The 5% derates on them come to about 20 ps
  at FF, which common path pessimism removal does not credit. The restitch
  kept each leaf's flops together but let a chain cross between gates many
  times (147 of the 178 gated SI endpoints are row store hops).
* The gated branches are not deeper than the free ones in this tree. At SS
  the gated flops arrive at 476 to 488 ps and the free flops at 474 to 566
  ps, the late free ones being those under the SRAM nets.

Setup before the same repair is worst at ``g_tiles_16.u_tile_15/scan_en``
(-256.9 ps). The path runs from the ``scan_en`` port buffer through nine
slew buffers of the enable tree of 8,900 flops to the tile, and the tile's
setup time at its pin is 137 ps. After the repair's rows 1s and 2b, 13
endpoints are left short (worst that pin, -108.1 ps), and row 4b then
inserts 223 buffers and resizes 96 cells.

Trials
------

Trials 1 to 4, SRAM clock buffers. A buffer of its own keeps the SRAM's
load off the tree. Placed at the driver of the tapped net, the buffer's way
to the SRAM took 45 to 125 ps more than its own delay (trial 1: SRAMs at
222 to 304 ps). Climbing until the aim was met jumped to nets near the root
and clocked the SRAMs 80 to 155 ps ahead of the median register (trials 2 and
3), so that the
read data, which leave the SRAM 218 ps after its clock, missed hold into
``u_broadcast.root_held`` and ``u_egress.word`` (4,349 and 4,427 endpoints
before the repair). Trial 4 tries every net from the leaf to the root with
the buffer both at the SRAM and at the net's driver and keeps the SRAM
arrival nearest 60 ps before the median. The SRAMs then arrive at 204 to
218 ps at FF (median register 268 to 278 ps), and the hold endpoints before
the repair fall from 1,359 to 958. This is the flow's default
(``NODE_SRAM_CLOCK_LEAD``, 60 ps).

Trial 5, chains by gate. The restitch now groups each chain's inner flops by
their clock gate (or none), orders the groups along the serpentine, and
keeps the leaf and parent order inside each group. Hold buffers after the
tree fall from 1,546 to 1,341. The count of hops between leaves hardly
moves (1,053 against 1,055), since hops inside a gate's branch were already
between leaves.

Trial 6, a net of its own for the tiles' ``scan_en`` pins, split from the
port buffer's net after global placement. The placement repair built it as
a slew chain, and the tile pin then missed by 456.2 ps before the repair
after the tree and by 228.6 ps after row 2b, twice as far as before. Row 4b
still ran. The script was dropped and is not in the repository.

Results at global route
-----------------------

Counts and areas (um2) of repair cells by origin (``make repair-cells``),
power of the top's standard cells at TT in mW (``make stage-power`` as
above) and the flow's worst slack in ps after the repair on global routes
(``5_1_grt.log``, setup at SS and hold at FF, with the flow's 10 ps hold
margin). Trials 2 and 3 were judged from the repair log alone.

=============================  ================  ================  ================  ================  ================
figure                         0: integrated     4: SRAM buffers   5: chains         6: scan_en net    7: final
=============================  ================  ================  ================  ================  ================
repair cells                   9,299 / 1,120.3   7,881 / 975.2     7,612 / 947.2     8,761 / 1,039.3   7,581 / 946.2
hold                           4,234 / 351.5     2,891 / 238.4     2,634 / 214.0     3,732 / 317.0     2,571 / 209.8
hold after the tree            3,040             1,546             1,341             624               1,325
hold at global route           1,196             1,349             1,293             3,108             1,249
slew (``load_slew``)           2,750 / 431.0     2,674 / 428.0     2,682 / 426.4     2,647 / 400.9     2,678 / 425.8
setup repair (rebuffer)        1,520 / 188.8     1,521 / 159.7     1,504 / 157.3     1,504 / 154.3     1,537 / 160.9
clock tree (leaf and other)    544 / 129.1       544 / 129.1       544 / 129.1       not read          544 / 129.1
BUFx12f, every origin          1,835             1,701             1,688             1,596             1,689
endpoints after row 2b         13, -108.1 ps     36, -122.5 ps     37, -122.5 ps     24, -228.6 ps     37, -122.6 ps
row 4b                         kept, +0.7%       kept, +0.6%       kept, +0.7%       kept, +0.6%       kept, +0.7%
power, hold cells              0.92              0.46              0.44              not run           0.44
power, top standard cells      19.67             19.25             19.26             not run           19.25
setup / hold at global route   +46.9 / +10.04    +42.8 / +10.01    +24.5 / +10.08    +11.5 / +10.06    +43.4 / +10.27
=============================  ================  ================  ================  ================  ================

The SRAM buffers are counted as ``other`` (5 cells, 1.31 um2). Against the
integrated build, trial 7 saves 174.1 um2 of repair cells, 1,663 hold
cells, 146 BUFx12f and 0.42 mW, with setup and hold met at global route.
Trial 7 rebuilt the placement, so it differs from trial 5 by a few dozen
cells.

What was not solved or not run
------------------------------

* The repair area stays 255 um2 over the plan's 691 um2.
* Row 4b of the repair after the tree still runs in every trial, and 1,023
  slew buffers end as BUFx12f (1,019 in the integrated build). The
  rebuffers of BUFx12f fall from 416 to 263. The tile
  ``scan_en`` pins remain the trigger. With the SRAMs early, 37 endpoints
  are left after row 2b against 13, so the first fix moved more endpoints
  into that pass. The ``scan_en`` path into the far tiles is not mended.
  The split net of trial 6 was buffered by the placement repair for slew
  alone, and a repeater chain of our own sized for delay was not tried.
* The repair on global routes inserts 1,249 to 1,349 hold buffers in every
  trial (3,108 in trial 6), which we did not read.
* The port paths into ``u_ingress.assembly`` (406 endpoints at -55.6 ps
  before the repair) were not traced after trial 4.
* No trial was routed in detail or run through sign-off, so setup and hold
  at SS and FF rest on the flow's own figures at global route. The clock
  slew at the SRAM pins, their new buffers' place after legalization and
  the clock checks of sign-off were not checked.
* The power uses the release 3.0 run's activity on 63 to 65% of the pins
  and estimated global-route parasitics.
* Each setting was built once, and the probes that stopped the flow before
  its repair are not in the repository.

Final layout of the last commit
-------------------------------

The branch's last state (72f57da) was built again from synthesis to the
final databases at both levels with ``THREADS=4``, and the sign-off
command's slack, clocks and electrical groups ran on the top. All three
passed, with setup at SS +22.7 ps and hold at FF +9.1 ps. The final DEF
holds 7,581 repair cells of 946.2 um2 (``make cells``) and 1,689 BUFx12f.
Its power group stopped, since no whole sign-off run of the tile was in
the build folder. Flat timing, the scan shift and the project's other
checks were not run on it, and it has had no whole sign-off run.
