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
comes from the release 2.0 run: both levels built from an empty build
folder at commit b9ef2c5 and signed off with ``make signoff
SIGNOFF_ARGS=--record`` (run record of release 2.0). Both levels are
SIGNOFF PASS, the tile on 27 checks and the node on 30 checks with its 25
faults. Every project check passed, and the tile clock report ran, on the
same build. The tile's Liberty check first stopped on the 18 spare flops of the
top, whose clock pins are on a tie, and passed once commit 28e2102 counted
spare flops apart. The few figures that no check of release 2.0 gives are
marked as release 1.0.1 figures.

Release 3.0.1
-------------

Release 3.0.1 is release 3.0 with two mends at the ports, on a new layout
of the top. Its views come from the clean run at 238ee21 (run record of
release 3.0.1), and ``make handoff`` writes them with a manifest that names
that commit. What differs for integration from release 3.0:

* a register request that the master lowers before ``reg_ack`` gets no
  ``reg_ack``, and the access that follows it waits for the crossing to
  complete the lowered one, so its ``reg_ack`` can take up to the eighth
  ``cfg_clk`` edge that samples its request (interface specification,
  Register port and Resets). Firmware that lowers ``reg_req`` only after
  ``reg_ack`` sees no change,
* the ingress refuses a header at the second edge after slot B's frame
  is discarded when a pair may start at that edge, and takes it at the
  next edge that it may (interface specification, Back-pressure),
* ID still reads 0x5A0D_0410, so firmware cannot tell release 3.0.1 from
  3.0 by the register,
* the tile is that of release 3.0: its RTL and scripts are unchanged and
  its clean-run figures equal release 3.0's,
* the top's cells were placed and routed again. The outline, pins, pin
  order, grid, tile places, SRAM places and spare mix are unchanged.

The figures of the run that differ:

=====================================  ===================  ==========================
figure                                 release 3.0          release 3.0.1
=====================================  ===================  ==========================
functional setup at SS, hold at FF     +20.3 ps, +8.3 ps    +15.3 ps, +9.5 ps
shift setup at SS, hold at FF          +399.7 ps, +8.3 ps   +417.2 ps, +9.5 ps
flat timing, func setup and hold       +20.6 ps, +8.3 ps    +15.3 ps, +9.0 ps
node Liberty against its netlist, SS   +2.84, -4.36 ps      +3.16, -5.05 ps
power at TT on the workload            108.28 mW            108.61 mW
IR drop of the top, VDD and VSS        2.331%, 2.268%       2.333%, 2.270%
=====================================  ===================  ==========================

Release 3.0
-----------

Release 3.0 is a new base-layer spin with release 2.0.1's function. Its
views come from the clean run at bd4f6d0 (run record of the release 3.0
release run), and ``make handoff`` writes them with a manifest that names
that commit. What differs for integration from release 2.0.1:

* ID reads 0x5A0D_0410 (revision 0x04), and STATUS bit 6 ``err_lost`` is
  an ordinary register bit with a scan flop of its own in the register
  block (Interface specification, Registers),
* 22 new clock gates (ICGx1 behind the clock gate wrapper) sit inside the
  node on ``core_clk``: two at the broadcast root and two in each of its
  four stations (held and stream rows), one in each of the collector's
  four stations and one for its row, two in the egress and five in the
  seed, beside the broadcast stores' 16 of earlier releases. Each takes
  ``scan_en`` as its test enable, so every gate is open in shift mode and
  runs its functional enable in capture, and each enable holds the core
  reset. No gate is on ``cfg_clk``, a synchronizer or the register bridge,
  and nothing changes at the ports,
* each SRAM's clock pin hangs on a buffer of its own after the tree, 60 ps
  ahead of the top's registers at FF, and the tiles' ``scan_en`` pins hang
  on a repeater spine of their own up the channel between the tile
  columns,
* the tile's GDS and netlist hold RVT cells beside LVT and SLVT ones (4,241
  RVT, 5,018 LVT and 612 SLVT cells of 9,871), and its abstract carries
  obstructions on the RVT implant layers as on the others. The node's own
  cells are LVT and SLVT,
