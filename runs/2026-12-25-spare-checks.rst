Project checks with spare cells
===============================

Release 2.0 places spare cells at both levels after global placement. Every
spare cell's instance name starts with ``spare_``. Spare gates have their
inputs tied and their outputs open, and spare flops are scan flops with D,
SI, SE and CLK tied, on no chain and no clock tree. The project's floorplan
checks and the scan shift simulation counted every scan flop and failed on
one off a chain, and flat timing failed on any unclocked register, so each
of them would have failed on the first layout with spares.

We saw this on copies of the placed tile and top to which a test script
(``tests/spares/add_spares.tcl``) adds two groups of seven spare cells at
each level: a tie cell, two ``SDFHx1`` flops and four gates, one of them
SLVT. The copies were routed with the flow's own stages. The checks of the
previous commit gave on them::

    check_floorplan: 1594 scan flops, chains of 397 398 397 398
    check_floorplan: FAIL, 4 scan flops are on no chain
    check_floorplan_node: FAIL, 4 scan flops are on no chain
    scan_shift: FAIL det_tile: 4 scan flops on no chain, first spare_held_0_flop_0
    flat_timing: FAIL, There are 68 unclocked register/latch pins.

Fix
---

Each check now tells a spare apart by the ``spare_`` prefix of the leaf
instance name, the part after the last ``/``, so that a tile's spares are
found inside the node's flat view too. Spare flops are counted and reported
on a line of their own and left out of the chain and clock rules. A spare
flop in use fails, because a change that uses one must also chain it:

* the floorplan checks fail on a chain that passes a spare flop and on a
  spare flop with an input that no tie cell drives or an output with a load,
* the scan shift simulation fails on the same two faults in the routed
  netlists,
* flat timing leaves the unclocked and unconstrained pins of spare cells
  out of its count, reports how many it left out, and fails on a spare flop
  that any clock reaches.

The SLVT share counted spare cells among the function cells, so it now
leaves them out and reports them. The fanout check needed no change. In
the tile it counts the registers that the ``bc_*`` ports reach through
logic, which a tied spare never is, and in the top it counts registers by
the names of their units. Its figures on the copies with spares equal those
without.

New output lines, as on the copies with spares::

    check_floorplan: 4 spare flops, 14 spare cells in all
    check_floorplan_node: 4 spare flops of the top, 14 spare cells in all
    slvt_share: 14 spare cells left out, 2 of them SLVT
    scan_shift: det_tile has 4 spare flops
    flat_timing: 68 spare flops, 238 spare cells in all
    flat_timing: 68 unclocked or unconstrained pins of spare cells left out

Results
-------

The current design was built from an empty build folder (``make
tile-final``, ``make node-final``, ``make tile-place node-place``, two
threads). No sign-off run was made, so flat timing and the scan shift read
the layout's ``6_final.v`` and its one ``6_final.spef`` at every corner,
which is why flat timing reads below the figures of release 1.1.

======================================  ==========================  ==========================
check                                   before the change           after the change
======================================  ==========================  ==========================
tile floorplan, current design          PASS, 1,590 scan flops      PASS, 0 spare flops
top floorplan, current design           PASS, 8,918 scan flops      PASS, 0 spare flops
SLVT share, tile and top                22.7% and 7.8%              22.7% and 7.8%
fanout, tile and top                    24 and 18 sinks             24 and 18 sinks
flat timing, func SS and FF             +31.7 ps, +7.7 ps           +31.7 ps, +7.7 ps
flat timing, shift SS and FF            +420.5 ps, +7.7 ps          +420.5 ps, +7.7 ps
scan shift, current design              PASS, 4 and 17 chains       PASS, 4 and 17 chains
tile floorplan, copy with spares        FAIL, 4 flops on no chain   PASS, 4 spare flops
top floorplan, copy with spares         FAIL, 4 flops on no chain   PASS, 4 spare flops
SLVT share, tile copy with spares       22.7% (2,036 of 8,975)      22.7% (2,034 of 8,961)
scan shift, copies with spares          FAIL, 4 flops on no chain   PASS, 4 and 17 chains
flat timing, copies with spares         FAIL, 68 unclocked pins     PASS in both modes
======================================  ==========================  ==========================

The scan shift of the current design printed the same line for every
chain before and after the change. Flat timing of the copies with spares
(``make spare-flat-timing``) gave::

    flat_timing func SS setup 21.7
    flat_timing func FF hold 8.7
    flat_timing shift SS setup 466.7
    flat_timing shift FF hold 8.7

The copies' clock trees and routes were built again by the flow with one
thread, so their slacks are not figures of the design.

Failing on damaged copies
-------------------------

``make checks-fault-demo`` builds damaged copies with the spares in place
and expects each changed check to fail with the line that names its fault.
A pass, or a failure for another reason, stops it. The damage script
(``tests/spares/damage.tcl``) takes the 21st flop of chain 0 off its chain
and lets the chain go on without it (``unchained``), ties the clock pin of
that flop (``unclocked``), or clocks one spare flop and threads another into
chain 0 (``spare_used``). The lines seen:

===============================  ==================================================================
check and copy                   failing line
===============================  ==================================================================
tile floorplan, unchained        ``check_floorplan: FAIL, 1 scan flops are on no chain``
tile floorplan, spare_used       ``chain 0 passes the spare flop spare_lane_0_flop_1``,
                                 ``spare flop spare_lane_0_flop_0 is in use (CLK on _01600_)``
top floorplan, unchained         ``check_floorplan_node: FAIL, 1 scan flops are on no chain``
top floorplan, spare_used        ``chain 0 passes the spare flop spare_regs_0_flop_1``,
                                 ``spare flop spare_regs_0_flop_0 is in use (CLK on core_clk)``
scan shift, tile unchained       ``FAIL det_tile: 1 scan flops on no chain, first
                                 \u_held.g_buf[1].row[97]$_DFF_P_``
scan shift, tile spare_used      ``FAIL det_tile: chain 0 passes the spare flop spare_lane_0_flop_1``
flat timing, tile unclocked      ``FAIL, 16 unclocked register clock pins outside the spare cells,
                                 first g_tiles_16.u_tile_12/u_held.g_buf[1].row[97]$_DFF_P_/CLK``
flat timing, tile spare_used     ``FAIL, spare flop g_tiles_16.u_tile_12/spare_lane_0_flop_0 is
                                 clocked by core_clk``
SLVT share, bound 20%            ``slvt_share: FAIL, SLVT share 22.7% is above 20%``
===============================  ==================================================================

Flat timing of the damaged tiles links them into the routed top of the
current design. On the ``spare_used`` copy the scan shift also failed the
shift of chain 0, since the threaded spare flop has no clock.

What failed or went unchecked
-----------------------------

* The spare stage itself is not in this repository, so the checks were
  tried only on the test script's spares. A stage that names its cells
  otherwise, or puts them in a hierarchy of their own, will not be found.
* The top's damaged copies were checked only by the floorplan check. The
  scan shift and flat timing saw damage inside the tile alone.
* Spare gates are counted but not checked for use, since a change may use
  them without chaining anything.
* Flat timing and the scan shift read no sign-off views, since no sign-off
  run was made.
