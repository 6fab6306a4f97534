First synthesis and placement of both levels
============================================

We took the tile and the top from the first complete RTL through global
placement at 1.0 GHz, to count cells, size the outlines and find the long
paths while the RTL is still cheap to change. Both levels were run with the
committed constraints (scan flops swapped in, four tile chains and 17 top
chains stitched, clock gates on ``scan_en``), the top with the tile's
abstract written from its placed database.

Sizing
------

The tile synthesized to 8,182 cells (1,428 flops, 1,219.7 um2), about a
third of the 26,000 cells estimated before the RTL. The top synthesized to
19,744 cells, 9.6% over its planned 18,000, mostly the row stores and the
cloned stations. At 16 tiles the node comes to 150,656 cells at synthesis
and 178,061 placed, against the requirements' 434,000. Fewer tiles only
move the count further away, so ``NUM_TILES`` stays at 16. Nothing was
padded or cut.

The tile outline follows from its placed cell area at 62% (see the
floorplan notes): 70.20 x 35.10 um. The top outline follows from the tiles,
channels, spine and SRAM stacks: 219.24 x 438.48 um.

Results
-------

Tile, after global placement (from ``3_report.log``)::

    worst slack max 25.6
    worst slack min 0.94
    tns max 0.00
    Design area 1387 um^2 63% utilization.

The two worst paths are the held-element select into the 16x8 partial
products (stage E+4, +25.6 ps) and the complex-sum carry chain (stage E+5,
+27.0 ps). The placed netlist was proved equal to the RTL. The SLVT share
is 18.8% against 25%.

Top, after global placement and global route::

    worst slack max 67.29
    worst slack min -11.01
    Total          9034556       1277889           14.14%             1 /  3 / 18
    [INFO GRT-9011] Tightest area (70.7, 207.5) (73.0, 209.8) um: 107% ...

The worst setup path runs from ``in_data`` into the ingress ready register.
The hold miss of 11 ps is on ingress data into the matched-filter SRAM with
ideal clocks; hold is repaired after the clock tree. The SLVT share is 1.6%.

=================  ==========  ==========
figure             tile        top
=================  ==========  ==========
cells, synthesis   8,182       19,744
cells, placed      9,155       31,581
utilization        61.8%       55.6%
setup WNS          +25.6 ps    +67.3 ps
setup TNS          0           0
hold WNS (FF)      +0.9 ps     -11.0 ps
overflow           not run     18 edges
=================  ==========  ==========

What failed or went unchecked
-----------------------------

* The fanout target failed in the tile: 15 registers fed from ``bc_*``
  reach up to 49 sinks through buffers (``s3_stream_a[63]``), against 24.
  The stream and select registers need more copies in the RTL.
* The top's fanout was not measured in this run.
* Neither level has a clock tree or routing yet. Timing is with ideal
  clocks, and the tile's 25.6 ps of margin is thin against clock-gate skew.
* The top's global route has 18 edges one track over, at the west column's
  pin edge, with free tracks beside them.
