Release notes
=============

Each release of the node, newest first, with the commit it is built from,
its sign-off verdicts, what changed and how to build it. Every release
builds from a checkout of its commit with ``build`` pointing at an empty
folder: ``make signoff SIGNOFF_ARGS=--record`` rebuilds and signs off every
level, and ``make handoff`` then writes the views for chip integration.

Release 3.0.1
-------------

Release 3.0.1 mends two faults of release 3.0 that lost data at the ports,
on a new layout of the top built from the RTL. Nothing else changes in
function, and ID still reads 0x5A0D_0410 (0x5A0D_040C at 12 tiles).

* A good frame whose header was taken two edges after slot B's frame was
  discarded, at the edge at which its pair started, was written into slot
  B while the sequencer computed it from the next buffer, so its 48 result
  beats were wrong. Slot B is now closed to headers in the cycle of its
  discard pulse before each possible start, as it already was while free.
* After either reset, a register access that the node performed again was
  acknowledged even when ``reg_req`` had fallen in the meantime, and that
  acknowledge answered the master's next request, which was never
  performed. A request that falls while its access is crossing now gets no
  ``reg_ack``, the next request gets its own access, and the payload loads
  only at the edge that raises the crossing.

Each fault has a sweep in the bench, run at the end of the framing and
regs runs and alone in the 12-tile bench, which fails on the RTL of
release 3.0 at both tile counts, and proofs in ``make formal``. The RTL of
release 3.0 is planted as two wrong copies of ``det_node``: each fails its
run at 16 tiles in every sign-off and the 12-tile bench in a release run.
The interface specification now gives the register access time as a rule
with its nominal cases, what a request that stands at a release or is
lowered before ``reg_ack`` gets, the slot-B closure among the reasons for
``in_ready`` at 0, and answers to several questions that it left open
(Links, Ingress frame, Registers). The tile's RTL, flow and layout scripts
are those of release 3.0.

Release 3.0.1 is built from commit 238ee21. Its clean run (``make signoff
SIGNOFF_ARGS=--record`` in a new clone with an empty build folder) built
both levels and signed off the tile at f9d60fc. The node's sign-off there
was killed by the out-of-memory killer in its faults check, and commit
238ee21 gives it 8 cores, as the tile's has, with no change to any build.
In the same clone at 238ee21 the node's sign-off, the project's checks and
the census then ran on the same build:

=================  ==========================================  ==============================
level              verdict                                     run
=================  ==========================================  ==============================
``det_tile``       SIGNOFF PASS, 27 checks, 1 fault            clean run, f9d60fc
``det_node``       SIGNOFF PASS, 30 checks, 59 faults          clean run, 238ee21
=================  ==========================================  ==============================

The tile's lock check was not applicable in the clone and passed in a run
of its own there. The node's power on the workload is 108.61 mW and the
tile's 3.960 mW, both within the plan's targets, and both levels meet
their leakage targets. The census misses the top's repair area, 866.2 um2
against the plan's 691 um2, which stays on the pending list (run record
of release 3.0.1). Every other project check passed. ``make handoff``
wrote the views of release 3.0.1 from that build, with a manifest that
names 238ee21.

No release run (``signoff run --release``) has been made for release
3.0.1, so the node's release faults, the 12-tile port copies among them,
have not run on it. The tile is that of release 3.0, whose release run
passed.

What changed for the chip since release 3.0: the top's base layers are new,
the register port's and ingress's behaviour differ only in the two cases
above, and ports, pins, outline, grid, tile and SRAM places, spare mix and
ID are those of release 3.0 (integration notes, Release 3.0.1).

