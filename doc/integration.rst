Integration notes
=================

The detector node ``det_node`` is one hardened macro of 219.24 x 438.48 um
in ASAP7, clocked at 1.0 GHz on ``core_clk`` with a register port on a
100 MHz ``cfg_clk``. It holds 16 copies of the hardened tile ``det_tile``
and five ``fakeram7_64x256`` SRAMs. These notes give what chip integration
needs to place, power, clock, test and time it. ``make handoff`` collects
the views under ``build/handoff`` with a manifest that gives each file's
corner or mode, its checksum, its source and the commit it was built from.

Every figure names the run that made it. Unless a row says otherwise it
comes from the closure run: both levels built from an empty build folder at
commit 94f8a0d and signed off with ``make signoff SIGNOFF_ARGS=--record``
(run record of the closure of both levels).

Views
-----

=============================  ==============================================================
view                           content
=============================  ==============================================================
GDS of the node                merged with the routed tile, with empty SRAM cells (the
                               platform has no drawn SRAM)
GDS of the tile                the routed tile
netlists                       final netlist of each level, the tile's in a file of its own
parasitics                     SPEF of each level at SS, TT and FF
tile abstract                  LEF, and Liberty at SS, TT and FF, each written in a session
                               with one corner loaded
constraints                    the SDC files of the functional and the shift mode
=============================  ==============================================================

The kit has one set of RC rules. The sign-off run extracts each level once,
and its SS, TT and FF parasitics are the same file. The manifest says
so for each. Without a sign-off run on the GDS, the layout's own extraction
is handed off once, labelled with no corner.

The SDC files source the sign-off command's SDC helper, whose
``at_mean_arrival`` places each port budget at the mean clock arrival at
the node's registers. That helper is not part of the hand-off. No LEF
abstract or Liberty model of the node itself is written yet.

Outline and pins
----------------

============  ================  ============================  ====================
level         size (um)         signal layers                 pins
============  ================  ============================  ====================
``det_node``  219.24 x 438.48   M2 to M7, M1 for pin access   west, east, south
``det_tile``  70.20 x 35.10     M1 to M5                      west edge, M2 and M4
============  ================  ============================  ====================

M8 and M9 carry the node's supply mesh alone. No metal layer over the node
is free for chip wiring. Chip signals must route around the outline
and reach the pins from outside.

===========================================  ======  =====  ===============  =====
pins                                         edge    layer  span (um)        count
===========================================  ======  =====  ===============  =====
ingress link, ``in_*``                       west    M6     y 35.1 to 63.1   68
egress link, ``out_*``                       east    M4     y 58.7 to 84.4   68
clocks, resets, register port, scan, test    south   M5     x 86.0 to 135.9  111
supply, VDD and VSS                          top     M9     the mesh         2
===========================================  ======  =====  ===============  =====

The signal pins are read from the final DEF of the df708b8 layout, and the
closure run places them with the same script. ``core_clk``
sits in the south group under the spine, where the node's clock trunk
starts. The ingress pins are on M6 because the Gram and matched-filter SRAMs
cover M1 to M4 at the west edge.

The tile is placed 16 times inside the node, mirrored (MY) in the west
column, and is not placed by integration. Its LEF and Liberty views come
with the node for timing and for checks of the node's netlist.

Supply
------

The mesh has VDD and VSS straps of 2.0 um at a pitch of 21.6 um, in pairs
1.0 um apart, vertical on M9 and horizontal on M8. The node's static drop
analysis assumes the bump array of the top-level floorplan notes, section
Bumps, so the package must provide it:

=========  =================================================================
item       assumption
=========  =================================================================
rails      VDD and VSS, 100 bumps each
array      10 columns by 20 rows at a pitch of 21.6 um, checkerboard by rail,
           first VDD bump at x 14.88, y 14.88 um
