Release 2.0.1: a metal-only ECO for uncounted discards and revision 0x03
=========================================================================

Release 2.0's base layers are taped out. Release 2.0.1 adds STATUS bit 6,
``err_lost``, which is set when a frame discard event finds ERR_COUNT at
0xFFFF, and sets the ID revision to 0x03 (Interface specification,
Registers). The change is made on the routed node of release 2.0 in metal
alone, from spare cells of the register block's region and the revision
tie pairs. Every cell of release 2.0 stays where it is, and ``make`` still
rebuilds release 2.0 exactly.

The RTL, model, bench and proof changes are the patches in ``eco/``. The
patched RTL is synthesized by the node's own script (``make eco-synth``),
and its netlist is ``files.synth`` of ``signoff/det_node_eco2.toml``.

Gates from the patched RTL
--------------------------

In the synthesis of the patched RTL the new register's next state is one
AO32 over five terms: the reset released, ERR_COUNT at 0xFFFF, the
``frame_error`` pulse, the register itself, and the absence of CLEAR and of
a write of 1 to STATUS bit 6. Release 2.0's routed netlist already computes
each of these terms for ERR_COUNT and the four other sticky bits, so the
change reads them where they are. We traced them in release 2.0's netlist
from the flop of ``frame_error_flag``, whose next state is OA21 ``_34037_``
over OA211 ``_25077_``, and from the ERR_COUNT increment AO21 ``_25239_``:

=======================  ==============  =================================================
term                     start net       driver in release 2.0
=======================  ==============  =================================================
reset released           ``net108066``   buffered branch of the core reset, B of ``_34037_``
``frame_error`` pulse    ``_14062_``     INV of the ingress flop's buffered QN, A1 of ``_34037_``
bits 14:0 of ERR_COUNT   ``_13919_``     INV ``_25237_`` of their OR tree, A1 of ``_25239_``
bit 15 of ERR_COUNT      ``_13920_``     INV ``_25238_`` of ``err_count[15]``'s QN
no STATUS write          ``_13747_``     OR3 ``_25073_`` (address, write, valid)
no CLEAR                 ``_13750_``     OR4 ``_25076_``
``acc_wdata[6]`` low     ``_00151_``     QN of ``u_bridge.acc_wdata[6]``
not STATUS address       ``_13745_``     OR4x2 ``_25071_``
no access or in reset    ``_13727_``     OR2x4 ``_25053_``
=======================  ==============  =================================================

The read data flop ``acc_rdata[6]`` took 0 at a STATUS access before the
change, so the new read term is ORed into its old next state. The ECO
script (``flow/node_eco2.tcl``) checks the cells around each start net
before it changes anything, so that another database stops it rather than
giving other logic. The equivalence check then proves the ECO'd netlist
equal to the patched RTL's synthesis.

Spares used and start cells changed
-----------------------------------

The cluster ``spare_regs_1`` lies among the register block's flops and
holds every kind the change needs. Ten of its 19 cells are used. Each used
input left its tie. OR4 ``spare_regs_1_or4_0`` needs two inputs, so C and D
stay on the tie.

==========================  ==========  ==========================================================
spare                       cell        use
==========================  ==========  ==========================================================
``spare_regs_1_sdfh_0``     SDFHx1      the ``err_lost`` flop (QN ``eco2_err_lost_n``)
``spare_regs_1_inv_0``      INVx1       ``err_lost`` from QN
``spare_regs_1_or2_0``      OR2x2       no write of 1 to bit 6: ``_13747_`` or ``_00151_``
``spare_regs_1_and4_0``     AND4x1      kept: flag, no write clear, no CLEAR, reset released
``spare_regs_1_and3_0``     AND3x1      uncounted event: ``frame_error`` and ERR_COUNT at 0xFFFF
``spare_regs_1_and2_0``     AND2x2      set: uncounted event and reset released
``spare_regs_1_or2_1``      OR2x2       next state: kept or set
``spare_regs_1_or3_0``      OR3x1       no STATUS read of a set bit
``spare_regs_1_inv_1``      INVx1       STATUS read term
``spare_regs_1_or4_0``      OR4x1       ``acc_rdata[6]`` next state: old next state or read term
==========================  ==========  ==========================================================

