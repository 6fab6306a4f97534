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
comes from the release 1.0.1 run: both levels built from an empty build
folder at commit c9f9a29 and signed off with ``make signoff
SIGNOFF_ARGS=--record``, with the project's checks and the tile clock report
(run record of release 1.0.1).

Release 1.1
-----------

Release 1.1 hands on the node after a functional ECO, which adds the
register ERR_COUNT at address 0x6 and the revision 0x01 in ID (Interface
specification, Registers). ``make handoff`` writes its views from the ECO's
database and the ECO's sign-off run, and the tile's views from release
1.0.1, which the ECO leaves untouched. The outline, the pins and their
order, the power grid, the SRAMs, the tiles and every placed cell of
release 1.0.1 are unchanged, as the frozen check of the ECO's sign-off
proves. The figures that differ are listed here, from the release 1.1 run
(run record of release 1.1). A reference gives the early and late clock
arrival of the register from which the port budgets count. Every other
figure in these notes comes from release 1.0.1 and holds for both releases.

===================================  ==================  ===========================
figure                               release 1.0.1       release 1.1
===================================  ==================  ===========================
registers read at 0x5 and 0x6        ID 0x5A0D_0010, 0   ID 0x5A0D_0110, ERR_COUNT
top scan flops, flops on chain 0     8,902, 2,142        8,918, 2,158
functional setup at SS, hold at FF   +34.0 ps, +9.2 ps   +32.6 ps, +9.2 ps
shift setup at SS, hold at FF        +450.5 ps, +9.2 ps  +443.2 ps, +9.2 ps
flat timing, functional setup, hold  +38.7 ps, +8.9 ps   +38.7 ps, +9.0 ps
``core_clk`` reference at SS         361.6 ps, 418.9 ps  360.2 ps, 420.2 ps
``core_clk`` reference at TT         272.0 ps, 314.1 ps  271.9 ps, 314.1 ps
``cfg_clk`` reference at SS          63.1 ps, 74.3 ps    63.2 ps, 74.4 ps
``cfg_clk`` reference at TT          46.0 ps, 53.9 ps    46.1 ps, 53.9 ps
node Liberty against netlist, SS     +3.6 ps, -5.2 ps    +3.6 ps, -5.1 ps
node Liberty against netlist, FF     +1.6 ps, -2.6 ps    +1.6 ps, -2.6 ps
power at TT on the workload          117.2 mW            117.1 mW
IR drop of the top, VDD and VSS      2.313%, 2.246%      2.313%, 2.245%
===================================  ==================  ===========================

The 16 new flops moved the mean clock arrival at the node's registers from
390.30 to 390.32 ps at SS, so the port budgets now count from
``u_broadcast.g_store[0].u_store.g_row[2].row_value[44]`` in place of
``root_held[217]``, and the hand-off constraints of release 1.1 carry the
arrivals above. The new flops lie on chain 0, after ``u_regs.acc_rdata[27]``.

Views
-----

=============================  ==============================================================
view                           content
=============================  ==============================================================
node abstract                  LEF with the outline, the 247 signal pins on their layers and
                               edges, VDD and VSS on the M9 straps, and obstructions over M1
                               to M9. Liberty at SS, TT and FF, each written in a session with
                               one corner loaded, from the functional mode's hand-off
                               constraints without a driving cell on the clock ports
GDS of the node                merged with the routed tile, with empty SRAM cells (the
                               platform has no drawn SRAM)
GDS of the tile                the routed tile
netlists                       final netlist of each level, the tile's in a file of its own
parasitics                     SPEF of each level at SS, TT and FF
tile abstract                  LEF, and Liberty at SS, TT and FF, each written in a session
                               with one corner loaded
constraints                    each level's functional and shift mode at SS, TT and FF, with
                               every port budget resolved to a number at the clock ports
=============================  ==============================================================

The kit has one set of RC rules. The sign-off run extracts each level once,
and its SS, TT and FF parasitics are the same file. The manifest says
so for each. Without a sign-off run on the GDS, the layout's own extraction
is handed off once, labelled with no corner.

The hand-off constraints hold SDC commands and numbers only. They source no
script and name no path, and section Port budgets says what each delay
counts from. The project's own SDC files, which the sign-off reads, stay in
the repository.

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
ingress link, ``in_*``                       west    M6     y 35.1 to 62.4   68
egress link, ``out_*``                       east    M4     y 58.7 to 84.4   68
clocks, resets, register port, scan, test    south   M5     x 86.0 to 135.9  111
supply, VDD and VSS                          top     M9     the mesh         2
===========================================  ======  =====  ===============  =====

The pins are read from the node's LEF (spans give the pin centres).
``core_clk`` sits in the south group under the spine, where the node's clock
trunk starts. The ingress pins are on M6 because the Gram and matched-filter SRAMs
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

