Release 2.0: a new base with spares and a revision set by tie cells
====================================================================

Release 2.0 rebuilds both levels from the RTL. ERR_COUNT and the ID
revision, an ECO on the routed node in release 1.1, are now in the RTL,
model and testbench, with the revision at 0x02 (ID 0x5A0D_0210). Each of the
eight revision bits comes from one of a pair of tie cells in
``u_regs.u_revision``, and both levels carry spare cells in clusters beside
their control logic, so that a change after tape-out can be made in metal
alone. Outlines, limits, pins, SRAMs and the tile's function are unchanged.

Fanout after placement
----------------------

The first placement of the node with the new tile views failed the fanout
check: 147 row-select registers of the broadcast stores drove 33 sinks,
against 24 (``fanout_check: FAIL, 147 registers drive more than 24 sinks``).
The synthesis at high effort also builds at medium effort and keeps the
better. With release 2.0's tile views the two rated alike, and the medium
build stood. It drives each select's QN into two inputs of the same OA332
gate, 32 pins a select, where the high build reads it once a bit (16). The
synthesis of the same RTL with release 1.1's tile views kept the high
build. We set the node's synthesis to max effort, whose build rated 0.1%
better than both and reads each select once a bit. The broadcast's largest
fanout after placement is then 17 sinks and the top has 20,596 cells after
synthesis (20,851 in the medium build).

First clean run: the top's VSS drop
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at
0c72ef2 gave SIGNOFF PASS for the tile (27 checks) and failed the node on
one item, after every other check had passed, the 25 faults among them::

    FAIL  ir           1 of 2 items passed, 1654 s
            fail drop/VSS: 2.5506 % (at most 2.5), 17.9 mV at u_ingress.assembly[164]$_DFFE_PP_ (38.043, 57.78)
    SIGNOFF FAIL det_node (not signed off): 29 passed; failed: ir

Make stopped there, so the project's checks did not run. In release 1.1 the
worst standard-cell point of VSS was 13.8 mV at (37.2, 42.1), also at the
west end of a row beside the west SRAM column, and the worst of all lay on
the SRAMs (15.7 mV). The rows there begin at x 36.4 um, just east of the M5
pair at 36.18 um, so no M2 rail meets that pair and the rows' west ends are
fed from the pair 10.6 um further east. The new placement put more current
there: the 20 x 20 um window around the point holds 2,169 cells against
1,825 in release 1.1 (378 of the ingress against 263, 384 hold buffers
against 234).

We added one M5 pair at x 37.03 um, where the rows begin, over the height
of the SRAM column (top floorplan notes, Power grid). The power and drop
checks alone on that layout (``signoff run --only power,ir``) gave VDD
2.29% and VSS 2.23%.

Clean run
---------

``make signoff SIGNOFF_ARGS=--record`` from a new clone at b9ef2c5, with
``build`` a new empty link, ran from 23:12 to 00:22 (70 minutes, beside a CI
trial for its first 10)::

    SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS det_node: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  faults       25 of 25 items passed, 857 s
    PASS  ir           2 of 2 items passed, 1376 s
            drop/VDD: 2.2889 % (at most 2.5), 16 mV at u_sram_gram.u_macro (17.705, 24.576)
            drop/VSS: 2.2254 % (at most 2.5), 15.6 mV at u_sram_gram.u_macro (17.705, 24.192)

The tile's coverage and mutants now run the reset runs too (1,158 s and
1,235 s). The project's checks then stopped at the tile's Liberty check,
whose view of the top with the tiles' Liberty counted the top's 18 spare
flops as unclocked registers::

    liberty_check: FAIL, There are 18 unclocked register/latch pins.

The check now lists the unclocked pins and leaves out those of cells whose
leaf name starts with ``spare_``, as flat timing does, and still fails on
any other (28e2102). On the same build, ``make -k -j4 own-checks
tile-clock`` at 28e2102 then passed every check (log lines)::

    flat_timing func SS setup 33.5      flat_timing func FF hold 7.3
    flat_timing shift SS setup 412.8    flat_timing shift FF hold 7.3
    liberty_check: 18 unclocked pins of spare flops left out
    liberty_check SS setup: flat worse than the Liberty by at most 2.2 ps
    liberty_check FF hold: flat worse than the Liberty by at most 3.0 ps
    node_liberty SS: better by at most 3.01 ps at scan_out[7] hold, worse by at most 4.65 ps at scan_out[12] setup
    ir_sum: VDD top 2.289% + tile 0.303% = 2.592% (limit 3.0%) PASS
    ir_sum: VSS top 2.225% + tile 0.327% = 2.552% (limit 3.0%) PASS
    check_spares det_tile: PASS, 114 spares, 0 misses
    check_spares det_node: PASS, 342 spares, 0 misses
    check_spares det_tile: FAIL spare spare_control_0_nor2_0: input A on no net, not on its tie   (spare-check-fault, expected)
    revision_ties: PASS   (synthesized and routed netlists)
    3 caught, 0 missed    (reset-faults)
    scan_shift: PASS      (4 tile chains, 17 top chains; chain 0 of the top 2,143 flops)
    check_floorplan_node: 18 spare flops of the top, 342 spare cells in all

