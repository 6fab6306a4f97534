Testbench notes
===============

The testbench drives ``det_node`` through its ports alone and checks every
result word bit-exactly against the reference model. Its model of the
SRAM records each access, so the bench also checks the SRAM port schedule
and measures the pass latency and the RB interval. The sign-off command
runs the twelve runs of the bench list in the simulator, measures coverage
and draws mutants against it.

Runs
----

==============  ==============================================================
run             what it drives
==============  ==============================================================
workload        20 random RBs back to back, with the interval and latency
traffic         runs of 1 to 8 RBs with ingress gaps and egress back-pressure
framing         stray beats, bad and reserved headers, discarded frames
arith           arithmetic corners, seed saturation with CLEAR between runs
regs            every register address, writes that must not land
core_reset      ``core_rst_n`` alone, idle and in mid-traffic
cfg_reset       ``cfg_rst_n`` alone, idle and during register accesses
both_reset      both resets, from a random start state
xfer_reset      each reset kind in every cycle of a register write and read
cases           the reference model's random, corner and framing cases
lone            one RB alone, so slot B runs idle passes, then every register
==============  ==============================================================

The reset runs hold each reset for exactly its minimum in most cases and
longer in the rest. They check that ``in_ready``, ``out_valid`` and
``reg_ack`` fall with the reset input, stay low while the logic behind them
is in reset, and that a register access and an ingress header raised in the
first cycle after release are taken.

Mutants
-------

One control mutant of the node survives and stays listed. Mutant 91
(``det_seq_buffers``, the free-on-drop line) leaves buffer 0 filling instead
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

Three control mutants of the tile's own draw survive and stay listed: 91
and 94, which drop the reset of ``s5_last`` and of ``s4_valid``, and 95,
which holds ``s4_valid`` at 1. The broadcast drives every tile in a way
that hides all three:

* the tile reset lasts at least two ``core_clk`` edges, even after a glitch
  on ``core_rst_n``, because it comes from the synchronizer's output register
  through the two station registers,
* a stream window starts at ``k`` 0 and runs without a gap to ``k`` 7, and a
  window that a core reset cuts short has no last beat.

At the second reset edge ``s4_valid`` and ``s5_last`` take the cleared values
of the stages before them, ``s6_last`` is cleared at both edges, and the one
extra load of the sum register is replaced before an accumulation reads it.
The extra accumulations of mutant 95 in idle cycles are discarded by the clear
at the first beat, so ``s6_last`` still captures exactly the eight products of
the row. The tile's ``res_data`` and ``res_sat`` are therefore unchanged in
every cycle. Only a reset of one edge (which ``test_mode`` at 1 allows) or a
gap inside a window would show the mutants, and the whole bench list passes
with each of them.