* the spare clusters hold the mix of section Spare cells, with AND-OR and
  OR-AND kinds, 342 spares at the top and 114 in each tile as before,
* the outline, pins, pin order, grid, tile places and SRAM places are
  unchanged, and the interface specification is unchanged.

The figures of the run that differ:

=====================================  ===================  ==========================
figure                                 release 2.0.1        release 3.0
=====================================  ===================  ==========================
functional setup at SS, hold at FF     +45.2 ps, +7.3 ps    +20.3 ps, +8.3 ps
shift setup at SS, hold at FF          +412.8 ps, +7.3 ps   +399.7 ps, +8.3 ps
flat timing, func setup and hold       +33.5 ps, +7.3 ps    +20.6 ps, +8.3 ps
node Liberty against its netlist, SS   +3.02, -4.65 ps      +2.84, -4.36 ps
power at TT on the workload            118.31 mW            108.28 mW
IR drop of the top, VDD and VSS        2.289%, 2.225%       2.331%, 2.268%
flops on chain 0                       2,144                2,144
=====================================  ===================  ==========================

Power is given over the whole workload run, as the sign-off command
counts it. The 20 RBs of that run take 2,520 of its 3,583 cycles at the
interval of 126 cycles (70.3%). At one RB in 126 cycles the census puts
the node at about 139 mW (138.6 mW) and a tile at 5.57 mW, against 147.9
mW and 5.87 mW for the release 3.0 run at cecd31a, in the census tables of
the release run. These are estimates scaled from the whole run, not
sign-off figures, and a supply budget should allow for them. Of the
108.28 mW, the 16 tiles take 63.36 mW, the five SRAMs 29.56 mW (with the
3 mW each that the locked limits add, so SRAM power is counted twice) and
the top's own cells 15.36 mW.

The sections below still give release 2.0's figures, as their runs say:
clock arrivals, port budgets, the drop and the spare tables were not
written again for release 3.0. Its hand-off Liberty, abstracts and
constraints carry its own timing, and the table above gives the figures of
the release run that differ.

Release 2.0.1
-------------

Release 2.0.1 is a metal-only change of release 2.0 (run record of release
2.0.1). STATUS bit 6, ``err_lost``, is new and ID reads 0x5A0D_0310
(Interface specification, Registers). Every cell, the fill, the pins, the
outline and every wire and via on V5 to M9 are those of release 2.0, so the
node's LEF and its place in the chip do not change, and the tile is
release 2.0's. The change uses ten spare cells of the register block's
region (``spare_regs_1``), moves one revision tie pin and reroutes 26 nets
on M1 to M5. The register block's region keeps 28 free spares, 19 in
``spare_regs_0`` and nine in ``spare_regs_1``. Every other region keeps
its 38.

For integration the figures that differ are these, from the release 2.0.1
run (``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at
commit 01fb021):

=====================================  ===================  ==========================
figure                                 release 2.0          release 2.0.1
=====================================  ===================  ==========================
STATUS bit 6, ID                       0, 0x5A0D_0210       ``err_lost``, 0x5A0D_0310
spare cells in use                     0                    10 of the register block's 38
flops on chain 0                       2,143                2,144
functional setup at SS, hold at FF     +43.9 ps, +7.3 ps    +45.2 ps, +7.3 ps
shift setup at SS, hold at FF          +412.8 ps, +7.3 ps   +412.8 ps, +7.3 ps
node Liberty against its netlist, SS   +3.01, -4.65 ps      +3.02, -4.65 ps
power at TT on the workload            118.30 mW            118.31 mW
IR drop of the top, VDD and VSS        2.289%, 2.225%       2.289%, 2.225%
node sign-off                          SIGNOFF PASS         SIGNOFF PASS (``det_node_eco2``)
=====================================  ===================  ==========================

At the release 2.0.1 commit ``make handoff`` writes the views of release
2.0.1 from the ECO's database and sign-off run, and ``make handoff-2.0``
those of release 2.0.

Release 2.0
-----------

