Testbench notes
===============

The testbench drives ``det_node`` through its ports alone and checks every
result word bit-exactly against the reference model. Its model of the
SRAM records each access, so the bench also checks the SRAM port schedule
and measures the pass latency and the RB interval. The sign-off command
runs the twelve runs of the bench list in the simulator, measures
coverage and draws mutants against it. For the area and power recovery of
release 3.0 the bench was held fixed as it stood at commit cecd31a
(``tb/``, the bench lists in ``design.json`` and ``designs/det_tile.json``),
on which the release 3.0 run passed every bench, coverage, mutants and
faults check of both levels.

Runs
----

==============  ==============================================================
run             what it drives
==============  ==============================================================
workload        20 random RBs back to back, with the interval and latency
traffic         runs of 1 to 8 RBs with ingress gaps and egress back-pressure
framing         stray beats, bad and reserved headers, discarded frames, then the
                slot_b_drop sweep
arith           arithmetic corners, seed saturation with CLEAR between runs
regs            every register address, writes that must not land, then the reg_rerun
                sweep
core_reset      ``core_rst_n`` alone, idle and in mid-traffic, then with ``test_mode`` at 1
cfg_reset       ``cfg_rst_n`` alone, idle and during register accesses, then with ``test_mode`` at 1
both_reset      both resets, from a random start state, then with ``test_mode`` at 1
xfer_reset      each reset kind in every cycle of a register write and read, with ``test_mode``
                at 0 and then at 1
cases           the reference model's random, corner and framing cases
lone            one RB alone, so slot B runs idle passes, then every register, then 50
                pairs after swept idle gaps
==============  ==============================================================

The sign-off command's design check allows twelve runs. The slot_b_drop
and reg_rerun sweeps below therefore run at the end of the framing and
regs runs, and each can be selected alone (``+test=slot_b_drop``,
``+test=reg_rerun``), as the 12-tile bench runs them.

Every run but the workload is given ``+sram_undefined=pattern``, so that
the SRAM model drives a changing pattern between reads (Area and power
recovery). The workload run is the one whose gate-level activity gives the
sign-off power figure, so it stays the sustained part alone, without the
pattern.

The reset runs hold each reset for exactly its minimum in most cases and
longer in the rest. They check that ``in_ready``, ``out_valid`` and
``reg_ack`` fall with the reset input, stay low while the logic behind them
is in reset, and that a register access and an ingress header raised in the
first cycle after release are taken.

Resets with test_mode at 1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset run ends with a phase at ``test_mode`` 1, since the specification
allows a change of ``test_mode`` while both resets are high and the
synchronizers have refilled (specification, Clocking and reset). The bench
raises ``test_mode`` in mid-traffic, three cfg_clk edges or more after the
last release, and lowers it again in mid-traffic of the phase's last run.
``scan_en`` stays 0 throughout. The run prints both changes, and each change
must leave ``in_ready``, ``out_valid`` and ``reg_ack`` as they were.

A pulse at the minimum spans exactly one core_clk edge and one cfg_clk edge.
It starts 100 ps before the earlier of a cfg_clk edge and the core_clk edge
beside it, and ends 100 ps after the later one. The bench counts the edges
of every pulse and fails on one that misses the edge of either clock.

==========  ================================================================================
run         pulses with ``test_mode`` at 1
==========  ================================================================================
core_reset  frames on both links and a read of STATUS waiting for ``reg_ack``, across 1 and
            3 core_clk edges; a header and a request raised in the instant of the release;
            the one core_clk edge in reset at each of the eight edges of a window during
            compute; a START whose ``reg_ack`` the reset takes; across 3 cfg_clk edges
cfg_reset   all in one run of 10 RBs, which must go on bit-exact: a read in flight, across 1
            and 5 core_clk edges; a read whose ``reg_ack`` the reset takes; across 3 cfg_clk
            edges
both_reset  as in core_reset, across 1 and 7 core_clk edges; a write whose ``reg_ack`` both
            resets take; ``cfg_rst_n`` first and released last; across 3 cfg_clk edges
xfer_reset  the sweep of every core_clk cycle of a write and a read, for each reset kind,
            with each pulse ending 100 ps after the next cfg_clk edge
==========  ================================================================================

Beside the checks of the other phases, which all stay on, the phase checks:

* ``in_ready`` and ``out_valid`` at 0 at the first two core_clk edges after
  the release, while the tiles are still in reset, and ``reg_ack`` at 0 at the
  first cfg_clk edge,
* that a read held over a core reset is performed, and a read in flight
  over a cfg reset is abandoned,
* the registers at their reset values after a core reset, and every RB of
  the run after a reset bit-exact against the model,
* that each reset kind met ``in_ready``, ``out_valid`` and ``reg_ack`` at 1
  at least once (``reg_ack`` alone in xfer_reset), and that each run drove
  pulses at the minimum and longer.

No hazard was found. Every port fell with its reset and stayed 0 while the
logic behind it was in reset, and every RB after a reset was bit-exact.
From a run of ``tools/bench.sh``:

==========  ========================  =====================  ================  ===============
run         pulses, test_mode at 1    pulses, test_mode 0    core_clk cycles   time without,
            (minimum, longer)         (minimum, longer)                        with the phase
==========  ========================  =====================  ================  ===============
core_reset  10, 3                     6, 3                   47,776            0.2 s, 1.1 s
cfg_reset   1, 3                      8, 2                   12,600            0.1 s, 0.3 s
both_reset  2, 8                      11, 3                  24,837            0.1 s, 0.6 s
xfer_reset  45, 478                   405, 120               189,207           1.5 s, 7.1 s
==========  ========================  =====================  ================  ===============

The times are wall-clock times on a shared machine, and the 12 node runs
took about 13 s together. The 12-tile bench also runs core_reset, which
passed there with 10 pulses at the minimum and 3 longer. The sign-off
command's bench check passed all 12 node runs as well.

``make reset-faults`` runs core_reset on three wrong copies, each of which
must fail with its own message. Each copy changes one file of a copy of the
project in the build folder:

========================  ==================================================  ==================================
wrong copy                change                                              message of the failing check
========================  ==================================================  ==================================
bypass-missing            the reset synchronizer's output ignores             ``in_ready 1 out_valid 1 at core_clk
                          ``test_mode``                                       edge 1 after core_rst_n rose, with
                                                                              the tiles still in reset``
ready-follows-test-mode   ``in_ready`` gated by ``test_mode``                 ``in_ready, out_valid and reg_ack
                                                                              went from 011 to 010 as test_mode
                                                                              changed to 1``
pulse-without-cfg-edge    the bench places the 3-edge pulse 5 ns early, so    ``bench: core_rst_n low across 3
                          that it spans no cfg_clk edge                       core_clk and 0 cfg_clk edges with
                                                                              test_mode at 1, below one of each``
========================  ==================================================  ==================================

bypass-missing equals the design with ``test_mode`` at 0, so the runs
without the phase cannot tell them apart. Run by hand, the same copy also
failed both_reset with the same message and xfer_reset with ``reg_ack 1 at
cfg_clk edge 1 after the resets were released``. It passed cfg_reset, whose
master drops ``reg_req`` at the assertion, so that the handshake clears the
acknowledge by itself.

Not run or not checked:

* the sign-off command's gate-level runs and coverage with the new phases,
  so whether the netlists pass them is open,
* resets shorter than the minimum, apart from the bench's own wrong copy,
* both_reset under ``make reset-faults``, whose simulator starts in four
  states and so fails the bench's check of a random start. Only the
  core_reset run is used there.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control
