Release 3.0: the top's repair area, third attempt
=================================================

The second repair trials left the top at 850.8 um2 of repair cells. Built
again at 8 threads on the tile of the tile leakage trials (T4, the flow's
default since 7683ddb), the same flow gives 742.9 um2 in the final DEF,
still 51.9 um2 over the plan's 691 um2 (top-level floorplan notes, Release
3.0 plan, Targets). This third attempt tried two causes that the census
points at: the slew buffers behind the broadcast registers, and the
growth of the clock tree. Neither lowers the area, and neither is the
flow's default. A fourth trial, on the buffering pass after the tree,
lowers it to 706.8 um2 and stays a trial setting (Result).

Builds
------

Each build ran ``make node-grt THREADS=8`` from global placement on, in a
clone of main at cd2c04e with a copy of main's tile and top, and
``make repair-cells`` on its ``5_1_grt.odb`` (``scripts/cell_split.py``
origins, which give the census's repair area). The base is the flow's
default; it reproduces the final DEF's 7,395 cells and 742.92 um2 exactly,
since the later stages add no cells.

=========  =================================================
build      setting
=========  =================================================
base       flow default
QN x3      ``NODE_QN_DRIVER=INVx3``
slew 39    ``NODE_CTS_MAX_SLEW=39``
=========  =================================================

Each build's cell split and its logs of the tree and global route stages
were kept on the build machine (``repair_cells_TAG.out``, ``cts_TAG.log``
and ``grt5_TAG.log`` beside the clone) and are not in the repository.

Slew buffers behind the broadcast registers
-------------------------------------------

Scan flops have only QN, so every register that feeds tile or SRAM pins
drives its net through an inverter, which synthesis maps as INVx1. We
traced each slew buffer of the final DEF back through buffers to its first
logic driver. Of the 2,787 slew buffers, 1,773 hang behind such INVx1
cells, 1,656 of them right behind the inverter, and the registers behind
them are the station ``tile_held`` (884), ``root_held`` (332), collector
``row`` (203) and station ``tile_stream`` (178) bits. A typical net is
one INVx1 next to its flop, a BUFx4f beside it, and four tile pins 40 to
110 um away.

``flow/node_qn_drivers.tcl`` sizes the 1,849 QN inverters that reach a
tile or SRAM pin ahead of the placement repair (``NODE_QN_DRIVER``, empty
by default). On the global placement alone, the repair then inserted
1,730 buffers against 3,020 with INVx3, and 1,623 with INVx4, which cost
81 um2 of inverter area against INVx3's 54. INVx3 was built to global
route:

=============================  ===============  ===============  ===============
figure at global route         base             QN x3            slew 39
=============================  ===============  ===============  ===============
repair cells, area (um2)       7,395, 742.92    5,713, 715.13    6,835, 759.33
function cell area (um2)       4,289.32         4,326.47         4,290.85
slew buffers                   2,787, 269.63    1,519, 194.23    2,729, 333.07
setup repair buffers           1,422, 99.67     1,785, 241.40    1,542, 118.29
hold buffers                   2,053, 167.35    1,453, 118.75    1,558, 128.44
clock tree                     851, 182.63      675, 136.97      722, 155.51
BUFx12f                        478              1,147            639
hold buffers on global routes  1,607            684              1,036
worst setup, hold (ps)         +35.45, +10.24   +30.29, +10.25   +39.80, +10.25
=============================  ===============  ===============  ===============

The repair area falls by 27.8 um2, but the inverters add 37.2 um2 of
function cells, so the standard-cell area grows by 9.4 um2. The setup
repair then puts 564 BUFx12f on the ``tile_held`` nets that the larger
inverters now drive alone::

    INVx3_ASAP7_75t_L <- u_broadcast.g_station[*].u_station.tile_held[*]   316
    INVx1_ASAP7_75t_SL <- u_broadcast.g_station[*].u_station.tile_held[*]   77
    INVx3_ASAP7_75t_L <- u_collector.row[*]                                  44

These station-to-tile paths carry the tiles' input budget, and a small
inverter with a buffer beside it drives them faster than one larger
inverter. The INVx1 and BUFx4f pair that the placement repair builds is
therefore kept.

Clock tree
----------

The clock tree grew from 544 cells in the recovery run to 851 here. The
tree builder's command and its slew aim at the leaves (32.6 ps, which its
log says holds where the rows have room) are the same in both. The
recovery run's leaves ended at up to 39.0 ps with 401 buffers, and here
597 leaf buffers reach 32.3 ps. We did not find out why the recovery run's
leaves stayed above the aim::

    recovery run  Leaf buffers 401  largest slew at a register 39.0 ps
    base          Leaf buffers 597  largest slew at a register 32.3 ps

A slew aim of 39 ps (``NODE_CTS_MAX_SLEW=39``, the recovery run's own
largest slew) gave 531 leaf buffers and 28.1 um2 less tree, and 1,036
hold buffers on global routes in place of 1,607. The repair after the tree
then resized 9,426 cells against 7,976, 3,900 of them up, and the slew
buffers grew by 63.4 um2. The repair area rose to 759.3 um2. The 48 ps aim
of N4 had already cost hold (+1.7 ps at FF in sign-off), so no slower aim
was tried.