Release 2.0 is a new base-layer spin. Every layer of the node and of the
tile is new, from synthesis on. The outline, the pins and their order, the
grid pitch, the SRAMs and the places of the 16 tiles are those of release
1.1, and the pins and the macro places of the final DEF equal those of
release 1.0.1 in name, layer, place and orientation. The register map is
that of release 1.1 with ERR_COUNT at 0x6, and ID reads 0x5A0D_0210
(Interface specification, Registers). New for integration are the spare
cells at both levels and the revision ties, which let a later change be
made in metal alone (sections Spare cells and Revision field).

The figures that differ, release 1.1 from these notes and the run record of
release 1.1, release 2.0 from its run:

=====================================  ===================  ==========================
figure                                 release 1.1          release 2.0
=====================================  ===================  ==========================
registers read at 0x5 and 0x6          ID 0x5A0D_0110,      ID 0x5A0D_0210,
                                       ERR_COUNT            ERR_COUNT
spare cells, top and each tile         none                 342, 114
own cells of the node after routing    33,345               34,044
flops on chain 0                       2,158                553 top flops and the
                                                            tile's 1,590
functional setup at SS, hold at FF     +32.6 ps, +9.2 ps    +43.9 ps, +7.3 ps
shift setup at SS, hold at FF          +443.2 ps, +9.2 ps   +412.8 ps, +7.3 ps
``core_clk`` mean arrival at SS        390.32 ps            401.6 ps
power at TT on the workload            117.1 mW             118.3 mW
IR drop of the top, VDD and VSS        2.313%, 2.245%       2.289%, 2.225%
tile power at TT on the workload       4.21 mW              4.119 mW
tile IR drop, VDD and VSS              0.331%, 0.335%       0.303%, 0.327%
node sign-off                          SIGNOFF PASS         SIGNOFF PASS
=====================================  ===================  ==========================

The cell counts leave the spare cells out. At SS the port budgets now count
from ``u_broadcast.g_store[0].u_store.g_row[2].row_value[118]`` in place of
``u_broadcast.g_store[0].u_store.g_row[2].row_value[44]``.

Views
-----

``make handoff`` writes the views of release 2.0 under ``build/handoff``,
with one folder for each level and a manifest. It builds no layout and
reads the routed databases, the sign-off runs and the outputs of ``make
handoff-sdc`` and ``make node-views``, which it runs first. A missing input
fails it, and a failed hand-off leaves no folder behind. The hand-off of
release 2.0 ran on the build of the release 2.0 run at commit 28e2102 with
a clean tree, and its manifest lists 39 files.

=============================  ==============================================================
view                           content
=============================  ==============================================================
GDS of the node                the node's final GDS, merged with the routed tile, with empty
                               SRAM cells (the platform has no drawn SRAM). The hand-off
                               fails if its tile cell is not the tile's own GDS
GDS of the tile                the routed tile
netlists                       the final netlist of each level, as the sign-off run wrote it
                               from the routed database
parasitics                     SPEF of each level at SS, TT and FF
node abstract                  LEF with the outline, the signal pins on their layers and
                               edges, VDD and VSS on the M9 straps, and obstructions over
                               every layer. Liberty at SS, TT and FF, each written in a
                               session with one corner loaded, from the functional mode's
                               hand-off constraints without a driving cell on the clock
                               ports, and those constraints beside it
tile abstract                  LEF, and Liberty at SS, TT and FF, each written in a session
                               with one corner loaded, from the tile's constraints without
                               ``set_driving_cell``
constraints                    each level's functional and shift mode at SS, TT and FF, with
                               every port budget resolved to a number at the clock ports
manifest                       each file's level, kind, corner or mode, checksum, size, source
                               and note, the commit and whether the tree was clean, and each
                               level's sign-off verdict and whether that run judged the GDS
                               handed off
=============================  ==============================================================

The kit has one set of RC rules. The sign-off run extracts each level once,
and its SS, TT and FF parasitics are the same file. The manifest says
so for each. Without a sign-off run on the GDS, the layout's own extraction
is handed off once, labelled with no corner, together with the layout's own
netlist, and only if that GDS is the layout's last one.

The hand-off constraints hold SDC commands and numbers only. The hand-off
fails on a file that sources a script, counts from a reference pin or names
a path of the machine, and section Port budgets says what each delay
counts from. The project's own SDC files, which the sign-off reads, stay in
the repository. The manifest records each level's sign-off verdict as it
stands in its report. For release 2.0 both are PASS, each judged on the
GDS handed off.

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

