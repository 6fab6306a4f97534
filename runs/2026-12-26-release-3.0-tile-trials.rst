Release 3.0: the tile's power by unit and a trial of N7
=======================================================

The tile takes 4.177 mW on the workload at TT in the release 3.0 run at
cecd31a, 66.8 mW of the node's 116.4 mW over 16 tiles. The plan counted
only 0.03 mW a tile (N5). We split the tile's power by unit to find where
the gating leaves power behind, and built one change at its cause (N7 in
the top-level floorplan notes, Release 3.0 plan).

Split
-----

We read the sign-off folder of the release 3.0 run for the tile (the power
table, the workload activity and the final netlist) and charged every cell
to the unit whose registers its output reaches. The analysis script was not
committed. The tables stand in the plan (The tile by unit). In short:

==========================================  ==========
unit                                        mW
==========================================  ==========
two lanes: stream copies, multipliers,      2.787
sums and accumulators
held row buffers and select                 0.624
clock network                               0.610
round and saturate, result register, port   0.078
control, scan hold buffers, other           0.083
tile                                        4.177
==========================================  ==========

Every datapath gate opens with the stream valid (67% of the cycles), and
its registers load a new value whenever it is open, so the registers and
branches of the lanes hold no idle clocking. Two places switch for values
that are never taken. The held row's D pins and buffers toggle 0.18 times a
cycle for rows of the other row groups, which the tile cannot isolate for
less than it saves (plan, The tile by unit). The round and saturate logic
switched on every valid beat, while the result register takes one beat in
eight.

Idea and cause
--------------

``det_round_sat`` read ``acc_re`` and ``acc_im`` directly. The accumulators
change on every valid beat, and the result register, behind
``u_cg_result``, loads only while ``s6_last`` is high. The result register
D pins toggled 0.186 times a cycle against 0.042 at its outputs. The change
(``runs/2026-12-26-release-3.0-tile-trials-n7.patch``, which applies to
the RTL of cecd31a with ``patch -p1``) feeds each accumulator part to the rounding through an AND
with ``s6_last``, so the rounding input is 0 except in the cycle in which
the result is taken.

Build
-----

The trial ran ``make tile-final THREADS=4`` from an empty build folder in
41 s, and then the sign-off command's power step on its own netlist::

    signoff run signoff/det_tile.toml --only power --out build/signoff/power -j 4

which passed its three items in 704 s. The stage power at placement used
the activity of that run for the trial and of the release 3.0 run for the
base::

    make stage-power POWER_ESTIMATE=placement POWER_TILE_LIB= \
      POWER_ODB=build/det_tile/results/asap7/det_tile/base/3_place.odb \
      POWER_NETLIST=build/det_tile/synth.v POWER_SIGNOFF=build/signoff/power

The base was rebuilt once more from a clone of 440b33c with ``make
tile-grt THREADS=4`` (29 s) and priced with the release 3.0 run's activity
in the same way.

Figures
-------

The base is the release 3.0 run (``run30``, built on 8 threads). The trial
was built from that RTL into a build folder of its own (``build/det_tile``
and ``build/signoff/power`` there), which is not kept.

===========================================  ===========  ===========
figure                                       3.0 run      N7 trial
===========================================  ===========  ===========
synthesized cells                            8,449        8,478
setup WNS after placement (SS, ideal)        +29.7 ps     +40.1 ps
hold buffers after the tree                  1,043        997
result register D toggles a cycle            0.186        0.080
result register Q toggles a cycle            0.042        0.042
stage power at placement                     6.511 mW     6.495 mW
stage power at global route                  4.372 mW     4.183 mW
tile power, sign-off power step              4.177 mW     4.041 mW
===========================================  ===========  ===========

By unit in the sign-off power step:

======================================  ========  ========  ========
unit                                    3.0 run   trial     change
======================================  ========  ========  ========
round and saturate                      0.0498    0.0333    -0.0165
result register                         0.0176    0.0139    -0.0037
repair buffers on ``s6_last``           0         0.0036    +0.0036
clock network                           0.6099    0.5450    -0.0649
other repair cells                      0.5277    0.4641    -0.0636
rest of the tile                        2.9723    2.9806    +0.0083
tile                                    4.1772    4.0405    -0.1367
======================================  ========  ========  ========

The units of the change save 0.017 mW, and the placed tile shows 0.016 mW.
The clock tree and the repair cells differ between the two layouts by more
than that. The trial's tree has fewer buffers (its trunk takes 0.095 mW
against 0.125 mW), and its repair placed 997 hold buffers against 1,043.
A rebuild of the base RTL (440b33c) on 4 threads to global route gave the
release 3.0 run's synthesized netlist bit for bit, 109 clock buffers, 1,043
hold buffers and the same stage power (6.511 mW at placement, 4.372 mW at
global route). So the other layout comes from the changed netlist and not
from the thread count. It is a different placement of the same logic, not a
property of the change, and another netlist can move it either way. We
count only the 0.016 mW of the placed tile for N7, and the tile target is
set from it at 4.16 mW.

The result register's outputs toggle exactly as often in both runs, which
agrees with results that are unchanged.

Checks
------

The tile's function checks ran on the trial RTL with the bench unchanged::

    signoff run signoff/det_tile.toml --only lock,design,bench,coverage --out build/signoff/tfunction

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        8 of 8 items passed, 802 s
    PASS  coverage     3 of 3 items passed, 802 s

The bench gave an RB interval of 126 cycles and a pass latency of 13, as
in the release 3.0 run, with 100% of lines and branches covered. The node's
function checks (``make function``) passed as well: design 14 of 14, bench
16 of 16 and coverage 3 of 3, with the lock not applicable for the same
reason.

The slack and electrical checks of the sign-off command passed on the
trial's final database (``--only slack,electrical --out
build/signoff/tslack``, 30 of 30 and 13 of 13). The worst setup slack is
+34.0 ps at SS (``s3_k[36]`` to ``g_lane[0].u_lane.ii_high[22]``), against
+52.9 ps in the release 3.0 run, and the worst hold slack +8.4 ps at FF
against +9.7 ps. Neither path passes through the change, and setup after
placement came out better than in the run, so we read the lower final
setup slack as the other layout's. It is a margin lost all the same. The result register's paths from ``s6_last`` keep +127 ps.
Synthesis folded the isolation into the first gates of the rounding, so
``s6_last`` now drives 158 sinks, and 60 of the result flops take it as a
synchronous clear. The project's checks on the placed tile (``make
tile-checks``) passed: floorplan, SLVT share 20.7% and fanout, with at most
22 sinks on a broadcast register.

Not run
-------

* The rest of the tile's sign-off (equivalence to the RTL, gate-level
  simulation, mutants, DRC, LVS, IR drop, clocks and the project groups
  levels, goals, faults and record) did not run on the trial, nor did
  ``make tile-equiv``. The trial is not signed off.
* The base's rebuild stopped at global route, so it has no sign-off power
  figure of its own. Its databases matched the release 3.0 run's at both
  stages.
* The held row isolation and a smaller trunk were estimated from the split
  and not built.
* The top was not rebuilt on the trial tile.
