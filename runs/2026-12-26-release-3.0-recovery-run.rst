Release 3.0 recovery run
========================

This run signs off the area and power recovery of release 3.0 as it was
first built, with N1, N2, N3, N5 and N6 of the plan (top-level floorplan
notes, Release 3.0 plan) in the RTL and the flow and the bench held fixed
from cecd31a. Every figure is compared with the release 3.0 run at cecd31a
(run record of release 3.0) on the same workload, corner and stage.

Clean run
---------

``make signoff SIGNOFF_ARGS=--record`` from a new clone at 9b0887f, with
``build`` a new empty link, ran from 15:49 to 17:28 (1 h 39 min), beside a
CI trial at the same commit, which passed in 11 min 33 s::

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    PASS  goals        2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1482 s
            note: survivor 91 (control): rtl/det_tile.sv:95: core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of s5_last
            note: survivor 94 (control): rtl/det_tile.sv:95: core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of s4_valid
            note: survivor 95 (control): rtl/det_tile.sv:94: s4_valid stuck at 1
    PASS  faults       1 of 1 items passed, 396 s
    SIGNOFF PASS det_node: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  goals        4 of 4 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1783 s
            note: control: set aside by rule, without proof, and redrawn: 100. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 92 (control): rtl/det_seq_buffers.sv:92: 'fill_buf == 2'(b)' stuck at 0, in the logic of u_sequencer.u_buffers.in_state
    PASS  faults       57 of 57 items passed, 1186 s

The goals hold the power targets (tile at most 4.107 mW, node at most
110.5 mW). The node's survivor is the release 3.0 run's survivor 91, drawn
as 92 on the changed RTL. The tile's survivors are those of that run.

The project's checks then stopped on the spare check of the top::

    check_spares det_node: FAIL spare spare_station3_0_tie: 49.2 um from its region's cells, plan 20
    check_spares det_node: FAIL, 342 spares, 19 misses

Station 3's first cluster had been anchored at the station's held-row
clock gate, which the tree builder moved about 50 um after the spares
were placed. Commit ade1f06 anchors clusters at cells other than clock
gates, and a build of that commit passes the spare check at both levels.
The checks that make had not started when it stopped (floorplan, SLVT
and fanout checks, the tile's and the node's Liberty checks and the
hand-off constraints) were then run on the same build with ``make -k``,
and all passed. With those, the project's checks gave (log lines)::

    flat_timing func SS setup 20.3      flat_timing func FF hold 9.1
    flat_timing shift SS setup 409.3    flat_timing shift FF hold 9.1
    scan_shift: PASS                    (4 tile chains, 17 top chains; chain 0 2,144 flops)
    PASS four-state run +test=lone      PASS four-state run +test=workload
    ir_sum: VDD top 2.333% + tile 0.349% = 2.682% (limit 3.0%) PASS
    ir_sum: VSS top 2.269% + tile 0.323% = 2.592% (limit 3.0%) PASS
    liberty_check SS setup: flat worse than the Liberty by at most 1.5 ps
    liberty_check FF hold: flat worse than the Liberty by at most 2.9 ps
    node_liberty SS: better by at most 3.59 ps at scan_out[5] hold, worse by at most 4.77 ps at scan_out[5] setup
    node_liberty FF: better by at most 1.33 ps at scan_out[14] hold, worse by at most 1.91 ps at scan_out[3] setup
    handoff_sdc: PASS                   (6 tile and 6 node mode and corner files)
    check_spares det_tile: PASS, 114 spares, 0 misses
    check_spares det_node: FAIL, 342 spares, 19 misses      (mended in ade1f06)
    revision_ties: PASS                 (synthesized and routed netlists, ID_REVISION 0x04)
    3 caught, 0 missed                  (reset-faults)
    fanout_check: broadcast, 6405 registers, 0 over the limit, most sinks 17
    fanout_check: PASS                  (tile: most sinks 24)
    check_floorplan: PASS   check_floorplan_node: PASS   check_landing: PASS

``make census`` on the build checks the plan's targets::

    census: FAIL, det_tile misses its targets: leakage at TT (uW) 18.19 above 15.3
    census: FAIL, det_node misses its targets: repair area (um2) 1120.27 above 691

Both misses stand on the pending list. The tables are in
``runs/census/det_node_recovery.rst`` and ``runs/census/det_tile_recovery.rst``
(written by ``make census`` on this build).

Figures
-------