==============================  ============  ==============  ==============  ==============
figure                          clock         SS (ps)         TT (ps)         FF (ps)
==============================  ============  ==============  ==============  ==============
mean arrival, node registers    ``core_clk``  390.3           293.0           237.7
worst port register             ``core_clk``  18.5            13.6            11.4
mean arrival, node registers    ``cfg_clk``   68.7            50.0            39.1
worst port register             ``cfg_clk``   0.5             0.5             0.5
arrival at the tile clock pins  ``core_clk``  201.4 to 211.3  155.9 to 161.6  130.0 to 135.4
tile's tree, pin to registers   ``core_clk``  172.6 to 176.4  127.2 to 130.2  101.7 to 104.1
mean arrival, tile registers    ``core_clk``  376.3 to 387.5  284.8 to 290.9  232.0 to 237.5
==============================  ============  ==============  ==============  ==============

The first four rows are sign-off's. The worst port register is
``u_broadcast.root_stream[178]`` at SS, 408.8 ps against the mean of
390.3 ps, and a station's ``tile_held[48]`` at TT and FF. The arrival at
each port group's registers is not reported apart. Sign-off gives a skew of
46.7 ps over the node's own registers and a clock-pin slew of 31.1 ps at TT.
Its figures count neither the tile clock pins nor the tiles' registers.

The last three rows come from ``make tile-clock``, which times both levels
flat with their netlists and parasitics and takes each arrival midway
between early and late, as the port budgets do. The tree reaches each tile
clock pin early by the tile's own insertion delay, so that the tiles'
registers are balanced with the node's. Each tile's registers are 2.7 to
13.9 ps ahead of the node registers' mean at SS, 2.1 to 8.2 ps at TT and
0.2 to 5.7 ps at FF. An earlier layout (738a773) was read with the late
arrival at SS and the early one at FF, and its figures are not comparable
with these.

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
OR2 cell. The crossings check of the release 1.0.1 run passes on them.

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

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off files give the same budgets as delays that count from the
clock edge at the node's clock pin (``core_clk`` or ``cfg_clk``), with the
clock propagated inside the node and no latency outside it. ``make
handoff-sdc`` writes them from the routed layout, one mode and corner at a
time. It starts from the constraints as the sign-off run applied them,
where each budget counts from the register nearest the mean clock arrival,
and adds that register's clock arrival:

* an input's maximum delay adds the register's late arrival, and its
  minimum the early one,
* an output's maximum delay takes off the early arrival, against which the
  outside register's setup is checked, and its minimum the late one,
* the bounds from the resets to ``in_ready``, ``out_valid`` and ``reg_ack``
  move with those outputs' maximum delay, since a bound that ends at a port
  takes the port's delay off.

============  ==================  ==================  ==================  ==================
corner        ``core_clk`` early  ``core_clk`` late   ``cfg_clk`` early   ``cfg_clk`` late
============  ==================  ==================  ==================  ==================
SS            361.6 ps            418.9 ps            63.1 ps             74.3 ps
TT            272.0 ps            314.1 ps            46.0 ps             53.9 ps
FF            221.2 ps            254.3 ps            36.2 ps             42.0 ps
============  ==================  ==================  ==================  ==================

At SS, for example, ``in_data`` carries 868.9 ps (max) and 361.6 ps (min),
``out_data`` 38.4 ps and -418.9 ps, and the bound from the resets to
``in_ready`` is 1,088.4 ps. The files are in ps and fF. A session that
reads the project's SDC files itself measures the mean again and may pick
another register among those that lie equally close to it. On this layout
one picked ``row_value[79]`` where sign-off had ``root_held[217]``, whose
late arrival is 0.5 ps earlier, so the files start from sign-off's record.

``make handoff-sdc-check`` times each level with the sign-off run's record
and with each hand-off file, and compares the worst setup and hold slack at
every port. All 12 files agree within 0.05 ps. The comparison leaves out the
credit for clock buffers that a port path shares with the reference
register, which the hand-off files cannot give. With that credit (``make
handoff-sdc-credit``) the hand-off files read the node's output paths up to
30.2 ps worse at SS and 21.8 ps at FF (``in_ready``) and never better. The
worst port slacks lie at inputs and do not change.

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
release 1.0.1 run the functional mode met setup with +34.0 ps at SS and
hold with +9.2 ps at FF. Flat timing with the tile's netlist and parasitics
gave +38.7 ps and +8.9 ps.

The layout tool, which runs the project's checks below, times a few cells
up to 4 ps slower than sign-off's timer. Setup from ``in_data[41]`` reads
30.1 ps there against 34.0 ps in sign-off, the whole difference in one
``AO32x1_ASAP7_75t_SL``. Each check therefore times both of its sides in the
same tool.

The node's Liberty
~~~~~~~~~~~~~~~~~~

