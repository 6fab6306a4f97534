Release 3.0.1
=============

Release 3.0.1 mends two faults of release 3.0 that lost data at the
ports. A good frame whose header was taken two edges after slot B's frame
was discarded, at the edge at which its pair started, came out with wrong
data: ``b_closing`` closed slot B to headers before a start only while
``in_state`` read free, and in the cycle of B's ``frame_drop`` pulse it
still read filling. The pair then started with B idle, the fill pointer
moved on, and the ingress wrote the frame into slot B while the sequencer
computed it from the next buffer. After a reset, the register crossing
raised its request again for a ``reg_req`` still at 1 and set ``ack_q``
when the access returned whether or not ``reg_req`` was still up, while
the payload of a request raised in the meantime was never loaded, so the
master's next access got the repeated access's acknowledge and data.

The mends: slot B also closes in the cycle of its ``frame_drop`` pulse
(one OR term on a flop output), and the crossing keeps a flag that
``reg_req`` fell while its access was crossing, acknowledges only a
request that stayed up, and loads the payload only at the edge that
raises the crossing. The tile is unchanged.

Tests before and after
----------------------

The bench gained two sweeps, slot_b_drop and reg_rerun (testbench notes).
On the RTL of release 3.0 with the new bench, each failed at both tile
counts (runs of the built bench binaries, one at a time)::

    det_node_tb    +test=slot_b_drop  BENCH FAIL: 2196 errors   3.5 s
      slot B discards: 128 points, 36 with C's header offered at E+2 on a start edge of the pair,
      36 with C's header taken where the pair started, 36 with errors
    det_node_12_tb +test=slot_b_drop  BENCH FAIL: 2196 errors   3.5 s
    det_node_tb    +test=reg_rerun    BENCH FAIL: 27 errors     0.8 s
      BENCH ERROR: 966197 ps: ID read 00000000, expected one of 5a0d0410
      BENCH ERROR: 7666237 ps: ID read 00000007, expected one of 5a0d0410
    det_node_12_tb +test=reg_rerun    BENCH FAIL: 27 errors     0.7 s

With the bridge mended and the buffers not yet (commit eb4fd55), reg_rerun
passed at both counts and slot_b_drop still failed at both with 2196
errors. With both mends every run of both benches passed (``tools/bench.sh``,
21 runs at that point, 14 min 37 s). The sign-off command's design check
allows twelve runs in the bench list, which the CI trial at 9a0ac77 showed
(``fail bench/runs: 14 runs (at most 12)``), so commit 1dcc6da runs the two
sweeps at the end of the framing and regs runs. Copies of the project with
the release 3.0 RTL of each unit patched back in then failed those runs::

    rtl-slot-b-open-at-drop   +test=framing  BENCH FAIL: 2196 errors
    rtl-ack-after-withdrawn   +test=regs     BENCH FAIL: 27 errors

These two copies are faults of ``det_node`` in every sign-off, and their
12-tile twins run in a release run. ``make formal`` passed with every job
as expected: the start rule proofs fail on the release 3.0 closing line at
steps 97 to 110, and the bridge proofs fail on wrong copies that
acknowledge regardless of ``reg_req``, keep no record of a withdrawn
request, load the payload in reset, or keep ``held_write`` for one cycle.

``make mutants`` on the mended RTL caught 30 of 30 and 18 of 20 (698 s).
Mutant 92 survives as before, and mutant 110, in the new payload load,
survives because no port can show it at the specified clocks; the
crossing proof fails on the same change (testbench notes, Mutants).

Clean run
---------

A new clone at f9d60fc, with ``build`` a new empty link, ran ``make
signoff SIGNOFF_ARGS=--record`` from 09:39. The layouts of both levels
took a few minutes. The tile's sign-off passed::

    PASS  mutants      2 of 2 items passed, 2109 s
            note: survivor 91 (control): rtl/det_tile.sv:95: core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of s5_last
            note: survivor 94 (control): rtl/det_tile.sv:95: core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of s4_valid
            note: survivor 95 (control): rtl/det_tile.sv:94: s4_valid stuck at 1
    PASS  faults       1 of 1 items passed, 509 s
    SIGNOFF PASS det_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record

The tile's figures in ``runs/signoff.csv`` were written again unchanged,
to the last digit (setup +20.614 ps, hold +9.043 ps, 3.960011 mW, 46,014.8
um of wire), so the tile is that of release 3.0. The clone had no lock
folder beside it, so the lock check was not applicable there. A run of
that check alone in the same clone with the lock beside it passed, as it
did in the node's sign-off below.

The node's sign-off passed every check up to the goals and was then killed
by the out-of-memory killer at 11:05, in its faults check, where the
sign-off process held 9 GB and the fault copies' bench builds the rest of
the 48 GB (``Out of memory: Killed process ... (python3)``). Commit 238ee21
gives the node's run ``-j THREADS`` (8), as the tile's has, and changes no
build. The clone was moved to 238ee21, where ``make signoff-node`` found
the node's layout up to date and ran the sign-off again from 11:06,
followed by the project's checks and the census, as ``make signoff`` does::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 1656 s
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed, 3062 s
            note: survivor 92 (control): rtl/det_seq_buffers.sv:94: 'fill_buf == 2'(b)' stuck at 0, in the logic of u_sequencer.u_buffers.in_state
            note: survivor 110 (control): rtl/det_reg_bridge.sv:89: u_bridge.held_write stuck at 0 in 'if (request_start) begin', in the logic of u_bridge.held_write
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       59 of 59 items passed, 2026 s
            note: 21 faults are planted only at a release
    SIGNOFF PASS det_node: 30 passed; not applicable: frozen, antenna, rebuilt, record
    figures: bench_rb_interval_cycles=126 bench_pass_latency_cycles=13 bench_rerun_follow_access_cycles=8 synth_cells=19770

