Repair area of the top: a trial of release 2.0's two changes
============================================================

Release 2.0's top carries 2,156 um2 of repair cells against 1,391 um2 in
release 1.1, for 13,549 cells against 13,120 (run record of release 2.0,
Release 1.1 against 2.0). Its slew buffers are fewer but take 1,117 um2
against 674, and its rebuffered paths 442 um2 against 263. Two changes of
release 2.0 could move the repair: the top's synthesis at max effort in
place of high, and the M5 pair at x 37.03 um over the west SRAM column. We
rebuilt the top with one of them undone at a time and compared each build
at global route with release 2.0's database at the same stage.

Evidence before the builds
--------------------------

We read release 2.0's databases from the clean run of release 2.0.1 at
01fb021, which rebuilt release 2.0 DEF for DEF.

* At placement the slew buffers are small (5,373 of 5,897 are BUFx2). After
  the clock tree 3,534 of them are BUFx12f (927 um2), and at global route
  3,540. Their sizes are set by the timing repair after the tree,
  not by the placement repair.
* The BUFx12f slew buffers stand on the long buses: the held row from
  ``u_broadcast.root_held`` through one inverter to the four stations'
  ``tile_held`` registers and the tiles' ``bc_held`` pins, the stream slices
  to ``bc_stream``, and the SRAM write data. 2,803 of the 3,540 lie on the
  spine north of the SRAMs and 737 at the south end, 12 of them within 20 um
  of the west pair.
* Both netlists build these nets alike. Every one of the 1,024 station
  ``tile_held`` inputs and of the tiles' 5,248 ``bc_*`` pins hangs on an
  INVx1 net of four loads at max and at high effort, and 1,030 of the
  1,310 SRAM data and address pins are INVx1 nets in both.
* Their paths have slack. At global route the 3,545 slew buffers of BUFx12f
  and BUFx16f have a median setup slack of 630 ps, and 17 of them are below
  300 ps.
* The placement repair hardly moves with the grid pair. The CI trials of
  release 2.0 at 0c72ef2 (max effort, no pair) and at the tree of 2349aa7
  (with the pair) found 1,812 and 1,809 slew violations and 3,176 and 3,169
  long wires, and inserted 9,731 and 9,733 buffers.
* In release 2.0 the repair after the tree starts with 330 failing
  endpoints. After its first sizing and buffering passes 16 still fail, the
  worst at ``u_ingress.ready_q`` by 23.5 ps, and its next buffering pass
  raises the area it has added from 0.1% to 1.5% (Tools notes, Notes).

The growth comes from the repair after the tree, on buses that both
netlists build alike and far from the grid pair, while the endpoints that
keep that repair going lie in the synthesized logic. We therefore undid the
synthesis effort first.

Builds
------

Both builds ran from this branch and stopped at global route. They read
the tile views of the same clean run (``CLEAN`` below is its build folder),
copied into ``build/det_tile`` and kept by ``make -o``, so that make did not
rebuild the tile::

    V=$PWD/build/det_tile
    cp -a CLEAN/det_tile/det_tile.lef CLEAN/det_tile/det_tile_ss.lib \
      CLEAN/det_tile/det_tile_tt.lib CLEAN/det_tile/det_tile_ff.lib $V/
    make node-place node-grt THREADS=6 NODE_SYNTH_EFFORT=high \
      -o $V/det_tile.lef -o $V/det_tile_ss.lib -o $V/det_tile_tt.lib -o $V/det_tile_ff.lib
    make node-place node-grt THREADS=6 NODE_WEST_PAIR=0 \
      -o $V/det_tile.lef -o $V/det_tile_ss.lib -o $V/det_tile_tt.lib -o $V/det_tile_ff.lib

==============  ========  ==========================  ==========
build           commit    undone                      wall time
==============  ========  ==========================  ==========
high effort     9156621   synthesis at max effort     52 s
no west pair    116ac84   M5 pair at x 37.03 um       69 s
==============  ========  ==========================  ==========

The first build's folder was moved aside before the second. At high effort
the synthesis kept its medium build (20,872 cells, 12 s of CPU time), as in
release 2.0's first placement. The second build's synthesis at max effort
gave a netlist identical to the clean run's, and its placement repair
matched the CI trial at 0c72ef2 to the buffer. The cell figures below come
from ``make repair-cells`` on each database, release 2.0's for example
with::

    make repair-cells REPAIR_ODB=CLEAN/det_node/results/asap7/det_node/base/5_1_grt.odb \
      REPAIR_NETLIST=CLEAN/det_node/synth.v \
      REPAIR_TILE_LIB=CLEAN/det_node/tile_timing/det_tile_ss.lib \
      REPAIR_DEF=build/compare/release_2.0/5_1_grt.def

The WNS figures are the flow's, at placement with ideal clocks
(``3_report.log``) and after the repair on global routes (``5_1_grt.log``).

Results at global route
-----------------------

Counts and areas (um2) of repair cells by the origin in their names. The
release 1.1 column gives the figures of its final DEF that the record of
release 2.0 holds. Release 2.0's repair cells at global route are those of
its final DEF, 13,549 cells and 2,155.8 um2.