The pins are read from the node's final DEF (spans give the pin centres),
since the run wrote no LEF of the node. ``core_clk`` sits in the south group
under the spine, where the node's clock trunk starts. The ingress pins are
on M6 because the Gram and matched-filter SRAMs cover M1 to M4 at the west
edge.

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
top                                      2.289%           2.225%
tile, fed at the top's landing points    0.303%           0.327%
=======================================  ===============  ===============

The top's drop is worst at the Gram SRAM on both rails. ``make ir-sum`` adds
the two levels against the 3% and gives 2.592% on VDD and 2.552% on VSS.
The tile's drop is taken with its sources at the 39 points per rail where
the top's M6 straps land on its M5 straps, and the project's landing check
found all 1,248 of those landings on the placed layout.

The node takes 118.3 mW at TT on the workload. Of this, 95.3 mW is in the
macros: the 16 tiles, each counted with the 4.119 mW of the tile's own
sign-off, and the five SRAMs, with what their Liberty gives plus 3.0 mW
each that the node's limits add. The SRAM share is an estimate, and the
total and the drop with it.

Clocks
------

``core_clk`` and ``cfg_clk`` are asynchronous and need no phase relation.
The port budgets count from the mean clock arrival at the node's registers,
so the chip's clock tree must deliver each clock to the node's pin earlier
than to the neighbouring registers by the node's insertion delay.

=================================  ============  ========  ========  ========
figure                             clock         SS (ps)   TT (ps)   FF (ps)
=================================  ============  ========  ========  ========
mean arrival, node registers       ``core_clk``  401.6     301.0     243.5
worst port register                ``core_clk``  26.2      17.0      13.3
mean arrival, node registers       ``cfg_clk``   74.4      54.0      42.1
worst port register                ``cfg_clk``   0.8       0.8       0.8
mean arrival, tile registers       ``core_clk``  182.5     134.6     107.5
=================================  ============  ========  ========  ========

The first four rows are the node's sign-off. The last is the tile's own
sign-off, which times the tile alone from its clock pin. The worst
``core_clk`` port register is ``u_ingress.assembly[30]`` at SS and TT, at
427.8 ps against the mean of 401.6 ps at SS, and ``u_egress.out_data[16]``
at FF, each later than the mean. Sign-off gives a skew of 75.4 ps over the
node's own registers and a clock-pin slew of 27.8 ps at TT. Its figures
count neither the tile clock pins nor the tiles' registers.

The tree is built to reach each tile clock pin early by the tile's own
insertion delay (the last row), so that the tiles' registers are balanced
with the node's. ``make tile-clock`` times both levels flat and gives the
arrival at each tile clock pin and at each tile's registers. Over the 16
tiles of the release 2.0 run it gave:

======  ===============  ====================  ====================  ===================
corner  tile clock pins  insertion to the      mean of each tile's   mean of the node
        (ps)             tile registers (ps)   registers (ps)        registers (ps)
======  ===============  ====================  ====================  ===================
SS      213.0 to 231.7   177.7 to 181.1        391.0 to 412.1        401.5
TT      164.3 to 175.6   131.6 to 133.7        296.2 to 309.0        301.0
FF      135.5 to 143.8   105.4 to 106.8        241.9 to 250.2        243.5
======  ===============  ====================  ====================  ===================

The report takes its node mean over 8,872 registers.

The register port crosses from ``cfg_clk`` to ``core_clk`` and back. The
request and the acknowledge each pass a two-stage synchronizer, and the
write data, address and read data are held stable while the synchronized
level is up. Every path between the clocks is bounded to 1 ns inside the
node and has no hold check. The access time is given in the interface
specification, Register port.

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
OR2 cell. The crossings check of the release 2.0 run passes on them.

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

Each corner has its own reference register, and both modes share it. In
the release 2.0 run the hand-off files took these arrivals:

======  ================================================  ===============  ==========================  ===============
corner  ``core_clk`` reference                            early, late      ``cfg_clk`` reference       early, late
                                                          (ps)                                         (ps)