Start cells whose connections changed:

* ``u_regs.acc_rdata[6]`` D moves from ``_13794_`` to the OR4's output,
  which reads ``_13794_``, to add the STATUS read term,
* ``u_regs.frames_to_accept[3]`` SI moves from ``rb_count[7]``'s QN to the
  new flop's QN, which puts the flop on chain 0 between ``u_regs.rb_count[7]``
  and ``u_regs.frames_to_accept[3]``. Its SE comes from the same branch
  (``net111185``) as ``rb_count[7]``'s, and its clock from the same leaf,
  ``clknet_leaf_82_core_clk``, the leaf of the region with the fewest sinks
  (17, now 18; the others near the cluster have 19 to 22),
* ``_25143_`` (the inverter that reads revision bit 0) A moves from
  ``u_tie_low_0`` to ``u_tie_high_0``, which gives revision 0x03.

Routing with the other wires held
---------------------------------

The script strips the wires of the 26 nets whose pins changed: the 10 new
nets, the 9 start nets above, ``_13794_``, the clock leaf, the scan enable
branch, the chain net, the cluster's tie net and both nets of revision
bit 0. Every one of the 16 start nets lay on M1 to M5 in release 2.0; the
buffered ``frame_error`` net ``net109409`` reaches M7 and was not used,
the inverted copy ``_14062_`` stays on M3. ``scripts/eco_def.py hold``
then writes every other net (36,665) as a special net with its wires and
vias unchanged, and a routing session of its own (``flow/eco_route.tcl``)
routes the 26 nets globally and in detail on M2 to M5 (clock from M4) and
writes them out. ``scripts/eco_def.py splice`` puts their wiring into the
patched DEF, from which ``flow/eco_load.tcl`` writes the fill stage's
database. The fill cells stay. The flow's final report and GDS merge then
run on it as the variant ``eco2``. The whole stage takes under a minute.

The router's report, with its violation report empty (the 26th net, the
low tie of revision bit 0, keeps its driver alone and needs no wire)::

    [INFO GRT-0018] Total wirelength: 261 um
    [INFO GRT-0014] Routed nets: 25
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 181 um.
    Total wire length on LAYER M2 = 57 um.
    Total wire length on LAYER M3 = 75 um.
    Total wire length on LAYER M4 = 44 um.
    Total wire length on LAYER M5 = 4 um.
    Total number of vias = 457.

DEF comparison
--------------

``scripts/eco_def.py compare`` reads release 2.0's final DEF and the ECO's
before the sign-off run, shape by shape and layer by layer, and stops the
build if V5 to M9 or the supply nets differ (``def_compare.txt`` of the
stage)::

    nets compared: 36691
    nets added: 10, removed: 0
    nets whose connections or wires changed: 26
    layer V1: 99 shapes added or removed
    layer M2: 279 shapes added or removed
    layer V2: 251 shapes added or removed
    layer M3: 249 shapes added or removed
    layer V3: 102 shapes added or removed
    layer M4: 73 shapes added or removed
    layer V4: 10 shapes added or removed
    layer M5: 5 shapes added or removed
    special nets: unchanged
    frozen layers (V5 M6 V6 M7 V7 M8 V8 M9): unchanged