============================  ================  ================  ================  ==============
figure                        release 2.0       high effort       no west pair      release 1.1
============================  ================  ================  ================  ==============
repair cells                  13,549 / 2,155.8  14,060 / 1,529.2  12,887 / 2,078.2  13,120 / 1,391
slew buffers (``load_slew``)  5,488 / 1,117.1   5,871 / 699.9     5,514 / 1,105.0   5,862 / 674
rebuffers                     2,832 / 442.3     2,383 / 247.0     2,841 / 445.7     263 um2
long-wire buffers             1,727 / 216.2     1,898 / 161.0     1,715 / 219.9
hold buffers                  2,425 / 201.3     2,985 / 244.4     2,029 / 166.3
clock tree                    730 / 146.8       649 / 154.2       439 / 107.2
port buffers                  220 / 18.2        227 / 18.5        218 / 18.1
other (remap, max_cap, ties)  127 / 13.9        47 / 4.2          131 / 16.1
function cells                20,495            20,819            20,487            20,225
standard-cell area            6,536.8           5,941.9           6,459.6           5,724.1
repair cells at placement     9,973 / 1,041.6   10,161 / 1,044.5  9,971 / 1,041.1
setup WNS at placement        -202.1 ps         -189.2 ps         -185.3 ps
setup WNS after global route  +24.7 ps          +21.3 ps          +10.7 ps
hold WNS after global route   +10.1 ps          +11.0 ps          +10.2 ps
============================  ================  ================  ================  ==============

Slew buffers by drive at global route (count / um2):

====================  =============  =============  =============
drive                 release 2.0    high effort    no west pair
====================  =============  =============  =============
BUFx2 to BUFx4f       1,686 / 146.6  4,468 / 386.1  1,800 / 157.9
BUFx5 to BUFx10       233 / 34.4     585 / 90.5     253 / 38.5
BUFx12, x12f, x16f    3,569 / 936.2  818 / 223.3    3,461 / 908.4
of them BUFx12f       3,540 / 929.0  605 / 158.8    3,441 / 903.0
rebuffers of BUFx12f  1,053 / 276.4  122 / 32.0     1,058 / 277.7
====================  =============  =============  =============

At high effort the slew buffers and rebuffers come back to release 1.1's
figures (700 and 247 um2 against 674 and 263), and the repair area falls by
627 um2. The repair after the tree starts with 218 failing endpoints, and
after its first two passes only two tile ``scan_en`` pins fail. The next
buffering pass is taken back, and the area it has added stays at 0.2%.
Without the west pair the synthesis is release 2.0's, and so are the slew
buffers and rebuffers (1,105 and 446 um2). Its repair after the tree again
leaves ``u_ingress.ready_q`` failing after two passes (12 endpoints, 16.5
ps) and keeps the buffering pass that raises the added area to 1.4%.

The path into ``u_ingress.ready_q`` runs from the ``in_data`` port through
a wide OR of input bits into the next state of the ingress's ready flag. At
placement it misses in both netlists (by 133 ps at max effort and 189 ps at
high), built from different gates, and the repair closes the high build's
in its first passes.

Cause
-----

The extra repair area comes from the top's synthesis at max effort, not
from the grid pair. Its netlist leaves ``u_ingress.ready_q`` and a few other
endpoints short after the first passes of the repair after the clock tree,
and the buffering pass that then closes them raises the area that the
repair adds from 0.1% to 1.5%, most of it as some 3,500 slew buffers and
1,000 rebuffers of BUFx12f on the spine and SRAM buses, on paths with about
600 ps of slack.

Not checked
-----------

* High effort is no fix. Its placement fails the fanout check again (147
  broadcast selects at 33 sinks, the cause of the move to max effort), and
  we tried no change to the ``ready_q`` cone or to the repair.
* The builds stopped at global route. Neither was routed in detail or
  signed off, and the drop at the west row ends without the pair was not
  analysed again.
* The classes other than slew buffers and rebuffers take 582 um2 at high
  effort and 596 um2 in release 2.0, against 454 um2 in release 1.1, whose
  databases are gone. This difference of about 130 um2 is not traced. The
  clock tree and hold buffers together move by up to 75 um2 with a small
  change, as the build without the pair shows (439 clock buffers against
  730, 2,029 hold buffers against 2,425).
* The netlist at high effort is its medium build, not release 1.1's high
  build, and it was synthesized with release 2.0's RTL and tile views.
* Both builds used 6 threads and release 2.0 used 8. The netlists at max
  effort were identical, and the placement repair of the second build
  matched the CI trial at 0c72ef2, but no layout at max effort with the pair
  was rebuilt at 6 threads.
* The slack at the buffers is timed with placement parasitics on the
  global-route database (release 2.0's WNS 16.3 ps there against 24.7 ps in
  the flow's report).
* The places of the BUFx12f buffers, the nets behind them and the netlist
  comparison of the bus drivers came from one-off reads of the databases
  and netlists, which are not in the repository. The CI figures are from
  the logs of those trials.
