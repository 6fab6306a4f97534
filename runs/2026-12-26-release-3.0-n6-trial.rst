Release 3.0 plan, N6: SLVT to LVT after routing
===============================================

The flow now has a stage after detailed route and fill at both levels
that moves SLVT cells to their LVT twins wherever the timing allows. It
runs in the layout tool on ``6_1_fill.odb`` (a copy of ``5_route.odb``,
since neither level has metal fill) and writes ``6_1_vt_swap.odb``, from
which the final report, the final DEF, netlist and SPEF and the GDS are
made (``make tile-vt-swap``, ``make node-vt-swap``, and both inside
``tile-final`` and ``node-final``).

Method
------

The stage extracts the routed database with the final report's rules and
reads the result at SS and at FF. It then reads the committed SDC files
with the tree marked as built, so that the port budgets count from the
mean clock arrival as in sign-off. Every SLVT cell with an LVT twin of the
same footprint is a candidate, except spares, untouchable cells and cells
with a pin on a clock net (the registers and the tree). The candidates are
sorted by the worst setup slack through their pins, widest first, and
swapped in batches of 64 with ``swapMaster``. After each batch the timing is
updated incrementally. A batch is kept if setup at every corner stays at or
above the flow's setup margin (``SETUP_SLACK_MARGIN``, unset, so slack 0
against the SDC's 30 ps uncertainty and 5% derates), hold stays at or
above the flow's 10 ps hold margin (or at its starting value where that is
lower), and no slew, capacitance or fanout limit breaks. A batch that fails
is undone and tried again in halves, down to single cells. At the end the
constraints and parasitics are read again and the margins are checked after
a full update, with 0.01 ps of tolerance. The list of moved cells
(instance, old master, new master) is ``reports/asap7/LEVEL/base/6_1_vt_swap.csv``
in each level's build folder, and the summary is ``6_1_vt_swap.rpt`` beside it.

One version of the stage let registers be candidates. It moved 10 tile
registers, and the tile's port hold at FF in sign-off fell from +9.7 to
+9.3 ps, because the registers' clock pin loads moved the register at the
mean arrival to which the port budgets are tied. The stage had placed the
budgets once and did not see it. Registers are now kept, and the closing
check places the budgets anew.

Builds
------

All builds ran in the build folder of this branch with ``THREADS=4``.

* Tile. A copy of the release 3.0 run's ``det_tile``, then ``make
  tile-final -o .../5_route.odb``. A later ``make node-final`` rebuilt the
  tile from synthesis, which gave the same netlist and a final DEF equal to
  the first one.
* Top, alone. A copy of the release 3.0 run's ``det_node`` with that run's
  tile views, ``make node-vt-swap node-final -o .../5_route.odb``
  (``build/det_node_iso``). This isolates the top's own swap on the run's
  database.
* Top, default flow. ``make node-final`` from synthesis against the views
  of the swapped tile (``build/det_node``). Its first run stopped at the
  closing check, where hold read 8.681484 ps after the full update against
  a floor of 8.681488 ps. The tolerance was added and the stage run again.

Before the second build below, the first trial's ``build/det_tile`` and
``build/det_node`` were moved to ``build/det_tile_trial`` and
``build/det_node_trial``, and its sign-off folders into
``build/signoff/trial1``.

Each run of the stage took under 20 s. The tile needed 1,092 timing
updates, the top alone 208 and the top of the default flow 142.

Results
-------

Sign-off timing from ``signoff run ... --only timing`` (``build/signoff/ttiming``,
``ntiming_iso``, ``ntiming``), against the release 3.0 run.
Leakage at TT of the tile from ``signoff run signoff/det_tile.toml --only
power`` (``build/signoff/tpower``). Leakage at TT of the top's own standard
cells from ``make stage-power`` on the final database with its final SPEF
and the release 3.0 run's activity. The SLVT share is that of the routed
netlist ``6_final.v`` by ``scripts/slvt_share.py``.