Apart from the NETS section, the two DEFs are the same text.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` from a new clone at 01fb021 with
``build`` a new empty link took 2 h 7 min. It rebuilt release 2.0, whose
final DEFs equal release 2.0's byte for byte (the GDS differ only in the
date stamps of their library and cell records), signed off both levels, ran
the project's checks, then the ECO stage, the sign-off of
``det_node_eco2`` and the node's checks on the ECO'd node::

    SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS det_node: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  frozen       14 of 14 items passed, 267 s
    PASS  mutants      2 of 2 items passed, 1458 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       29 of 29 items passed, 974 s
            note: 8 faults are planted only at a release
    SIGNOFF PASS det_node_eco2: 31 passed; not applicable: antenna, rebuilt, record

The frozen table holds ports, pins, pin order, outline, placement, base
layers and V5 to M9 with no exception. The goals give 0 cells added,
removed, moved and resized and 26 nets rerouted, against at most 40. The
mutants check drew the clear decode of ``err_lost``: an earlier bench let
a clear on data bit 6 without the STATUS write decode survive (mutant 23 of
a partial run at 4066d97), and the framing run's write of 0x40 to RB_COUNT
(21eae93) now catches it. The one control survivor is release 2.0's
(``det_seq_buffers.sv`` line 92).

The node's checks on the ECO'd node (``make eco-checks``) all passed:

* flat timing: func setup +33.5 ps at SS and hold +7.3 ps at FF, shift
  +412.8 ps and +7.3 ps, the ten used spares timed as function cells,
* scan shift: every chain of both levels, chain 0 with 2,144 flops through
  ``spare_regs_1_sdfh_0`` and an even number of inversions,
* four-state run, IR sum (VDD 2.289% + 0.303% = 2.592%, VSS 2.225% +
  0.327% = 2.552%, limit 3%), fanout (most sinks 18), landing (1,248
  landings),
* the node's Liberty against its netlist: better by at most 3.02 ps at SS
  and 1.19 ps at FF, worse by at most 4.65 ps and 2.34 ps,
* hand-off constraints of each mode and corner against sign-off's,
* spare check with the ECO's report: regs 38 cells, 10 used, 28 free, every
  other region 38 free, 0 misses, revision 0x03 on the ties,
* revision ties on the patched synthesis and the ECO's netlist, bit 0 on
  ``u_tie_high_0``.

The release run (``signoff run signoff/det_node_eco2.toml --release`` at
f623f01, own folder, on the clean run's databases) passed in 44 minutes::

    PASS  faults       37 of 37 items passed, 1084 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS det_node_eco2: 32 passed; not applicable: antenna, rebuilt

``make handoff`` at f623f01 (clean tree) wrote the 39 views of release
2.0.1, the node's GDS, netlist and parasitics from the ECO's database and
sign-off run, with a manifest naming the commit. ``make eco-checks-fault-demo`` on
the same build at f623f01 saw each of its seven damaged inputs fail its
check: the ECO DEF without the report, with an intact spare listed and
with revision 0x02 expected (spare check), the ECO netlist without the
report and release 2.0's with it (scan shift), one M6 wire moved (DEF
comparison) and the ECO netlist without the report (flat timing). A CI trial (new clone at 01fb021, empty
HOME, ``.ci/run``) passed in 13 min 18 s beside the clean run.

Before and after
----------------

Release 2.0 from the release 2.0 run, release 2.0.1 from the clean run
above:

======================================  ===================  ===================
figure                                  release 2.0          release 2.0.1
======================================  ===================  ===================
spares used                             0 of 342             10 of 342
cells added, removed, moved, resized    -                    0, 0, 0, 0
nets rerouted                           -                    26
setup at SS, func                       +43.9 ps             +45.2 ps
hold at FF, func                        +7.3 ps              +7.3 ps
setup at SS, shift                      +412.8 ps            +412.8 ps
hold at FF, shift                       +7.3 ps              +7.3 ps
flat timing, func setup and hold        +33.5, +7.3 ps       +33.5, +7.3 ps
wire length                             799,728 um           799,767 um
power at TT on the workload             118.30 mW            118.31 mW
IR drop, VDD and VSS                    2.289%, 2.225%       2.289%, 2.225%
flops on chain 0                        2,143                2,144
ID at 16 tiles                          0x5A0D_0210          0x5A0D_0310
======================================  ===================  ===================

The setup slack rose by 1.2 ps on the same worst paths, all from or to
ports: ``in_data[44]`` to ``u_ingress.ready_q`` (+43.9 to +45.2 ps) and
``out_ready`` to ``u_egress.out_data[46]`` and ``[21]`` (+49.7 to +50.9 ps,
+50.6 to +51.8 ps), in the sign-off timer's path table at SS. None of them
passes a changed net. The cause of the common 1.2 ps was not traced.

Not checked
-----------

* The sign-off command's DRC runs on the windows that it draws (194 of
  968); whether they include the register block's window was not
  determined. The router reported no violation on the changed nets.
* A write of 1 or CLEAR at the edge of a set, a read at a set and START at
  a set are proved on ``det_regs`` and not simulated at the ports
  (testbench notes, Lost discard events).