logic at each level, and runs the bench list against each. With the
``test_mode`` phases in the reset runs, the node's draw catches 30 of 30 and
19 of 20 (984 s at two jobs), and the tile's draw 30 of 30 and 17 of 20
(398 s at two jobs, 219 s at one job with the workload alone). The
survivors are the same four as before. The draws were run with::

  signoff run signoff/det_node.toml --only mutants -j 2 --out build/signoff/mutants
  signoff run signoff/det_tile.toml --only mutants -j 2 --out build/signoff/mutants_tile

On the RTL of release 3.0.1, ``make mutants`` catches 30 of 30 in the
node's draw over all modules and 18 of 20 in control logic (698 s).

Two control mutants of the node survive and stay listed. Mutant 91
(``det_seq_buffers``, the free-on-drop line, drawn as 92 on the recovered
RTL of release 3.0 and after) leaves buffer 0 filling instead
of free when a frame that was filling it is discarded. No output can show
the difference, because every reader of the input state treats filling and
free alike:

* ``fill_free``, and with it ``in_ready``, accepts a header for a buffer that
  is free or filling,
* the start rule only asks slot A whether it is full,
* the checks for an empty or closing slot B read buffers 1 and 3 only,
* the fill pointer stays at buffer 0, since it moves only at ``frame_done``
  or away from slot B.

The next header makes the buffer filling in both designs, so they agree
again before any reader sees a difference. This rests on the ingress
reporting a drop only inside a frame that it began into ``fill_buf``.

Two proofs in ``tb/formal`` back the argument (``make formal``). The first
shows on the ingress and sequencer that every drop finds its buffer
filling. The second shows, under that rule, that the mutant's buffer state
machine equals the original at every output in every cycle. Each has a
negative twin that must fail: the first asking for a free buffer, the
second with the same change on buffer 1 (which slot B reads) or without the
drop rule. The ``cases`` run drives such a drop twice and passes with the
mutant.

Mutant 110 (``det_reg_bridge``) keeps ``held_write`` only for the
``cfg_clk`` cycle after it loads and clears it at the next edge. The core
side takes the payload two or three ``core_clk`` edges after the request
rises, well inside that cycle at the specified clocks, and a request is
raised only when both domains are out of reset, so no access and no port
shows the difference. The crossing proof, whose clocks are free, fails on
the same change (wrong copy ``write_not_held`` in ``tb/formal/bridge.sh``).

Three control mutants of the tile's own draw survive and stay listed: 91
and 94, which drop the reset of ``s5_last`` and of ``s4_valid``, and 95,
which holds ``s4_valid`` at 1. The tile's bench list runs the workload,
the core_reset, both_reset and xfer_reset runs and the lone run with its
gap sweep, so the three meet tile resets of a single edge with
``test_mode`` at 1, and all five runs pass with each of them. The
broadcast drives every tile in a way that hides them:

* the stations clear the tiles' stream valid at the core's reset edge, two
  edges before the tile's own, so ``s3_valid`` is already 0 at the tile's
  first reset edge and ``s4_valid`` takes 0 there with or without its reset
  (mutant 94), whatever the length of the reset,
* with ``test_mode`` at 0 the tile reset lasts at least two ``core_clk``
  edges, even after a glitch on ``core_rst_n``, so ``s5_last`` takes the
  cleared ``s4_last`` at the second edge,
* with ``test_mode`` at 1 a one-edge pulse gives the tile a single reset
  edge. If the reset cuts a window at its last beat, mutant 91 keeps
  ``s5_last``, sets ``s6_last`` one edge later and loads the result register
  once more. Every pass loads the result register at its own last beat
  before the collector takes its row, and the first pass after a reset
  starts at least a frame later, so no port shows the extra load,
* a stream window starts at ``k`` 0 and runs without a gap to ``k`` 7. The
  extra accumulations of mutant 95 in idle cycles are discarded by the clear
  at the first beat, so ``s6_last`` still captures exactly the eight
  products of the row. No reset length changes this.

A monitor in a copy of the tile (not committed) counted, in core_reset, one
single-edge tile reset that met ``s4_last`` at 1, the case of mutant 91, and
no tile reset edge in any of the three reset runs that met ``s3_valid`` at 1.
Mutant 91 therefore differs only at the tile's ``res_data`` for the few
cycles before the next load, 94 in no cycle of these runs, and 95 only
inside the accumulator. A gap
inside a window would show 95, and the sequencer never makes one.

Area and power recovery
-----------------------

An area and power recovery keeps the function, the ports and the limits,
and changes how registers are clocked, reset and enabled. Such a change
that is wrong shows at the ports as an unknown value, a stale value or a
result that is one beat or one row off. The bench holds every result word
bit-exactly against the model, so most of these fail the result check at
the first RB. The checks below cover what that check alone could miss: a
value that the simulator's two-state start hides, a gap between rows that
no run drives, and unknown values at the ports.

What the interface defines
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification defines ``out_data``, ``out_first`` and
``out_last`` while ``out_valid`` is 1, and holds them unchanged until the
beat is taken. It defines ``reg_rdata`` while ``reg_ack`` is 1 after a
read. It says nothing of ``out_data`` while ``out_valid`` is 0, of
``reg_rdata`` after a write or while ``reg_ack`` is 0, or of ``scan_out``
with ``scan_en`` at 0, so the bench asks for no value there, neither a
known one nor 0. The existing checks on defined values were kept:

* ``out_data``, ``out_first`` and ``out_last`` known while ``out_valid`` is
  1, and unchanged until taken,
* ``reg_rdata`` known when ``reg_ack`` rises after a read, and unchanged
  while it stays 1,
* ``in_ready``, ``out_valid`` and ``reg_ack`` known at every edge once reset
  has acted.

Note that the core sample also fails on ``out_first`` or ``out_last``
unknown at any ``core_clk`` edge after reset, whatever ``out_valid`` is.
The interface does not ask for this, and a recovery that takes the reset
off those two flops would fail the four-state run with ``in_ready ...
are unknown after reset``. We left the check as it is.

Checks
~~~~~~

==============================  ====================================================  ==================  =======================
kind of change                  check                                                 runs                wrong copy
==============================  ====================================================  ==================  =======================
clock gate one cycle late       every RB bit-exact from the first after reset, and    all                 rtl-tile-gate-late
                                no egress beat unknown in four states
gate that stops a register      pairs after 0 and 3 to 8 idle windows (0 to 2 and     lone                rtl-tile-side-gated
that still had to move          8 to 11 at 12 tiles), each bit-exact
operand bus gate removed        the SRAM model drives a changing pattern between      two-state runs but  rtl-gram-ungated
                                reads (X in four states)                              the workload
data register without enable    the same pattern, and the result check                all                 rtl-word-enable-open
register without reset whose    random start, core reset in mid-traffic, four-state   both_reset,         rtl-word-valid-unreset
value reaches a port            start                                                 core_reset,
                                                                                      four-state runs
unknown value at a port         data with its valid, read data with ``reg_ack``,      four-state lone
                                control outputs after reset                           and workload
==============================  ====================================================  ==================  =======================

The SRAM model gives read data only in the cycle after a read, as the
macro does, and drives X in the other cycles. A two-state simulator turns
that X into 0, so a root register that took a bus without its read select
still saw 0 and passed. A run given ``+sram_undefined=pattern`` gets a
256-bit pattern there instead, from a 64-bit LFSR that changes every
cycle. Four-state runs keep X with or without the plusarg. Every run of the
node's bench list but the workload takes the plusarg, and so does the lone
run of the tile's list, so the pattern reaches the bench, the mutants and
the gate-level runs of those lists, in which the model stands for the
macro.

