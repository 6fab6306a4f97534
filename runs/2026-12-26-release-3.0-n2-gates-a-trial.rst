Release 3.0 N2 trial of the link and seed groups
================================================

The trial builds the top from the RTL with N1 (the late select of
``u_ingress.ready_q``) and with the clock gates of N2 on the ingress,
egress and seed registers (commit 950dd31), through synthesis, placement,
the clock tree and global route (``make node-grt THREADS=4``, build folder
``build/det_node`` of this trial). The tile is the release 3.0 run's, copied
from its run folder. Every figure below compares with the release 3.0 run
at cecd31a at the same stage, read from its databases. The N2 groups of the
broadcast and the collector are not in this build.

What was built
--------------

The build holds 20 new clock gates, 13 in the ingress, 2 in the egress and
5 in the seed, besides the 16 of the broadcast stores. The synthesis kept
every gate and named each flop behind it without an enable
(``u_ingress.assembly[0]$_DFF_P_``). Each unit was proved equivalent to its
RTL at cecd31a before the build (``make unit-equiv``, six proofs, exit 0).
The measured duties of the gates' enables on the workload run, from
``scripts/hold_duty/hold_duty.sh`` with ``GATED_UNITS=1``::

  hold_duty: 3584 core_clk cycles, 49 of them in the core reset
  hold_duty: gate u_ingress.g_slot[0].u_cg, 400 edges enabled, duty 0.1116
  hold_duty: gate u_ingress.g_diag[0].u_cg, 20 edges enabled, duty 0.0056
  hold_duty: gate u_ingress.u_cg_write, 400 edges enabled, duty 0.1116
  hold_duty: gate u_egress.u_cg_word, 240 edges enabled, duty 0.0670
  hold_duty: gate u_egress.u_cg_beat, 1029 edges enabled, duty 0.2871
  hold_duty: gate u_seed.u_cg_waiting, 180 edges enabled, duty 0.0502
  hold_duty: gate u_seed.u_cg_remainder, 1440 edges enabled, duty 0.4018

The other slots and diagonals have the same counts as the first. The
beat gate's count includes the 49 reset cycles, since its enable holds
the reset.

N1: the path into ready_q
-------------------------

Setup slack at SS with 5% OCV, placement parasitics and ideal clocks, read
from ``3_place.odb`` by ``scripts/endpoint_slack.tcl``. An N1-only build
(commit ced9d4c, same flow) stands beside the two:

=====================  ===============  =================  ============
build                  ``ready_q``      from ``in_data``   from
                       worst (ps)       (ps)               ``in_valid``
=====================  ===============  =================  ============
release 3.0 run        +43.2            +43.2              +59.2
N1 alone               +29.8            +29.8              +69.9
N1 and the N2 gates    +27.6            +92.4              +27.6
=====================  ===============  =================  ============

After the N2 gates the header test has 92 ps in hand, with three gates
between ``header_good`` and the flop. The worst path now starts at
``in_valid`` and runs through ``transfer`` and the frame decode, whose
nets also feed the 13 ingress gate enables. In the N1-only build the
placement put a slew buffer of 61 ps on ``in_data[1]`` ahead of the header
test, which takes the gain away there. The 133 ps miss that the plan
quotes is release 2.0's netlist (recovery trials run record); the release
3.0 run already met the path at placement. At global route the trial's
``ready_q`` has +41.7 ps, and the repair after the tree left one endpoint
(a broadcast store scan enable) after its first two passes, took its
buffering pass back and added 0.1% of area::

       2b |    2128 |   17285 |     2320 |      0 |    11 |    +0.1% |    4.555 |      -10.4 |      1 | u_broadcast.g_store\[0\].u_store.g_row\[6\].row_value\[19\]$_DFF_P_/SE
      4bx |    2128 |   17285 |     2320 |      0 |    11 |    +0.1% |    3.074 |      -11.9 |      1 | g_tiles_16.u_tile_15/scan_en

N2: enables, clock tree and fanout
----------------------------------

At global route, with propagated clocks at SS and 5% OCV, the gate enable
pins have:

==============================  ==========================
gates                           enable slack (ps)
==============================  ==========================
ingress Gram diagonals          +41.0 to +162.5
ingress assembly slots          +62.5 to +130.5
ingress ``wr_data``             +550.8
egress beat, ``word``           +299.7, +646.6
seed, five gates                +424.2 to +684.1
==============================  ==========================

The worst is ``u_ingress.g_diag[6]``: ``in_valid`` arrives at the gate at
1,243.8 ps through its port buffer, the ``transfer`` gate, two hold
buffers that the hold repair put on the shared decode, a rebuffer and an
AND4, against the gate's clock at 363.5 ps (derated), 120.6 ps ahead of the
mean arrival of 484.1 ps that the input budget counts from.

The tree builder balanced the gated branches with the free ones. At SS the
flops behind the 20 gates see their clock at 469 to 482 ps, inside the
spread of the top's flops (median 479.9 ps, latest 514.6 ps), and each
branch takes 50 to 105 ps from its gate, one buffer for 16 or 36 flops and
seven for 256. The core_clk skew report is unchanged in kind: its worst
pair is still a broadcast station flop against a tile clock pin.

