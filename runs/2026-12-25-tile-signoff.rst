First whole sign-off run of the tile
====================================

We took the tile from global placement through its clock tree, routing,
antenna repair, fill and GDS, and ran the sign-off command on it in every
mode and corner. The first run failed only on ``record``, because the
figures file had no row for the tile yet. The second run, with
``--record``, gave::

    PASS  slack        30 of 30 items passed, 50 s
    PASS  clocks       10 of 10 items passed, 166 s
    PASS  drc          3 of 3 items passed, 274 s
    PASS  ir           2 of 2 items passed, 346 s
    SIGNOFF PASS det_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run took 5 minutes 50 seconds on 15 cores. Its figures are in
``runs/signoff.csv``.

Clock tree and hold
-------------------

The tree has 112 LVT buffers in six levels with skew bounded at 20 ps. The
mean insertion delay is 176 ps at SS, 130 ps at TT and 104 ps at FF, within
the tile's budget of 180 ps at SS, which the top's tree takes as the time by
which it reaches the tile clock pins early. After the tree the SDC is read
again and setup and hold are repaired. Hold repair added 1,591 buffers and
took utilization from 64% to 71%. About 1,070 of them sit on paths from the
input pins, because the tile's input budget gives hold no credit for the
top reaching the tile clock pin early; 515 are on scan paths from QN to SI.

=====================  ===============  ==================
figure                 placement        sign-off, routed
=====================  ===============  ==================
setup WNS at SS        +29.6 ps         +35.9 ps
hold WNS at FF         +1.1 ps          +6.2 ps
placed cells           9,329            10,702
utilization            63.8%            71.0%
router violations      not run          0
clock skew             n/a              6.5 ps
clock slew at TT       n/a              22.8 ps (limit 60)
static drop            not run          0.18% (limit 0.5%)
power (workload, TT)   not run          4.38 mW
=====================  ===============  ==================

What failed or went unchecked
-----------------------------

* The 1,070 input hold buffers are the cost of a zero minimum input delay
  on the tile's ports. A minimum delay derived from the top's early tile
  clock would remove most of them; the top's flat timing must confirm it
  first.
* The static drop was judged with the tile fed over its own M5 straps, not
  at the points where the top lands on them (review case S3).
* The hold slack of 6.2 ps is close to the 4 to 6 ps by which hold inside a
  block reads worse in flat timing.
* The tile's own floorplan, fanout and equivalence scripts were not rerun
  on the routed database; sign-off's equivalence check passed.

The routed tile (commit of this record), standard cells only:

.. image:: ../doc/images/det_tile_routed.png