To build release 3.0.1, check out 238ee21 or a later commit up to the one
whose README gives release 3.0.1 as current (the later commits change only
documents, records and the run's figures), point ``build`` at an empty
folder and run ``make signoff SIGNOFF_ARGS=--record``, then ``make
handoff``. The census then fails on the top's repair area, as the README
says.

Release 3.0
-----------

Release 3.0 is an area and power spin of the base layers for the four
nodes of the chip, with release 2.0.1's function. It carries:

* release 2.0.1's function in the RTL, model, bench and proofs: STATUS bit
  6 ``err_lost`` is an ordinary register bit, and the ECO stage of release
  2.0.1, its patches and ``det_node_eco2`` have left main,
* ID revision 0x04 (0x5A0D_0410 at 16 tiles, 0x5A0D_040C at 12), from the
  same tie pairs,
* the wrong copies of ``err_lost`` and ID as faults of ``det_node``, and
  bench checks at the ports for a write of 1 or CLEAR at the edge of a set,
  a read at a set and an ignored START at a set,
* bench checks for the kinds of change that an area and power recovery
  makes, with their wrong copies as faults of both levels,
* a spare mix with AND-OR and OR-AND kinds, on which release 2.0.1's change
  maps onto five cells in place of ten,
* the recovery of the top-level floorplan notes (Release 3.0 plan): the
  late select of the ingress ready flag, 22 clock gates on the top's
  holding registers with ``scan_en`` as their test enable, the top's bus
  buffer settings, a buffer of its own for each SRAM clock pin and a
  repeater spine for the tiles' ``scan_en``, the tile's scan chains threaded
  by clock leaf, and a threshold voltage swap after routing at both levels,
  which in the tile also moves LVT cells to RVT.

The bench is as at cecd31a, from which the recovery holds it fixed.
Release 3.0 is built from commit bd4f6d0. Its clean run (``make signoff
SIGNOFF_ARGS=--record`` from an empty build folder, 1 h 34 min) and its
release runs on that run's databases gave:

=================  ==================================  ======================================
level              verdict                             run
=================  ==================================  ======================================
``det_tile``       SIGNOFF PASS, 28 checks, 1 fault    release 3.0 clean run
``det_node``       SIGNOFF PASS, 30 checks, 57 faults  release 3.0 clean run
``det_tile``       SIGNOFF PASS, 29 checks, 2 faults   release run (``--release``), 42 minutes
``det_node``       SIGNOFF PASS, 31 checks, 76 faults  release run (``--release``), 97 minutes
=================  ==================================  ======================================

The node's power on the workload is 108.28 mW (116.39 mW at cecd31a) and
the tile's 3.960 mW (4.177 mW), both within the plan's targets, and both
levels meet their leakage targets. The census misses the top's repair
area, 813.8 um2 against the plan's 691 um2, which stands on the pending
list after three attempts (run record of the release 3.0 release run).
The project's checks stopped twice on that build, on the tile's spare
check, which did not yet read the RVT cell LEF, and on the census, which
did not yet classify the spine's cells and the SRAM clock buffers. Both
were mended (1476993, 1a91316) and passed when run again on the same
build. ``make handoff`` wrote the views of release 3.0 from it, with a
manifest that names bd4f6d0.

What changed for the chip since release 2.0.1:

* the base layers are new: every cell of both levels was placed and routed
  again, and the tile's GDS holds RVT cells beside LVT and SLVT ones, so
  its abstract has obstructions on the RVT implant layers too,
* the 22 new clock gates inside the node, each with ``scan_en`` as its
  test enable (integration notes),
* ID reads 0x5A0D_0410, and the interface specification is otherwise
  unchanged: ports, pins, pin order, outline, grid and tile and SRAM
  places are those of release 2.0.1,
* power at TT on the workload 108.28 mW against 118.31 mW, and timing and
  drop figures as the integration notes give them.

To build release 3.0, check out bd4f6d0 or a later commit up to the one
whose README gives release 3.0 as current (the later commits change
documents, records, two project checks and a configuration line that had
no effect), point ``build`` at an empty folder and run ``make signoff
SIGNOFF_ARGS=--record``, then ``make handoff``. At bd4f6d0 itself the
spare check and the census stop as described above. Release 2.0.1 builds
from 01fb021 and release 2.0 from b9ef2c5, as their sections say.

Release 2.0.1
-------------

Release 2.0.1 is a metal-only change of release 2.0, whose base layers are
taped out. STATUS bit 6, ``err_lost``, is set when a frame discard event
finds ERR_COUNT at 0xFFFF, so that firmware knows when the count has stopped
counting, and the ID revision is 0x03 (ID 0x5A0D_0310), so that firmware can
tell the parts apart. Ports, pins, the tile, the SRAMs, the outlines and
every other register are those of release 2.0.

The change is wired from ten spare cells of the register block's region and
one move of a revision tie pin, on the routed node of release 2.0
(``make eco-final``). Its RTL, model, bench and proof changes are the
patches in ``eco/``, applied to a copy of the project under ``build``, so
the repository's own files still build release 2.0.

Release 2.0.1 is built from commit 01fb021, at which its clean run
(``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, 2 h 7
min) rebuilt release 2.0, whose final DEFs equal release 2.0's, and gave:

=================  ==================================  =============================================
level              verdict                             run
=================  ==================================  =============================================
``det_tile``       SIGNOFF PASS, 27 checks             release 2.0.1 clean run
``det_node``       SIGNOFF PASS, 30 checks, 25 faults  release 2.0.1 clean run
``det_node_eco2``  SIGNOFF PASS, 31 checks, 29 faults  release 2.0.1 clean run
``det_node_eco2``  SIGNOFF PASS, 32 checks, 37 faults  release run (``--release``) at f623f01, 44 minutes
=================  ==================================  =============================================

Every project check that ``make signoff`` runs passed, on release 2.0 and
on the ECO'd node (run record of release 2.0.1). ``make handoff`` at
f623f01 wrote the 39 views of release 2.0.1 from the ECO's database, with a
manifest that names the commit.

ECO figures (run record of release 2.0.1):

* spares used: 10 of the register block's 38 (``spare_regs_1``): 1
  SDFHx1, 2 INVx1, 2 OR2x2, 1 AND2x2, 1 AND3x1, 1 AND4x1, 1 OR3x1, 1
  OR4x1, and one input pin moved from a low to a high revision tie,
* cells added, removed, moved and resized: 0, 0, 0 and 0, fill unchanged,
* nets rerouted: 26 (10 new, 16 that gained or lost a pin), 181 um of new
  wire and 457 vias on M2 to M5,
* layers changed: V1, M2, V2, M3, V3, M4, V4 and M5. V5 to M9 and the
  supply nets are unchanged, by the DEF comparison and the frozen check,
* setup at SS: +43.9 ps before, +45.2 ps after. Hold at FF: +7.3 ps before
  and after. Shift: +412.8 ps and +7.3 ps before and after.

What changed from 2.0:

* the register block reads STATUS bit 6 and revision 0x03, from the ECO
  stage's wiring (``flow/node_eco2.tcl``, ``flow/eco_route.tcl``,
  ``flow/eco_load.tcl``, ``scripts/eco_def.py``),