======  ================================================  ===============  ==========================  ===============
SS      ``u_broadcast.g_store[0].u_store.g_row[2]``       372.5, 430.5     ``u_bridge.rdata_q[27]``    68.9, 79.9
        ``.row_value[118]``
TT      ``u_broadcast.g_store[0].u_store.g_row[6]``       279.7, 322.2     ``u_bridge.rdata_q[21]``    50.2, 57.9
        ``.row_value[66]``
FF      ``u_broadcast.g_store[1].u_store.g_row[7]``       227.2, 259.8     ``u_bridge.rdata_q[23]``    39.2, 45.1
        ``.row_value[59]``
======  ================================================  ===============  ==========================  ===============

Each node file resolves 486 port delays and the 3 bounds, and each tile
file 812 port delays. The files are in ps and fF. A session that reads the project's SDC
files itself measures the mean again and may pick another register among
those that lie equally close to it, so the files start from sign-off's
record.

``make handoff-sdc-check`` times each level with the sign-off run's record
and with each hand-off file, and compares the worst setup and hold slack at
every port within 0.05 ps. The comparison leaves out the credit for clock
buffers that a port path shares with the reference register, which the
hand-off files cannot give. In the release 2.0 run all 12 files agreed,
with no difference above 0.00 ps over the node's 452 port checks and the
tile's 812 (functional mode) or 810 (shift mode). ``make handoff-sdc-credit``
reports the difference with that credit. It is not part of ``make signoff``
and has no release 2.0 figure. In the release 1.0.1 run, with the credit,
the hand-off files read the node's output paths up to 30.2 ps worse at SS
and 21.8 ps at FF (``in_ready``) and never better.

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
``cfg_clk`` flops. Each scan flop has only an inverting output, so a chain
inverts once for every flop. The stitch of the release 2.0 run gave:

=================================  ============  =========  ======================
chains                             clock         top flops  tile flops
=================================  ============  =========  ======================
0, 6, 9                            ``core_clk``  553        1,590 on four chains
                                                            of 397, 398, 397, 398
1 to 5, 7, 8, 10 to 15             ``core_clk``  554        as above
16                                 ``cfg_clk``   57         none
=================================  ============  =========  ======================

The node has 8,918 scan flops and 12 synchronizer flops, which stay plain
and lie on no chain. Every one of the tile's 1,590 flops is a scan flop.
The spare flops (18 at the top and 6 in each tile) are on no chain. The
shift mode is timed at 100 MHz on both clocks: setup +412.8 ps at SS and
hold +7.3 ps at FF in the sign-off run, and the same in the flat timing.
The scan shift simulation of the release 2.0 run shifted every chain of
both levels in their final netlists and passed. Chains 0, 6 and 9 hold
2,143 flops and invert an odd number of times, the other chains of
``core_clk`` hold 2,144 flops and invert an even number of times, and
chain 16 holds 57 and inverts an odd number of times.

In release 2.0.1 the ECO put the spare flop ``spare_regs_1_sdfh_0`` on
chain 0 between ``u_regs.rb_count[7]`` and ``u_regs.frames_to_accept[3]``,
and chain 0 held 2,144 flops with an even number of inversions, one flop
and one inversion more than in release 2.0 (``make scan-shift-eco`` at the
release 2.0.1 commit). From release 3.0 the flop of ``err_lost`` is an
ordinary scan flop of the register block.

No capture mode is timed, since the functional mode holds ``test_mode`` at
0 and the shift mode holds ``scan_en`` at 1. Test patterns and fault coverage have not been produced.

Timing the node
---------------

The node's sign-off times its netlist with the tile and the SRAM as macros,
by their Liberty views, from the SPEF of the corner and the SDC files of
the mode, after ``set ::clock_tree_built 1``. The functional mode reads
``det_node_func.sdc``, ``det_node_scan.sdc`` and ``det_node_func_case.sdc``,
the shift mode ``det_node_shift.sdc`` and ``det_node_scan.sdc``. In the
release 2.0 run the functional mode met setup with +43.9 ps at SS, from
``in_data[44]`` to ``u_ingress.ready_q``, and hold with +7.3 ps at FF, from
``scan_in[16]`` to ``u_bridge.held_addr[0]``. Flat timing with the tile's
netlist and parasitics (``make flat-timing``) gave +33.5 ps setup at SS,
inside the tiles from ``s3_buf[9]`` to ``g_lane[1].u_lane.ii_low[22]``
(``u_tile_03`` first), as in the tile's own sign-off, and +7.3 ps hold at
FF on the path above.

