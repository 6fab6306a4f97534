Release 3.0: the tiles' scan enable and the hold cells at global route
======================================================================

The first repair trials left the top at 946.2 um2 of repair cells in the
final DEF, against the plan's 691 um2 (top-level floorplan notes, Release 3.0
plan, Targets). The repair after the tree stopped on the far tiles'
``scan_en`` pins after its first passes and then ran its buffering pass over
the whole top. We gave those pins a repeater spine of our own and read the
hold repair on global routes. The repair area falls to 850.8 um2, still
159.8 um2 over the target.

Builds
------

Every trial started from copies of the tile and the top of the first trials'
last build (the branch state before this record), re-stamped so that make
rebuilt neither. Each ran ``make node-grt THREADS=4`` from the placement on
(about 45 s). Trial 0 is that build's own record. Logs and reports stand in
``build/trials`` (not in the repository).

The scan enable path
--------------------

Before the repair after the tree the worst setup endpoint is
``g_tiles_16.u_tile_15/scan_en`` at -270.6 ps, and 14 of the 16 tile pins
miss. The path at SS on the placement, with ideal clocks:

::

     2   11.1   44.7   28.0  230.7 ^ input194/Y (BUFx3_ASAP7_75t_SL)
     2   13.0   32.8   47.3  278.0 ^ load_slew23524/Y (BUFx6f_ASAP7_75t_L)
    ...
    20   35.3   82.3   57.3  537.0 ^ load_slew23562/Y (BUFx6f_ASAP7_75t_L)
    10   29.0  128.5   99.6  636.6 ^ load_slew23563/Y (BUFx3_ASAP7_75t_L)
     2   17.8  120.2   87.0  723.5 ^ load_slew23565/Y (BUFx2_ASAP7_75t_L)
     3   19.7   92.7   88.1  811.6 ^ load_slew23566/Y (BUFx3_ASAP7_75t_L)

The far tile pins hang on leaves of the placement repair's slew tree for the
8,900 scan flops, behind nine buffers with fanouts up to 20 and slews up to
128 ps. The budget, from the propagated path after the tree:

* The port is launched 200 ps after the mean clock arrival, 708 ps at SS.
* The tile's Liberty gives a setup time of 130 to 143 ps at its
  ``scan_en`` pin, and the tile clock pin is reached at about 232 ps, so
  the pin must be reached by 1,066 to 1,075 ps (30 ps uncertainty).
* This leaves about 355 ps for the port buffer and the wire from the
  port (92.9 um, 0) to the pins of the top tile row (71.2 and 148.0 um,
  435.6 um), some 490 um.

The repair's own fix was a chain of 14 INVx6 (SLVT) taking 290 ps, built
only in its buffering pass. The spine (``flow/node_scan_enable.tcl``,
after global placement) moves the scan flops to a root buffer of their own
beside the port buffer, starts a spine stage beside it, and places one stage
every two tile rows (73.4 um) up the channel between the tile columns at
x = 109.6 um. Each tile row's two pins hang on a branch buffer at their pin
height.

We timed stage cells and pitches on the global placement before building
(ideal clocks, slack at ``u_tile_15/scan_en``, which is about 80 ps less
critical there than after the tree, -190.2 against -270.6 ps in trial 0):

=========================  ===========  =========
spine stage, pitch         branch       slack (ps)
=========================  ===========  =========
BUFx12f LVT, 2 rows        BUFx4f LVT   +79.2
BUFx16f LVT, 2 rows        BUFx4f LVT   +54.7
BUFx24 LVT, 3 rows         BUFx4f LVT   +26.9
INVx8 LVT, 1 row           BUFx4f LVT   +83.2
INVx8 SLVT, 1 row          BUFx4f SLVT  +129.2
BUFx12f SLVT, 2 rows       BUFx4f SLVT  +123.4
=========================  ===========  =========

With the placement's RC (32 ohm/um) an LVT stage costs about 0.7 ps/um
whatever its size, which leaves the far tiles about 20 ps short after the
tree. The SLVT BUFx12f spine every two rows was built (16 cells).

Results
-------

