Area and power recovery: first trials at global route
=====================================================

Release 3.0 should recover area and power at both levels. It must keep the
function, ports, outlines and locked limits. We built each idea to global
route and compared the result with release 2.0's database at the same stage,
read from the clean run of release 2.0.1 at 01fb021 (``CLEAN`` below). None
of the ideas tried here gains area or power at that stage. One result
changes the starting point. The top's netlist of this branch no longer
triggers the repair's large buffering pass.

Builds
------

Every top build read the tile views of ``CLEAN`` and used 6 threads, as in
the record of the repair-area trial. The top trials on release 2.0's netlist
also kept ``CLEAN/det_node/synth.v`` in place with ``make -o``::

    V=$PWD/build/det_tile N=$PWD/build/det_node/synth.v
    cp CLEAN/det_node/synth.v $N
    make node-place node-grt THREADS=6 -o $N -o $V/det_tile.lef \
      -o $V/det_tile_ss.lib -o $V/det_tile_tt.lib -o $V/det_tile_ff.lib [KNOB=VALUE]

The tile builds kept ``CLEAN/det_tile/synth.v`` in the same way and ran
``make tile-place tile-grt THREADS=6``. Each build started from an empty
folder and was moved aside afterwards.

================  ===================================  ==============================  =========
build             netlist                              setting                         wall time
================  ===================================  ==============================  =========
release 2.0 copy  release 2.0                          defaults                        56 s
few cells         release 2.0                          ``NODE_CTS_REPAIR=few``         50 s
three passes      release 2.0                          ``NODE_CTS_REPAIR=short``       52 s
power recovery    release 2.0                          ``NODE_RECOVER_POWER=100``      53 s
release 3.0 RTL   this branch, synthesized at max      defaults                        65 s
tile copy         release 2.0 tile                     defaults                        23 s
tile restitch     release 2.0 tile                     ``TILE_SCAN_RESTITCH=1``        21 s
================  ===================================  ==============================  =========

The release 2.0 copy matches ``CLEAN`` at global route exactly: the same repair
rows after the tree, 13,549 repair cells of 2,155.8 um2, and +24.7 ps setup
WNS with +10.05 ps hold WNS. So 6 threads against release 2.0's 8 changes
nothing. We rebuilt it again after the last commit of the knobs and got the
same figures, which shows that the defaults leave the flow as it was.

Power at global route
---------------------

``make stage-power`` prices one stage at TT. It reads the TT views, the
database and the port loads of the sign-off run's power step, and it takes
parasitics estimated from the global routes. Only the cells named in the
synthesized netlist get the workload activity of the sign-off run
(``POWER_SIGNOFF``), looked up by pin name. Repair cells get their activity
by propagation from the pins that drive them, because a repair cell of the
same name in another build can sit on another net. Release 2.0's figure is
made the same way::

    make stage-power POWER_ODB=CLEAN/det_node/results/asap7/det_node/base/5_1_grt.odb \
      POWER_NETLIST=CLEAN/det_node/synth.v POWER_SIGNOFF=CLEAN/signoff/det_node \
      POWER_TILE_LIB=CLEAN/det_tile/det_tile_tt.lib POWER_LOG=build/power/r20_grt.log

The figure compared below is the power of the top's standard cells. The
tiles and SRAMs are left out, because their Liberty power is not the
sign-off figure (the census gives theirs). For release 2.0 at global route
it is 23.53 mW. The sign-off report of the routed top gives about 23.0 mW for
the same cells (118.3 mW less 65.9 mW of tiles and 29.4 mW of SRAMs). Every
function pin of release 2.0's netlist is annotated (104,538), which is 78.8%
of all pins. The rest are pins of repair cells. On this branch's netlist only
85,762 of 104,660 function pins (81.9%) find a name in release 2.0's
activity, so its figure is less certain. The tile's figure is 4.294 mW at
global route, with 35,635 of 35,635 function pins annotated (85.8% of all
pins).

Top: the repair after the tree
------------------------------

In release 2.0 the repair starts with 330 failing endpoints. After passes
1s, 2b and 3r, 16 endpoints still fail, the worst at ``u_ingress.ready_q`` by
23.5 ps. Pass 4b then raises the area that the repair has added from 0.1% to
1.5%. The path into ``ready_q`` at placement runs from ``in_data[45]``
(input delay 450 ps) through the port buffer and an OR4, three OR5 and an
OR3 in series, which decode ``in_data[55:16] == 0`` of ``header_good``,
then through an INVx1 with 8 loads (115 ps) and four gates into the flop. It
misses by 133.4 ps.

We tried two bounds on the repair:

* ``few``. Only the cells of failing paths are changed. The repair after the
  tree then changed nothing at all: its only row is the final one, with the 330
  endpoints still failing. The repair on global routes closed them instead,
  with wire-length and rebuffer buffers of its own (3,772 ``max_length``
  cells of 572 um2 against 1,727 of 216 um2).
* ``short``. The repair stops after three rounds. A round is not a row of
  the table: the repair still ran pass 4b (+1.0%) and left 2,507 BUFx12f
  slew buffers.