site       a crossing of an M9 and an M8 strap of the bump's rail
pad        16 um, fed at three points on its M9 strap, 6 um apart
=========  =================================================================

A package with a coarser bump pitch needs the drop analysis run again on
its own array.

Static drop at TT on the workload, against the budget of 3% in total
(0.5% in the tile, 2.5% at the top):

=======================================  ===============  ===============
level                                    VDD              VSS
=======================================  ===============  ===============
top                                      2.313%           2.246%
tile, fed at the top's landing points    0.331%           0.335%
sum (``make ir-sum``)                    2.644%           2.581%
=======================================  ===============  ===============

The top's worst point is at the Gram SRAM. The tile's drop is taken with its
sources at the 39 points per rail where the top's M6 straps land on its M5
straps, and the top's flow checks every one of those landings on the routed
layout.

The node takes 117.2 mW at TT on the workload. Of this, 96.9 mW is in the
macros: 67.4 mW in the 16 tiles at 4.21 mW each and 29.5 mW in the five
SRAMs, which is what their
Liberty gives plus 3.0 mW each that the node's limits add. The SRAM share
is an estimate, and the total and the drop with it.

Clocks
------

``core_clk`` and ``cfg_clk`` are asynchronous and need no phase relation.
The port budgets count from the mean clock arrival at the node's registers,
so the chip's clock tree must deliver each clock to the node's pin earlier
than to the neighbouring registers by the node's insertion delay.

========================  ============  ==========  ==========  ==========
figure                    clock         SS (ps)     TT (ps)     FF (ps)
========================  ============  ==========  ==========  ==========
mean arrival, registers   ``core_clk``  390.3       293.0       237.7
worst port register       ``core_clk``  18.5        13.6        11.4
mean arrival, registers   ``cfg_clk``   68.7        50.0        39.1
worst port register       ``cfg_clk``   0.5         0.5         0.5
tile's tree, pin to regs  ``core_clk``  175.3       129.0       102.8
========================  ============  ==========  ==========  ==========

The worst port register is ``u_broadcast.root_stream[178]`` at SS, 408.8 ps
against the mean of 390.3 ps, and a station's ``tile_held[48]`` at TT and
FF. The arrival at each port group's registers is not reported apart.
Sign-off gives a skew of 46.7 ps over the node's own registers and a
clock-pin slew of 31.1 ps at TT. Its figures count neither the tile clock
pins nor the tiles' registers. The tree reaches each tile clock pin early
by about the tile's own insertion delay, so that the tiles' registers are
balanced with the node's. The tile clock pins' arrival was read on an
earlier layout (220 to 232 ps at SS, 123 to 131 ps at FF, 738a773) and not
again.

The register port crosses from ``cfg_clk`` to ``core_clk`` and back. The
request and the acknowledge each pass a two-stage synchronizer, and the
write data, address and read data are held stable while the synchronized
level is up. Every path between the clocks is bounded to 1 ns inside the
node and has no hold check. An access takes up to 8 ``cfg_clk`` cycles.

Resets
~~~~~~

Both resets are active low, asserted asynchronously and released through a
synchronizer of three stages in their own domain, as the interface
specification, section Resets, gives. The reset inputs need no timing
relation to either clock. With both clocks running, the minimum lengths
are:

===============  =========================================  =================================
input            low for at least                           released
===============  =========================================  =================================
``core_rst_n``   16 ``core_clk`` cycles and 3 ``cfg_clk``   registers leave reset at the third
                 cycles                                     ``core_clk`` edge after the rise
``cfg_rst_n``    4 ``cfg_clk`` cycles                       registers leave reset at the third
                                                            ``cfg_clk`` edge after the rise
===============  =========================================  =================================

``in_ready`` and ``out_valid`` fall with ``core_rst_n`` and ``reg_ack``
with either reset, through gates only. A port is usable from the first edge
after its own synchronizer and the crossing's have released. With
``test_mode`` at 1 the resets bypass their synchronizers through a kept
OR2 cell. The crossings check of the closure run passes on them.

