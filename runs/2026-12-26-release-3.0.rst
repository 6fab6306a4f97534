Release 3.0 run
===============

Release 3.0 starts as release 2.0.1's function in the RTL, with ID
revision 0x04, a new spare mix and a testbench that is ready to be held
fixed for the recovery (release notes, Release 3.0). This run signs it off
as it stands and is the starting point of the recovery: every later figure
is compared with it.

Clean run
---------

``make signoff SIGNOFF_ARGS=--record`` from a new clone at cecd31a, with
``build`` a new empty link, ran from 10:13 to 11:59 (1 h 46 min), beside a
CI trial for its first 11 minutes::

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    PASS  mutants      2 of 2 items passed, 1451 s
            note: survivor 91 (control): rtl/det_tile.sv:95: core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of s5_last
            note: survivor 94 (control): rtl/det_tile.sv:95: core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of s4_valid
            note: survivor 95 (control): rtl/det_tile.sv:94: s4_valid stuck at 1
    PASS  faults       1 of 1 items passed, 437 s
            note: 1 faults are planted only at a release
    SIGNOFF PASS det_node: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  mutants      2 of 2 items passed, 1605 s
            note: survivor 91 (control): rtl/det_seq_buffers.sv:92: 'fill_buf == 2'(b)' stuck at 0, in the logic of u_sequencer.u_buffers.in_state
    PASS  faults       57 of 57 items passed, 1396 s
            note: 19 faults are planted only at a release

The tile's configuration now has a fault of its own (a recovery copy), so
its faults check ran for the first time. The project's checks then all
passed (log lines)::

    flat_timing func SS setup 30.7      flat_timing func FF hold 9.5
    flat_timing shift SS setup 462.9    flat_timing shift FF hold 9.5
    scan_shift: PASS det_node chain 0: 2143 flops, through 4 tile chains, odd inversions, 301 bits out as shifted in
    scan_shift: PASS                    (4 tile chains, 17 top chains)
    PASS four-state run +test=lone      PASS four-state run +test=workload
    ir_sum: VDD top 2.294% + tile 0.364% = 2.658% (limit 3.0%) PASS
    ir_sum: VSS top 2.230% + tile 0.335% = 2.565% (limit 3.0%) PASS
    liberty_check SS setup: flat worse than the Liberty by at most 1.2 ps
    liberty_check FF hold: flat worse than the Liberty by at most 3.6 ps
    node_liberty SS: better by at most 3.00 ps at scan_out[4] hold, worse by at most 4.22 ps at scan_out[7] setup
    node_liberty FF: better by at most 1.11 ps at scan_out[6] hold, worse by at most 2.41 ps at scan_out[11] setup
    handoff_sdc: PASS                   (6 tile and 6 node mode and corner files)
    check_spares det_tile: PASS, 114 spares, 0 misses
    check_spares det_node: PASS, 342 spares, 0 misses
    check_spares det_tile: FAIL spare spare_control_0_ao333_0: input B2 on no net, not on its tie   (spare-check-fault, expected)
    revision_ties: PASS                 (synthesized and routed netlists, ID_REVISION 0x04)
    3 caught, 0 missed                  (reset-faults)
    slvt_share: 2034 of 8961 cells are SLVT (22.7%)     slvt_share: 2509 of 30438 cells are SLVT (8.2%)
    fanout_check: broadcast, 6402 registers, 0 over the limit, most sinks 17
    check_landing: PASS

A first clean run at 313604a was stopped after 28 minutes, when the
12-tile bench of a CI trial at the same commit ran into the lone run's
60 us watchdog with the new gap sweep. Commit cecd31a gave the lone run
100 us, and this run started again from an empty folder. A CI trial (new
clone at cecd31a, empty HOME, ``.ci/run``) passed in 10 min 46 s beside
this run. Later commits change only documents, the run table of figures,
the pictures and the census tables.

The repair after the clock tree of the top started with 215 failing
endpoints and after its first two passes left two, both tile ``scan_en``
pins, and ran no upsizing pass (``4_1_cts.log``). The spare check found
the revision ties in one row at y 32.670 um, x 102.384 to 104.814 um,
with bit 2 on ``u_tie_high_2`` and every other bit on its low tie, as 0x04
asks.

