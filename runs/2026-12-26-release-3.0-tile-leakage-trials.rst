Release 3.0: the tile's leakage after the scan restitch
=======================================================

The integrated release 3.0 build leaks 18.19 uW at TT in the tile, against
the plan's 15.3 uW (top-level floorplan notes, Release 3.0 plan, Targets).
Before the threshold voltage swap its routed netlist is 19.3% SLVT, where
the release 3.0 run at cecd31a was 12.5%, and the swap keeps 734 SLVT
cells at its 16 ps setup floor. We traced the extra SLVT cells to the
timing repair after the tree and to the repair on global routes, which
leaves the multiplier paths just above the swap's floor. Of four trials,
the setup repair ahead of the restitch stays as a setting that is off by
default, and a setup margin of 16 ps for the repair on global routes alone
is the flow's default from 7683ddb. The tile then leaks 17.72 uW, still
over the target.

Builds
------

Every build ran ``make tile-final THREADS=4`` with the setting in the
table, the base from synthesis and the trials from the tree stage on over
the base's placement, and was copied to the folder named there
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
T3      ``build/det_tile_t3``        ``SETUP_SLACK_MARGIN=16``, after the     ``build/signoff/t3``
                                     tree and on global routes
T4      ``build/det_tile_t4``        16 ps margin on global routes alone      ``build/signoff/t4``
                                     (``TILE_GRT_SETUP_MARGIN``, 7683ddb)
======  ===========================  =======================================  ==========================

The base build gave the same ``final.def`` and ``6_final.v``, byte for
byte, as the integrated build at 9b0887f that was built with THREADS=8,
so its sign-off figures are those of that build's own power run. The flow
at 79b75ba and at 7683ddb with ``TILE_GRT_SETUP_MARGIN=0`` gave the same
files again, and the flow's default at 7683ddb gave T4's. The floorplan's
repair stayed at 0 ps in every build.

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

T3 and T4 act on the second half of the cause. The repair on global routes
stops at 0 ps, while the swap needs slack above 16 ps to move a cell, so
both trials give that repair the swap's floor as its setup margin. This
tightens a margin and relaxes none. T3 sets ``SETUP_SLACK_MARGIN=16`` for
the flow, which reaches the repair after the tree as well. That repair
then takes a heavier course again::

    [INFO RSZ-0051] Resized 3598 instances: 453 up, 0 up match, 294 down, 2851 VT
    [INFO RSZ-9903] Rebuilt 316 cones of logic

T4 keeps the repair after the tree at 0 ps, so its course is the base
build's (1,866 SLVT cells), and a hook ahead of global routing sets the
margin for the repair on global routes alone. That repair resized 2,134
cells (1,655 of them in threshold voltage), rebuilt 21 cones and inserted
52 hold buffers in place of 83. It adds SLVT cells (2,151 after routing),
but lifts the routed setup slack from +30.4 to +48.6 ps, and the swap then
moves far more::

    moved to LVT          1404
    kept SLVT by margin   690
    setup WNS at SS (ps)  48.55 -> 16.01
    leakage at SS (uW)    198.50 -> 141.77

Results
-------

==================================  ===============  ===============  ===============  ===============
figure                              base             T1               T3               T4
==================================  ===============  ===============  ===============  ===============
SLVT after the tree                 1,866            1,069            1,750            1,866
SLVT before the swap                1,866 (19.3%)    1,288 (12.9%)    1,749            2,151
SLVT in the final netlist           791 (8.2%)       507 (5.1%)       599 (6.0%)       747 (7.7%)
SLVT kept by the swap's margin      734              466              557              690
leakage at SS, after the swap (uW)  144.51           137.24           139.40           141.77
leakage at TT (uW)                  18.19            16.48            16.90            17.72
power at TT (mW)                    4.023            4.087            4.081            4.020
internal / switching (mW)           2.325 / 1.679    2.348 / 1.722    2.347 / 1.716    2.324 / 1.678
function cells (um2)                8,167, 1,355.09  7,971, 1,336.21  7,977, 1,334.06  8,135, 1,351.77
repair cells (um2)                  1,526, 133.65    2,042, 189.10    2,000, 184.71    1,523, 135.36
hold cells, function / scan         570 / 41         616 / 44         591 / 41         541 / 39
setup at SS, sign-off               +20.3 ps         +21.1 ps         +19.6 ps         +17.5 ps
setup at TT, sign-off               +230.1 ps        +208.9 ps        +186.0 ps        +230.7 ps
hold at FF, sign-off                +10.4 ps         +10.7 ps         +10.4 ps         +9.7 ps
==================================  ===============  ===============  ===============  ===============