Release runs
------------

``signoff run --release`` on the clean run's databases, each with its own
``--out``: the tile at 1f6c48d (which adds the recorded figures) gave
``SIGNOFF PASS det_tile: 28 passed``, and the node at 28e2102 gave
``SIGNOFF PASS det_node: 31 passed`` in 48 minutes, with ``PASS  faults  32 of 32 items passed, 962 s`` and ``PASS  record  17 of 17 items passed``. The node's release run also plants the 7 faults marked
for a release.

Release 1.1 against 2.0
-----------------------

Both columns of each level come from clean runs: release 1.1 from its run
at 98d9543 (the tile of 1.0.1 and the ECO'd node), release 2.0 from this
one. Cells are split by ``make cells``: function cells are those of the
synthesized netlist that stand in the final layout, repair cells the clock
tree, buffers, hold and tie cells that the layout added.

===============================  ===========  ===========  ===========  ===========
figure                           tile 1.1     tile 2.0     node 1.1     node 2.0
===============================  ===========  ===========  ===========  ===========
setup at SS, functional mode     +38.7 ps     +33.5 ps     +32.6 ps     +43.9 ps
hold at FF                       +9.8 ps      +9.5 ps      +9.2 ps      +7.3 ps
setup at SS, shift mode          +9,038.7 ps  +9,033.5 ps  +443.2 ps    +412.8 ps
function cells                   8,189        8,023        20,225       20,495
repair cells                     1,979        2,382        13,120       13,549
spare cells                      0            114          0            342
standard-cell area (um2)         1,529.4      1,560.8      5,724.1      6,536.9
of it spares (um2)               0            11.9         0            35.7
utilization                      68.7%        70.1%        66.9%        68.0%
wire length (um)                 45,566       46,011       798,017      799,728
power at TT, workload            4.21 mW      4.12 mW      117.1 mW     118.3 mW
IR drop, VDD and VSS             0.331/0.335  0.303/0.327  2.313/2.245  2.289/2.225
===============================  ===========  ===========  ===========  ===========

The top's repair area grew by 765 um2 for 3% more repair cells. The slew
buffers (``load_slew``) are fewer (5,488 against 5,862) but larger (1,117
against 674 um2), and the rebuffered paths take 442 against 263 um2. The
synthesis at max effort and the new grid pair both change what repair
meets, and we did not trace which drives it. Every limit holds. (The run
record of the repair-area trial later traced it to the synthesis at max
effort.)

Spare cells
-----------

Each region of both levels holds two clusters of 19 cells: per region 2
SDFHx1, 6 NOR2, 4 OR2, 2 each of XNOR2, NAND2, AND2, XOR2, AND3, OR3, AND4
and OR4, 4 inverters, 4 BUFx2 and 2 TIELO, 38 cells. The tile has three
regions (control, round, result: 114 cells, 1.10% of its other 10,405
cells), the top nine (registers, ingress, egress, sequencer, collector and
stations 0 to 3: 342 cells, 1.00% of 34,044). The spare check's tables are
in the integration notes.

.. image:: ../doc/images/det_node_routed.png
   :width: 300

.. image:: ../doc/images/det_tile_routed.png
   :width: 400

The routed top and tile of this run, with the spare clusters in orange and
the revision ties in purple (``make pictures``).

CI
--

A CI trial (``.ci/run`` with an empty HOME in a new clone) at 0c72ef2 took
1,361 s beside the first clean run, with its steps one after the other. We
split ``make test`` into three jobs side by side (function checks, mutants,
the rest). The first trial of that failed at the tile's floorplan, because
the layout's own make then ran its synthesis and floorplan steps at once
(``1_synth.odb does not exist``). With the layout's lane at one job a time,
the trial at e056366 (the tree of 2349aa7) passed in 561 s beside this clean
run.

Not checked
-----------

* The seven release faults were planted only in the node's release run.
* The damaged copies of ``make checks-fault-demo`` ran on the branch that
  added them (record of the project checks with spare cells), not in this
  run.
* The DRC of both levels ran on the windows that the sign-off command
  draws, not the whole GDS.
