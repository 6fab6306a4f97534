Release 3.0 plan N5: hold cells on the tile's scan chains
==========================================================

The tile of the release 3.0 run at cecd31a carries 1,085 hold cells, 574
of them on SI pins. We read the scan hold paths of that run hop by hop,
found clock skew between parents of the clock leaves behind every repaired
shift hop, and threaded the chains again by clock leaf after the tree. The
tile then carries 611 hold cells, 41 of them on SI pins, and passes the
sign-off timing and logic groups and the scan shift simulation. N5 is the
flow's default from af4cb33.

Builds
------

Both builds ran from an empty tile folder on 4 threads::

    make tile-final THREADS=4 TILE_SCAN_RESTITCH=0    # before
    make tile-final THREADS=4                         # af4cb33, restitch on
    make tile-place THREADS=4                         # placed DEF for the census

The build with the restitch switched off gave the same ``final.def`` and
``synth.v`` as the release 3.0 run, byte for byte, so the before column
below is that run, with its sign-off and census (run record of release
3.0). The after column comes from ``build/det_tile`` at af4cb33 and these
runs on it::

    signoff run signoff/det_tile.toml --only timing --out build/signoff/ttiming
    signoff run signoff/det_tile.toml --only power --out build/signoff/det_tile
    signoff run signoff/det_tile.toml --only logic --out build/signoff/tlogic
    make $PWD/build/census_n5/det_tile.rst CENSUS_OUT=$PWD/build/census_n5
    python3 scripts/scan_shift.py --tile build/signoff/det_tile/layout/final.v \
      --work build/checks/scan_shift_n5 --threads 4
    python3 scripts/scan_shift.py --tile build/signoff/det_tile/layout/final.v \
      --top RUN/signoff/det_node/layout/final.v --work build/checks/scan_shift_node_n5 --threads 4

where ``RUN`` is the build folder of the release 3.0 run, whose top was
not rebuilt.

The hop tables come from ``scripts/scan_hops.tcl`` in the layout tool, on
each final database with the sign-off run's FF parasitics, and
``scripts/scan_hops.py``.

Scan hold paths
---------------