``make node-fanout`` passed: 17 sinks at most in the broadcast, 14 in the
collector and 18 in the sequencer. The check does not cover the ingress,
egress and seed. Counted in the same way on the placed DEF, no register of
these units that feeds an enable has more than 12 sinks, and
``u_egress.reading`` went from 684 sinks (the word register's enable) to
under 13. The largest there is ``u_seed.waiting_diag[15]`` with 51 sinks
(56 before), a data bit, not an enable.

Area and power
--------------

Repair cells at global route, by ``make repair-cells`` on both databases:

================  ==================  ==================
origin            release 3.0 run     trial
================  ==================  ==================
hold              2,431, 196.1 um2    3,522, 297.4 um2
clock buffers     535, 114.9 um2      720, 143.6 um2
load_slew         5,787, 685.8 um2    5,677, 671.5 um2
rebuffer          2,771, 263.1 um2    2,329, 230.5 um2
max_length        1,811, 152.4 um2    1,659, 143.8 um2
all repair        13,702, 1,441.0     14,226, 1,515.0
function cells    20,532, 4,359.0     18,889, 4,212.5
================  ==================  ==================

The hold cells grew on ``u_ingress.assembly`` (302 chains against 59),
``u_ingress.wr_data`` (277 against 0), ``u_seed.waiting_diag`` (169 against
0) and ``u_ingress.diag`` (117 against 40). Without the hold multiplexer the
assembly and diagonal flops take ``in_data`` through the port buffer alone,
whose minimum input delay of 0 counts from the mean clock arrival. The
``wr_data`` and ``waiting_diag`` flops take flops behind another gate, and
the two branches share only 20.9 ps of reconvergence credit at FF on a
287.8 ps capture latency::

  0.0  252.8 ^ u_ingress.assembly[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
 34.2  287.0 ^ u_ingress.assembly[100]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  5.1  292.1 v _29928_/Y (INVx1_ASAP7_75t_L)
 10.6  302.7 v hold103384/Y (BUFx2_ASAP7_75t_L)
 10.1  312.8 v hold104563/Y (BUFx2_ASAP7_75t_L)

The top's repair area at global route is 1,515 um2, over the 1,450 um2
bound of the targets, while the whole standard-cell area falls by 72 um2.

Power at TT at global route (``make stage-power``), the release 3.0 run
with its own sign-off activity and the trial with that activity and the
measured enable duty of each gate on its output and on the clock pins of
its flops (``scripts/gated_activity.py``). This is no gate-level run of the
trial's netlist: 72,126 of its 97,198 function pins take the table, and
the rest take activity propagated by the power analysis. The clock
buffers inside the gated branches keep the clock's own activity.

==============================  ===============  ===========
part                            release 3.0 run  trial (mW)
                                (mW)
==============================  ===============  ===========
ingress gated flops             0.810            0.214
egress ``word``, beat flops     0.411            0.091
seed gated flops                0.297            0.055
the 20 gates                                     0.014
function cells                  9.180            7.989
clock buffers                   3.460            3.566
hold cells                      0.440            0.856
other repair cells              7.912            7.539
standard cells                  20.992           19.950
==============================  ===============  ===========

The gated flops take 1.16 mW less and the gates 0.014 mW. The hold cells
take 0.42 mW of it back, and the standard cells fall by 1.04 mW in all.

Checks of the RTL
-----------------

On the RTL of the trial (commit 950dd31, and 61aaeae for the documents):

* ``make function``: design 14 of 14, bench 16 of 16, coverage 3 of 3.
  The lock check was not applicable, since this checkout has no
  ``../shared/lock``.
* ``make four-state`` (lone and workload), ``make reset-faults`` (3 caught),
  ``make bench12`` (5 passed) and ``make model`` (106 tests, both cycle
  tables) passed.
* ``make mutants``: 30 of 30 caught over all modules (3 proved equivalent)
  and 19 of 20 in control logic (1 proved equivalent). The one survivor is
  91 in ``det_seq_buffers``, as at cecd31a.
* The sign-off faults check passed 57 of 57 entries. The 19 release-only
  entries were not planted, among them ``rtl-word-enable-open`` at its new
  site. That copy, applied by hand, failed the workload run at the same
  beat as before: ``egress frame 0 beat 2: out_data 0000000000000000,
  expected f8c903ea058d30e2``.
* ``make formal``: the buffer jobs ended as expected and the three
  drop-rule jobs in ERROR (design review, V14). The ERR_COUNT and err_lost
  scripts, which ``make formal`` does not reach after that failure, ended
  as expected when run alone (4 and 5 jobs).

Reset term of the beat gate
---------------------------

A copy of the RTL whose egress beat gate leaves the reset out of its
enable passed the four-state lone run (the simulator with the bench's
options, 205 frames, ``BENCH PASS``). At the start the enable is unknown,
and the model's gated clock goes from 0 to unknown at the first edge,
which the simulator takes as a rising edge, so the registers take their
reset value anyway. The two-state runs do not read ``out_first`` or
``out_last`` while ``out_valid`` is 0. The proof against cecd31a does fail
on a missing reset term (a copy of the register block gated without it
ended NOT-EQUIVALENT), so ``make unit-equiv`` is the check that covers the
reset in the enables of these units (design review, V16).

Not run
-------

* The layout past global route, so no sign-off power, census or final
  repair area of the N2 build.
* A gate-level activity run of the trial's netlist; the power of the
  trial rests on the measured duties applied to the gated clock pins.
* The broadcast and collector groups of N2, and the sequencer buffers and
  register block, which stay ungated (design review, V14).
