Release 3.0 release run
=======================

This run builds and signs off release 3.0 as it is released: the recovery
of the recovery run at 9b0887f with the spare anchor mend, the SRAM clock
buffers, the tiles' ``scan_en`` spine, the repair on global routes aimed at
the swap's floor in the tile and the RVT pass of the tile's threshold
voltage swap. The bench is held fixed from cecd31a. Every figure is
compared with the release 3.0 run at cecd31a (run record of release 3.0)
and the recovery run (run record of the release 3.0 recovery run), on the
same workload, corner and stage.

Clean run
---------

``make signoff SIGNOFF_ARGS=--record`` from a new clone at bd4f6d0, with
``build`` a new empty link, ran from 19:31 to 21:05 (1 h 34 min), beside a
CI trial at the same commit, which passed in 12 min 38 s::

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    PASS  goals        2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1592 s
            note: survivor 91 (control): rtl/det_tile.sv:95: core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of s5_last
            note: survivor 94 (control): rtl/det_tile.sv:95: core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of s4_valid
            note: survivor 95 (control): rtl/det_tile.sv:94: s4_valid stuck at 1
    PASS  faults       1 of 1 items passed, 429 s
    SIGNOFF PASS det_node: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  goals        4 of 4 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1429 s
            note: survivor 92 (control): rtl/det_seq_buffers.sv:92: 'fill_buf == 2'(b)' stuck at 0, in the logic of u_sequencer.u_buffers.in_state
    PASS  faults       57 of 57 items passed, 1066 s

Commit bd4f6d0 meant to make the repair after the top's tree size cells
alone, but the make include sets that repair's options itself, so the
configuration's value was shadowed and this run built the full repair of
the recovery run (run record of the third repair trials). Commit 4ec21b9
drops the line, which changes no build.

The project's checks then stopped on the tile's spare check, which read
only the LVT and SLVT cell LEFs and found no LEF for the RVT masters::

    check_spares det_tile: FAIL no LEF for AND2x2_ASAP7_75t_R, AND3x1_ASAP7_75t_R, ...

Commit 1476993 adds the RVT LEF to the check. With that change alone in
the clone, ``make -k own-checks tile-clock`` ran every project check again
on the same build, and all passed (log lines)::

    flat_timing func SS setup 20.6      flat_timing func FF hold 8.3
    flat_timing shift SS setup 399.7    flat_timing shift FF hold 8.3
    scan_shift: PASS                    (4 tile chains, 17 top chains; chain 0 2,144 flops)
    PASS four-state run +test=lone      PASS four-state run +test=workload
    ir_sum: VDD top 2.331% + tile 0.312% = 2.643% (limit 3.0%) PASS
    ir_sum: VSS top 2.268% + tile 0.321% = 2.588% (limit 3.0%) PASS
    liberty_check SS setup: flat worse than the Liberty by at most 1.4 ps
    liberty_check FF hold: flat worse than the Liberty by at most 3.1 ps
    node_liberty SS: better by at most 2.84 ps at scan_out[3] hold, worse by at most 4.36 ps at scan_out[11] setup
    node_liberty FF: better by at most 1.28 ps at in_data[55] hold, worse by at most 1.62 ps at scan_out[10] setup
    handoff_sdc: PASS                   (6 tile and 6 node mode and corner files)
    check_spares det_tile: PASS, 114 spares, 0 misses
    check_spares det_node: PASS, 342 spares, 0 misses
    check_spares det_tile: FAIL spare spare_control_0_ao333_0: input B2 on no net, not on its tie   (spare-check-fault, expected)
    revision_ties: PASS                 (synthesized and routed netlists, ID_REVISION 0x04)
    3 caught, 0 missed                  (reset-faults)
    slvt_share: 2034 of 8961 cells are SLVT (22.7%)      slvt_share: 2345 of 23013 cells are SLVT (10.2%)
    fanout_check: PASS                  (tile: most sinks 24; top: most sinks 18)
    check_floorplan: PASS   check_floorplan_node: PASS   check_landing: PASS

``make census`` then stopped on two kinds of added cell that no rule
classified, the spine's cells and the SRAM clock buffers. Commit 1a91316
gives them origins of their own, and the census, run again with that
change, checks the plan's targets::

    census: FAIL, det_node misses its targets: repair area (um2) 813.84 above 691

The tile meets both of its targets (leakage 14.42 uW against 15.3, repair
area 164.14 um2 against 183.6), and the node its leakage (690.45 uW against
703). The top's repair area stands on the pending list. The tables are in
``runs/census/det_node_release.rst`` and ``runs/census/det_tile_release.rst``
(written by ``make census`` on this build).

Release runs
------------

``signoff run --release`` ran on the clean run's databases in the same
clone, each level with its own ``--out``, the tile from 21:17 to 21:59 and
the node from 21:59 to 23:36. The clone held bd4f6d0 with the spare
check's and the census's mends and the run's own figure, picture and
census files::

    PASS  faults       2 of 2 items passed, 792 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS det_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  faults       76 of 76 items passed, 2917 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS det_node: 31 passed; not applicable: frozen, antenna, rebuilt

``make handoff`` then wrote the 39 views of release 3.0 from the same
build in 48 s::

    handoff: det_tile sign-off PASS, judged on this GDS; parasitics SS det_tile_SS.spef, TT det_tile_TT.spef, FF det_tile_FF.spef
    handoff: det_node sign-off PASS, judged on this GDS; parasitics SS det_node_SS.spef, TT det_node_TT.spef, FF det_node_FF.spef
    handoff: release 3.0, 39 files at commit bd4f6d0 with 7 changed files, listed in build/handoff/manifest.json

