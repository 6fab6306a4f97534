Release 3.0, N4 tried again with the clock gates
================================================

N4 of the release 3.0 plan (top-level floorplan notes, Release 3.0 plan)
aims the top's clock tree leaves at a slew of 48 ps in place of the 32.6 ps
that the tree builder takes from the libraries (``NODE_CTS_MAX_SLEW=48``).
Its first trial, on the RTL of cecd31a, started the repair's buffering pass
after the tree and was left off. With N2's gates in, the trial was run
again on the integrated recovery (N1, N2, N3, N5) at commit 6a692bd, with
``THREADS=4``, and set against the integrated build at the same commit
(``THREADS=8``), whose tile it shares.

Both builds run the buffering pass now, because the far tile's ``scan_en``
pin is left short after the first passes in each::

    integrated   2b |  205 |  7398 | 1466 | ... | -108.092 |  -772.5 | 13 | g_tiles_16.u_tile_15/scan_en
    N4 trial     2b |  222 |  7527 | 1453 | ... | -104.108 |  -703.0 | 14 | g_tiles_16.u_tile_15/scan_en

Stage power at global route, at TT with the workload activity of the
integrated build's sign-off power group (``make stage-power``), and the
sign-off command's slack, clocks and electrical groups on the trial's final
layout (``build/signoff/n4`` of the trial's build folder):

================================  ===============  ===============
figure                            integrated       N4 trial
================================  ===============  ===============
top standard cells (mW)           16.17            15.76
clock buffers, leaves (mW)        0.80, 2.14       0.67, 2.04
hold cells at global route        4,234            2,135
hold cells (mW)                   0.68             0.46
setup at SS, sign-off (ps)        +61.6            +47.3
hold at FF, sign-off (ps)         +9.1             +1.7
clocks group                      pass             pass
================================  ===============  ===============

The trial saves 0.41 mW and about 2,100 hold cells, but its hold at FF in
sign-off is +1.7 ps, against the 10 ps that the flow's repair aims at and
that flat timing needs for the 4 to 6 ps by which hold inside a tile reads
worse there. The hold paths of the trial were not read, and flat timing
and the project's other checks were not run on it. N4 stays off and
counts nothing in release 3.0.