The node's Liberty gives setup and hold arcs at each input and clock to
output arcs at each output, against ``core_clk`` or ``cfg_clk``, for the
functional mode. Its setup and hold arcs carry the node's 5% derates, which
a timer does not apply to a check arc again. Its clock to output arcs are
not derated, so the chip's 5% cell derate applies to them as to any cell.
The views written with and without a driving cell on the clock ports were
equal byte for byte in one trial at SS, and the hand-off views are written
without one. The view's area (37,765.5 um2) is the sum of the Liberty areas
of the node's cells, tiles and SRAMs included, as the layout tool writes
it. The outline is the LEF's.

``make node-liberty-check`` times the node's ports in the functional mode
from the hand-off constraints, once through the Liberty with the usual
derates and once through the node's netlist with the tiles' netlists and
every level's parasitics, and compares setup and hold at each of the 245
ports at SS and FF. A model that reads better than the netlist hides a
miss, and we allow 10 ps, the hold margin to which the node is repaired. A
model that reads worse costs the chip margin, and we allow 10 ps there
too, since its arcs start at the clock pin and leave no tree uncredited.

=====  ===================  ===================  =====================================
check  model better by      model worse by       largest difference at
=====  ===================  ===================  =====================================
SS     3.6 ps at most       5.2 ps at most       ``scan_out[5]`` hold, ``scan_out[12]``
                                                 setup
FF     1.6 ps at most       2.6 ps at most       ``scan_out[2]``
=====  ===================  ===================  =====================================

The inputs agree within 1 ps. The check failed in 427 of 452 port checks
with the TT view given in place of the SS view.

The tile's Liberty
~~~~~~~~~~~~~~~~~~

The sign-off does not judge the tile's Liberty against its layout, so
``make liberty-check`` times the node both ways in the functional mode,
from the node's functional hand-off constraints of the corner, and compares
the worst path through each of the 6,480 timed tile pins:

=========  ===============================  ===============================  ====================
check      flat worse than the Liberty      flat better than the Liberty     functional pins
=========  ===============================  ===============================  ====================
setup, SS  1.6 ps (``u_tile_08``            32.4 ps (a scan join)            -1.6 to +9.6 ps
           ``scan_in[0]``)
hold, FF   3.8 ps (``u_tile_08``            15.3 ps (a scan join)            -3.8 to +0.9 ps
           ``res_data[13]``)
=========  ===============================  ===============================  ====================

The check fails above 10 ps with the flat view worse, the hold margin to
which the tile is repaired, or 40 ps with it better. The scan joins between
a tile's own chains read worse with the Liberty, since the model gives no
common-path credit for the tile's own tree.

Release 1.0 read this check with the project's SDC files in each view, and
it failed at SS on the last scan output of ``u_tile_00`` and ``u_tile_04``
(11.6 and 11.5 ps worse flat). Each view then placed the port budgets at
its own register nearest the mean clock arrival. The flat view's mean takes
in the tiles' registers, so it picked a register inside ``u_tile_07``,
whose capture clock shares fewer buffers with the launch. The required
time at the node's ``scan_out[0]`` thus differed by 15.5 ps between the
views (6.8 ps in the reference clock's arrival and 8.7 ps of common-path
credit), while the data arrived 3.8 ps earlier flat. The tile's Liberty
was not at fault. The
load on the tile pin (6.4 fF) lies inside its delay table (up to 92.2 fF),
and the wire behind the pin already has a buffer 2.5 ps from it. The flat
view reads that buffer's input 3.7 ps earlier than the Liberty does.

Estimates and limits
--------------------

Estimated:

* every path into or out of an SRAM, timed on its typical-only view with
  doubled derates,
* the SRAM power, and with it the node's power and static drop,
* the SRAM layout, an empty cell in the GDS, of which DRC and LVS see only
  the LEF pins. The chip needs the real macro's views.

Not judged by the sign-off command, as its own help states:

* flat timing across the levels, the Liberty views against their layouts
  and whether the levels' budgets match. The project's flat timing and the
  two Liberty checks cover the first two, and the budgets are not compared,
* crossings beyond their structure: Gray coding, pulse width, data
  stability, reconvergence, reset-domain crossings, scan paths and the
  inside of macros, and the shift mode is not searched,
* glitches, delays and the power-up state in the equivalence checks, which
  hold ``scan_en`` and ``test_mode`` at 0 and leave ``scan_out`` out,
* glitch power, and current density in the supply,
* DRC beyond the flow's deck, which ran on 194 of the node's 968 windows
  in the release 1.0.1 run and does not judge the 15 rules that stock blocks also
  break, and LVS,
  which traces metal to the cell pins with no device extracted and treats
  the tile as its pins. The kit has no antenna rules.

Open after the release 1.0.1 run (README, section Closed and open):

* one surviving control mutant of the node and three of the tile, which no
  output of the node can show (Testbench notes, Mutants),
* no test patterns or fault coverage,
* an RB interval of 126 cycles against 128.