The manifest lists the seven changed files: the two mended checks
(``flow/checks.mk``, ``scripts/census.py``), the four pictures and
``runs/signoff.csv``, which the run wrote. A CI trial at c12082e, the last
commit that changes a build or check input, passed in 11 min 7 s.

Figures
-------

=========================================  ====================  ====================  ====================
figure (tile / top)                        release 3.0 run       recovery run          release run
=========================================  ====================  ====================  ====================
setup at SS, functional mode               +52.9 / +22.7 ps      +20.3 / +20.6 ps      +20.6 / +20.3 ps
hold at FF                                 +9.7 / +9.5 ps        +10.4 / +9.1 ps       +9.0 / +8.3 ps
setup at SS, shift mode                    +9,052.9 / +462.9 ps  +9,020.3 / +409.3 ps  +9,020.6 / +399.7 ps
flat timing, func setup and hold           +30.7 / +9.5 ps       +20.3 / +9.1 ps       +20.6 / +8.3 ps
synthesized cells                          8,449 / 20,551        8,449 / 19,761        8,449 / 19,755
cells added by the layout                  2,498 / 13,702        1,526 / 9,299         1,708 / 8,590
repair area                                222.9 / 1,441.0 um2   133.7 / 1,120.3 um2   164.1 / 813.8 um2
hold cells                                 1,085 / 2,431         611 / 4,234           518 / 3,412
BUFx12f                                    52 / 929              43 / 1,835            37 / 450
power at TT on the workload                4.177 / 116.39 mW     4.023 / 109.81 mW     3.960 / 108.28 mW
leakage at TT (top without tiles)          22.3 uW / 0.719 mW    18.2 uW / 0.696 mW    14.4 uW / 0.690 mW
top's own cells: clock, registers          3.26, 7.42 mW         2.79, 5.46 mW         2.95, 5.42 mW
top's own cells: slew, setup, hold         5.48, 1.30, 0.43 mW   3.53, 1.27, 0.67 mW   3.03, 0.91, 0.79 mW
IR sum, VDD and VSS                        2.658%, 2.565%        2.682%, 2.592%        2.643%, 2.588%
tile's final netlist, SLVT and RVT         12.5%, none           8.2%, none            6.2%, 43.0%
=========================================  ====================  ====================  ====================

The node's 108.28 mW hold 63.36 mW for the 16 tiles, 29.56 mW for the
five SRAMs (an estimate that counts SRAM power twice, as before) and 15.36
mW for the top's own cells. Over the steady part of the workload at one RB
in 126 cycles, the census estimates 138.6 mW for the node and 5.57 mW for
a tile, scaled from the whole run (140.8 and 5.65 mW in the recovery run).

Each change
-----------

=======  ==========================================  =================  =======================================
change   estimate in the plan                        trial              this run
=======  ==========================================  =================  =======================================
N1       no saving; keeps the repair's pass away     equivalent         the pass ran, 23 endpoints short (below)
N2       3.0 mW                                      3.40 + 0.56 mW     in the node's 8.11 mW with N3, N5, N6
N3       0.5 mW, 150 um2 (trial: 1.7 mW, 750 um2)    1.79 mW, 760 um2   top repair 813.8 um2, target missed
N4       nothing                                     0.41 mW, hold low  not built
N5       0.03 mW, 21 um2 a tile                      0.079 mW, 89 um2   tile 164.1 um2
N6       nothing                                     0.69 mW            tile 14.4 uW with RVT, node 0.690 mW
N7       0.016 mW a tile                             0.016 mW           reviewed and not built
=======  ==========================================  =================  =======================================

The node is 8.11 mW lower than at cecd31a, against 5.89 mW that the
targets count, and the tile 0.217 mW lower against 0.07 mW. The trials of
N2 and N3 each took part of the same saving, the slew buffers on the gated
buses, so their sum overstates what the two give together.

The top's repair area misses its target. The repair after the tree left 23
endpoints short after its first passes, the worst ``u_tile_11/scan_en``
at -23.5 ps, and its buffering pass had already inserted 1,428 buffers
(design review, V1)::

       1s |   0 | 3980 |    0 | 0 | 23 | +0.2% | -19.074 | -235.9 | 29 | u_egress.out_data\[2\]$_SDFFE_PP0P_/D
       2b | 273 | 7941 | 1428 | 0 | 23 | +0.3% | -23.497 | -290.6 | 23 | u_tile_11/scan_en

Hold cells make the largest part (3,412 cells, 281.7 um2), 1,062 of them on
the D pins of ``u_broadcast.root_stream`` and 601 on those of
``u_collector.row``, against 2,053 in a build of cd2c04e on the earlier
tile, whose repair area was 742.9 um2. The tile's views of this run differ
from that tile's only by the RVT pass, yet the top's placement, tree and
repairs took another course, so the top's repair area moves by some 70
um2 between builds of the same flow. The sizing-only repair after the tree
gave 706.8 um2 on its trial build and has not been built by a whole run.

Clean run of the released tree
------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a new clone at 91e292b, which
holds the two check mends, with ``build`` a new empty link, ran from 23:37
to 01:30 (1 h 53 min). Both levels gave SIGNOFF PASS (28 and 30 checks),
every project check passed, and the census then failed on the top's
repair area alone (813.84 um2 above 691), as it must while that target is
missed. The final DEFs of both levels equal, byte for byte, those of the
run at bd4f6d0.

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

* The sizing-only repair after the top's tree: only its trial build ran,
  with the slack, clocks and electrical groups.
* ``make tile-views-check`` was not run on this build. On the trial build
  of the RVT pass it fails by 0.01 ps in ``core_rst_n``'s tables and by the
  RVT implant layers of the abstract (run record of the tile leakage
  trials, third attempt).
* The damaged copies of ``make checks-fault-demo`` ran outside this run, as
  before.