=============================  ================  ================  ================  ================
figure                         tile, run 3.0     tile, swapped     top alone, 3.0    top alone, swap
=============================  ================  ================  ================  ================
SLVT cells tried                                 1,279                               2,257
moved to LVT                                     965                                 2,210
kept SLVT by the margins                         314                                 47
kept SLVT by rule (registers)                    32                                  0
SLVT share, routed netlist     12.5% (1,311)     3.3% (346)        6.6% (2,257)      0.1% (47)
setup at SS, stage's timing    +48.3 ps          +0.1 ps           +21.8 ps          +0.6 ps
setup at SS, sign-off          +52.9 ps          +6.1 ps           +22.7 ps          +1.7 ps
setup at TT / FF, sign-off     +218.5 / +276.4   +211.3 / +271.6   +167.0 / +242.8   +155.0 / +235.6
hold at FF, sign-off           +9.7 ps           +9.7 ps           +9.5 ps           +9.5 ps
shift setup at SS, sign-off    +9,052.9 ps       +9,006.1 ps       +462.9 ps         +408.3 ps
leakage at TT                  22.27 uW          15.27 uW          74.5 uW           58.7 uW
power at TT                    4.177 mW          4.137 mW          20.57 mW          20.52 mW
=============================  ================  ================  ================  ================

The top's power here is that of its standard cells alone. Sign-off's
electrical, slack, clocks, sdc, constrained, exceptions, corners and
parasitics checks passed in every timing run. The tile's leakage falls by
7.0 uW (31%), and its internal power by 0.027 mW. Over 16 tiles the node
saves 0.112 mW of leakage and 0.64 mW of power, and the top's own swap
0.016 mW and 0.05 mW more. The node's leakage without the tiles (the plan's
figure) goes from 0.719 to 0.703 mW.

The stage reads setup 4.5 to 6.0 ps worse at SS than sign-off in the tile,
1 ps worse at the top alone and 5.7 ps worse at the top of the default
flow. Setup after the swap therefore ends close to sign-off's bar. The hold
figures did not move at either level.

Default flow at the top
~~~~~~~~~~~~~~~~~~~~~~~

The top rebuilt against the swapped tile's views is a new layout. Before
its own swap its setup at SS read +32.8 ps and its hold at FF +8.7 ps in
the stage's timing. The stage moved 2,610 of its 2,637 SLVT cells and kept
27 (SLVT share of the routed netlist 7.7% to 0.1%). Sign-off timing then
passed with setup +6.4 ps at SS and hold +8.4 ps at FF. The hold figure
comes from the rebuilt layout, not from the swap, since the stage's hold
read the same before and after.

That layout costs more power than the run's. By ``make stage-power`` the
top's standard cells take 22.68 mW at TT before the swap and 22.62 mW
after, against the run's 20.57 mW, and leak 96.5 uW before and 76.0 uW
after. The synthesized netlist is the run's, byte for byte, but the
placement repair inserted 9,725 buffers against 9,666 and the tree 678
clock buffers against 528. Its rebuffers (3,281 against 2,771, 2.15 mW
against 1.33) and slew buffers (6.57 mW against 5.60) take most of the
difference. A control build of the top to detailed route in this branch
with the run's tile views (``build/det_node_ctrl``) inserted 9,666 buffers
and 528 clock buffers again, as the run did. The change of the tile's
views therefore moves the whole top layout, and on this trial the top
loses about 2.1 mW, more than the 0.69 mW that the swap saves at both
levels. We did not find which view change drives the placement repair and
the tree apart. Flat timing of this
top with the swapped tile (``make flat-timing-func-SS flat-timing-func-FF``)
passed::

    flat_timing: path 0.4 ps from u_tile_00/s3_k[6]$_DFF_P_/QN to u_tile_00/g_lane[0].u_lane.rr_low[18]$_DFF_P_/D
    flat_timing func SS setup 0.4
    flat_timing func FF hold 8.7

Flat timing reads this tile path 5.7 ps worse than the tile's sign-off
(+6.1 ps), so the tile's swap leaves almost nothing in hand flat.

DRC and GDS
-----------

The swap changes masters only. No wire, via or placement moved, and the
final DEF and GDS of both levels were written again from the swapped
database by the flow's own GDS step. The landing check of the top's grid
passed on the new final DEF. Sign-off's placement, routing and lvs checks
passed on the swapped tile (``build/signoff/tlayout``) and on the top of
the default flow (``build/signoff/nlayout``)::

    PASS  placement    4 of 4 items passed, 71 s
    PASS  lvs          7 of 7 items passed, 270 s
    PASS  routing      6 of 6 items passed, 384 s

Second build: port paths kept, 16 ps floor
------------------------------------------