A typical repaired hop of the release 3.0 run, from
``g_lane[0].u_lane.sum_im[0]`` to ``g_lane[0].u_lane.acc_im[0]`` at FF
(launch under the clock gate ``u_cg_s5``, capture under ``u_cg_s6``)::

   14.33   31.11 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
   17.77   48.87 ^ clkbuf_3_4__f_core_clk/Y (BUFx8_ASAP7_75t_L)
   ...
   18.92  105.92 ^ clkbuf_leaf_5__01594_/Y (BUFx8_ASAP7_75t_L)
   30.17  136.65 v g_lane[0].u_lane.sum_im[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   12.50  149.15 v hold2249/Y (BUFx2_ASAP7_75t_L)
   0.03  149.19 v g_lane[0].u_lane.acc_im[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   ...
   19.51  120.46 ^ clkbuf_leaf_2__01592_/Y (BUFx12f_ASAP7_75t_L)
    2.37  122.82 ^ g_lane[0].u_lane.acc_im[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.00  130.82   clock uncertainty
   -4.36  126.46   clock reconvergence pessimism
    6.12  132.58   library hold time
          16.61   slack (MET)

Launch and capture share the tree only down to ``clkbuf_1_0__f_core_clk``,
so the reconvergence credit is 4.4 ps and the capture clock stands 12.0 ps
after the launch. The path is the flop's clock to QN and 0.03 ps of wire.
Without its BUFx2 the hop would hold 4.1 ps, which is under the flow's 10
ps margin. In the after build the same SI is fed from ``acc_im[12]`` on a
sibling leaf under ``u_cg_s6``. The credit is then 13.1 ps, and the hop
holds 23.1 ps with no hold cell.

Every hop of the release 3.0 run, by where the two flops sit in the tree
(ps at FF; worst is the worst hold slack, bare the same less the delay of
its hold cells):

=====================  =====  ==========  ==========  ====  ========  =======  =====  =====
hop                    hops   with cells  hold cells  skew  clk-QN    SI hold  worst  bare
=====================  =====  ==========  ==========  ====  ========  =======  =====  =====
same leaf              697    0           0           0.4   33.9      5.9      10.6   10.6
sibling leaves         147    0           0           3.6   35.1      5.9      11.0   11.0
different parents      742    562         562         12.4  33.2      6.1      10.0   -1.4
from ``scan_in``       4      4           12          19.2  0         6.5      14.8   -22.2
=====================  =====  ==========  ==========  ====  ========  =======  =====  =====

Skew is the capture clock less the launch clock and the reconvergence
credit. The 562 repaired flop hops each have one hold cell:

* skew 12.8 ps on average (6.7 to 17.1),
* clock to QN 31.4 ps (24.4 to 39.2),
* SI hold time 6.3 ps (4.7 to 7.7),
* wire and repeaters 0.1 ps (0 to 13.0),
* the hold cell 13.0 ps (10.9 to 16.5).

Without its cell, a hop would hold 22 of them below 0 and 540 between 0
and the 10 ps margin. At zero skew every one of them would meet the margin,
because clock to QN covers the SI hold time, the 8 ps of uncertainty and
the margin. The cause of all 562 cells is therefore skew between flops
under different parents of their leaves. The SI hold time with a near-zero
path is not the cause of any, and wire adds nothing worth counting, so a
restitch by clock leaf is the fix. The four hops from ``scan_in`` are
different. Their input delay counts from the mean clock arrival, which the
timer places at an early register (107.2 ps against the first flop's 126
ps at FF), so they keep their cells whatever the order.

Change
------

The tile's post-tree script (``flow/cts_repair.tcl``) now threads every
chain again before the repair, as the floorplan notes describe under Scan.
The top's script follows buffers only and had threaded no chain in the
recovery trials, because the placement repair had put inverter pairs into
35 of the hops and buffers into 14. The tile's script follows both, and
connects each new SI to the net that fed the old one, so the pairs and
their load isolation stay in place.

The first version (call it the straight build) hung every new SI straight
on QN and ordered the leaves along the top's serpentine. It left 27 scan
hold cells, but its summed hop length in the final layout grew from 4,094
to 4,851 um, with hops of up to 68 um. The committed order walks to the
nearest parent, leaf and flop and then reverses stretches that shorten the
hops. The post-tree log counts 4,042 um before and 2,729 um after it, on
the cell locations of the tree stage.

Results
-------

==========================================  =====================  =====================
figure                                      release 3.0 run        N5, af4cb33
==========================================  =====================  =====================
hops between parents of leaves              742                    43
hold cells, function / scan / others        511 / 574 / 0          569 / 41 / 1
hold cell area (um2)                        82.48                  47.52
cells added by the layout                   2,498, 222.91 um2      1,526, 133.65 um2
setup repair, logic rebuilt                 599, 59.94 um2         103, 9.70 um2
function cells                              7,956, 1,334.39 um2    8,167, 1,355.09 um2
standard cells with spares (um2)            1,570.51               1,501.95
SLVT cells in the final netlist             1,311                  1,866
power at TT on the workload (mW)            4.177                  4.098
of it hold cells (mW)                       0.118                  0.091
leakage at TT (uW)                          22.3                   26.2
setup at SS, func / shift                   +52.9 ps / +9.05 ns    +35.8 ps / +9.04 ns
hold at FF, func and shift                  +9.7 ps                +10.5 ps
sign-off timing groups                      pass                   pass (8 of 8)
scan shift, tile chains                     4 of 4                 4 of 4
==========================================  =====================  =====================

The repair after the tree found 546 hold endpoints in place of 1,056 and
inserted 528 hold buffers in place of 1,043. The repair on global routes
added 83 in place of 42. The sign-off timing groups (parasitics, slack,
electrical, corners, clocks, constrained, exceptions, sdc) passed with 30
of 30 slack items. The logic groups passed on the final netlist (size,
structure, equiv, crossings and rtl, with frozen not applicable). The scan
shift simulation passed every chain::

    scan_shift: PASS det_tile chain 0: 397 flops, odd inversions, 301 bits out as shifted in
    scan_shift: PASS det_tile chain 1: 398 flops, even inversions, 300 bits out as shifted in
    scan_shift: PASS det_tile chain 2: 397 flops, odd inversions, 301 bits out as shifted in
    scan_shift: PASS det_tile chain 3: 398 flops, even inversions, 300 bits out as shifted in

With the release 3.0 run's routed top around 16 copies of the new tile,
all 17 chains of the node shifted as well (232 s)::

    scan_shift: PASS det_node chain 15: 2144 flops, through 4 tile chains, even inversions, 300 bits out as shifted in
    scan_shift: PASS det_node chain 16: 57 flops, odd inversions, 2387 bits out as shifted in
    scan_shift: PASS

The plan counted half of the scan hold cells, 290 cells and 21 um2 a tile,
and 0.03 mW. The measured saving on SI pins is 533 cells and 39.3 um2, and
the hold cells as a whole fall by 474 cells, 35.0 um2 and 0.028 mW. The
tile's power falls by 0.079 mW and its repair area by 89.3 um2, to within
both tile targets of the plan (4.147 mW and 208 um2).

Only the hold part of that saving follows from the change. The rest comes
from the repair after the tree, which took another course on the restitched
netlist. It rebuilt 65 cones of logic in place of 330 and left more SLVT
cells, so the function cells grow by 20.7 um2 and the setup slack at SS
falls by 17.1 ps. Leakage rises by 3.9 uW, all of it in SLVT cells (11.5 to
16.6 uW), and 58 more hold cells stand on function data. The straight build
took the same course (repair area 134.0 um2, 4.129 mW, 26.6 uW of leakage,
+37.6 ps), so the course follows the netlist and not one seed. Why the
repair keeps more SLVT cells on it was not traced.

Misses and weaknesses
---------------------

* Leakage at TT is 26.2 uW against the run's 22.3 uW, which misses the
  plan's target of no rise at either level. The SLVT share of the final
  netlist is 19.3% (12.5% before), still under the 25% limit, and the
  SLVT check reads the placed netlist, which this change leaves as it was.
* The setup slack at SS is +35.8 ps against +52.9 ps. The repair on global
  routes ran setup passes in the release 3.0 run (from +7.8 to +31.8 ps in
  its own estimate). Here it started at +16.4 ps, reported no setup
  violation and changed nothing.
* 41 hold cells stay on SI pins: 28 on hops between parents and 13 on the
  four hops from ``scan_in``. The order gives a parent change a cost but
  does not look at which of the two clocks is earlier.
* The reading takes the delay of a hold cell off the slack, and so ignores
  the small change of load and slew at QN that removing it would make.

Not run
-------

* The whole tile sign-off, and its layout, decks, function and project
  groups. Only the timing and logic groups and the power check ran on the
  after build, so the tile is not signed off at af4cb33.
* The top was not rebuilt on the new tile, so neither flat timing, the
  tile's Liberty check nor the node's power has a figure, and the node's
  scan shift ran only on the release 3.0 run's top. The tile's views were
  not written again.
* The spare check and the tile's placed-layout checks were not run again,
  since the placement is that of the release 3.0 run.
* The node figure of the plan (0.5 mW over 16 tiles) was not measured.