The layout tool, which runs the project's checks below, times a few cells
up to 4 ps slower than sign-off's timer. In the release 1.0.1 run setup
from ``in_data[41]`` read 30.1 ps there against 34.0 ps in sign-off, the
whole difference in one ``AO32x1_ASAP7_75t_SL``. Each check therefore times
both of its sides in the same tool.

The node's Liberty
~~~~~~~~~~~~~~~~~~

The node's Liberty gives setup and hold arcs at each input and clock to
output arcs at each output, against ``core_clk`` or ``cfg_clk``, for the
functional mode. Its setup and hold arcs carry the node's 5% derates, which
a timer does not apply to a check arc again. Its clock to output arcs are
not derated, so the chip's 5% cell derate applies to them as to any cell.
The views written with and without a driving cell on the clock ports were
equal byte for byte in one trial at SS, and the hand-off views are written
without one. The view's area is the sum of the Liberty areas of the node's
cells, tiles and SRAMs included, as the layout tool writes it. The outline
is the LEF's.

``make node-liberty-check`` times the node's ports in the functional mode
from the hand-off constraints, once through the Liberty with the usual
derates and once through the node's netlist with the tiles' netlists and
every level's parasitics, and compares setup and hold at each of the 245
ports at SS and FF. A model that reads better than the netlist hides a
miss, and we allow 10 ps, the hold margin to which the node is repaired. A
model that reads worse costs the chip margin, and we allow 10 ps there
too, since its arcs start at the clock pin and leave no tree uncredited.

In the release 2.0 run it compared 452 port checks at each corner (38
ports have no path in either view) and gave:

======  ================  =========================  ================  ==========================
corner  model better by   at                         model worse by    at
======  ================  =========================  ================  ==========================
SS      3.01 ps           ``scan_out[7]`` hold       4.65 ps           ``scan_out[12]`` setup
FF      1.19 ps           ``scan_out[4]`` hold       2.34 ps           ``scan_out[11]`` setup
======  ================  =========================  ================  ==========================

The inputs agreed within 1 ps. In release 1.0.1 the check failed in 427
of 452 port checks with the TT view given in place of the SS view.

The tile's Liberty
~~~~~~~~~~~~~~~~~~

The sign-off does not judge the tile's Liberty against its layout, so
``make liberty-check`` times the node both ways in the functional mode,
from the node's functional hand-off constraints of the corner, and compares
the worst path through each timed tile pin. The check fails above 10 ps
with the flat view worse, the hold margin to which the tile is repaired, or
40 ps with it better. The scan joins between a tile's own chains read worse
with the Liberty, since the model gives no common-path credit for the
tile's own tree.

