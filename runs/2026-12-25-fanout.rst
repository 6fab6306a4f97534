Broadcast fanout fix at both levels
===================================

After the first placement the fanout check failed at both levels. It counts
the sinks that a register in the broadcast or pass-control paths reaches
through buffers and inverters, against 24.

Tile
----

The fanout check's output on the first placed tile::

    fanout_check: broadcast, 15 registers over the limit
    s3_stream_a[63] 49, s3_stream_a[15] 48, s3_k[1] 39, s3_stream_b[3] 38 ...

Each stream bit fed both the real and the imaginary multiply of one held
part, and each select copy steered four element bits. We split each 16x16
product at the held operand's byte boundary instead of the stream's, keep
four copies of the stream slice (one per held byte, each feeding one 8x16
multiply) and sixteen copies of the element select, and decode the first
and last beat flags before the input register. The partial-product
registers keep their names, and the random tile bench stayed bit-exact.

Top
---

The first placed top had 47 registers over 24, the worst the P-pass flag in
the sequencer (300 sinks) and the iterate SRAM's ce register (277 sinks,
mostly the write-data select). The flag is now registered in 32 copies in
the collector, the write-data select follows the grant instead of the ce
register, and the result and held selects, the collector station selects
and the beat counter are kept in 64, 32, 8 per station and 3 copies. The
SRAM traces of every smoke run were identical before and after.

Results
-------

=============================  ==============  ==============
figure                         before          after
=============================  ==============  ==============
tile, most sinks               49              24
tile flops                     1,428           1,590
tile utilization               61.8%           63.8%
tile WNS / hold                +25.6 / +0.9    +29.6 / +1.1 ps
tile SLVT share                18.8%           22.7%
top, most sinks                300             18
top WNS / TNS at SS            +64.2 / 0       -42.2 / -47.5 ps
top hold at FF                 -11.2           -10.3 ps
=============================  ==============  ==============

What failed or went unchecked
-----------------------------

* The top's setup now misses by 42 ps on the ``scan_en`` input into the
  north tiles (``u_tile_15``, then ``u_tile_11`` at -5 ps). No register
  launched path misses. The buffer tree on ``scan_en`` changed shape with
  the 197 added scan flops; the miss is inside the 50 ps allowed at
  placement and stays open until the clock tree and repair.
* The tile has no fanout margin: one stream bit drives exactly 24 sinks.
* The top check counts the iterate write-data select behind a gate, not
  the ce register; its 256 loads hang on a buffer tree there.
