Release 1.0.1
=============

Release 1.0.1 adds the node's own abstract and hand-off constraints that
stand alone, and closes the tile's Liberty check at its cause. It changes
neither the RTL nor the layout scripts.

We cloned the repository at commit c9f9a29 into a new folder, pointed its
``build`` at a new, empty folder under ``/var/cache`` and ran ``make signoff
SIGNOFF_ARGS=--record``. It exited 0 after 72 minutes on 15 cores::

    SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS det_node: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================================  =====================
step                                           minutes (wall clock)
=============================================  =====================
tile, synthesis to GDS                         under 1
tile sign-off run                              11
node, synthesis to GDS, with the tile views    2
node sign-off run                              27
project checks and the tile clock report       31
=============================================  =====================

Both layouts equal those of release 1.0 (the closure run at 94f8a0d),
since no input of the flow changed. The final DEF of each level has the
same checksum as that run's, and so do the tile's LEF and Liberty views
and both synthesized netlists. The recorded figures did not move, and
``runs/signoff.csv`` came back unchanged. The layout pictures that ``make
pictures`` drew from this run equal the committed ones, byte for byte.

.. image:: ../doc/images/det_node_routed.png
   :width: 200

No layout changed, so the release runs were not needed. We ran them all the
same at commit c65f51a (documents and tools notes only since c9f9a29), on
this run's databases with an output folder of their own, one after the
other::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS det_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's took 10 minutes and the node's 36.

Project checks
--------------

Every check that ``make signoff`` runs passed::

    flat_timing func SS setup 38.7
    flat_timing func FF hold 8.9
    flat_timing shift SS setup 450.5
    flat_timing shift FF hold 8.9
    ir_sum: VDD top 2.313% + tile 0.331% = 2.644% (limit 3.0%) PASS
    ir_sum: VSS top 2.246% + tile 0.335% = 2.581% (limit 3.0%) PASS
    scan_shift: PASS det_node chain 16: 57 flops, odd inversions, 2386 bits out as shifted in
    liberty_check SS setup: flat worse than the Liberty by at most 1.6 ps, at u_tile_08/scan_in[0]
    liberty_check FF hold: flat worse than the Liberty by at most 3.8 ps, at u_tile_08/res_data[13]
    handoff_sdc det_node-func-ss: PASS        (and the other 11 files)
    node_liberty SS: better by at most 3.58 ps at scan_out[5] hold, worse by at most 5.15 ps at scan_out[12] setup
    node_liberty FF: better by at most 1.59 ps at scan_out[2] hold, worse by at most 2.64 ps at scan_out[2] setup

The four-state run, the floorplan, landing, SLVT and fanout checks of both
levels and the scan shift simulation of all 17 chains of the node and the
four of the tile passed as in release 1.0.

The tile's Liberty check at its cause
-------------------------------------

Release 1.0 failed this check at SS: the last scan output of ``u_tile_00``
and ``u_tile_04`` read 11.6 and 11.5 ps worse flat than through the tile's
Liberty. We reported the path through ``u_tile_00/scan_out[3]`` in both
views on the 1.0 layout. The launch clock reached the tile pin at 220.7 ps
in both. The data reached the first node buffer on the pin's wire
(``max_length80446``) at 530.5 ps through the Liberty and at 526.8 ps flat,
and the node's ``scan_out[0]`` at 697.3 and 693.5 ps. The flat view was
thus 3.8 ps faster. The required time was not the same::

    abstract  u_broadcast.g_store[1]...row_value[79]/CLK  1361.12   clock reconvergence pessimism  24.05   required  1055.17
    flat      u_tile_07/u_held.g_buf[1].row[55]/CLK       1354.30   clock reconvergence pessimism  15.39   required  1039.69

The output budget of ``scan_out[0]`` counts from the register nearest the
mean clock arrival. Each view measured that mean over its own registers,
and the flat view took in the 16 tiles' registers (383.9 ps against
390.2 ps), so it counted from a register inside ``u_tile_07``. That clock
arrives 6.8 ps earlier and shares fewer buffers with the launch, which took
8.7 ps of common-path credit away. The 15.5 ps came from the check's
constraints, not from the Liberty.

We tested the two candidates that the symptom suggested before changing
anything:

* a load beyond the index of the output's delay table: the tile pin drives
  6.4 fF, and the table of ``scan_out[3]`` runs from 0.32 to 92.2 fF,
* the resistance of a long wire behind the pin, which a lumped load does
  not see: the node already buffers that wire 2.5 ps from the pin, and the
  flat view reads the buffer's input 3.7 ps earlier than the Liberty does.

Neither reads the flat view worse. The fix went into the check: both views
now read the node's functional hand-off constraints of the corner, whose
budgets are numbers at the clock ports, so that every port path meets the
same required time in both views. The bound stayed at 10 ps. The layout and
the way the views are written did not change.

=========================  ===================  ===================================
figure (SS, setup)         release 1.0          release 1.0.1
=========================  ===================  ===================================
``u_tile_00/scan_out[3]``  11.6 ps worse flat   3.8 ps better flat
``u_tile_04/scan_out[3]``  11.5 ps worse flat   4.0 ps better flat
worst pin, flat worse      11.6 ps              1.6 ps (``u_tile_08/scan_in[0]``)
functional pins            -1.6 to +9.6 ps      -1.6 to +9.6 ps
check                      FAIL                 PASS
=========================  ===================  ===================================

