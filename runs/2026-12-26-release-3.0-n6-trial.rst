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

Not run
-------

* The sign-off DRC deck on the swapped GDS of either level, and the whole
  sign-off of either level. Only the timing groups, the placement, routing
  and lvs checks and the tile's power group ran. The swap puts LVT cells
  beside SLVT ones where the run had other neighbours, so the implant rules
  of the DRC deck are the ones left unchecked.
* The node's power group. The top's figures above come from
  ``make stage-power``, not from sign-off.
* The census, the shift-mode flat timing, the scan shift, the Liberty
  check and the other project checks on the swapped layouts.
* A trial with a setup floor above the flow's margin, which flat timing
  would favour, and a tile trial that leaves the cells of port paths SLVT
  so that the tile's views keep their port timing.