The workload keeps the model's X and no sweep, because its gate-level run
on the final netlist gives the activity behind the sign-off power figure,
which must be that of the sustained workload. The pattern toggled the 1,280
read data nets of the five SRAMs in every cycle without a read, which the
macro does not do, and the sweep made the run 19,983 core_clk cycles long
(commit 4c8fa2a), most of them idle. The workload is again the 20 RBs back
to back and nothing else, as at commit 2f7dd58.

The lone run ends with the gap sweep. After its other parts it sends 50
pairs, each held back from the acceptance of the pair before by 64 to 162
cycles in steps of 2 (176 to 274 at 12 tiles), and one RB alone. The SRAM
check counts the idle windows before each pair over the whole run, and
the run fails if a gap that it asks for was not run. The other parts of
the lone run give no gap of 3 to 8 windows at 16 tiles, so the check still
rests on the sweep there. The lone run gave at 16 tiles::

  idle windows before a pair (windows:pairs) 0:18 3:4 4:3 5:4 6:5 7:18 8:2 12:4 13:4 14:4 15:2 24:17 33:3 38:2 44:6 45:9 46:8 47:5 48:1 51:1 53:1 56:1 117:1 191:1, 45 pairs with slot B idle

and at 12 tiles::

  idle windows before a pair (windows:pairs) 0:24 1:5 2:2 8:4 9:4 10:3 11:25 12:1 23:16 32:4 37:3 43:6 44:8 45:8 46:6 50:1 52:1 54:1 116:1 189:1, 45 pairs with slot B idle

Neither the sweep nor the rest of the lone run gave 1 or 2 idle windows
at 16 tiles, nor 3 to 7 at 12 tiles. Two earlier forms of the sweep (steps
of 5 cycles from the acceptance, and the slot A header held at
``in_ready``) never gave 1 idle window at 16 tiles either, and the first
never gave 2. The run fails with ``bench: no pair started after exactly 1
idle windows`` when a gap is missing. We have not worked out why the holes
fall where they do, and the sweep asks only for the gaps outside them.

Wrong copies
~~~~~~~~~~~~

Each copy is a patch in ``tests/faults/recovery`` and a fault entry of the
sign-off configuration of its level (RECOVERY WRONG COPIES). We applied
each to a copy of the project in the build folder, built the node bench
with the options of ``tools/bench.sh`` and ran the runs below. The named
run of each entry comes first, and lone and both_reset stand here for the
runs with ``+sram_undefined=pattern``:

======================  ================================  ============================================================
wrong copy              change                            first error
======================  ================================  ============================================================
rtl-gram-ungated        Gram read data enters the root    lone: ``egress frame 0 beat 1: out_data 7fff80008000f732,
                        stream register without its       expected f22534dcfbb6a484``, and the same beat in traffic
                        select                            (seed 1); passes workload; four-state lone and workload:
                                                          ``egress beat 1 is unknown while out_valid is 1``
rtl-word-enable-open    the egress word register loads    workload: ``egress frame 0 beat 2: out_data 0000000000000000,
                        while it holds a word             expected f8c903ea058d30e2``; lone at the same beat with
                                                          ``a98cf34571ef6623``; four-state lone and workload: ``egress
                                                          beat 2 is unknown while out_valid is 1``
rtl-word-valid-unreset  the egress word valid flag has    both_reset: ``out_valid is 1 while no accepted frame is
                        no reset                          outstanding`` at 38 ns; core_reset: the same at 7,564 ns;
                                                          passes workload; four-state lone: ``run did not end within
                                                          3600 cycles``
rtl-tile-gate-late      the tile's input register gate    workload: ``egress frame 0 beat 1: out_data ee8c320c0806e00f,
                        takes the registered valid        expected f22534dcfbb6a484``; lone at frame 0; core_reset at
                                                          frame 1; four-state lone and workload at beat 1
rtl-tile-side-gated     the held buffer that a beat       workload: ``egress frame 4 beat 1: out_data
                        reads comes from a toggle behind  7fff7fff7fff7fff, expected 1efb3a611f36ebe8``; lone at frame
                        the tile's input gate             0; core_reset, both_reset and xfer_reset; four-state lone and
                                                          workload
======================  ================================  ============================================================

The two-state workload and lone results above are from this bench. The
core_reset results of rtl-tile-gate-late and rtl-tile-side-gated, the
both_reset and xfer_reset results of rtl-tile-side-gated and every
four-state result are from the bench before the sweep moved (commit
72291ad) and were not run again. Those runs fail before the part that
changed, apart from the four-state lone run, which now ends with the sweep.

rtl-gram-ungated passes the workload, which runs without the pattern, so
its entry names the lone run. With the bench before the pattern it passed
workload, lone, cases and traffic in two states. rtl-word-enable-open
still fails the workload, whose 0 between reads is not the word it held.
rtl-word-valid-unreset passes workload and lone in two states, because the
simulator starts the flag at 0. The tile copies fail the workload as
before, so their entries keep it.

The sweep's result check was not seen failing on a copy of its own. The
one copy we made that depends on the length of an idle gap,
rtl-tile-side-gated, already fails the workload at frame 4 and the lone
run at frame 0, before the sweep starts. The sweep's gap check was seen
failing on the two earlier forms of the sweep and, at 12 tiles, on the
final form while it still asked for 3 to 7 idle windows, all within the
workload. It was not made to fail again in the lone run.

The fault entries of rtl-gram-ungated, rtl-word-valid-unreset and
rtl-tile-side-gated run in every sign-off, since each is caught by only one
of the new checks in two states. rtl-word-enable-open and
rtl-tile-gate-late fail the first result of every run, as many mutants do,
so they run only at a release. We ran the sign-off faults check on the
three entries outside a release, from copies of the two configurations
that held only those entries (not committed). It passed 2 of 2 at the
node in 1,029 s at two jobs and 1 of 1 at the tile in 1,026 s at one job,
side by side on a shared machine. The two release entries were not run
through it.

Changes that leave the netlist's function alone (buffers resized or
removed, cells of another threshold voltage) are left to the equivalence
check and the gate-level runs of the sign-off command.

Mutants, coverage and times
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran both draws again after the sweep moved to the lone run and the
tile's list gained that run, side by side at two jobs each::

  signoff run signoff/det_node.toml --only mutants -j 2 --out build/signoff/mutants
  signoff run signoff/det_tile.toml --only mutants -j 2 --out build/signoff/mutants_tile

=========  ==========================  ==========================  ===============  ===============
draw       all modules                 control logic               time, two jobs   sweep in the
                                                                                    workload
=========  ==========================  ==========================  ===============  ===============
det_node   30 of 30 (3 equivalent)     19 of 20 (1 equivalent)     1,111 s          1,080 s
det_tile   30 of 30 (1 equivalent)     17 of 20                    535 s            514 s
=========  ==========================  ==========================  ===============  ===============

The last column gives the draws with the sweep at the end of the workload
(commit 72291ad), and the times under Mutants before the sweep were 984 s
and 398 s. The tile's list now holds five runs, and its lone run takes
about 1.6 s, so a tile mutant that goes through the whole list costs about
that much more. The two draws ran side by side on a shared machine. The
survivors are the same: node mutant 91 and tile mutants 91, 94 and 95.
The new checks do not reach them. The gap sweep adds idle windows, but
every window still starts at ``k`` 0 and runs its eight beats without a
gap, so the extra accumulations of mutant 95 are still cleared at the
first beat. The SRAM pattern reaches only the registers that take SRAM
read data (the broadcast root, the row stores and the egress), and
mutants 91 and 94 of the tile and 91 of the node stay hidden for the
reasons given under Mutants.