=================================  ================  ================  ================
figure                             0: main           1: LVT spine      2: SLVT spine
=================================  ================  ================  ================
4_1 row 0 (worst, endpoints)       -270.7, 191       -316.1, 216       -194.9, 193
4_1 after row 2b                   -122.6, 37        -175.5, 67        +8.4, 2
4_1 row 4b                         kept, +0.7%       taken back        kept, +0.4%
4_1 final                          +37.5, 0          -125.9, 14        +31.3, 0
hold after the tree                1,325             489               854
hold at global route               1,249             1,523             1,155
repair cells at global route       7,581 / 946.2     not run           7,443 / 850.8
load_slew                          2,678 / 425.8     not run           2,717 / 343.5
rebuffer                           1,537 / 160.9     not run           1,533 / 127.1
hold                               2,571 / 209.8     not run           2,009 / 168.7
clock tree (leaf and other)        544 / 129.1       not run           912 / 187.5
BUFx12f, every origin              1,689             not run           1,046
setup / hold at global route       +43.4 / +10.27    +34.7 / +10.04    +41.3 / +10.56
=================================  ================  ================  ================

In trial 1 the placement repair took the spine's first stage into the flop
tree four levels down, which led to the root buffer of trial 2. After row 2b
of trial 2, two endpoints stay inside the repair's own aim (TNS -12.5 ps,
worst ``u_tile_15/scan_en``), so row 4b still runs, though with 106 buffers
against 236. The clock tree grew from 544 to 912 cells (129.1 to 187.5 um2)
with the new placement. We did not find the cause, and it eats a third of
the saving.

Hold cells at global route
--------------------------

On the trial 2 tree, global routes before any repair leave 73 endpoints
below the 10 ps margin (worst -4.2 ps at FF), 56 in ``core_clk`` and 17
in ``cfg_clk``. The placement estimate had all at +10.05 ps or more, since
the repair after the tree pads exactly to the margin. The setup repair on
global routes then resizes 581 cells, swaps 296 to another threshold voltage
and moves 141, and the hold repair starts from 123 endpoints (-6.6 ps, TNS
-88.5 ps). Its log shows where the 1,155 buffers go:

::

        4 |      79 |     344 | ... |   3.881 |   0.000 | ...row_value\[148\]$_DFF_P_/SI
       10 |     146 |     582 | ... |   6.676 |   0.000 | u_bridge.held_wdata\[1\]$_DFFE_PP_/D
       18 |     347 |    1115 | ... |   6.676 |   0.000 | u_bridge.held_wdata\[1\]$_DFFE_PP_/D
    final |     357 |    1155 | ... |  10.559 |   0.000 | u_bridge.held_wdata\[12\]$_DFFE_PP_/D

By iteration 4 no endpoint has negative hold slack (344 buffers). The other
811 buffers lift endpoints from +3.9 to +10 ps, and from iteration 6 to 22
the worst stays at ``u_bridge.held_wdata[1]`` (+6.7 ps), a ``cfg_clk`` port
path from ``reg_wdata[1]`` with a minimum input delay of 0. We read only
the list of endpoints and this log, not the buffers' own paths, and mended
nothing here.

The port paths into ``u_ingress.assembly`` were not traced. In this build
``u_ingress.assembly[175]`` is the worst hold endpoint at the start of the
repair on global routes (-6.6 ps).

Final layout
------------

Trial 2 was built from its global route to the final databases
(``make node-final THREADS=4``, folder ``build/det_node``). The final DEF
holds 7,443 repair cells of 850.8 um2 (``make cells``) and 1,046 BUFx12f.
The threshold swap took the spine back to LVT where slack allowed
(``scan_en_spine_0`` is a BUFx6f LVT). The sign-off command's slack,
clocks and electrical groups passed on the top
(``build/signoff/check``), with setup at SS +21.5 ps and hold at FF
+9.5 ps, against +22.7 and +9.1 ps in trial 0's final build. The spine is
therefore the flow's default (``NODE_SCAN_EN_SPINE``).

What was not solved or not run
------------------------------

* The repair area stays 159.8 um2 over the plan's 691 um2.
* Row 4b still runs after the tree, on two endpoints.
* The clock tree's growth with the new placement was not explained.
* The 811 hold buffers that pad endpoints from +3.9 to +10 ps at global
  route were not mended. Aiming the repair after the tree past the margin
  was not tried.
* The ``u_ingress.assembly`` port paths were not traced.
* Each setting was built once. The stage-cell table comes from probes on
  the global placement that are not in the repository. Flat timing, scan
  shift, power and the project's other checks were not run. The build has
  had no whole sign-off run.
