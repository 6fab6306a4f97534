Release 3.0: the top's repair area, third attempt
================================================

The second repair trials left the top at 850.8 um2 of repair cells. Built
again at 8 threads on the tile of the tile leakage trials (T4, the flow's
default since 7683ddb), the same flow gives 742.9 um2 in the final DEF,
still 51.9 um2 over the plan's 691 um2 (top-level floorplan notes, Release
3.0 plan, Targets). This third attempt tried two causes that the census
points at: the slew buffers behind the broadcast registers, and the
growth of the clock tree. Neither lowers the area, and neither is the
flow's default.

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

Result
------

Three attempts over the two trial records and this one leave the flow's
default as the best figure, 742.9 um2 at this build. What limits it is
the top's bus structure: 2,787 slew buffers on the broadcast, collector and
SRAM nets, whose drivers and spacing the trials above did not improve,
and about 2,000 hold buffers, 1,607 of them added on global routes, where
the clock tree's estimate changes and the repair pads every endpoint up to
the 10 ps margin. The margin stays as it is. The miss stands on the pending
list.

Not run
-------

* No build went past global route, and no sign-off group ran on either
  trial.
* The hold buffers on global routes were counted, not traced path by path.
* Driver sizes other than INVx3 and INVx4 for the QN inverters, and sizes
  chosen net by net, were not tried.