T1 and T3 lower leakage most, but both take a heavier setup repair after
the tree (310 and 316 rebuilt cones), hold about 500 more repair cells
and take 0.058 to 0.064 mW more, because the switching of those cells
outweighs the leakage saved. Both miss the plan's 183.6 um2 of repair area
(189.10 and 184.71 um2), which the base build meets. T1 stays as a setting
that is off, and T3 was not kept.

T4 lowers leakage by 0.47 uW and power by 0.003 mW, with 1.7 um2 more
repair area and 31 fewer hold cells. The scan hold cells stay at 39
against the run's 574. On the T4 layout the sign-off slack, clocks and
electrical groups passed (``build/signoff/t4_timing``)::

    PASS  slack        30 of 30 items passed, 52 s
    PASS  electrical   13 of 13 items passed, 52 s
    PASS  clocks       10 of 10 items passed, 108 s

T4 is therefore the flow's default. ``make tile-views tile-views-check``
wrote the tile's views from it and found them equal to the views of its
routed database before the swap, but for the minimum period (983.99976 ps
at SS). On the T1 layout the same three groups passed as well
(``build/signoff/t1_timing``).

The scan shift simulation passed every chain of T4's routed netlist
(``python3 scripts/scan_shift.py --tile build/signoff/t4/layout/final.v
--work build/checks/scan_shift_t4 --threads 4``)::

    scan_shift: PASS det_tile chain 0: 397 flops, odd inversions, 301 bits out as shifted in
    scan_shift: PASS det_tile chain 3: 398 flops, even inversions, 300 bits out as shifted in
    scan_shift: PASS

Misses and weaknesses
---------------------

* No build meets the plan's 15.3 uW of leakage. The default now leaks
  17.72 uW.
* T4's saving in power (0.003 mW) is far below anything the workload run
  could be trusted to tell apart, and only its leakage saving is clear.
* T4's hold at FF is +9.7 ps in sign-off, 0.7 ps lower than the base
  build's and below the flow's 10 ps repair margin. Sign-off's slack group
  passes it.
* T4's setup at SS is +17.5 ps in sign-off, 2.8 ps lower than the base
  build's. Flat timing has read the tile 4.2 ps worse than its sign-off
  (top-level floorplan notes, N6), which would leave about 13 ps flat.
* T1 raises the tile's power by 0.064 mW and misses the tile's repair area
  target by 5.5 um2. T3 raises power by 0.058 mW and misses it by 1.1 um2.
* The repairs do not price leakage, so the SLVT share after the tree
  follows the repair's course and can move again with any change of the
  netlist before it.
* In T1 the setup call of the repair puts 42 hold buffers in before the
  chains are threaded again, and 3 more hold cells stand on SI pins.
* The base figures come from the integrated build's power run, made with
  the same sign-off command on the same final DEF, and were not run again.

Not run
-------

* The whole tile sign-off, and the logic, layout and decks groups, on T4
  and T1. Only the power, slack, clocks and electrical groups ran on them,
  and only power and slack on T3.
* An equivalence check of T4's routed netlist, whose repair on global
  routes rebuilt 21 cones of logic.
* The top on T4's tile. The views changed with the layout, so the top,
  flat timing and the node's power were not rebuilt or run on it, and the
  census was not run.