The node's sign-off ran from 11:06 to 12:31, the project's checks (``make
-j4 own-checks tile-clock``) passed by 12:40, and the census followed::

    flat_timing func SS setup 15.3      flat_timing func FF hold 9.0
    flat_timing shift SS setup 417.2    flat_timing shift FF hold 9.0
    scan_shift: PASS                    (4 tile chains, 17 top chains; chain 0 2,144 flops)
    PASS four-state run +test=lone      PASS four-state run +test=workload
    ir_sum: VDD top 2.333% + tile 0.312% = 2.645% (limit 3.0%) PASS
    ir_sum: VSS top 2.270% + tile 0.321% = 2.590% (limit 3.0%) PASS
    liberty_check SS setup: flat worse than the Liberty by at most 1.9 ps
    liberty_check FF hold: flat worse than the Liberty by at most 3.2 ps
    node_liberty SS: better by at most 3.16 ps at scan_out[1] hold, worse by at most 5.05 ps at scan_out[5] setup
    node_liberty FF: better by at most 1.47 ps at scan_out[7] hold, worse by at most 3.60 ps at in_first hold
    check_spares det_tile: PASS, 114 spares, 0 misses   check_spares det_node: PASS, 342 spares, 0 misses
    check_spares det_tile: FAIL spare spare_control_0_ao333_0: input B2 on no net, not on its tie   (spare-check-fault, expected)
    revision_ties: PASS                 (synthesized and routed netlists, ID_REVISION 0x04)
    3 caught, 0 missed                  (reset-faults)
    slvt_share: 2034 of 8961 cells are SLVT (22.7%)      slvt_share: 2298 of 23109 cells are SLVT (9.9%)
    fanout_check: PASS                  (tile: most sinks 24; top: most sinks 17)
    check_floorplan: PASS   check_floorplan_node: PASS   check_landing: PASS
    census: FAIL, det_node misses its targets: repair area (um2) 866.21 above 691

The tile's census equals release 3.0's table (``runs/census/det_tile_release.rst``),
and the node's is ``runs/census/det_node_3.0.1.rst`` (written by ``make
census`` on this build). The top's repair area moved from 813.8 to 866.2
um2 with the new layout, within the build-to-build spread that release 3.0
recorded, most of it in slew buffers (2,574 cells, 416.8 um2) and setup
repair (1,812 cells, 173.9 um2), with 1,370 hold cells (110.8 um2).
``make handoff HANDOFF_RELEASE=3.0.1`` then wrote the 39 views in 40 s::

    handoff: det_tile sign-off PASS, judged on this GDS; parasitics SS det_tile_SS.spef, TT det_tile_TT.spef, FF det_tile_FF.spef
    handoff: det_node sign-off PASS, judged on this GDS; parasitics SS det_node_SS.spef, TT det_node_TT.spef, FF det_node_FF.spef
    handoff: release 3.0.1, 39 files at commit 238ee21 with 3 changed files, listed in build/handoff/manifest.json

The three changed files are the two top pictures and ``runs/signoff.csv``,
which the run wrote. Commit 1713cc8 sets the hand-off's release name to
3.0.1, which the run gave on the command line. CI trials passed at
ca0be73 in 14 min 0 s, beside the clean run, and at a3cfc11, the last
commit with a test input, in 13 min 0 s.

.. image:: ../doc/images/det_node_routed.png
   :width: 160

Figures
-------

===========================================  ====================  ====================
figure (top)                                 release 3.0           release 3.0.1
===========================================  ====================  ====================
setup at SS, functional mode                 +20.3 ps              +15.3 ps
hold at FF                                   +8.3 ps               +9.5 ps
setup at SS, shift mode                      +399.7 ps             +417.2 ps
flat timing, func setup and hold             +20.6 / +8.3 ps       +15.3 / +9.0 ps
synthesized cells                            19,755                19,770
cells added by the layout                    8,590                 6,640
repair area                                  813.8 um2             866.2 um2
hold cells                                   3,412                 1,370
power at TT on the workload                  108.28 mW             108.61 mW
leakage at TT (top without tiles)            0.690 mW              0.693 mW
IR sum, VDD and VSS                          2.643%, 2.588%        2.645%, 2.590%
power at the rated interval (estimate)       138.6 mW              139.1 mW
===========================================  ====================  ====================

Every tile figure is release 3.0's.

Not run
-------

* No release run (``signoff run --release``) was made for release 3.0.1,
  for lack of time in the session, so the node's 21 release faults, among
  them the two 12-tile port copies, and the tile's one were not run on it.
  The tile's release run of release 3.0 judged the same tile.
* The tile's sign-off ran with the lock check not applicable; the lock
  check alone passed in the same clone.
* Mutant 110 survives the bench (testbench notes, Mutants).