The first trial left two faults. The top rebuilt against the swapped
tile's views came out as another layout, and the stage's 0 ps floor left
+0.4 ps of setup in flat timing. The stage now keeps the tile's port paths
SLVT (``VT_SWAP_KEEP_PORT_PATHS``), and its setup floor is 16 ps at both
levels (``VT_SWAP_SETUP_FLOOR``), as derived in the top-level floorplan
notes (Release 3.0 plan, N6). The port paths are found on the database
from the tile's ports: forward from every input port that carries no
clock up to the first register, and backward from every output port to
the last register, with every load on a net of the backward cone, since
its pin capacitance counts into the port's arcs.

We built the branch from synthesis at both levels in this branch's build
folder (``make tile-route``, ``make tile-final``, ``make node-final``, all
with ``THREADS=4``). The tile took about 3 minutes to its final database
and the top 2 minutes 18 seconds. The build's earlier folders were kept
as ``build/det_tile_trial`` and ``build/det_node_trial``.

Stage
~~~~~

From ``reports/asap7/LEVEL/base/6_1_vt_swap.rpt`` of each level::

    tile                                  top
    moved to LVT          1075            moved to LVT          2291
    kept SLVT by margin   734             kept SLVT by margin   31
    kept SLVT by rule     32              kept SLVT by rule     1
    kept SLVT, port paths 25              kept SLVT, port paths 0
    setup floor (ps)      16.00           setup floor (ps)      16.00
    hold floor (ps)       10.00           hold floor (ps)       9.60
    setup WNS at SS (ps)  30.42 -> 16.06  setup WNS at SS (ps)  53.49 -> 16.08
    hold WNS at FF (ps)   10.55 -> 10.55  hold WNS at FF (ps)   9.60 -> 9.60

The tile's port paths hold 2,749 cells and their loads, of which only 25
were SLVT. The tile needed 2,125 timing updates and the top 143. The top's
hold starts below the flow's margin, so its floor is its starting value.

Views and the top
~~~~~~~~~~~~~~~~~

``make tile-views-check`` writes the tile's LEF and Liberty views again
from ``5_route.odb``, the tile before its swap, with the same parasitics,
and compares them with the views that the top reads::

    compare_tile_views: det_tile.lef equal
    compare_tile_views: det_tile_ss.lib equal but for minimum_period on core_clk, 969.59119 -> 983.95056 ps
    compare_tile_views: det_tile_tt.lib equal but for minimum_period on core_clk, 706.00543 -> 716.64905 ps
    compare_tile_views: det_tile_ff.lib equal but for minimum_period on core_clk, 565.67743 -> 573.77002 ps
    compare_tile_views: 4 views agree

The minimum period is the tile's worst register-to-register path, which
the swap spends. The top's sign-off checks it on every tile clock pin
(``min_period/func/SS``, +16.0 ps). The check failed, as it must, on a
copy of the unswapped tile with its ``scan_en`` input buffer moved to LVT
(``build/checks/views_fault``): 78 lines of the FF view differ, among them
the pin capacitance of ``scan_en``.

A control top (``build/det_node_ctrl2``) was built to detailed route from
synthesis against the views written before the swap, in a copy of the
tile folder that held them. Its synthesized netlist and each database
(``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_route.odb``) are the same, byte for byte, as those of the top built
against the swapped tile's views. The netlist, the placement repair
(3,012 buffers), the tree (530 clock buffers) and the repair after it
(2,137 buffers and 1,328 hold buffers) are therefore those of a top
without the tile's swap. The
minimum period arc does not steer synthesis or layout.

Timing
~~~~~~

Sign-off timing of the tile (``build/signoff/ttiming``) and the top
(``build/signoff/ntiming``), and the project's flat timing in both modes
(``make -j4 flat-timing``, ``build/checks/flat_timing``). Every sign-off
timing group passed (electrical, slack, clocks, sdc, constrained,
exceptions, corners, parasitics), and every flat run passed.

==============================  ==================  ==================  ==================
figure                          tile                top                 flat, node
==============================  ==================  ==================  ==================
setup at SS, stage              +16.1 ps            +16.1 ps
setup at SS, sign-off or flat   +20.3 ps            +15.4 ps            +16.1 ps
setup at TT / FF, sign-off      +230.1 / +283.3     +173.2 / +254.8
hold at FF, sign-off or flat    +10.4 ps            +10.0 ps            +10.6 ps
shift setup at SS               +9,020.3 ps         +349.0 ps           +351.8 ps
shift hold at FF                +10.4 ps            +10.0 ps            +10.6 ps
==============================  ==================  ==================  ==================