Neither bound is a fix. The first one only moves the repair to global route,
where it is smaller here (1,755.7 um2 of repair cells against 2,155.8). Its
hold cells grow (2,570 against 2,425), and the ends that the repair after the
tree leaves open are timed with the tree but not repaired there. The cause
itself was not changed. We tried no synthesis or placement change to
the ``header_good`` cone.

This branch's RTL (STATUS bit 6 as a register bit, revision 0x04) gives a
netlist at max effort that differs from release 2.0's. The top built from
it starts the repair with 228 failing endpoints and closes them all in pass
2b (+0.2%), with no further buffering pass. That build is the one to start
from for release 3.0.

Top: power recovery after the repair on global routes
-----------------------------------------------------

``NODE_RECOVER_POWER=100`` calls ``repair_timing -recover_power 100`` after
the repair in the post-route script. Every step that it tried was taken
back (rows 1sx, 2bx, 3rx, 30fx), and the database is the same as release
2.0's. We did not find why it took the steps back. It had 24.7 ps of WNS and
paths of 300 to 600 ps to work on.

Results at global route (top)
-----------------------------

Areas in um2. The power is that of the top's standard cells at TT by ``make
stage-power``.

==============================  =============  =============  =============  =============  ===============
figure                          release 2.0    few cells      three passes   power          release 3.0 RTL
                                                                             recovery
==============================  =============  =============  =============  =============  ===============
repair cells                    13,549 /       14,979 /       14,038 /       13,549 /       13,249 /
                                2,155.8        1,755.7        2,022.4        2,155.8        1,421.0
slew buffers (``load_slew``)    5,488 / 1,117  5,893 / 455    5,698 / 955    5,488 / 1,117  5,922 / 693
rebuffers                       2,832 / 442    1,722 / 341    3,153 / 489    2,832 / 442    2,701 / 265
wire-length buffers             1,727 / 216    3,772 / 572    1,740 / 205    1,727 / 216    1,641 / 136
hold buffers                    2,425 / 201    2,570 / 215    2,371 / 194    2,425 / 201    2,033 / 169
BUFx12f slew buffers            3,534          7              2,507          3,534          575
BUFx12f rebuffers               1,050          1,051          1,158          1,050          97
function cell area              4,345.4        4,341.7        4,346.4        4,345.4        4,347.7
setup WNS / TNS (ps)            +24.7 / 0      +28.4 / 0      +26.3 / 0      +24.7 / 0      +38.6 / 0
hold WNS (ps)                   +10.05         +10.40         +10.01         +10.05         +10.29
SLVT share                      7.1%           10.0%          6.6%           7.1%           6.3%
power at TT (mW)                23.53          21.61          22.69          23.53          21.17
difference to release 2.0       -              -1.92          -0.84          0              -2.36
==============================  =============  =============  =============  =============  ===============

The SLVT share here counts every standard cell of the database other than
spares, by the rule of the SLVT check. The check itself reads the placed
netlist, which these figures do not.

Tile: hold cells
----------------

The tile copy matches release 2.0. Its repair after the tree finds 1,023
hold endpoints, worst -27.4 ps at ``u_held.g_buf[1].row[24]`` SI, and inserts
879 hold buffers. The repair on global routes adds 123 more (1,002 in all).
Its repair on global routes ends at +12.7 ps setup and +10.4 ps hold WNS,
the same rows as release 2.0's log, and the hold cells take 78.7 um2 of the
tile's 211.2 um2 of repair cells (census of release 2.0).

The trial threads each chain again along the tree after it is built, one
clock leaf after another, as the top already does. ``TILE_SCAN_RESTITCH=1``
runs the top's script from the tile's post-tree script, which now takes the
chain count from ``SCAN_CHAINS`` and ends a chain at ``scan_out``. It threaded
no chain. All four reported "kept as stitched", because the placement repair
had put inverter pairs into the shift hops. Chain 0 stops after 25 flops,
where the QN of ``s3_k[1]`` reaches the next SI only through INVx2
``_11384_``. The script only follows buffers, so the build is the same as
the tile copy. We have no figures for the change itself.

Not checked
-----------

* The tile's hold paths were not read one by one. The shares of launch and
  capture skew, wire, SI hold time and the 10 ps HOLD_SLACK_MARGIN in the
  581 scan and 420 function hold cells are still open. So is a restitch that
  follows inverter pairs, or that runs before the placement repair.
* No build was routed in detail or signed off. The fanout and SLVT checks
  were not run on the placed netlists.
* The power figures use estimated parasitics. The method was not run on
  release 2.0's final database with its TT SPEF (``POWER_SPEF``) against the
  sign-off split. The about 23.0 mW above is a subtraction from the sign-off
  report.
* The change in the ``header_good`` cone that gives this branch's netlist
  its easier repair was not traced. The top of this branch had no sign-off
  run, so its power uses release 2.0's activity on 81.9% of its function
  pins.
* The trial builds and their logs are in the build folder of this branch and
  are not in the repository.