The function checks passed after the move, with lock not applicable (no
lock folder), design 14 of 14 and bench 16 of 16 items passed, the
workload and lone runs among them, in 750 s at three jobs, beside the
12-tile bench on the fourth::

  signoff run signoff/det_node.toml --only lock,design,bench,coverage -j 3 --out build/signoff/function

With the sweep in the workload the same checks took 745 s at four jobs.
Lines reached 99.7 % (791 of 793) and branches 99.7 % (338 of 339), as
before. Only the saturation of SAT_COUNT at 0xFFFF_FFFF in ``det_regs`` was
not reached. The figures were ``bench_rb_interval_cycles=126`` and
``bench_pass_latency_cycles=13``.

Wall-clock times and lengths of the node runs from ``tools/bench.sh``,
with the sweep in the workload (commit 4c8fa2a) and in the lone run:

==============  ======================  ======================  ======================
run             sweep in the workload   sweep in the lone run   core_clk cycles now
==============  ======================  ======================  ======================
workload        0.55 s                  0.1 s                   3,584 (19,983)
lone            0.86 s                  1.6 s                   53,112 (36,713)
all 12 runs     13.6 s                  15.4 s
==============  ======================  ======================  ======================

The lengths in parentheses are those with the sweep in the workload. The
workload gave ``FIGURE rb_interval_cycles 126`` and ``FIGURE
pass_latency_cycles 13``. The bench of commit 2f7dd58, built with the same
options, gave the same two figures and the same 3,584 cycles. The other
runs kept their lengths. The build of the bench took 413 s of the
script's 430 s, on a machine shared with other jobs.

``make bench12`` passed its five runs in 379 s, build included, with
``FIGURE rb_interval_cycles 176`` and ``FIGURE pass_latency_cycles 12``.
Its workload ran 2,841 cycles and its lone run 66,582, which first ran
into the 60 us watchdog, so the lone run now has the 100 us watchdog of
core_reset.

The four-state lone and workload runs (``make four-state``) passed in
1.3 s together. The four-state lone run met the same idle windows as the
two-state one.

Not checked
~~~~~~~~~~~

* Gaps of 1 and 2 idle windows between pairs at 16 tiles, and 3 to 7 at 12
  tiles, which the sweep never reached.
* Values while a valid is 0, which the interface leaves open.
* Gate-level runs with the new SRAM model and the power figure of the
  workload without the pattern and the sweep. The netlists were not in this
  build folder, so the sign-off command's gatesim and power checks were not
  run.
* The sign-off faults check on rtl-word-enable-open and
  rtl-tile-gate-late, which run only at a release. Both were run by hand as
  above.
* The mutant draws with the lone run's 100 us watchdog. Both draws ran
  before the watchdog was raised from 60 us, which the 16-tile lone run
  (53,112 cycles) stays under.
* The 24 ERR_COUNT, ID and ERR_LOST entries of the node that name the
  framing or regs run. Their run names gained ``sram_undefined=pattern``,
  and the entries were renamed to match without running them again. With
  the plusarg each of those runs drives the model as every two-state run
  did before, so it is the same simulation as the run of the old name.
* A register without reset that is loaded at every edge, so that a core
  reset of at least the minimum clears it anyway. Such a change is not an
  error and no port shows it.

Discarded frame count
---------------------

ERR_COUNT at address 0x6 came with release 1.1 as an ECO and is part of
the RTL from release 2.0, which also sets the ID revision to 0x02 (Interface
specification, Registers). The model tests, the bench runs and the proofs
below run on the repository itself.

Model
~~~~~

The reference model counts one event for every beat that sets
``frame_error``. A frame that a bad header cuts short and the header itself
are discarded by one beat, so they add one, although the model still counts
them as two discarded frames. The count of a stream stops at 0xFFFF. A step
function gives the register at one ``core_clk`` edge, from START, ``busy``,
the ``frame_error`` pulse and a read at that edge. The model tests cover:

* one event after a short frame, a long frame and each kind of bad header,
* two discards as two events, also when they come on adjacent beats,
* a short frame cut by a bad header as one event (and two discarded frames),
* 0xFFFE, 0xFFFF and 0x10005 bad headers, which give 0xFFFE, 0xFFFF and 0xFFFF,
* the clear by a START that begins a run, also against a discard at the same
  edge, and an ignored START that keeps the count,
* a read at the edge of an increment, which returns the old value,
* ID 0x5A0D_0210 for 16 tiles and 0x5A0D_020C for 12,
* seven events in the framing case, whose eight discarded frames include one
  that a bad header cuts short.

Testbench
~~~~~~~~~

The bench keeps ERR_COUNT as a count of parts, one per beat that discards,
each landing within 24 ``core_clk`` cycles of its beat. A START that begins
a run clears the parts when its request is raised, and a core reset clears
them with the other registers. Every read of ERR_COUNT in every run must lie
between the parts that had landed when the access started and all parts seen
by its acknowledge, and must have bits 31:16 at 0. The checks that the
release adds sit in existing runs:

========================================  =======  ========================================================
check                                     run      stimulus
========================================  =======  ========================================================
ID 0x5A0D_0210, 0x5A0D_020C at 12 tiles   most     every read of ID, in both benches
bits 31:16 at 0                           most     every read of ERR_COUNT
write ignored                             regs     0xFFFF_FFFF written to ERR_COUNT, then read back as 0
clear at START                            framing  read after START, following discards, and after saturation
short, long and bad-header frame          framing  one kind at a time, each behind a good frame, exact count
frame cut by a bad header                 framing  a 30-beat frame cut by a bad header adds one
reads during discards                     framing  931 reads during 65,600 back-to-back bad headers
START while busy                          framing  written halfway through the burst, after which the count
                                                   must not fall and ``start_ignored`` must read 1
saturation                                framing  exactly 0xFFFF after the burst of 65,600 events
========================================  =======  ========================================================

Only the xfer_reset run reads neither ID nor ERR_COUNT. The bench builds the
expected ID from its own revision constant and ``NUM_TILES``, and does not
take the revision from the RTL's package, so a wrong revision in either
place fails the ID check.

A run of bad headers is taken at full rate and gives one event a beat, so
the burst costs about 65,600 ``core_clk`` cycles. The ``frame_error`` field
and the ERR_COUNT parts fold the entries that every later read sees as
landed, because the bench otherwise spent most of the run in its own
bookkeeping (8.6 s against 1.7 s). The framing run's watchdog is 200 us.

======================  ========================  ===============================
run                     release 1.0.1             release 1.1
======================  ========================  ===============================
framing                 5,269 cycles, 0.1 s       74,576 cycles, 1.3 s to 2.3 s
regs                    0.2 s                     0.2 s
all 12 node runs        4.2 s                     4.7 s to 6.2 s
======================  ========================  ===============================

The times are wall-clock times from the bench script on a shared machine.

Proofs
~~~~~~

Two cases cannot be reached or observed from the ports. A discard at the
edge of a START that begins a run needs a discard while the node is idle,
and a read at the edge of an increment cannot be told apart from a read one
edge earlier or later. They are proved on ``det_regs`` alone, with every
input free, against a reference count written from the interface
specification (``make formal``, in ``tb/formal/err_count.sh``). The
condition for a START that begins a run takes ``busy`` from inside
``det_regs``. The proofs read ``det_regs`` with ``det_revision`` and the
behavioural models of the two tie cells. They use property-directed
reachability and hold at any depth.