* the RTL, model, bench and proof changes are the patches in ``eco/``, and
  26 wrong copies of them, as changes to those patches, are 37 faults of
  ``det_node_eco2`` (29 in every run, 8 at a release),
* the spare check, the scan shift and flat timing read the ECO's report of
  the spares it used,
* the interface specification gives the bit and the revision from release
  2.0.1 on.

To build release 2.0.1, check out commit 01fb021 (or a later commit up to
38dd83f, the last whose README gives release 2.0.1 as current: later
commits carry the change in the RTL and hold no ECO stage), point ``build``
at an empty folder and run ``make signoff SIGNOFF_ARGS=--record``. It
rebuilds release 2.0, signs off ``det_tile`` and ``det_node``, runs the ECO
on the routed node, signs off ``det_node_eco2`` and runs the node's project
checks on the ECO'd node. ``make handoff`` then writes the views of release
2.0.1, and ``make handoff-2.0`` those of release 2.0 from the same build.
To build release 2.0 alone, the same checkout serves: ``make tile-signoff
signoff-node`` and ``make handoff-2.0``.

Release 2.0
-----------

Release 2.0 is a new base-layer spin of the node from the RTL. It carries
release 1.1's function in the RTL (ERR_COUNT at 0x6, ID revision 0x02, so
ID reads 0x5A0D_0210), spare cells at both levels and a revision field that
metal alone can change. Outlines, limits, ports, pins, SRAMs and the tile's
function are those of release 1.1.