Figures
-------

=====================================  ====================  ====================
figure (tile / top)                    release 2.0.1         release 3.0 run
=====================================  ====================  ====================
setup at SS, functional mode           +33.5 / +45.2 ps      +52.9 / +22.7 ps
hold at FF                             +9.5 / +7.3 ps        +9.7 / +9.5 ps
setup at SS, shift mode                +9,033.5 / +412.8 ps  +9,052.9 / +462.9 ps
flat timing, func setup and hold       +33.5 / +7.3 ps       +30.7 / +9.5 ps
synthesized cells                      8,449 / 20,575        8,449 / 20,551
cells the layout added                 2,382 / 13,549        2,498 / 13,702
repair area                            211.2 / 2,155.8 um2   222.9 / 1,441.0 um2
standard-cell area                     1,560.9 / 6,536.9     1,570.5 / 5,839.6
wire length                            46,011 / 799,767 um   46,976 / 803,535 um
power at TT on the workload            4.119 / 118.31 mW     4.177 / 116.39 mW
leakage at TT                          0.022 / 0.740 mW      0.022 / 0.719 mW
IR drop sum, VDD and VSS               2.592%, 2.552%        2.658%, 2.565%
=====================================  ====================  ====================

Release 2.0.1's top figures are those of its ECO'd node, and its repair
area and added cells are release 2.0's (the ECO added no cell). The top's
repair area is 715 um2 lower, because release 3.0's netlist does not start
the repair's upsizing pass (run record of the repair-area trial). The tile
took 116 more repair cells (83 more hold cells) and 12 um2 more area.

Census
------

``make census CENSUS_BUILD=`` on this run's build (13 s) wrote the tables
in ``runs/census/det_tile.rst`` and ``runs/census/det_node.rst``, which are
generated by ``scripts/census.py`` and committed as they came out, with the
build folder's path shortened to ``build/``. The power groups add up to
each level's sign-off figure. Main figures:

* node power 116.39 mW: 16 tiles 66.83, five SRAMs 29.32 (an estimate that
  counts 14.32 from the macros' Liberty and the 15.0 that the locked limits
  add), the top's own standard cells 20.24: registers 7.42, slew buffers
  5.48, clock network 3.26, combinational function cells 1.56, setup repair
  1.30, wire-length buffers 0.67, hold 0.43, port buffers 0.09,
* the top's 13,702 added cells (1,441 um2): 5,787 slew buffers (686 um2),
  2,771 setup repair (263 um2), 2,431 hold (196 um2), 1,811 wire-length
  (152 um2), 535 clock tree (115 um2), 225 port buffers, 131 capacitance,
  11 ties,
* tile power 4.177 mW: registers 1.543, combinational function cells
  1.485, clock network 0.610, repair cells 0.539 (port buffers 0.166, hold
  0.118, rebuilt logic 0.087, placement buffering 0.111, setup repair
  0.057),
* the tile's 2,498 added cells (222.9 um2): 1,085 hold (82.5 um2), 599
  rebuilt logic (59.9 um2), 406 port buffers (29.7 um2), 212 placement
  buffering (21.0 um2), 109 clock tree (21.7 um2), 87 setup repair,
* the tile's hold cells: 511 on function data and 574 on scan inputs, which
  meet the 10 ps hold margin with 10.5 and 11.4 ps at FF,
* leakage by Vt at TT: tile 10.8 uW LVT and 11.5 uW SLVT; the top's own
  cells in the node's table,
* the activity is the sign-off command's gate-level ``+test=workload`` run,
  core_clk at 1 ns for 3,583 cycles, over the whole run.

Pictures
--------

.. image:: ../doc/images/det_node_routed.png
   :width: 300

.. image:: ../doc/images/det_tile_routed.png
   :width: 400

The routed top and tile of this run, with the spare clusters in orange and
the revision ties in purple (``make pictures`` on this build).

Not checked
-----------

* The 19 release faults of the node and the tile's one were not planted,
  since no release run was made. Their copies were run by hand (testbench
  notes).
* ``make checks-fault-demo``, ``make census-fault`` and the hand-off views
  were not run on this build.
* The sign-off command's DRC ran on its windows, not on the whole GDS.