The functional pins did not move. ``res_data`` reads 0.8 to 9.6 ps better
flat (the check's table gives flat minus Liberty), so it never shared the
cause. At FF
the worst pin reads 3.8 ps worse flat, against 4.1 ps before.

Hand-off constraints
--------------------

``make handoff-sdc`` writes each mode of each level at SS, TT and FF from
the routed database. The first version read the project's SDC files in a
session of its own, where the helper measured the mean again. It chose
``row_value[79]`` at SS where sign-off had chosen ``root_held[217]``, and
``row_value[230]`` against ``row_value[252]`` at FF, registers that lie
equally close to the mean but whose early and late arrivals split a
little differently (late 419.4 against 418.9 ps at SS). The generator now
reads the sign-off run's record of each mode (``timing/MODE/CORNER/
effective.sdc``, in ns), so that the files give the budgets that sign-off
judged::

    handoff_sdc: func SS reference u_broadcast.root_held[217]$_DFF_P_/CLK early 361.6 late 418.9 ps
    handoff_sdc: func SS reference u_bridge.held_wdata[2]$_DFFE_PP_/CLK early 63.1 late 74.3 ps
    handoff_sdc: func SS, 486 port delays and 3 bounds resolved

``make handoff-sdc-check`` compares the worst setup and hold slack at every
port between the record and each hand-off file, without common-path credit
on either side. All 12 files agreed within 0.005 ps, against a bound of
0.05 ps. A copy with one budget 1 ps late failed::

    handoff_sdc det_node-func-ss, one budget 1 ps late: over the bound, in_data[7] setup: 79.50 against 78.50 ps
    handoff_sdc: FAIL, 1 port checks differ by more than 0.05 ps better or 0.05 ps worse

Before the reset bounds moved with their outputs, the first comparison had
found the path from ``core_rst_n`` to ``out_valid`` about 361 ps better in
the hand-off file, the reference register's early arrival, since a bound
that ends at a port takes the port's delay off.

``make handoff-sdc-credit`` times the node's functional mode with the
credit. The hand-off files read the outputs up to 30.2 ps worse at SS and
21.8 ps at FF (``in_ready`` hold) and never better, and the worst port
slacks (``in_data[41]`` setup, ``scan_in[10]`` and ``reg_wdata[14]`` hold)
are the same in both. A copy with ``in_ready`` 31 ps early failed it.

The layout tool, in which these checks run, times a few cells up to 4 ps
slower than sign-off's timer: ``in_data[41]`` setup reads 30.1 ps there and
34.0 ps in sign-off and in sta, the whole difference in the delay of one
``AO32x1_ASAP7_75t_SL`` (39.9 against 36.1 ps). Each comparison therefore
times both sides in one tool.

The node's abstract
-------------------

``make node-views`` writes the LEF and the Liberty at SS, TT and FF, one
corner a session, from the functional hand-off constraints without a
driving cell on the clock ports. The LEF holds the outline (219.24 x
438.48 um), 68 pins on M6 at the west edge, 68 on M4 at the east edge, 111
on M5 at the south edge, VDD and VSS on their 11 M9 straps each, and
obstructions over M1 to M9.

We first timed the Liberty with the model's cell derate turned off, taking
its arcs to carry the node's derates. The outputs then read 27 to 30 ps
better than the netlist at SS and the inputs agreed. The setup and hold
arcs carry the derates, and the clock to output arcs do not, so the check
times the model with the usual derates. A view written with a driving cell
on both clock ports equalled the one without, byte for byte.

``make node-liberty-check`` compares setup and hold at the 245 ports
through the model and through the node's and the tiles' netlists with their
parasitics, with a bound of 10 ps each way (the node's hold repair margin).
The TT view given in place of the SS view failed it::

    node_liberty SS, the TT view in place of the SS view: better by at most 217.03 ps at scan_out[12] setup
    node_liberty: FAIL, 427 port checks differ by more than 10 ps better or 10 ps worse

Tile clock arrival
------------------

``make tile-clock`` read the arrival at the 16 tile clock pins and the
mean at each tile's registers flat, midway between early and late::

    tile_clock SS: tile clock pins 201.4 to 211.3 ps, insertion to the tile registers 172.6 to 176.4 ps, tile register means 376.3 to 387.5 ps
    tile_clock SS: node registers 390.2 ps (8856 registers)
    tile_clock FF: tile clock pins 130.0 to 135.4 ps, insertion to the tile registers 101.7 to 104.1 ps, tile register means 232.0 to 237.5 ps
    tile_clock FF: node registers 237.7 ps (8856 registers)

Hand-off
--------

``make handoff`` at commit af0e495, from a clean tree on this run's
databases, wrote 39 files with the manifest, among them the node's LEF and
Liberty views and the 12 constraint files. It no longer hands off the
project's SDC files, which source the sign-off command's helper.

CI
--

A fresh clone at af0e495 ran ``bash .ci/run`` with an empty ``HOME`` and
passed in 12.3 minutes. The later commits change documents, the tools
notes and the Makefile's help only.

Not run
-------

The hand-off constraints of the tile were compared with the tile's
sign-off record only, and no chip-level timing of the node's abstract was
tried.