Release 2.0 is built from commit b9ef2c5. Its clean run (``make signoff
SIGNOFF_ARGS=--record`` from an empty build folder) gave:

==============  ==================================  ============================================
level           verdict                             run
==============  ==================================  ============================================
``det_tile``    SIGNOFF PASS, 27 checks             release 2.0 run, about 21 minutes
``det_node``    SIGNOFF PASS, 30 checks, 25 faults  release 2.0 run, about 31 minutes
``det_tile``    SIGNOFF PASS, 28 checks             release run (``--release``) at 1f6c48d
``det_node``    SIGNOFF PASS, 31 checks, 32 faults  release run (``--release``) at 28e2102, 48 minutes
==============  ==================================  ============================================

Every project check that ``make signoff`` runs passed (run record of
release 2.0). What changed from 1.1:

* ERR_COUNT and the revision field are in the RTL, model and testbench, and
  the ECO stage of release 1.1, its patches and its configuration
  ``det_node_eco1`` have left the repository,
* the 22 wrong copies of ERR_COUNT and ID, with one more that swaps a
  revision tie, are faults of the node's sign-off configuration. 25 entries
  run in every sign-off run and 7 slow bench copies in the release run, and
  each must fail its named model test, bench run or proof,
* each revision bit comes from one of a pair of tie cells in
  ``u_regs.u_revision``, both kept through synthesis and the floorplan's tie
  repair and fixed side by side beside the ID read logic. ``make
  revision-ties`` checks the synthesized and routed netlists,
* spare clusters stand beside three regions of the tile and nine of the top
  (114 cells in each tile, 342 at the top, about 1% of each level). The
  project's checks count them apart, and ``make spare-check`` holds both
  final DEFs to the plans,
* the specification gives the resets with ``test_mode`` at 1, and every
  reset run of the bench drives them in mid-traffic at the one-edge minimum
  and longer,
* the top's grid has one more M5 pair at the row ends beside the west
  SRAMs, and the node is synthesized at max effort (run record of release
  2.0),
* ``make handoff`` writes the views of release 2.0.

To build release 2.0, check out commit b9ef2c5 (or any later commit whose
README gives release 2.0 as current), point ``build`` at an empty folder,
run ``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff``.

Release 1.1
-----------

Release 1.1 adds ERR_COUNT, a read-only count of discarded ingress frames at
address 0x6, and the revision 0x01 in bits 15:8 of ID, which reads
0x5A0D_0110 (Interface specification, Registers). Nothing else changes at
the ports, in the tile or at the SRAMs. The change is a functional ECO on
the routed node of release 1.0.1: the RTL, model and testbench changes are
patches in ``eco/``, applied by make to a copy of the project, and
``flow/node_eco1.tcl`` adds the gates to the routed database. The rest of
the repository still builds release 1.0.1, DEF for DEF.

Release 1.1 is built from commit 98d9543. Its clean run (``make signoff
SIGNOFF_ARGS=--record`` from an empty build folder) rebuilt release 1.0.1,
DEF for DEF, and then the ECO, in 76 minutes:

=================  =========================  ===========================================
level              verdict                    run
=================  =========================  ===========================================
``det_tile``       SIGNOFF PASS, 27 checks    release 1.1 run, 9 minutes
``det_node``       SIGNOFF PASS, 29 checks    release 1.1 run, 22 minutes (release 1.0.1)
``det_node_eco1``  SIGNOFF PASS, 30 checks    release 1.1 run, 23 minutes
``det_node_eco1``  SIGNOFF PASS, 31 checks    release run (``--release``) at 26c3fd5
=================  =========================  ===========================================

The release run judged the clean run's databases at 26c3fd5, which adds
only the recorded figures. ``make handoff`` at 26c3fd5 wrote the 39 views
of release 1.1 from the same build, with the manifest naming that commit.
Every project check passed on both nodes.

The ECO, from the run record of release 1.1, where both columns come from
the release 1.1 run:

==============================  ==========================  ==========================
figure                          release 1.0.1 node          release 1.1 node
==============================  ==========================  ==========================
own cells of the node           33,233                      33,345
cells added, removed, moved     none                        112, 0, 0 (none resized)
nets rerouted                   none                        143
registers                       8,914                       8,930
setup at SS, functional mode    +34.0 ps                    +32.6 ps
hold at FF                      +9.2 ps                     +9.2 ps
setup at SS, shift mode         +450.5 ps                   +443.2 ps
flat timing, setup and hold     +38.7 ps, +8.9 ps           +38.7 ps, +9.0 ps
standard-cell area              5,708.3 um2                 5,724.1 um2
wire length                     797,328 um                  798,017 um
power at TT on the workload     117.2 mW                    117.1 mW
static IR drop of the top, VDD  2.313%                      2.313%
==============================  ==========================  ==========================

The ECO adds 16 scan flops, the incrementer with its saturation, the START
and reset clear and the read select, and moves, removes or resizes no cell
of the start. The 16 flops hang on one leaf of the register tree and join
scan chain 0 after ``u_regs.acc_rdata[27]``. Its own sign-off configuration,
``signoff/det_node_eco1.toml``, includes the locked limits of the node and
proves the ECO netlist against the synthesis of the patched RTL. Its frozen
table keeps the ports, pins, pin order, outline, placement and clock tree of
release 1.0.1, with the 16 new sinks of the clock tree as its one exception,
and its goals hold the ECO to no cell moved, at most 300 added, at most 50
removed and at most 200 nets rerouted.