=====================  ========  ==============================================================
job                    expected  property
=====================  ========  ==============================================================
err_count_start        PASS      after a START that begins a run the count is 0, whatever
                                 ``frame_error`` was at that edge, and a read at the next edge
                                 returns 0
err_count_read         PASS      a read at an edge that increments returns the count that the
                                 design held before that edge
err_count_every_read   PASS      every read equals the reference count with bits 31:16 at 0, so
                                 saturation, an ignored START, CLEAR and writes are covered too
err_count_cover        PASS      a START that meets a discard on a count above 0, and a read
                                 that meets an increment, are both reached
=====================  ========  ==============================================================

Wrong copies
~~~~~~~~~~~~

Every check above was seen to fail on at least one wrong copy of the
change. The copies are patches in ``tests/faults/err_count``, each applied
with ``patch -p1`` to the repository's own files, and each is a fault of
the node's sign-off configuration. The sign-off run plants every copy in a
copy of the project and requires the named check to go from passing to
failing. A model copy runs one model test, which must be reported as
FAILED. A proof copy runs ``tb/formal/err_count.sh``, in which the named job
must end FAIL. A bench copy runs the sign-off command's own bench, in which
the named run must fail. The 12-tile bench overrides ``NUM_TILES`` and runs
as ``make bench12``, which must print the wrong ID. The model copies change
only the model, and the RTL copies only the RTL.

A bench copy takes about 4 minutes, nearly all of it in building the
bench. The bench copies that a proof or another copy also catches are
therefore planted only at a release (``signoff run --release``), which the
table marks.

==========================  ============================================  ====================================================
wrong copy                  change                                        check that must fail
==========================  ============================================  ====================================================
model-counts-frames         discarded frames counted instead of events    ``test_err_count_frame_cut_by_bad_header_is_one_event``
model-headers-only          events counted only at a header beat          ``test_err_count_short_frame``, ``test_err_count_long_frame``
model-lengths-only          bad headers not counted                       ``test_err_count_bad_header``
model-adjacent-merged       events on adjacent beats counted once         ``test_err_count_two_discards_are_two_events``
model-count-wraps           the count wraps at 16 bits                    ``test_err_count_saturates``
model-start-keeps-count     START leaves the count                        ``test_err_count_cleared_by_start``
model-discard-wins          a discard wins over START                     ``test_err_count_start_wins_over_a_discard``
model-ignored-start-clears  an ignored START clears                       ``test_err_count_kept_by_an_ignored_start``
model-read-after-increment  a read returns the new count                  ``test_err_count_read_at_an_increment``
model-revision-zero         revision 0x00                                 ``test_id``
rtl-short-uncounted         the count misses a short frame                framing
rtl-long-uncounted          the count misses a long frame                 framing
rtl-bad-header-uncounted    the count follows ``frame_drop``              framing
rtl-cut-counted-twice       a cut frame and its bad header add two        framing
rtl-count-wraps             the count wraps at 16 bits                    framing
rtl-start-keeps-count       START leaves the count                        err_count_start; framing at a release
rtl-ignored-start-clears    an ignored START clears                       err_count_every_read; framing at a release
rtl-upper-bits              the count read in both halves                 err_count_every_read; regs at a release
rtl-write-loads             a write loads the count                       err_count_every_read; regs at a release
rtl-revision-zero           revision 0x00 in the package                  regs and the 12-tile bench, both at a release
rtl-tie-swapped             revision bit 0 on the high tie of its pair    regs; the 12-tile bench at a release
rtl-discard-wins            a discard wins over START                     err_count_start, err_count_cover
rtl-read-after-increment    a read returns the count after the edge       err_count_read
==========================  ============================================  ====================================================

The tie check of the synthesized node (``make revision-ties``) has a fault
of its own, ``netlist-tie-swapped``. Its build step moves revision bit 0 to
the high tie of its pair in ``build/det_node/synth.v``, and the check must
then report that the low tie of bit 0 has no load.

The sign-off bench reported these errors on the RTL copies, among others::

  ERR_COUNT after a short frame read 0, expected 1
  ERR_COUNT after a long frame read 1, expected 2
  ERR_COUNT after a frame cut by a bad header read 5, expected 4
  ERR_COUNT read 51 during a burst of discards, expected 65535 to 65535
  ERR_COUNT fell from 32940 to 69 across a START written while busy
  ERR_COUNT read 00010001, bits 31:16 set
  ID read 5a0d0310, expected one of 5a0d0210

The copies that miss one kind of frame add a pulse or a port beside
``frame_error``, since ``det_regs`` alone cannot tell the kinds apart. The
two copies behind the proofs alone pass all 12 runs of the node bench, as
the ports cannot show them.

Commands
~~~~~~~~

We ran these from the project's root, at three cores::

  python3 -m pytest -q tests/test_model.py
  tools/bench.sh
  bash tb/formal/err_count.sh
  signoff run signoff/det_node.toml --only lock,design,bench -j 3 --out build/signoff/function
  signoff run signoff/det_node.toml --only faults -j 3 --out build/signoff/faults

The 95 model tests, the four proofs, the 12 runs of the node bench and the
4 runs of the 12-tile bench passed, and the sign-off bench passed its 16
items. The faults check passed with all 25 faults of an ordinary run in
642 s (10.7 minutes), of which the six bench copies took nearly all. The
seven faults of a release were not run together. Each of their bench
copies was seen to fail its named run with the errors listed above, and
``make bench12`` failed all four runs with ``ID read 5a0d030c`` on
rtl-tie-swapped and ``ID read 5a0d000c`` on rtl-revision-zero, against
0x5A0D_020C.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* The seven faults of a release have not been judged by the sign-off
  command, since ``--release`` runs every check and a whole run was not
  started. Their bench copies were run as described above.
* The sign-off command's gate-level runs, coverage and mutants were not run
  on release 2.0.
* The burst of bad headers runs only in the node bench. The 12-tile bench
  checks ERR_COUNT on its ordinary reads and the ID.
* On rtl-count-wraps the every-read proof had no result within its
  600 s limit, since its counterexample is 65,536 edges deep, so the bench
  alone catches that copy.
* The proofs cover ``det_regs`` alone. That the ingress gives one
  ``frame_error`` pulse per event rests on the bench.

Lost discard events
-------------------

STATUS bit 6, ``err_lost``, came with release 2.0.1 as a metal-only ECO,
whose RTL, model, bench and proof changes were patches to a taped-out
release. From release 3.0 the bit is part of the RTL, the reference model,
the bench and the proofs in the repository, and the ID revision is 0x04
(0x5A0D_0410 with 16 tiles, 0x5A0D_040C with 12, Interface specification,
Registers). Every check below runs on the repository's own files.

Model
~~~~~

A stream sets ``err_lost`` in its sticky STATUS bits when it holds more
discard events than 0xFFFF. A step function gives the bit at one
``core_clk`` edge from the bit and ERR_COUNT before the edge, the
``frame_error`` pulse and the clear by CLEAR or by a write of 1 to bit 6.
An edge list adds START, ``busy``, reads of STATUS and a core reset. The
model tests cover:

* 0xFFFF events, which leave the bit at 0, and 0x10000, which set it,
* the bit kept over edges with no clear, also over an ignored START,
* the clear by CLEAR and by a write of 1 to bit 6, and no clear by writes
  of other bits,
* an uncounted event at the edge of CLEAR or of a write of 1, which leaves
  the bit set,
* START that begins a run or is ignored, which keeps the bit, and an
  uncounted event at the edge of START, which sets it,
* the clear by a core reset,
* a read at the edge of a set, which returns 0, and the next read, which
  returns 1,