Port budgets
------------

Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver and every output
into 10 fF. Setup uncertainty is 30 ps, hold uncertainty 8 ps, and cells
and wires carry derates of 5% early and late (10% on the SRAM, which has a
typical view only). The functional mode runs ``core_clk`` at 1,000 ps and
``cfg_clk`` at 10,000 ps, and the shift mode runs both at 10,000 ps. The
budgets below are the SDC's and equal the port bars of the node's sign-off
configuration. Each is the delay outside the node, counted from the clock
edge at the node's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - max (ps)
     - min (ps)
   * - ``in_data``, ``in_first``, ``in_last``, ``in_valid``
     - in
     - ``core_clk``
     - 450
     - 0
   * - ``in_ready``
     - out
     - ``core_clk``
     - 450
     - 0
   * - ``out_data``, ``out_first``, ``out_last``, ``out_valid``
     - out
     - ``core_clk``
     - 400
     - 0
   * - ``out_ready``
     - in
     - ``core_clk``
     - 400
     - 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``cfg_clk``
     - 4,000
     - 0
   * - ``reg_rdata``, ``reg_ack``
     - out
     - ``cfg_clk``
     - 4,000
     - 0
   * - ``scan_en``
     - in
     - ``core_clk``
     - 200
     - 0
   * - ``test_mode``
     - in
     - ``cfg_clk``
     - 200
     - 0
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``core_clk``
     - 300
     - 0
   * - ``scan_in[16]``, ``scan_out[16]``
     - in, out
     - ``cfg_clk``
     - 300
     - 0

Every budget holds in both modes. The functional mode holds ``scan_en``
and ``test_mode`` at 0 by case analysis, and the shift mode holds both at
1. The resets have no clock: the node bounds its own paths from them to
1,000 ps, and to 1,450 ps at ``in_ready``, 1,400 ps at ``out_valid`` and
5,000 ps at ``reg_ack``, which include those ports' budgets.

What the neighbours must meet:

* The ingress sender's data must reach the node's pins within 450 ps of
  the ``core_clk`` edge at the node's registers, and must not change before
  that edge. The node drives ``in_ready`` by 550 ps after the edge, so the
  sender has 450 ps from the pin to its register, setup included.
* The egress receiver has 400 ps from the pins to its registers for
  ``out_*``, setup included, and must return ``out_ready`` within 400 ps of
  the edge. Its hold time, less its wire delay, must not exceed 0 ps.
