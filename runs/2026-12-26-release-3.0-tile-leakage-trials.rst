Release 3.0: the tile's leakage after the scan restitch
=======================================================

The integrated release 3.0 build leaks 18.19 uW at TT in the tile, against
the plan's 15.3 uW (top-level floorplan notes, Release 3.0 plan, Targets).
Before the threshold voltage swap its routed netlist is 19.3% SLVT, where
the release 3.0 run at cecd31a was 12.5%, and the swap keeps 734 SLVT
cells at its 16 ps setup floor. We traced the extra SLVT cells to the
timing repair after the tree, tried two fixes there and kept one of them
as a setting that is off by default.

Builds
------

Every build ran ``make tile-final THREADS=4`` from the tile's placement,
with the setting in the table, and was copied to the folder named there
(not in the repository). Leakage and power are the sign-off power group at
TT on the tile's workload, timing the sign-off slack group::

    signoff run signoff/det_tile.toml --only power,slack -j 4 --out build/signoff/NAME

======  ===========================  =======================================  ==========================
build   folder                       setting                                  sign-off folder
======  ===========================  =======================================  ==========================
base    ``build/det_tile_base``      none (138aeff)                           that of 9b0887f
T1      ``build/det_tile_t1``        ``TILE_SCAN_RESTITCH_AFTER_SETUP=1``     ``build/signoff/t1``
T2      ``build/det_tile_t2``        power recovery after the setup repair    not run
                                     (not committed)
======  ===========================  =======================================  ==========================

The base build gave the same ``final.def`` and ``6_final.v``, byte for
byte, as the integrated build at 9b0887f that was built with THREADS=8,
so its sign-off figures are those of that build's own power run. The default flow at 79b75ba gave
the same files again.

SLVT counts by stage come from the databases (instances of SLVT masters,
physical and spare cells left out). The slack tables come from the layout
tool on each ``5_1_grt.odb`` with the committed SDC files read again after
the tree and parasitics estimated from the global routes. Cell areas come
from ``scripts/cell_split.py`` on the final DEF, hold cells from the final
DEF by the pins that each ``hold*`` buffer reaches.

Cause
-----

The synthesized netlist and the placement are the same in the release 3.0
run and in the integrated build (2,034 SLVT cells in ``3_place.odb``). The
difference starts in the repair after the tree, which in the integrated
build runs on the restitched chains::

    run 3.0                       integrated build
    SLVT after placement  2,034   SLVT after placement  2,034
    SLVT after the tree   1,069   SLVT after the tree   1,866
    SLVT after routing    1,311   SLVT after routing    1,866

That repair sizes every cell together for slack and area, and a cell's
threshold voltage is one of its sizes. Leakage has no price in it. From
the log of each build (``4_1_cts.log``)::

    run 3.0            0 |  0 |    0 |  0 | 0 | +0.0% |  6.217 | ...sum_im[32]
                      1s |  0 |  595 |  0 | 0 | +0.1% |  7.775 | ...sum_im[32]
                      3r | 67 | 1793 | 78 | 0 | +2.1% | 28.071 | ...ii_high[23]
                      5r |109 | 2872 |100 | 0 | +2.0% | 11.365 | ...rr_high[21]
    [INFO RSZ-0051] Resized 2873 instances: 433 up, 0 up match, 189 down, 2251 VT
    [INFO RSZ-9903] Rebuilt 310 cones of logic

    integrated         0 |  0 |    0 |  0 | 0 | +0.0% |  7.661 | ...sum_im[32]
                      1s |  0 |  511 |  0 | 0 | +0.0% |  7.095 | ...sum_im[32]
                      3r | 49 | 1186 | 95 | 0 | +0.2% | 11.321 | ...ri_high[22]
                     30f |143 | 2160 |134 | 0 | -0.1% | 12.598 | ...ri_low[22]
    [INFO RSZ-0051] Resized 2162 instances: 396 up, 0 up match, 250 down, 1516 VT
    [INFO RSZ-9903] Rebuilt 65 cones of logic

The restitch moves 1,377 SI pins, so the QN nets of most flops carry other
wires, and the repair starts from another timing (+7.7 against +6.2 ps).
Its first sizing pass already takes another course, and it ends with fewer
threshold changes and a fifth of the rebuilt cones. Of the cells that both
builds share, 651 are SLVT after placement, moved to LVT by the run's
repair and kept SLVT by the integrated build's. After the tree their
median slack at SS is 55 ps in either build, so they do not sit on short
paths. The repair simply had no reason to move them.

The paths grow short afterwards. The integrated build's repair stops at
+20.6 ps on placement wires, which is +16.4 ps on global routes. The
repair on global routes aims at 0 ps, so it changes nothing, and the
multiplier product registers of both lanes (``rr``, ``ri``, ``ir``, ``ii``,
high and low halves) keep many endpoints a little above the swap's floor.
In the run the repair on global routes started at +7.8 ps and sized its
way to +31.8 ps. Endpoints and SLVT cells at SS on global routes:

==================================  ========  ==========  ========
figure on ``5_1_grt.odb``           run 3.0   integrated  T1
==================================  ========  ==========  ========
worst register D slack (ps)         +30.0     +15.5       +24.3
D endpoints under 30 ps             0         48          5
D endpoints under 40 ps             21        89          46
SLVT cells                          1,311     1,866       1,288
of them with slack under 30 ps      0         632         36
median slack of the SLVT cells      49.9      36.8        48.3
==================================  ========  ==========  ========

The swap moves a cell only while every path through it keeps 16 ps, so it
keeps the SLVT cells on those 48 endpoints' cones (734 by margin). The
cause of the leakage is therefore the repair's course on the restitched
netlist and not a path that the restitch lengthens. The restitch lowers
the summed hop length (4,042 to 2,729 um), and the worst endpoint before
the repair is the same flop in both builds.

Trials
------

T1 runs the setup repair first, on the chains of the placement, and then
threads the chains again ahead of a repair of hold alone
(``TILE_SCAN_RESTITCH_AFTER_SETUP=1``, 79b75ba). The setup repair's rows
are then those of the release 3.0 run, row for row (to +15.3 ps at ``31c``),
and the restitch and hold repair follow::

    scan hops between parents of leaves: 742 before, 43 after
    scan hop length, flop to flop: 4045 um before, 2649 um after
    [INFO RSZ-0046] Found 505 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 499 hold buffers.

The setup call of the repair also repairs hold where it finds it, and put
42 hold buffers in before the restitch, on 43 endpoints. The repair on
global routes started at +4.9 ps, resized 427 cells (329 of them in
threshold voltage) to +24.3 ps and inserted 119 hold buffers. The swap's
report::

    moved to LVT          781
    kept SLVT by margin   466
    setup WNS at SS (ps)  38.07 -> 16.14
    leakage at SS (uW)    168.48 -> 137.24

T2 kept the default order and handed the slack of the setup repair back
with the repair's own power recovery (``-recover_power 100`` with a 16 ps
setup margin) before the hold repair. The recovery found nothing to do and
was taken back::

    [INFO RSZ-9930] The repair is taken back (WNS 26.914, TNS 0.0, area +0.0%): it saved no area, or it cost slack.

It judges area alone, and an LVT cell has the area of its SLVT twin, so it
did here what it did in the recovery trials after routing (top-level
floorplan notes, N6), now on the tree stage's database. The
tree stage left 1,866 SLVT cells as before, and the swap kept 721 by
margin (144.09 uW at SS after it, against 144.51). T2 was dropped, and its
build was not priced by sign-off.

Results
-------

==========================================  ==================  ==================
figure                                      base                T1
==========================================  ==================  ==================
SLVT before the swap                        1,866 (19.3%)       1,288 (12.9%)
SLVT in the final netlist                   791 (8.2%)          507 (5.1%)
SLVT kept by the swap's margin              734                 466
leakage at TT (uW)                          18.19               16.48
power at TT (mW)                            4.023               4.087
internal / switching (mW)                   2.325 / 1.679       2.348 / 1.722
function cells                              8,167, 1,355.09     7,971, 1,336.21
repair cells (um2)                          1,526, 133.65       2,042, 189.10
hold cells, function / scan                 570 / 41            616 / 44
setup at SS, sign-off                       +20.3 ps            +21.1 ps
setup at TT, sign-off                       +230.1 ps           +208.9 ps
hold at FF, sign-off                        +10.4 ps            +10.7 ps
==========================================  ==================  ==================

T1 leaks 1.71 uW less, but takes 0.064 mW more. Its setup repair is the
release 3.0 run's, with 310 rebuilt cones, and the final layout holds 516
more repair cells, whose switching outweighs the leakage saved.
Its repair area (189.10 um2) misses the plan's 183.6 um2, which the base
build meets. The scan hold cells stay at 44 against the run's 574. On the
T1 layout the sign-off slack, clocks and electrical groups passed
(``build/signoff/t1_timing``), so the setting is safe to use, but it lowers
leakage and raises power, so it stays off in the flow.

Misses and weaknesses
---------------------

* Neither build meets the plan's 15.3 uW of leakage (18.19 and 16.48 uW).
* T1 raises the tile's power by 0.064 mW and misses the tile's repair area
  target by 5.5 um2.
* The setup repair does not price leakage in either order, so the SLVT
  share after the tree follows its course and can move again with any
  change of the netlist before it.
* In T1 the setup call of the repair puts 42 hold buffers in before the
  chains are threaded again, and 3 more hold cells stand on SI pins.
* The base figures come from the integrated build's power run, made with
  the same sign-off command on the same final DEF, and were not run again.

Not run
-------

* The whole tile sign-off, and the logic, layout and decks groups, on T1.
  Only the power, slack, clocks and electrical groups ran on it.
* The scan shift simulation on T1. Its chains are threaded by the same
  script as the default flow's.
* The top on T1's tile. T1 is another routed layout, so its views differ
  from the base build's, and they were neither written nor read by a top.
* A repair margin on global routes at the swap's floor, which would lift
  the short multiplier paths before the swap at the price of more sizing.