* ID 0x5A0D_0410 for 16 tiles and 0x5A0D_040C for 12.

Testbench
~~~~~~~~~

The bench keeps ``err_lost`` as a field like the other sticky bits. A
discard event that finds the bench's ERR_COUNT at 0xFFFF sets it within 24
cycles. While a START that clears a full count may still land, the event
may set it or not. CLEAR, a write of 1 to bit 6 and a core reset clear it.
Every read of STATUS in every run checks bit 6 and bits 31:7 at 0, and the
reference cases compare bits 6 to 2 with the model.

The burst of bad headers in the framing run stops where ERR_COUNT reaches
0xFFFF. Single bad headers then set the bit between the clears, and the
rest of the events follow, so one saturation serves every check:

======================================  =====================================================
check                                   stimulus, then a read of STATUS 24 cycles later
======================================  =====================================================
reaching 0xFFFF                         65,535 bad headers, bit 6 at 0 and ERR_COUNT 0xFFFF
first uncounted event                   one bad header more, bit 6 at 1
CLEAR                                   CLEAR, bit 6 at 0
write of other bits                     0xFFFF_FFBF to STATUS after another event, bit 6 at 1
write of another register               0x40 to RB_COUNT, bit 6 at 1 on two reads
write of 1                              0x40 to STATUS, bit 6 at 0
event at the edge of an access          the four sweeps below
START while busy                        after the last 63 headers, START ignored, bit 6 at 1
START that begins a run                 ERR_COUNT read 0, bit 6 at 1
core reset                              ``core_rst_n`` pulse at its minimum, bit 6 at 0
ID 0x5A0D_0410, 0x5A0D_040C             every read of ID, in both benches
======================================  =====================================================

RB_COUNT is written back to 1 after the two reads, so the run is unchanged.
The bridge holds the last written data on the core side until the next
access, so a design that clears the bit on data bit 6 without decoding the
STATUS write reads 0 there (rtl-any-access-clears below). The expected ID
is built from the bench's own revision constant and ``NUM_TILES``.

Events at the edge of an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench cannot see at which ``core_clk`` edge a register access lands,
so it moves one uncounted event across the access instead. ERR_COUNT stays
at 0xFFFF, and the run of one RB is still open, so ``in_ready`` is 1 and
START is ignored. In each step of a sweep the access is raised and one bad
header is offered after a count of ``core_clk`` edges, 0 to 23. The count
starts nine ``core_clk`` periods before the ``cfg_clk`` edge that samples the
request, because the access lands at a fixed ``core_clk`` edge after that
sample. The offset of the edge that meets the access is then the same at
every phase between the clocks. Counted from the raise of the request
instead, it moved by one with the phase, and a sweep of 32 offsets missed
the edge of the ignored START.

With ERR_COUNT at 0xFFFF every event sets ``frame_error`` (bit 2) and
``err_lost`` (bit 6) at the same edge, and a write of 0x44 or CLEAR clears
both at the same edge. The two bits must therefore read alike wherever the
access lands, and ``frame_error`` serves as the reference:

==================  ==========================================  ==============================================
sweep               each step                                   check
==================  ==========================================  ==============================================
write of 1          0x44 to STATUS beside the event             bit 6 equals bit 2 in the next read
CLEAR               CLEAR beside the event                      bit 6 equals bit 2 in the next read
read                0x44 to STATUS, then a read beside the      bit 6 equals bit 2 in that read
                    event
ignored START       0x40 to STATUS, then START beside the       bit 6 reads 1 in the next read
                    event
==================  ==========================================  ==============================================

The bench fails unless each of the first three sweeps reads both values,
so that the event was seen on both sides of the access. In the framing run
both clear sweeps read 1 at 15 offsets and 0 at 9, and the read sweep 1 at
9 and 0 at 15. A monitor bound to ``det_regs`` in a copy of the bench
(not committed) counted the uncounted events at the edge of each access in
one framing run: one at a CLEAR, one at a write of 1 to bit 6, one at a read
of STATUS and one at an ignored START, also with ``+cfg_offset_ps=7711``.

==============================  ==============  ===========
figure                          before          with sweeps
==============================  ==============  ===========
framing, ``core_clk`` cycles    76,963          96,612
framing, wall clock             2.3 s           2.6 s
12 node runs, wall clock        13.1 s          14.1 s
==============================  ==============  ===========

Both columns come from ``tools/bench.sh`` on a shared machine, before and
after the sweeps were added, and the cycles from the run's last line. The
xfer_reset run, which did not change, moved from 6.7 s to 7.0 s between the
two, so most of the difference in the total is noise. The sign-off
command's mutation runs repeat the bench list once a mutant, and each pays
the framing run's 0.3 s again.

A START that begins a run cannot meet an event at the ports. Frames are
discarded only while a run is active, when START is ignored (Interface
specification, Requests that meet), and the monitor counted no such edge.
That case rests on the proofs.

Proofs
~~~~~~

The cases that the ports cannot reach at a known edge are proved on
``det_regs`` with every input free (``tb/formal/err_lost.sh``, run by
``make formal`` beside the ERR_COUNT proofs). The reference bit follows
the interface specification and takes ERR_COUNT from the design, which the
ERR_COUNT proofs hold to the specification. A reference count of the
rule's own gave no result within 10 minutes.

Each job starts from every register at its reset value except ERR_COUNT,
whose start value is free. N discards and a CLEAR reach each such state,
and the jobs then find a counterexample of a wrong copy in a few edges.
From a reset alone it would need 65,535 edges, and no job on a wrong copy
finished within its 2 minute limit that way.

====================  ========  ==================================================================
job                   expected  property
====================  ========  ==================================================================
err_lost_every_edge   PASS      the bit equals the reference at every edge, is set by an
                                uncounted event, not by a counted one, and is 0 after a reset
err_lost_clear        PASS      CLEAR or a write of 1 to bit 6 clears the bit, except at the
                                edge of an uncounted event, which leaves it set
err_lost_start        PASS      START, begun or ignored, keeps the bit, and an uncounted event
                                at its edge sets it
err_lost_read         PASS      a read of STATUS returns bit 6 as it was before the edge, equal
                                to the reference, with bits 31:7 at 0
err_lost_cover        PASS      a set at the edge of CLEAR, of a write of 1 and of a START that
                                begins a run, and a read at a set that returns 0 followed by one
                                that returns 1, are all reached
====================  ========  ==================================================================

Wrong copies
~~~~~~~~~~~~

``scripts/fault_patches.py`` makes the patches in ``tests/faults/err_lost``
from ``copies.toml``, where each copy is one text replaced in one file of
the repository. With ``--check`` it writes nothing and fails if a committed
patch differs from what it would write. The node's sign-off configuration
holds 41 fault entries on them, 11 of them only at a release. A bench copy costs a build of the bench, about six minutes, in
every sign-off run, so the bench entries that a proof also catches wait for
a release. The three copies behind the sweeps are among them, because the
proofs catch each of them, and so is the 12-tile copy, since the node
bench's regs run catches the same revision.

=======================  ================================================  ==================================================
wrong copy               change                                            checks that must fail
=======================  ================================================  ==================================================
rtl-never-set            the bit is never set                              err_lost_every_edge, framing
rtl-set-at-limit         set by the event that makes the count 0xFFFF      err_lost_every_edge; framing at a release
rtl-clear-ignored        CLEAR leaves the bit                              err_lost_clear; framing at a release
rtl-write-ignored        a write of 1 leaves the bit                       err_lost_clear; framing at a release
rtl-write-bit-5          cleared by a write of 1 to bit 5                  err_lost_every_edge; framing at a release
rtl-any-access-clears    cleared by any access with data bit 6 at 1        framing
rtl-clear-wins           a clear wins over a set at its edge               err_lost_clear, err_lost_cover; framing at a
                                                                           release