* The register port master drives its inputs within 4,000 ps of the
  ``cfg_clk`` edge, holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` from
  raising ``reg_req`` until it lowers it, and has 4,000 ps for ``reg_rdata``
  and ``reg_ack``.
* A driver weaker than ``BUFx2_ASAP7_75t_L`` or a load above 10 fF must be
  timed again against the node's netlist.

Test
----

=====  ===========  =============  ========================================
mode   ``scan_en``  ``test_mode``  use
=====  ===========  =============  ========================================
func   0            0              operation
shift  1            1              scan shift, resets driven by the tester
=====  ===========  =============  ========================================

``scan_en`` reaches every scan flop and every clock gate of the node and
the tiles through the node's own buffer tree. Chain ``i`` (0 to 15) runs
from ``scan_in[i]`` through a band of top flops and then through the four
chains of tile ``i``, and ends at ``scan_out[i]``. Chain 16 holds the
``cfg_clk`` flops. The synchronizer flops are on no chain. Each scan flop
has only an inverting output, so a chain inverts once for every flop.

=================================  ============  ======  ==========
chains                             clock         flops   inversions
=================================  ============  ======  ==========
0, 6, 9                            ``core_clk``  2,142   even
1 to 5, 7, 8, 10 to 15             ``core_clk``  2,143   odd
16                                 ``cfg_clk``   57      odd
=================================  ============  ======  ==========

The 8,902 top scan flops and the 1,590 flops of each tile lie on exactly
one chain, and every chain shifted in simulation. The shift mode is timed
at 100 MHz on both clocks: setup +450.5 ps at SS and hold +9.2 ps at FF in
the sign-off run, and +450.5 ps and +8.9 ps in flat timing. No capture mode is timed, since the functional mode holds
``test_mode`` at 0 and the shift mode holds ``scan_en`` at 1. Test patterns
and fault coverage have not been produced.

Timing the node
---------------

The node's sign-off times its netlist with the tile and the SRAM as macros,
by their Liberty views, from the SPEF of the corner and the SDC files of
the mode, after ``set ::clock_tree_built 1``. The functional mode reads
``det_node_func.sdc``, ``det_node_scan.sdc`` and ``det_node_func_case.sdc``,
the shift mode ``det_node_shift.sdc`` and ``det_node_scan.sdc``. In the
closure run the functional mode met setup with +34.0 ps at SS and hold
with +9.2 ps at FF. Flat timing with the tile's netlist and parasitics gave
+38.7 ps and +8.9 ps.

The sign-off does not judge the tile's Liberty against its layout, so
``make liberty-check`` times the top both ways in the functional mode and
compares the worst path through each of the 6,480 timed tile pins. On the
outputs of the closure run's sign-off runs:

=========  ===============================  ===============================  ====================
check      flat worse than the Liberty      flat better than the Liberty     functional pins
=========  ===============================  ===============================  ====================
setup, SS  11.6 ps (``u_tile_00`` last      32.4 ps (a scan join)            -1.6 to +9.6 ps
           scan output)
hold, FF   4.1 ps (``u_tile_04`` last       15.3 ps (a scan join)            -3.8 to +0.9 ps
           scan output)
=========  ===============================  ===============================  ====================

The check fails above 10 ps with the flat view worse, the hold margin to
which the tile is repaired, or 40 ps with it better. It fails at SS: the
last scan output of ``u_tile_00`` and ``u_tile_04`` (``scan_out[3]``, which
drives the node's ``scan_out`` port across the south end) reads 11.6 and
11.5 ps worse flat than through the Liberty. Those paths have 346 and
367 ps of setup slack, so no miss hides there, but integration should
time the node flat wherever a tile output drives a long wire. The scan
joins between a tile's own chains read worse with the Liberty, since the
model gives no common-path credit for the tile's own tree.

Estimates and limits
--------------------

Estimated:

* every path into or out of an SRAM, timed on its typical-only view with
  doubled derates,
* the SRAM power, and with it the node's power and static drop,
* the SRAM layout, an empty cell in the GDS, of which DRC and LVS see only
  the LEF pins. The chip needs the real macro's views.

Not judged by the sign-off command, as its own help states:

* flat timing across the levels, the tile's Liberty against its layout and
  whether the levels' budgets match. The project's flat timing and Liberty
  check cover the first two, and the budgets are not compared,
* crossings beyond their structure: Gray coding, pulse width, data
  stability, reconvergence, reset-domain crossings, scan paths and the
  inside of macros, and the shift mode is not searched,
* glitches, delays and the power-up state in the equivalence checks, which
  hold ``scan_en`` and ``test_mode`` at 0 and leave ``scan_out`` out,
* glitch power, and current density in the supply,
* DRC beyond the flow's deck, which ran on 194 of the node's 968 windows
  in the closure run and does not judge the 15 rules that stock blocks also
  break, and LVS,
  which traces metal to the cell pins with no device extracted and treats
  the tile as its pins. The kit has no antenna rules.

Open after the closure run (README, section Closed and open):

* the Liberty check's miss at SS described above,
* one surviving control mutant of the node and three of the tile, which no
  output of the node can show (Testbench notes, Mutants),
* no test patterns or fault coverage,
* an RB interval of 126 cycles against 128.