The targets of release 1.1, from its clean run at 98d9543 (the top column
is the ECO'd node):

.. list-table::
   :header-rows: 1

   * - target
     - requirement
     - tile
     - top
   * - core_clk setup at SS (5% OCV, 30 ps)
     - slack >= 0
     - +38.7 ps
     - +32.6 ps
   * - hold at FF
     - slack >= 0
     - +9.8 ps
     - +9.2 ps
   * - flat timing across both levels
     - slack >= 0
     - func: setup +38.7 ps at SS, hold +9.0 ps at FF; shift: +443.2 ps and +9.0 ps
     -
   * - Liberty views against flat timing
     - own bound: 10 ps where the view reads better
     - flat worse by at most 1.6 ps at SS and 3.8 ps at FF (at the 1.0.1 node)
     - model better by at most 3.6 ps at SS and 1.6 ps at FF
   * - scan shift at 100 MHz
     - slack >= 0
     - setup +9.04 ns, hold +9.8 ps
     - setup +443.2 ps, hold +9.2 ps
   * - RB interval
     - at most 128 cycles
     - 126 cycles (bench)
     -
   * - RB interval at 12 tiles
     - 176 cycles
     - 176 cycles, 12-tile bench (CI)
     -
   * - pass latency
     - at most 14 cycles
     - 13 cycles on every pass (bench)
     -
   * - tile utilization
     - 62%
     - outline sized at 62% of the first synthesis; 68.7% routed, with hold
       buffers
     -
   * - SLVT share
     - at most 25% at each level
     - 22.7% after placement
     - 8.2% after placement
   * - broadcast and pass-control fanout
     - at most 24 sinks per register
     - 24 after placement
     - 18 after placement
   * - channels between tiles
     - at most 10 um
     -
     - 1.62 um
   * - static IR drop at TT
     - 3% in total per rail
     - 0.331% VDD, 0.335% VSS (fed at the top's landing points; share 0.5%)
     - 2.313% VDD, 2.245% VSS (share 2.5%); sum 2.644% and 2.580%
   * - scan shift through every chain
     - every chain
     - 4 chains
     - 17 chains
   * - power at TT on the workload
     - none given
     - 4.21 mW
     - 117.1 mW (estimate: SRAMs at 3 mW each)
   * - outline
     - fixed at RTL freeze
     - 70.20 x 35.10 um (goal 2,464.1 um2)
     - 219.24 x 438.48 um (goal 96,132.4 um2)

Sizes against the requirements' estimate of about 434,000 cells (26,000 per
tile and 18,000 for the top) and the specification's planned sizes:

========================  =======  ======================  ======================
level                     planned  synthesis               placed and routed
========================  =======  ======================  ======================
``det_tile``              17,000   8,449                   10,168
``det_node`` (own cells)  36,000   20,605 (1.0.1: 20,480)  33,345 (1.0.1: 33,233)
node with 16 tiles        308,000  155,789                 196,033
========================  =======  ======================  ======================

The tile is a third of the first estimate at full function, and 16 tiles
is the top of the sizing range, so the node is about half the estimated
size. Nothing is padded or cut.

To build release 1.1, check out commit 98d9543, point ``build`` at an empty
folder and run ``make signoff SIGNOFF_ARGS=--record``, which rebuilds
release 1.0.1 and then the ECO, and then ``make handoff``. ``make
handoff-1.0.1`` writes the views of the node before the ECO from the same
build. Release 1.0.1 alone is its own commit c9f9a29.

Release 1.0.1
-------------

Release 1.0.1 is built from commit c9f9a29, with no change to the RTL or
to the layout scripts. Its clean run built both levels from an empty build
folder and gave the layouts of release 1.0 again, DEF for DEF:

==============  ========================  ====================================
level           verdict                   run
==============  ========================  ====================================
``det_tile``    SIGNOFF PASS, 27 checks   release 1.0.1 run, 11 minutes
``det_node``    SIGNOFF PASS, 29 checks   release 1.0.1 run, 27 minutes
==============  ========================  ====================================

What changed from 1.0:

* ``make handoff`` also writes the node's abstract: a LEF with the outline,
  the signal pins, VDD and VSS on the M9 straps and obstructions over every
  layer, and a Liberty view at SS, TT and FF, each written with one corner
  loaded. ``make node-liberty-check`` compares its port arcs with the
  node's netlist and the tiles' at SS and FF,
* the hand-off constraints are written for each mode and corner with every
  port budget resolved to a number at the clock ports, and source no
  script. ``make handoff-sdc-check`` compares their port slacks with those
  of the constraints that sign-off applied,
* the tile's Liberty check passes. Its miss in release 1.0 came from the
  check's constraints, which placed a port budget at a different register
  in each view, and not from the Liberty. Both views now read the node's
  hand-off constraints,
* the integration notes take every figure from the release 1.0.1 run, with
  the tile clock pins' arrival and the tiles' insertion delay read again
  (``make tile-clock``).

Its release runs (``signoff run --release`` at c65f51a on the same
databases) gave SIGNOFF PASS with 28 checks for the tile and 30 for the
node, although no layout had changed.

To build a release, check out its commit, point ``build`` at an empty
folder, and run ``make signoff SIGNOFF_ARGS=--record`` and then ``make
handoff``. Release 1.0 is the commit 0fd6baa, whose ``make signoff`` ends
with its Liberty check failing, as its notes list.

Release 1.0
-----------

Release 1.0 is built from commit 94f8a0d. Its release runs (``signoff run
--release``, tile at d42823d and top at d71207f, which change only
documents, tools notes and recorded figures) judged the closure run's
databases:

==============  ========================  ========================
level           verdict                   run
==============  ========================  ========================
``det_tile``    SIGNOFF PASS, 28 checks   release run, 10 minutes
``det_node``    SIGNOFF PASS, 30 checks   release run, 32 minutes
==============  ========================  ========================

``make handoff`` writes the views for chip integration under
``build/handoff`` from the routed databases and the sign-off runs: the
abstracts of the node and the tile (LEF, and Liberty at SS, TT and FF, each
written with one corner loaded), the GDS of the tile and of the top (merged
with the tile and the SRAM views), the final netlists and parasitics of
both levels, the constraints of each mode at each corner, and a manifest
with each file's corner or mode, checksum, source and the commit. Release
1.0 handed off neither the node's abstract nor constraints that stand
alone. The views are built, never committed. The integration notes say
what the node expects of the chip and which figures are estimates. What is
open is listed below.