rtl-start-clears         START clears the bit                              err_lost_start; framing at a release
rtl-start-hides-set      no set at the edge of START                       err_lost_start; framing at a release
rtl-reset-keeps          a core reset leaves the bit                       err_lost_every_edge; framing at a release
rtl-read-after-set       a read at a set returns 1                         err_lost_read, err_lost_cover; framing at a
                                                                           release
rtl-wrong-bit            the bit read at STATUS bit 7                      err_lost_read; framing at a release
rtl-revision-three       revision left at 0x03                             regs; the 12-tile bench at a release
model-never-set          the step never sets the bit                       ``test_err_lost_set_by_the_first_uncounted_event``
model-set-at-limit       the step sets it when the count reaches 0xFFFF    ``test_err_lost_not_set_by_reaching_the_limit``
model-stream-at-limit    a stream of 0xFFFF events sets it                 ``test_err_lost_not_set_by_reaching_the_limit``
model-not-sticky         the bit falls at the next edge                    ``test_err_lost_sticks``
model-clear-ignored      CLEAR leaves the bit                              ``test_err_lost_cleared_by_clear``
model-write-ignored      a write of 1 leaves the bit                       ``test_err_lost_cleared_by_a_write_of_one``
model-any-write-clears   any write to STATUS clears it                     ``test_err_lost_kept_by_writes_of_other_bits``
model-clear-wins         a clear wins over a set at its edge               ``test_err_lost_set_wins_over_a_clear``
model-start-clears       START clears the bit                              ``test_err_lost_kept_by_start``
model-start-hides-set    no set at the edge of START                       ``test_err_lost_set_at_the_edge_of_start``
model-reset-keeps        a core reset leaves the bit                       ``test_err_lost_cleared_by_reset``
model-read-after-set     a read returns the bit after the edge             ``test_err_lost_read_at_a_set``
model-wrong-bit          the bit at STATUS bit 7                           ``test_err_lost_cleared_by_a_write_of_one``
model-revision-three     revision left at 0x03                             ``test_id``
=======================  ================================================  ==================================================

The bench printed these errors on the copies behind the sweeps::

  STATUS read 00000005 after a write of 0x44 to STATUS met an uncounted event at offset 9, bits 6 and 2 differ
  STATUS read 00000005 after CLEAR met an uncounted event at offset 9, bits 6 and 2 differ
  STATUS read 00000041 met an uncounted event at offset 9, bits 6 and 2 differ
  STATUS.err_lost read 0 after a START written while busy met an uncounted event at offset 9

The first two come from rtl-clear-wins, the third from rtl-read-after-set
and the last from rtl-start-hides-set, each at the one offset of its sweep
that meets the access. rtl-start-clears also fails the START sweep, at
every offset where the event lands before START. Each of the three passed
the framing run of the bench before the sweeps, built with its patch.

Commands and results
~~~~~~~~~~~~~~~~~~~~

We ran these from the project's root, at four cores or fewer::

  python3 -m pytest -q -p no:cacheprovider tests/test_model.py
  bash tb/formal/err_count.sh
  bash tb/formal/err_lost.sh
  python3 scripts/fault_patches.py --check
  tools/bench.sh det_node_tb
  make bench12
  make node-synth THREADS=4
  python3 scripts/revision_ties.py build/det_node/synth.v
  signoff run signoff/det_node.toml --only bench -j 3 --out build/signoff/bench

The node synthesis read the tile's LEF and Liberty views of the release
2.0.1 run, copied into the build folder, and ``make -n`` showed that the
tile would not be rebuilt.

=================================  ========================================================
command                            result
=================================  ========================================================
model tests                        106 passed
``err_count.sh``, ``err_lost.sh``  all nine jobs PASS as expected
``fault_patches.py --check``       every patch current, with rtl-start-hides-set added
``tools/bench.sh det_node_tb``     12 of 12 runs passed, framing in 2.6 s
``make bench12``                   5 of 5 runs passed
``make node-synth``                synthesis in 17 s, ``revision_ties`` PASS at revision 0x04
sign-off bench                     16 of 16 items passed, framing among them, in 439 s
=================================  ========================================================

Every fault entry of the ERR_COUNT and ERR_LOST sections was then planted
by hand in a copy of the repository, not by the sign-off command's faults
check. A model or proof entry ran its own command, and every one printed
the line that its entry names. A bench entry built the node bench with the
simulator options of ``tools/bench.sh`` and ran the named run. Where the
generated C++ of a file and of every file it includes came out the same as
in a build of the unchanged bench, its object was taken from that build,
which cut a build from about six minutes to half a minute. Two copies
without a patch, built that way, passed framing and regs. The 12-tile
entries ran ``make bench12`` in full. All 73 entries failed as required:

========================  =============  ================================================================================================================
entry                     run            first error
========================  =============  ================================================================================================================
rtl-short-uncounted       framing        ``ERR_COUNT read 11, expected 14 to 14``
rtl-long-uncounted        framing        ``ERR_COUNT read 13, expected 14 to 14``
rtl-bad-header-uncounted  framing        ``ERR_COUNT read 7, expected 14 to 14``
rtl-cut-counted-twice     framing        ``ERR_COUNT read 5, expected 4 to 4``
rtl-count-wraps           framing        ``ERR_COUNT read 0, expected 65535 to 65535``
rtl-start-keeps-count     framing        ``ERR_COUNT read 14, expected 0 to 0``
rtl-ignored-start-clears  framing        ``ERR_COUNT read 69, expected 32904 to 32978``
rtl-upper-bits            regs           ``ERR_COUNT read 00010001, bits 31:16 set``
rtl-write-loads           regs           ``ERR_COUNT read 65535, expected 0 to 0``
rtl-revision-zero         regs           ``ID read 5a0d0010, expected one of 5a0d0410``
rtl-revision-zero-12      12-tile bench  ``ID read 5a0d000c, expected one of 5a0d040c``
rtl-tie-swapped           regs           ``ID read 5a0d0510, expected one of 5a0d0410``
rtl-tie-swapped-12        12-tile bench  ``ID read 5a0d050c, expected one of 5a0d040c``
rtl-never-set             framing        ``STATUS.err_lost read 0, expected 1``
rtl-any-access-clears     framing        ``STATUS.err_lost read 0, expected 1``
rtl-revision-three        regs           ``ID read 5a0d0310, expected one of 5a0d0410``
rtl-set-at-limit          framing        ``STATUS.err_lost read 1, expected 0``
rtl-clear-ignored         framing        ``STATUS.err_lost read 1, expected 0``
rtl-write-ignored         framing        ``STATUS.err_lost read 1, expected 0``
rtl-write-bit-5           framing        ``STATUS.err_lost read 0, expected 1``
rtl-start-clears          framing        ``STATUS.err_lost read 0, expected 1``
rtl-reset-keeps           framing        ``STATUS.err_lost read 1, expected 0``
rtl-wrong-bit             framing        ``STATUS read 00000095, bits 31:7 set``
rtl-clear-wins            framing        ``STATUS read 00000005 after a write of 0x44 to STATUS met an uncounted event at offset 9, bits 6 and 2 differ``
rtl-read-after-set        framing        ``STATUS read 00000041 met an uncounted event at offset 9, bits 6 and 2 differ``
rtl-start-hides-set       framing        ``STATUS.err_lost read 0, expected 1``
rtl-revision-three-12     12-tile bench  ``ID read 5a0d030c, expected one of 5a0d040c``
========================  =============  ================================================================================================================