=========================================  ====================  ====================
figure (tile / top)                        release 3.0 run       recovery run
=========================================  ====================  ====================
setup at SS, functional mode               +52.9 / +22.7 ps      +20.3 / +20.6 ps
hold at FF                                 +9.7 / +9.5 ps        +10.4 / +9.1 ps
setup at SS, shift mode                    +9,052.9 / +462.9 ps  +9,020.3 / +409.3 ps
flat timing, func setup and hold           +30.7 / +9.5 ps       +20.3 / +9.1 ps
synthesized cells                          8,449 / 20,551        8,449 / 19,761
cells added by the layout                  2,498 / 13,702        1,526 / 9,299
repair area                                222.9 / 1,441.0 um2   133.7 / 1,120.3 um2
hold cells                                 1,085 / 2,431         611 / 4,234
BUFx12f                                    52 / 929              43 / 1,835
power at TT on the workload                4.177 / 116.39 mW     4.023 / 109.81 mW
leakage at TT (top without tiles)          22.3 uW / 0.719 mW    18.2 uW / 0.696 mW
top's own cells: clock, registers          3.26, 7.42 mW         2.79, 5.46 mW
top's own cells: slew, setup, hold         5.48, 1.30, 0.43 mW   3.53, 1.27, 0.67 mW
IR sum, VDD and VSS                        2.658%, 2.565%        2.682%, 2.592%
SLVT share, final netlist (tile)           12.5%                 8.2%
=========================================  ====================  ====================

The node's 109.81 mW hold 64.36 mW for the 16 tiles, 29.56 mW for the
five SRAMs (an estimate that counts SRAM power twice, as before) and 15.89
mW for the top's own cells. Over the steady part of the workload at one RB
in 126 cycles, the census estimates 140.8 mW for the node (147.9 mW in the
release 3.0 run's census), scaled from the whole run.

Each change
-----------

=======  ==========================================  =================  =======================================
change   estimate in the plan                        trial              this run
=======  ==========================================  =================  =======================================
N1       no saving; keeps the repair's pass away     equivalent         the pass ran, started by scan_en (below)
N2       3.0 mW                                      3.40 + 0.56 mW     in the node's 6.58 mW with N3 and N6
N3       0.5 mW, 150 um2 (trial: 1.7 mW, 750 um2)    1.79 mW, 760 um2   top repair 1,120 um2, target missed
N4       nothing                                     0.41 mW, hold low  not built
N5       0.03 mW, 21 um2 a tile                      0.079 mW, 89 um2   tile 133.7 um2; leakage up (below)
N6       nothing                                     0.69 mW            tile 18.2 uW, node 0.696 mW leakage
N7       0.016 mW a tile                             0.016 mW           reviewed and not built
=======  ==========================================  =================  =======================================

The node is 6.58 mW lower, against 5.89 mW that the targets count, and the
tile 0.154 mW lower against 0.07 mW. The trials of N2 and N3 each took part
of the same saving, the slew buffers on the gated buses, so their sum
overstates what the two give together.

Two targets are missed:

* The top's repair area is 1,120.3 um2 against 691 um2. The repair after
  the tree again left 13 endpoints short after its first passes, the
  worst the far tile's ``scan_en`` pin at -108 ps, and its next pass added
  302 buffers and upsized cells (design review, V1)::

       2b |     205 |    7398 |     1466 |      0 |     2 |    +0.3% | -108.092 |     -772.5 |     13 | g_tiles_16.u_tile_15/scan_en
       4b |     507 |    7494 |     1689 |      0 |     3 |    +0.7% |   24.353 |        0.0 |      0 | u_collector.sat_inc\[3\]$_SDFF_PP0_/D

  Hold cells grew from 2,431 to 4,234, at the SRAM inputs and across the
  clock gates' branches. Two later attempts are on main but not in this
  run: the SRAM clock pins on their own buffers and chains kept within one
  gate's branch (946.2 um2) and a repeater spine for the tiles' ``scan_en``
  (850.8 um2, 2 endpoints short after the first passes), in the run
  records of the repair trials.
* The tile's leakage is 18.2 uW against 15.3 uW. The scan restitch (N5)
  lets the repair after the tree take another course, which leaves more
  SLVT cells, and the swap (N6) keeps 734 of them at its 16 ps setup
  floor. A later attempt on main, the repair on global routes aiming at 16
  ps, gave 17.72 uW (run record of the tile leakage trials).

Pictures
--------

The routed top and tile of this run, with spare clusters in orange and
the revision ties in purple (``make pictures``):

.. image:: ../doc/images/det_node_routed.png
   :width: 200

.. image:: ../doc/images/det_tile_routed.png
   :width: 300

Not run
-------

* ``signoff run --release`` at either level: the 19 release-only faults of
  the node and the tile's one were not planted, and release 3.0 is not
  released. With two targets missed, the pending list is not empty.
* ``make handoff``: no hand-off views were written for this run.
* The spare check on this run's own build after the fix: the fix was
  checked on a build of ade1f06 and 2e4d5b5, which also hold the later
  repair trials' changes.
* No whole sign-off run has been made of main after 9b0887f.
