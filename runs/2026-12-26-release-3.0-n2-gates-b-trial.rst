Release 3.0, N2: clock gates on the broadcast and collector, a trial
====================================================================

N2 of the release 3.0 plan (top-level floorplan notes, Release 3.0 plan)
gates the top's registers that hold. This trial built the gates of the
broadcast and the collector: the root's and the stations' held rows, the
root's and the stations' stream rows, and the collector's station data and
row. The store read selects of the plan's table were gated in a first
build and then left ungated (below). Each enable is the group's load
condition ORed with the core reset, through the clock gate wrapper with
``scan_en`` as its test enable.

We built the top from synthesis to its final database twice, with
``THREADS=4``, from the tile views of the release 3.0 run copied into
``build/det_tile`` with ``cp -a`` and kept by ``make -o``. The sign-off
command's power group then ran on each final layout
(``signoff run signoff/det_node.toml --only power --out
build/signoff/power``), which gives the workload's activity on the gated
netlist. ``make stage-power`` priced global route with that activity, and
``make gate-timing`` and ``make repair-cells`` read the global-route
database at SS. The release 3.0 run's database and activity were read the
same way.

Clock tree
----------

The first build had one gate for every 64 flops (36 gates, the read
selects among them). Its tree had 1,006 buffers against 528 in the release
3.0 run, and 791 leaf buffers against 397. The 64-bit slices of one bus
lie side by side along the same column, so a gate's flops are spread over
the whole column, and the tree builder clocked each slice from leaves of 6
to 16 flops::

    u_broadcast.g_station[0].u_station.g_held[0].u_gate.u_icg: gate at 77.2 208.2,
      64 flops x 74.4..81.3 y 179.0..253.3, 8 buffers, leaf fanouts 6 7 9 9 11 11 11

The fix was in the RTL and not in the tree's settings: one gate for each
group at the root and at each station (15 gates). The second build's tree
has 577 buffers and 418 leaves, and its leaf fanouts lie mostly between 17
and 28, as in the release 3.0 run.

Read selects
------------

With the read select copies of the two stores behind gates of their own,
synthesis read each copy on two tied pins of OA332 cells, where the release
3.0 netlist reads it on one. 145 of the 256 copies drove 30 to 32 sink pins,
and the fanout check of the placed top failed::

    fanout_check: FAIL, 180 registers drive more than 24 sinks

Ungated, the same synthesis reads each copy on one pin, and the check
passes with at most 17 sinks in the broadcast. The selects stay ungated in
this change.

Figures
-------

Power is at TT on the workload. The node's figure and its split are from
the sign-off power group on the final layout; the top's standard cells are
from ``make stage-power`` at global route. Timing and areas are at global
route, timing at SS with estimated parasitics (``worst slack`` of the
session, whose minimum is hold at SS).

==================================  ===================  ===================  ===================
figure                              release 3.0 run      64-flop gates        one gate a group
==================================  ===================  ===================  ===================
node power (mW)                     116.39               113.40               113.00
clock network (mW)                  3.26                 3.38                 3.05
sequential cells (mW)               7.42                 5.76                 5.75
combinational cells (mW)            9.56                 8.11                 8.05
leakage (mW)                        0.719                0.713                0.714
top standard cells at global        20.99                17.85                17.46
route (mW)
setup, hold at SS (ps)              +21.9, +23.4         +25.5, +27.5         +23.9, +28.9
clock buffers (um2)                 535 (114.9)          1,012 (176.7)        585 (135.7)
hold cells (um2)                    2,431 (196.1)        2,489 (205.4)        2,603 (215.0)
repair cells (um2)                  13,702 (1,441.0)     14,072 (1,515.7)     13,870 (1,474.3)
fanout check at placement           pass                 fail (read selects)  pass
==================================  ===================  ===================  ===================

The node saves 3.40 mW, against 1.93 mW estimated for the five groups from
their measured duties. Most of the difference is the slew buffers behind
the held-row and stream buses, which no longer toggle between loads
(4.63 mW at global route against 5.72).

``make gate-timing`` on the second build::

    gate_timing u_broadcast          2 gates  512 flops  22 buffers, enable slack 266.3 ps from test_mode,
      437.7 ps from a register, branch 116.1 to 130.7 ps
    gate_timing u_broadcast.g_station[].u_station   8 gates 1280 flops  58 buffers, enable slack 147.0 ps
      from test_mode, 281.1 ps from a register, branch  81.0 to 123.3 ps
    gate_timing u_collector.g_station[].u_station   4 gates  256 flops  18 buffers, enable slack 118.3 ps
      from test_mode, 254.3 ps from a register, branch  87.1 to  93.4 ps
    gate_timing u_collector.u_row_gate   1 gates  256 flops  26 buffers, enable slack 369.1 ps from
      test_mode, 483.4 ps from a register, branch 168.5 to 168.5 ps

Every enable meets its setup. The worst paths start at the core reset and
not at the load condition: the reset's buffered net takes about 400 ps
from its register to the gates, and from the ``test_mode`` port the path
runs through the reset bypass under that port's maximum delay of 1,000 ps.
The collector row's branch (168.5 ps) is longer than the 150 ps of the
plan's budget, with 483 ps of enable slack left.

Checks of the RTL
-----------------

On the RTL of the second build the sign-off command's lock, design, bench
and coverage checks pass (bench 16 of 16, RB interval 126, pass latency
13), and so do the 12-tile bench, the four-state lone and workload runs,
the reset wrong copies, the proofs and the model tests. Its mutants check
passes with 30 of 30 and 19 of 20 caught. The one survivor is drawn as 92
and is the release 3.0 run's survivor 91 (``det_seq_buffers.sv:92``,
``fill_buf == 2'(b)`` stuck at 0). Two mutants were set aside by rule,
both the reset term of a station's held-row enable inverted, which holds
that gate open and which no port can show. The faults check passes 57 of
57, with ``rtl-gram-ungated`` failing the lone run at frame 0, beat 1, as
before.

Open points
-----------

* The repair area at global route is 1,474 um2, over the plan's bound of
  1,450 um2 (+33 um2 on the release 3.0 run: clock buffers +21 um2, hold
  cells +19 um2 and 172 cells). The hold paths behind it were not read one
  by one.
* No sign-off run other than the power group, no flat timing, scan shift,
  equivalence or census was run on these layouts, and the tile was not
  rebuilt. Slack and hold at FF after extraction were not read. The
  timing figures above use estimated parasitics at global route.
* The store read selects keep 0.26 mW of the plan's estimate, and gating
  them needs a form that synthesis reads on single pins.
* The builds, their logs and both power runs are in the build folder of
  this branch and are not in the repository.
