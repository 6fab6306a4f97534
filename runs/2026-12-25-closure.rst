Closure of both levels
======================

We fixed the two checks that the top's third run failed, fed the tile's
static drop at the points where the top lands on it, derived the tile's
input hold budget from the top's launch and broke the top's cell growth
down by kind. Then we emptied the build folder (a new link under
``/var/cache``) and ran ``make signoff SIGNOFF_ARGS=--record`` at commit
94f8a0d: both levels from the RTL to GDS, the sign-off command on each, and
the project's checks. The layout of both levels took 14 minutes, the tile's
sign-off run 10 minutes and the top's 24 minutes, on 15 cores::

    SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS det_node: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The routed layouts of this run (``make pictures``): the top with its tiles
in green and SRAMs in red, and the tile.

.. image:: ../doc/images/det_node_routed.png
   :width: 200

.. image:: ../doc/images/det_tile_routed.png
   :width: 400

Reset crossings at the top
--------------------------

Before, ``crossings`` failed on ``reset/core_rst_n``: the raw reset reached
the data pins of 1,494 synchronously reset registers. Two causes stood
behind it. The synchronizer's output asserted at once into synchronous
resets, and synthesis had built the ``test_mode`` bypass multiplexer of each
synchronizer as an OA222 with a consensus term (``rst_in_n | reset_q``),
through which the raw reset stays sensitized even with ``test_mode`` held
at 0. With only the first fix (4848abc) the check still found 654
registers::

    fail reset/core_rst_n: core_rst_n to u_bridge.acc_valid: stage 1 of 2 (u_bridge.acc_valid)
    must feed one flip-flop of its own clock and nothing else, ...

The synchronizers now end in a plain register, so every synchronously
reset register sees a reset that begins and ends at an edge. The bypass
gate is an instantiated OR2, which ``test_mode`` at 0 holds at 1, and the
flow marks the four gates ``dont_touch`` after port buffering (c583f1e,
395da34). ``in_ready``, ``out_valid`` and ``reg_ack`` are gated by the
reset inputs themselves. The interface specification gives the new
minimum lengths: ``core_rst_n`` low for 16 core_clk cycles and 3 cfg_clk
cycles, ``cfg_rst_n`` for 4 cfg_clk cycles. After::

    PASS  crossings    6 of 6 items passed, 120 s

The reset tests run at those lengths: each reset alone, both together from
a random start state, in mid-traffic on both links with a run busy, in
every cycle of a register write and read between the clocks, and with a
register access and a header in the first cycle after release. Every new
check was seen to fail on a deliberately wrong copy of the port gating or
a shortened pulse. The tile's reset input did not change, and the tile was
signed off again in the same run.

In the shift mode the bypass passes the reset to four station reset stages
whose data is the reset alone. Flat timing found those endpoints untimed,
since the resets had no input delay. The shift constraints now give each
reset an input delay on its own clock (94f8a0d).

Port buffers at the top
-----------------------

Before, ``electrical`` failed on ``port_buffers``: ``in_data[51]`` fed an
OR4 and a buffer straight from the pin. The repair logs show the step: the
input buffer was in place after ``buffer_ports`` and gone after global
placement, whose timing-driven buffering rebuilt the net's fanout from the
pin. A layout setting stored in the database before global placement now
keeps every port's buffer through every repair at both levels (804cb59).
Marking the bypass gates ``dont_touch`` at the floorplan then kept the port
buffering off ``core_rst_n`` and ``cfg_rst_n``, so they are marked after
global placement. No ECO stage was needed. After::

    PASS  electrical   13 of 13 items passed, 624 s

Tile drop at the top's landing points (review case S3)
------------------------------------------------------

The top's M6 straps moved from a 10.8 um to a 12.24 um pitch, a third of
the tile pitch in a column, so that all 16 tiles are crossed at the same
three heights. ``scripts/tile_sources.py`` generates the 39 landing points
per rail from the grid and floorplan scripts into the tile's sign-off
sources, and the top's flow runs the landing check on the routed DEF before
it hands the top on::

    check_landing: 16 tiles x 78 points (VDD 39, VSS 39), 1248 M5-M6 landings checked
    check_landing: PASS

It failed as it must on a DEF with one via removed and on the routed top
of the old grid (1,144 of 1,248 points missing).

=======================  ===================  ===================
static drop at TT        before (df708b8)     after (94f8a0d)
=======================  ===================  ===================
tile, VDD                0.181% (all straps)  0.331% (landings)
tile, VSS                0.137% (all straps)  0.335% (landings)
top, VDD                 2.01%                2.313%
top, VSS                 2.04%                2.246%
sum, VDD (``ir-sum``)    2.19%                2.644%
sum, VSS                 2.18%                2.581%
=======================  ===================  ===================

The top's drop rose with the sparser M6 straps. Its worst point is still
the Gram SRAM. Each rail stays under its share and the sum under 3%.

Tile input hold budget
----------------------

