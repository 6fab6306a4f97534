Release 1.1: ERR_COUNT by a functional ECO
==========================================

Release 1.1 adds ERR_COUNT, a count of discarded ingress frames at address
0x6, and the revision 0x01 in bits 15:8 of ID (Interface specification,
Registers). It is a functional ECO on the routed node of release 1.0.1. The
RTL, model and testbench changes are patches in ``eco/``, which ``make
eco-source`` applies to a copy of the project. The rest of the repository
still builds release 1.0.1, DEF for DEF.

Gates from the patched RTL
--------------------------

We synthesized the patched RTL with the node's own synthesis script and
constraints (``make eco-synth``). It gave 20,605 cells against the release's
20,480. Register by register, only two groups differ: the 16 new registers
``u_regs.err_count[15:0]`` and the next state of ``u_regs.acc_rdata[15:0]``.
The synthesis had rebuilt the whole read multiplexer of those 16 bits, so
copying their cones into the database would have removed the old read logic
and added it again. We mapped the difference by hand instead:

* The read data. Addresses 0x5 and 0x6 read 0 in bits 15:0 before the
  change (apart from the tile count in ID's bits 7:0, which stays). So the
  new next state of ``acc_rdata[i]`` is the old one ORed with ``rst_n &
  acc_valid & (acc_addr == 6) & err_count[i]``, and for bit 8 also with
  ``rst_n & acc_valid & (acc_addr == 5)``. Each bit takes a NOR2 and an OR2
  (an OR3 for bit 8) behind a shared decode of six cells.
* The count. The next state is ``keep & (count XOR toggle)``, where ``keep``
  is ``rst_n`` without a START that begins a run (``acc_valid & acc_write &
  acc_addr == 0 & acc_wdata[0] & !busy``), and ``toggle[i]`` is the
  ``frame_error`` pulse, the count not yet full and every lower bit at 1.
  The toggles are built in groups of four, so the count's own logic is two
  OR levels deep, then an XNOR2 and a NOR2 per bit.
* Every flop of the node has only QN, so the patch reads each register
  inverted. The reset comes from the node's tree of the inverted core reset,
  and the ``frame_error`` pulse from the buffer that already takes it toward
  the register block.

``flow/node_eco1.tcl`` finds each start net by the register that drives it
and checks the reset net back to the synchronizer's bypass gate, then adds:

================  =====  ===================================================
cell              count  use
================  =====  ===================================================
SDFHx1            16     ``err_count[15:0]``, scan flops
NOR2x1            35     next state (16), read terms (16), decode (3)
OR2x2             21     read data (15), toggles (6)
XNOR2x1           16     next state
OR4x1             10     groups (4), not full (1), toggles (5)
OR3x1             6      read data bit 8 (1), toggles (5)
AND4x1            3      START address, read selects
AND3x1, NOR3x1    2      START
OR2x4             1      ``keep`` inverted, 16 loads
INVx1, INVx2      2      full, read select inverted
================  =====  ===================================================

No start cell was removed, moved or resized. These start cells changed:

=================================  =====================================================
start cell                         change and reason
=================================  =====================================================
``u_regs.acc_rdata[15:0]``         D now from the new OR, for the ERR_COUNT and ID reads
``u_regs.acc_rdata[29]``           SI now from ``err_count[15]``, since the chain runs
                                   through the 16 new flops after ``acc_rdata[27]``
=================================  =====================================================

These start nets gained loads, with their drivers unchanged: the QN nets of
``u_bridge.acc_valid``, ``acc_write``, ``acc_wdata[0]``, ``acc_addr[3:0]``,
``u_regs.busy`` and ``u_regs.acc_rdata[27]``, the buffered ``frame_error``
(``net90319``), the reset tree (``net89179``), the scan enable of the
register block (``net92281``) and the clock leaf ``clknet_leaf_174_core_clk``.
That leaf clocks the upper read data and SAT_COUNT bits and had 17 sinks,
the fewest of the register tree's leaves. It now has 33.

The stage
---------

``make eco-stage`` reads the routed node of release 1.0.1, removes the
fill, adds the cells at their given places (the counter at the clock leaf,
the decode at ``u_regs.busy``, each read gate at its flop), locks every
start cell and legalizes the new ones with ``detailed_placement``. It then
removes the wires of the 29 start nets whose pins changed, routes them and
the 112 new nets with ``global_route -start_incremental`` and
``-end_incremental``, runs ``detailed_route`` and fills again. ``make
eco-final`` runs the flow's final report and GDS merge on that database as
the variant ``eco1``, and the landing check on its DEF. The stage takes
about 9 seconds, the final step under a minute. The detailed router ended with
no violation. Ten of the new cells landed up to 5.6 um from their given
place, where the rows around the read data flops are full.

.. image:: ../doc/images/det_node_eco1_region.png
   :width: 600

The window x 96 to 126 um, y 12 to 30 um of the ECO'd node: new cells red,
the other cells blue, and the wires of the 141 changed nets on M2 and M4
(green) and M3 and M5 (orange). The counter sits at the upper right beside
its clock leaf, the read gates along the read data flops below it.

Results
-------

We cloned the repository at commit 98d9543 into a new folder, pointed its
``build`` at a new, empty folder under ``/var/cache`` and ran ``make signoff
SIGNOFF_ARGS=--record``. It exited 0 after 76 minutes on 15 cores::

    SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS det_node: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS det_node_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================================  =====================
step                                           minutes (wall clock)
=============================================  =====================
tile, synthesis to GDS                         under 1
tile sign-off run                              9
node of 1.0.1, synthesis to GDS                2
node sign-off run                              22
project checks and tile clock report, 4 jobs   8
ECO stage, final report, GDS, synthesis        1
ECO sign-off run                               23
project checks on the ECO'd node, 4 jobs       10
=============================================  =====================

The tile's and the 1.0.1 node's final DEFs have the checksums of release
1.0.1 (and so of 1.0), and their recorded figures did not move. The ECO'd
node's DEF equals that of every ECO run before it, in this folder and in
two others. ``runs/signoff.csv`` gained the rows of ``det_node_eco1``.

The ECO configuration's own lines::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 16 changes
    PASS  goals        7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 91 (control): ...det_seq_buffers.sv:92: 'fill_buf == 2'(b)' stuck at 0, ...
    PASS  drc          3 of 3 items passed
            note: the deck ran on 194 of the die's 968 windows; --seed draws others

    cells_added 112, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 143

The equivalence check proved all 8,930 registers' next states of the ECO
netlist equal to the synthesis of the patched RTL, and the RTL check proved
them against the patched RTL. The frozen check found the ports, pins, pin
order, outline and placement unchanged, and the clock tree changed only by
the 16 listed sinks. The mutant that survives is the one of release 1.0.1.

The project's checks on the ECO'd node::

    flat_timing func SS setup 38.7
    flat_timing func FF hold 9.0
    flat_timing shift SS setup 443.2
    flat_timing shift FF hold 9.0
    scan_shift: det_node has 8918 scan flops, 8918 of them on 17 traced chains
    scan_shift: PASS det_node chain 0: 2158 flops, through 4 tile chains, even inversions, 300 bits out as shifted in
    PASS four-state run +test=lone
    fanout_check: PASS
    check_landing: PASS
    ir_sum: VDD top 2.313% + tile 0.331% = 2.644% (limit 3.0%) PASS
    ir_sum: VSS top 2.245% + tile 0.335% = 2.580% (limit 3.0%) PASS
    handoff_sdc det_node-func-ss: PASS        (and the other 11 files)
    node_liberty SS: better by at most 3.58 ps at scan_out[5] hold, worse by at most 5.15 ps at scan_out[12] setup
    node_liberty FF: better by at most 1.59 ps at scan_out[2] hold, worse by at most 2.65 ps at scan_out[2] setup

The same checks on the 1.0.1 node in the same run gave the figures of
release 1.0.1 again (flat hold 8.9 ps, shift setup 450.5 ps).

The release run (``signoff run signoff/det_node_eco1.toml --release``, with
an output folder of its own) judged this run's databases at commit 26c3fd5,
which adds only the recorded figures, in 22 minutes::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS det_node_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then wrote the views of release 1.1 from the same build::

    handoff: det_node sign-off PASS, judged on this GDS; parasitics SS det_node_SS.spef, TT det_node_TT.spef, FF det_node_FF.spef
    handoff: release 1.1, 39 files at commit 26c3fd5, listed in build/handoff/manifest.json

A CI trial in a fresh clone at 98d9543 with an empty HOME passed in 957
seconds (16 minutes), while the clean run shared the machine.

Before and after
----------------

Both columns come from the release 1.1 run.

==============================  ==================  ==================
figure                          1.0.1 node          1.1 node
==============================  ==================  ==================
setup at SS, functional         +34.0 ps            +32.6 ps
setup at SS, shift              +450.5 ps           +443.2 ps
hold at FF, both modes          +9.2 ps             +9.2 ps
hold at SS                      +28.2 ps            +26.9 ps
flat setup at SS, hold at FF    +38.7, +8.9 ps      +38.7, +9.0 ps
cells placed (own)              33,233              33,345
registers                       8,914               8,930
standard-cell area              5,708.3 um2         5,724.1 um2
wire length                     797,328 um          798,017 um
vias                            475,809             476,989
power at TT, workload           117.2 mW            117.1 mW
IR drop of the top, VDD         2.313%              2.313%
timed endpoints                 49,208              49,272
==============================  ==================  ==================

The functional setup moved by 1.3 ps without touching an ECO path. Its
worst path, from ``in_data[41]`` to ``u_ingress.ready_q``, is the same, but
its input budget counts from another register. The 16 new flops moved the
mean clock arrival of the node's registers from 390.30 to 390.32 ps at SS,
and sign-off's reference for the port budgets moved from
``u_broadcast.root_held[217]`` to
``u_broadcast.g_store[0].u_store.g_row[2].row_value[44]``, whose late
arrival is 1.3 ps later (420.2 against 418.9 ps). The shift mode's worst path now ends at
``u_regs.acc_rdata[2]`` through the new read gate, from ``core_rst_n``
through the reset tree, with 443 ps to spare. The workload's power is
0.1 mW lower. The patched bench reads more registers, so the workload's
window is longer (3,584 ns against 3,514 ns). We did not separate that from
the ECO's own cells.

Not checked or not run
----------------------

* The DRC deck ran on 194 of the node's 968 windows, drawn by the sign-off
  command, and we did not check that they cover the ECO region. The
  detailed router reported no violation there.
* The ERR_COUNT count is of discard events: a frame cut short by a bad
  header is discarded with that header in one event and adds one, as the
  interface specification states. A count of frames would need a change in
  the ingress.
* The liberty check of the tile (its Liberty against flat timing at the
  top) ran on the 1.0.1 node only. The tile did not change.
* The wrong copies of the change (``make eco-faults``, testbench notes)
  ran outside this run and outside CI.