The worst flat setup path lies inside a tile::

    flat_timing: path 16.1 ps from u_tile_01/s3_k[40]$_DFF_P_/QN to u_tile_01/g_lane[1].u_lane.ii_high[22]$_DFF_P_/D
    flat_timing func SS setup 16.1

Flat timing reads the tile 4.2 ps worse than the tile's sign-off and
0.0 ps away from the stage. At the top the stage read 0.7 ps better than
sign-off, the first difference of that sign that we have seen, and well
inside the floor's 6 ps.

Power
~~~~~

The tile's sign-off power step on its own workload at TT
(``build/signoff/tpower``) gives::

    total 4.059 mW on the run test=workload, mode func, corner TT

=============================  ================  ================  ================
figure, one tile               run 3.0           N5, af4cb33       this build
=============================  ================  ================  ================
power at TT                    4.177 mW          4.098 mW          4.059 mW
leakage at TT                  22.27 uW          26.2 uW           18.42 uW
internal / switching           2.410 / 1.745     not read          2.351 / 1.690
clock network                  0.610 mW          not read          0.607 mW
=============================  ================  ================  ================

The N5 column is the tile without the swap, as the top-level floorplan
notes give it (Release 3.0 plan, N5). The tile of this build before its
swap was not priced with the power step, so the swap's own share is read
from the stage at SS (187.1 to 144.5 uW of leakage). Against the N5
figures the tile leaks 7.8 uW less and takes 0.039 mW less.

The node's power step reads the tile's sign-off report from
``build/signoff/det_tile``, so the tile's power step was run again there
(4.059 mW, as in ``tpower``), after a first node run into
``build/signoff/npower`` had stopped for want of it. The node's power
step (``build/signoff/det_node``) then passed::

    total 49.3 mW on the run test=workload, mode func, corner TT
    figures: leakage_power_mw=0.6957 macro_power_mw=29.5743

=============================  ================  ================
figure, node at TT             run 3.0           this build
=============================  ================  ================
leakage, without the tiles     0.719 mW          0.696 mW
macro power                    96.16 mW          29.57 mW
total                          116.39 mW         49.3 mW
=============================  ================  ================

The total is not comparable with the run's. The run's macro power holds
the SRAMs and 16 tiles at 4.177 mW, while this one holds about the SRAMs
alone: the 16 tiles' 64.95 mW are missing from it, although the tile's
report gave its figure. The census found the same (below). We did not
find why the power step left the tiles out, and the node's power on the
workload is therefore not measured. Its cells and SRAMs add up to 114.25
mW with the tiles by the census's own sum, which is an estimate and not
a sign-off figure.

Census
~~~~~~

``make census`` wrote its cell dumps of both levels and stopped before
its tables::

    census: FAIL, no frame count, core_clk cycle count or RB interval in .../signoff/det_tile/activity/run.log and .../signoff/det_tile/report.json
    census: FAIL, power adds up to 114.2516 mW, report.json gives 49.3000 mW

The tile's census needs the bench figures of a full sign-off run, which a
power run alone does not write, and the node's census stops on the
missing tile power. Neither census table was written, so the leakage and
repair area targets were not checked by it. The leakage figures above
meet both leakage targets (22.3 uW and 0.719 mW).

Not run
-------

* The sign-off DRC deck on the swapped GDS of either level, and the whole
  sign-off of either level. The swap puts LVT cells beside SLVT ones
  where the layout had other neighbours, so the implant rules of the DRC
  deck are the ones left unchecked.
* On the second build: sign-off's placement, routing and lvs checks, which
  ran only on the first trial's layouts, and the scan shift, the Liberty
  check, the hand-off constraints and the node's Liberty check.
* The census tables of both levels and the node's power on the workload
  with its tiles (Power and Census above). Both are misses of this build.
* The tile of the second build before its swap was not priced with the
  power step, and the top before its swap not at all, so the swap's own
  saving at both levels is the stage's leakage reading at SS.
* A top built against the views of a tile whose port paths do move, which
  would show how far the top's layout follows the port arcs alone.