The tile's ``bc_*`` and ``core_rst_n`` had a minimum input delay of 0, and
hold repair filled their paths with buffers. Flat timing of the routed top
at FF gave the earliest arrival at any tile's input buffer 25.1 ps after
the mean clock arrival at that tile's registers: the station's clock to
QN of 30.5 ps, an inverter of 11.0 ps and 0.7 ps of wire, against a
station clock 17.1 ps ahead of the tile's mean. Less 6 ps for hold reading
worse flat and 4.1 ps for the next layout of the top, the minimum is now
15 ps (6794f00, derived in the floorplan notes, Port budgets).

=====================  ============  ============
tile figure            before        after
=====================  ============  ============
hold buffers           1,591         1,100
placed cells           10,702        10,168
utilization            71.0%         68.7%
setup WNS at SS        +35.9 ps      +38.7 ps
hold WNS at FF         +6.2 ps       +9.8 ps
=====================  ============  ============

Flat timing at FF confirms the budget in both modes (see the project checks
below). The top adds hold buffers of its own where its launch is early:
1,846 on the new layout.

Cell growth at the top
----------------------

``make node-growth`` sorts the routed top's cells by the step that named
them, with the setup slack at each repair cell's output:

=====================  =======  ================================================
kind                   cells    cause
=====================  =======  ================================================
synthesis              20,333   the netlist (20,480 at synthesis, some rebuilt)
electrical repair      7,483    slew, load and length of the long spine wires
timing repair          2,802    rebuffers and rebuilt cones after the tree
hold buffers           1,846    hold at FF, mostly into the SRAMs and tiles
clock tree             534      the tree of both clocks
port buffers           224      one on every switching port
ties                   11
placed                 33,233   sign-off's placed_cells
=====================  =======  ================================================

Before, the timing-driven placer kept 10,076 rebuffer cells of its own,
inserted at overflows of 0.3 and 0.18 while the cells crowded the middle,
in chains of up to ten on single inverter nets. With its buffering off
(``GPL_KEEP_OVERFLOW = 0``) the repair after placement found 3,229 long
wires, 2,260 slew and 1,817 load violations on the spread layout and
inserted 9,644 buffers in 3,242 nets, about as many. These buffers have a
cause, so none were removed. The setup repair after the tree took out
2,021 of them and inserted 2,702, and 2,178 of the timing repair cells
have more than 400 ps of setup slack. They stand on the same long wires
and carry their slew and load. We did not try removing them. The placed
count fell from 33,470 to 33,233.

Surviving mutants
-----------------

The top's control mutant 91 (a discarded frame that does not free buffer
0) still survives. No output can show it, and two proofs in ``tb/formal``
back the argument (Testbench notes, Mutants). The tile's draw, which runs
only the workload through the top's bench, leaves three control mutants
(91, 94 and 95: the tile's pipeline registers ``s4_valid`` and ``s5_last``
without reset, and ``s4_valid`` stuck at 1). A tile-alone probe shows each
of them at the tile's ports only under inputs that the node never gives,
so they stay listed::

    mutants control 95 % (at least 70), 19 of 20 caught      (det_node)
    mutants control 85 % (at least 70), 17 of 20 caught      (det_tile)

Project checks
--------------

``make signoff`` then ran the project's checks on the routed levels::

    flat_timing func SS setup 38.7
    flat_timing func FF hold 8.9
    flat_timing shift SS setup 450.5
    flat_timing shift FF hold 8.9
    scan_shift: det_node has 8902 scan flops, 8902 of them on 17 traced chains
    ir_sum: VDD top 2.313% + tile 0.331% = 2.644% (limit 3.0%) PASS
    ir_sum: VSS top 2.246% + tile 0.335% = 2.581% (limit 3.0%) PASS
    liberty_check: FAIL, 2 tile pins differ by more than 10 ps with the flat view worse, or 40 ps with it better

The four-state run, the floorplan, landing, SLVT and fanout checks of both
levels (tile 22.7% SLVT and 24 sinks at most, top 8.2% and 18) and the scan
shift simulation of every chain passed. Flat timing reads hold at FF 8.9 ps,
so the tile's 15 ps input minimum holds with the top's launch in both
modes. The worst hold path is an ingress input, not a tile input.

The Liberty check fails at SS on the last scan output of ``u_tile_00`` and
``u_tile_04`` (``scan_out[3]``), whose path to the node's ``scan_out``
port reads 11.6 and 11.5 ps worse flat than through the tile's Liberty,
against a bound of 10 ps. The paths have 346 and 367 ps of slack, so the
miss hides no timing failure. It stays in as a listed miss, and the make
target fails. At FF the check passes (4.1 ps worse flat at most). The
functional tile pins differ by -1.6 to +9.6 ps at SS and -3.8 to +0.9 ps
at FF. We did not find the cause of the difference on these two outputs,
which drive the longest wires from a tile pin across the south end.

Before the empty-folder run, flat timing of the layout of c583f1e had found
four untimed endpoints in the shift mode, which 94f8a0d fixed.

Not run in this record: the release runs, which are recorded apart.