The buffering pass after the tree
---------------------------------

The repair after the tree still ran its buffering pass over the whole top
(design review, V1). Its first sizing pass leaves one endpoint short, and
the buffering row then removes 293 buffers and inserts 1,406::

        0 |   0 |    0 |    0 | 0 |  0 | +0.0% | -194.264 | -13385.4 | 164 | u_egress.out_data\[10\]$_SDFFE_PP0P_/D
       1s |   0 | 3846 |    0 | 0 | 19 | +0.2% |  -36.850 |    -51.9 |   1 | u_egress.out_data\[10\]$_SDFFE_PP0P_/D
       2b | 293 | 7786 | 1406 | 0 | 20 | +0.3% |   25.975 |      0.0 |   0 | g_tiles_16.u_tile_14/scan_en

The endpoint's worst path before the repair starts at ``out_ready``, which
arrives 400 ps after the clock, and runs through the egress's load enable,
an OR2x4 with 89 loads and an OR2x2 with 70 loads at 263 ps of slew, into
``u_egress.out_data[10]``. On global routes, the repair closes the same
port paths by sizing alone. With the repair after the tree left out
(``-few_cells``, which here changed nothing), the repair on global routes
went from -169.6 ps on 137 endpoints to +41.0 ps in one sizing row, and
inserted no buffer.

We therefore gave the repair after the tree the moves that do not buffer
(``-sequence size,swap,vt_swap``, passed as ``NODE_CTS_REPAIR_ARGS`` on
make's command line). Its sizing row again leaves two endpoints short, and its
finishing rows close them without a buffer::

        0 |   0 |    0 |    0 | 0 |  0 | +0.0% | -194.264 | -13241.7 | 164 | u_egress.out_data\[10\]$_SDFFE_PP0P_/D
       1s |   0 | 3857 |    0 | 0 | 19 | +0.2% |  -36.850 |    -54.6 |   2 | u_egress.out_data\[10\]$_SDFFE_PP0P_/D
       3f |   0 | 3857 |    0 | 0 | 19 | +0.2% |  -13.453 |    -46.3 |   5 | scan_out[8]
    final |   0 | 3857 |    0 | 0 | 19 | +0.2% |   14.130 |      0.0 |   0 | u_regs.sat_count\[8\]$_SDFF_PP0_/D

Both were built to the final database at 4 threads (the grid builds above
and these gave the same cells at 4 and 8 threads), and the sign-off
command's slack, clocks and electrical groups ran on each
(``signoff run signoff/det_node.toml --only slack,clocks,electrical -j 4``):

=============================  ===============  ===============  ===============
figure                         base             few cells        sizing only
=============================  ===============  ===============  ===============
repair cells, area (um2)       7,395, 742.92    6,747, 661.41    6,502, 706.82
function cell area (um2)       4,289.32         4,283.22         4,305.66
slew buffers                   2,787, 269.63    3,506, 280.74    3,285, 330.53
setup repair buffers           1,422, 99.67     0                30, 2.22
hold buffers                   2,053, 167.35    2,114, 172.19    2,057, 168.21
BUFx12f                        478              485              586
setup, hold in sign-off (ps)   +21.5, +9.5      +19.2, +10.2     +24.5, +10.5
sign-off electrical group      passed           2 slews over     passed
=============================  ===============  ===============  ===============

The base's sign-off figures are those of the second repair trials' final
build. With few cells, two BUFx2 slew buffers that drive ``wd_in`` pins of
two SRAMs each read 333 ps of slew at SS against the limit of 320 ps
(``load_slew26272``, ``load_slew26152``), because nothing sized them after
the tree. The sizing-only repair keeps the sizing after the tree, inserts
no buffer there, and passes. It lowers the repair area by 36.1 um2 and the
standard-cell area by 19.8 um2.

Result
------

Over the two trial records and this one, the sizing-only repair after the
tree gives the lowest repair area that passes the sign-off groups tried,
706.8 um2 on its trial build, 15.8 um2 over the plan's target. Commit
bd4f6d0 set it in the top's configuration, but the make include sets
``NODE_CTS_REPAIR_ARGS`` itself from ``NODE_CTS_REPAIR``, which shadowed
the configuration's value, and the clean run at that commit ran the full
repair. The configuration's line was dropped in 4ec21b9, and the
sizing-only repair is a trial setting (``NODE_CTS_REPAIR=sizing``) that
no whole run has built. What limits
it is the top's bus structure: some 3,300 slew buffers on the broadcast,
collector and SRAM nets, whose drivers and spacing the trials above did not
improve, and about 2,000 hold buffers, 1,600 of them added on global
routes, where the clock tree's estimate changes and the repair pads every
endpoint up to the 10 ps margin. The margin stays as it is. The miss stands
on the pending list with the figure of the clean run at bd4f6d0.

Not run
-------

* The QN driver and tree slew trials went no further than global route,
  and no sign-off group ran on them.
* The few-cells and sizing-only builds ran only the slack, clocks and
  electrical groups (and routing for few cells), on a tile without the RVT
  pass of the swap.
* The hold buffers on global routes were counted, not traced path by path.
* Driver sizes other than INVx3 and INVx4 for the QN inverters, and sizes
  chosen net by net, were not tried.