The 25 model entries each printed the ``FAILED tests/test_model.py::`` line
that they name, the 20 proof entries the job that ``ended FAIL``, and
netlist-tie-swapped ``bit 0: u_regs.u_revision.u_tie_low_0 has no load``.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* A START that begins a run at the edge of an uncounted event cannot be
  driven from the ports, so it is proved on ``det_regs`` only
  (err_lost_start, err_lost_cover).
* The sweeps take ``frame_error`` as the reference for the edge of the set.
  A design that set the two bits at different edges would fail them, and
  one that moved both bits alike would pass.
* The 12-tile bench has no framing run, so the sweeps run in the node bench
  only. It checks ``err_lost`` at 0 on its ordinary STATUS reads and the ID.
* No reference case sets ``err_lost``, so the comparison of STATUS bits 6
  to 2 in the cases run was not seen to fail on a wrong copy.
* The proofs cover ``det_regs`` alone and take ERR_COUNT from the design.
  That the ingress gives one ``frame_error`` pulse per event rests on the
  bench, as for ERR_COUNT.
* The sign-off command's faults check, gate-level runs, coverage and
  mutants were not run on these changes.

Discard at the pair start
-------------------------

The slot_b_drop sweep discards the frame of slot B two edges before the
header of the next frame, and moves the discard across every edge of four
windows. Each point starts from a core reset at its minimum, writes
RB_COUNT 2 and START, and offers frame A at the same edge of a window.
A keeps its Gram part from point to point, so its seed ends at the same
place every time. The link then carries:

* frame A, good, which fills buffer 0,
* after an idle gap of 0 to 31 cycles, the header of frame B and 19 more
  beats,
* beat 20 of B, with ``in_last`` at 1 or as a header with ``e`` = -128,
  which discards B at edge E,
* at E+1 no beat, or one beat with ``in_first`` at 0,
* at E+2 the header of frame C, then its other 80 beats at full rate.

The two ways of cutting B and the two kinds of edge E+1 give four forms,
and with 32 gaps 128 points. B and C are new random frames at every
point, so that no SRAM word left over from an earlier point can stand in
for them. ``out_ready`` stays at 1. The sweep checks:

* A's and C's egress frames bit-exact against the model. Only the first
  wrong beat of a frame counts as an error, and the sweep prints how many
  beats of the frame differ,
* STATUS and ERR_COUNT after each point against the bench's models, so
  ``frame_error`` is set and ERR_COUNT reads 1 in every form,
* that the sweep reaches the start of the pair.

The sweep begins with one point of A alone, whose pair of parity 0 starts at
the first edge at which A is complete and seeded. A point reaches the start
when C's header is offered at E+2, E+2 is that edge or a multiple of 8
edges after it, and the pair of parity 0 has not started before E+2.
Whether the pair starts at E+2 or waits for C is left to the design, and
the sweep prints how many points had C's header taken at the edge where the
pair started. The bench takes the edge of each start from the SRAM trace,
10 edges before T of the pair's first window, which is where the
sequencer decides. The sweep fails if no point reaches the start, and
prints every point that reached it or failed, with the edges of C's
header and of the pair start counted from E.

Repeated register access
------------------------

The reg_rerun sweep meets a register access that the node performs again
after a reset with the master's next access. The master writes RB_COUNT
7, sees ``reg_ack`` and keeps ``reg_req`` at 1. One reset then falls 2 ns
after the next cfg_clk edge and is held for its minimum. The master lowers
``reg_req`` k cfg_clk edges after the release, for k from 0 to 12, and
raises its next access as soon as it samples ``reg_ack`` at 0. With
``cfg_rst_n`` the master is not reset and keeps its request.

==============  ============================================================
reset           next access
==============  ============================================================
``core_rst_n``  a read of ID, a write of RB_COUNT
``cfg_rst_n``   a read of ID, a write of RB_COUNT, START
==============  ============================================================

After a core reset RB_COUNT is 0 or 7, depending on whether the write was
performed again, and the bench allows either until the next access. START
therefore follows the cfg reset alone, where RB_COUNT stays 7. The sweep
checks:

* ID 0x5A0D_0410, or 0x5A0D_040C at 12 tiles,
* the written RB_COUNT on a read that follows,
* ``busy`` after START, and the run of 7 RBs that it begins, bit-exact,
* that the next access is acknowledged within ``RERUN_FOLLOW_CYCLES``
  cfg_clk cycles (8), counted from the first edge that samples ``reg_req``
  at 1 to the edge that samples ``reg_ack`` at 1. The sweep prints the worst
  as ``FIGURE rerun_follow_access_cycles``,
* that after each reset at least one point had its held write acknowledged
  again before ``reg_req`` fell, so that the sweep covers both sides.

The register port monitor of every run fails on ``reg_ack`` rising at an
edge that sampled ``reg_req`` at 0. Its count of cycles without
``reg_ack`` restarts when the master lowers ``reg_req``, and the access
that follows a repeated one has the bound of ``RERUN_FOLLOW_CYCLES``
there as well.

Start rule and register crossing proofs
---------------------------------------

``make formal`` also runs two groups of proofs by property-directed
reachability, which hold at any depth. Each group runs wrong copies that
must fail, and a failed, undecided or timed-out job fails the target.

The start rule proofs (``tb/formal/run.sh``) join the real ``det_ingress``
and ``det_sequencer`` at 16 and 12 tiles. The seed is reduced to its
handshake, and the egress, ``run_accept``, the SRAM grants and the reset
are free inputs.

===================  ==============================================================
job                  property
===================  ==============================================================
start_rule_buffer    while the ingress is inside a frame, at ``frame_done`` and
                     when the seed takes the diagonals, the ingress's buffer is
                     the fill buffer
start_rule_idle      a pair never starts with slot B idle while a header for B
                     is being taken, was taken at the last edge, or began a
                     frame still open
start_rule_write     every ingress write goes to a buffer that is filling
start_rule_seed      the seed's buffer is filling or full and not yet seeded
start_rule_cover     a slot-B drop in the beat before a start, followed by a
                     start with B idle, is reached
===================  ==============================================================

The wrong copy that closes slot B only while it reads free fails the
first three. A copy that starts slot A unseeded fails the seed job.

The register crossing proofs (``tb/formal/bridge.sh``) run
``det_reg_bridge`` with the four reset synchronizers, a free master that
keeps the four-phase rules but may lower ``reg_req`` at any edge, reset
pulses of the minimum lengths, and a core register model with free read
data. A synchronizer may resolve one edge late. Three jobs hold with free
clocks: ``reg_ack`` rises only at an edge that sampled ``reg_req`` at 1 and
falls only on a lowered request or a reset, with ``reg_rdata`` stable
while it is 1 (handshake); each ``reg_ack`` answers an access performed
with its own request's payload, and ``reg_rdata`` is that access's read
data (answer); the payload holds while the core side sees the request, and
one access is made per crossing (crossing). The access time job holds at
core_clk ten times cfg_clk with a fixed phase: 4 edges after a completed
access, 7 from a release, and 8 behind the crossing of a withdrawn
request, and copies with 3 and 7 as bounds fail. Wrong copies that
acknowledge whatever ``reg_req`` is, keep no record of a withdrawn
request, or load the payload in reset fail.

Not covered by these proofs: data contents, the egress order, liveness,
``test_mode`` at 1, the real ``det_regs`` and ``det_seed`` (reduced by
hand), the node's own wiring, which each harness rebuilds, and other clock
ratios or drifting phases for the access time.
