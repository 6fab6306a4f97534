Project checks on the routed levels
===================================

We ran the project's own checks on the routed tile and on the top of
commit df708b8 after its third sign-off run.

Flat timing (``make -j2 flat-timing``, 12 minutes) linked the top with its
16 tiles (204,707 leaf cells) and read each tile instance's parasitics::

    flat_timing func SS setup 35.9
    flat_timing func FF hold 6.2
    flat_timing shift SS setup 424.1
    flat_timing shift FF hold 6.2

The worst setup path lies inside the tiles (the held-element select into a
partial product, as in the tile's own sign-off), and the worst hold path is
a scan hop inside a tile. Flat timing reads no worse than each level alone.

The scan shift simulation (``make scan-shift``, 3.5 minutes) traced and
shifted every chain: the tile's four chains of 397 and 398 flops, the top's
16 core chains of 2,142 or 2,143 flops (each through its tile's four
chains) and the cfg_clk chain of 55 flops. All 8,898 top flops and 1,590
tile flops lie on exactly one chain::

    scan_shift: PASS det_node chain 16: 55 flops, odd inversions, 2388 bits out as shifted in
    scan_shift: PASS

The IR sum (``make ir-sum``) gives 2.19% on VDD and 2.18% on VSS against 3%.
Each of these scripts was seen to fail on a bad input (a missing SPEF, a
tightened period, swapped scan inputs, a report without drop figures).

Not run on the routed databases: the tile's own floorplan and fanout
scripts, which CI runs after placement.