The clock pins of the spare flops are on a tie, so the check leaves them
out (18 at the top, and 114 in the flat view, the tiles' included). In the
release 2.0 run, over 6,480 timed tile pins, it gave:

=========  ===============================  ===============================  ====================
check      flat worse than the Liberty      flat better than the Liberty     functional pins
=========  ===============================  ===============================  ====================
setup, SS  2.2 ps (``u_tile_15``            33.5 ps (a scan join)            -2.2 to +8.2 ps
           ``bc_held[173]``)
hold, FF   3.0 ps (``u_tile_04``            16.7 ps (a scan join)            -3.0 to +1.3 ps
           ``res_data[19]``)
=========  ===============================  ===============================  ====================

Release 1.0 read this check with the project's SDC files in each view, and
it failed at SS on the last scan output of ``u_tile_00`` and ``u_tile_04``
(11.6 and 11.5 ps worse flat). Each view then placed the port budgets at
its own register nearest the mean clock arrival. The flat view's mean takes
in the tiles' registers, so it picked a register inside ``u_tile_07``,
whose capture clock shares fewer buffers with the launch. The required
time at the node's ``scan_out[0]`` thus differed by 15.5 ps between the
views (6.8 ps in the reference clock's arrival and 8.7 ps of common-path
credit), while the data arrived 3.8 ps earlier flat. The tile's Liberty
was not at fault. The load on the tile pin (6.4 fF) lies inside its delay
table (up to 92.2 fF), and the wire behind the pin already has a buffer
2.5 ps from it. The flat view reads that buffer's input 3.7 ps earlier
than the Liberty does.

Spare cells
-----------

Both levels carry spare cells, so that a change after tape-out can be made
in the metal layers alone. The spares stand in clusters of two beside each
region of control logic, three regions in the tile and nine at the top
(floorplan notes and top-level floorplan notes, sections Spare cells).
Chip integration needs to do nothing for them. Each of the 16 tiles carries
its own 114 spares inside the macro, and note that a metal change of the
tile changes all 16 copies, because they are one cell.

==========  =========  =============================================  =========  ========
level       region     own cells near which the spares stand          own cells  spares
==========  =========  =============================================  =========  ========
det_tile    control    the s3 to s6 pipeline flags and clock gates    24         38
det_tile    round      the round and saturate logic                   469        38
det_tile    result     ``res_data`` and ``res_sat``                   68         38
det_node    regs       ``u_regs``, ``u_bridge``                       257        38
det_node    ingress    ``u_ingress``                                  695        38
det_node    egress     ``u_egress``                                   337        38
det_node    sequencer  ``u_sequencer``, ``u_seed``, the 2I - P         590        38
                       copies of the pass flag
det_node    collector  the collector's stations, row and saturation   661        38
                       count
det_node    station0   ``u_broadcast.g_station[0]``                   333        38
det_node    station1   ``u_broadcast.g_station[1]``                   333        38
det_node    station2   ``u_broadcast.g_station[2]``                   333        38
det_node    station3   ``u_broadcast.g_station[3]``                   333        38
==========  =========  =============================================  =========  ========

Every region holds the same mix of LVT cells, two clusters of the cells
below. The mix of release 2.0 and 2.0.1 was of simple gates alone, and the
present one replaces seven of them by AND-OR and OR-AND kinds from the next
base-layer spin on (floorplan notes, Spare cells):

=====  ========================  ===========  ==========  ==========  ==================
kind   cell                      per cluster  in a tile   at the top  release 2.0, 2.0.1
=====  ========================  ===========  ==========  ==========  ==================
sdfh   ``SDFHx1_ASAP7_75t_L``    1            6           18          1
buf    ``BUFx2_ASAP7_75t_L``     2            12          36          2
inv    ``INVx1_ASAP7_75t_L``     2            12          36          2
nand2  ``NAND2x1_ASAP7_75t_L``   1            6           18          1
nor2   ``NOR2x1_ASAP7_75t_L``    2            12          36          3
and2   ``AND2x2_ASAP7_75t_L``    1            6           18          1
or2    ``OR2x2_ASAP7_75t_L``     1            6           18          2
xor2   ``XOR2x1_ASAP7_75t_L``    1            6           18          1
ao21   ``AO21x1_ASAP7_75t_L``    1            6           18          0
ao22   ``AO22x1_ASAP7_75t_L``    1            6           18          0
ao333  ``AO333x1_ASAP7_75t_L``   1            6           18          0
oa21   ``OA21x2_ASAP7_75t_L``    1            6           18          0
oa211  ``OA211x2_ASAP7_75t_L``   1            6           18          0
oa31   ``OA31x2_ASAP7_75t_L``    1            6           18          0
oai21  ``OAI21x1_ASAP7_75t_L``   1            6           18          0
xnor2  ``XNOR2x1_ASAP7_75t_L``   0            0           0           1
and3   ``AND3x1_ASAP7_75t_L``    0            0           0           1
or3    ``OR3x1_ASAP7_75t_L``     0            0           0           1
and4   ``AND4x1_ASAP7_75t_L``    0            0           0           1
or4    ``OR4x1_ASAP7_75t_L``     0            0           0           1
tie    ``TIELOx1_ASAP7_75t_L``   1            6           18          1
all                              19           114         342         19
=====  ========================  ===========  ==========  ==========  ==================

The own cells are those that the insertion stage found for each region in
the release 2.0 run. The spare check (``make spare-check``) of that run
found every region and kind at its plan in each level's final DEF, with no
miss. Every spare lies within 8.6 um of its region's own cells in the tile
and within 4.3 um at the top, against the plan's 20 um. Each spare is named ``spare_`` with its region, cluster and kind, for example
``spare_regs_0_nor2_1``. Every input of a cluster is on the cluster's tie
and every output is open. The gates, the tie and the tie net are kept by
dont_touch.

A change in metal connects the inputs that it needs and leaves the rest on
the cluster's tie, which is low. That is right for an input of an OR group
and for a whole AND term of an AND-OR cell that the change does not use.
An unused input inside a used AND term, or a whole unused OR group of an
OR-AND cell, must instead be joined to another input of the same term (an
AO333 used for two terms of two inputs has A3 on A2's net, B3 on B2's net
and C1 to C3 on the tie). The 2:1 multiplexer is an AO22 with one of the
cluster's inverters on the select. On the present mix the change of
release 2.0.1 would take five cells of one cluster, where it took ten
(floorplan notes, Release 2.0.1 on the present mix).

The spares are counted apart from the function's cells. The cell counts in
these notes leave them out, and the project's floorplan, SLVT share, scan
shift and flat timing checks tell them apart by their prefix. Sign-off
counts them with the rest, and its 34,386 placed cells at the top hold the
34,044 other standard cells and the 342 spares (10,519, 10,405 and 114 in
the tile). A spare flop has D, SI, SE and CLK on its tie, so it lies on no
scan chain and no clock tree until a change connects it. The chains are
stitched before the spares exist.

Revision field
--------------

Bits 15:8 of ID come from eight pairs of tie cells in ``u_regs.u_revision``,
a ``TIEHIx1_ASAP7_75t_L`` and a ``TIELOx1_ASAP7_75t_L`` for each bit. Each
bit's net is on one tie of its pair and the other tie has no load. For 0x02
the net of bit 1 is on ``u_tie_high_1`` and every other bit's net on its
``u_tie_low_i``. The ties are fixed in one row at y 26.190 um (orientation
FS), bit 0 at the west end and each bit's high tie west of its low one,
beside the ID read gates that they feed:

===================  ============  ==============  ====================
tie                  x (um)        load for 0x02   farthest load (um)
===================  ============  ==============  ====================
``u_tie_high_0``     101.466       none
``u_tie_low_0``      101.628       bit 0           0.5
``u_tie_high_1``     101.790       bit 1           4.1
``u_tie_low_1``      101.952       none
``u_tie_high_2``     102.114       none
``u_tie_low_2``      102.276       bit 2           0.5
``u_tie_high_3``     102.438       none
``u_tie_low_3``      102.600       bit 3           1.0
``u_tie_high_4``     102.762       none
``u_tie_low_4``      102.924       bit 4           0.5
``u_tie_high_5``     103.086       none
``u_tie_low_5``      103.248       bit 5           1.5
``u_tie_high_6``     103.410       none
``u_tie_low_6``      103.572       bit 6           1.6
``u_tie_high_7``     103.734       none
``u_tie_low_7``      103.896       bit 7           3.3
===================  ============  ==============  ====================

The places are those that the placement stage of the release 2.0 run wrote
(``revision_ties.txt`` in the results folder). The spare check of that run
found the same places and these loads in the final DEF. The revision tie
check passed on the synthesized and on the routed netlist, with each bit's
tie reaching its own ``u_regs.acc_rdata`` register. A metal-only change of the revision moves one
short connection for each bit that changes, from one tie of the pair to
the other beside it.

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
  in the release 2.0 run and does not judge the 15 rules that stock blocks
  also break, and LVS, which traces metal to the cell pins with no device
  extracted and treats the tile as its pins. The kit has no antenna rules.

Open after the release 2.0 run:

* the credit that the hand-off constraints leave out (``make
  handoff-sdc-credit``) has no release 2.0 figure,
* one surviving control mutant of the node and three of the tile, which no
  output of the node can show (Testbench notes, Mutants),
* no test patterns or fault coverage,
* an RB interval of 126 cycles against 128.
