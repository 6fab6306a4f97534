First whole sign-off runs of the top
====================================

We took the top from global placement through its clock tree, routing,
fill and GDS (merged with the routed tile), and ran the sign-off command on
it three times. Each run takes about 27 minutes on 15 cores.

First run (commit 738a773)
--------------------------

It failed eleven checks. The causes were:

* the testbench's new header-timing sweep, which had found a real RTL fault
  (a header taken at the edge where a pair starts with slot B idle was
  lost), so bench, coverage, mutants and gatesim failed on the ``lone``
  run; fixed in the sequencer at b5eff6b,
* crossings named under the wrong instance of the register bridge,
* the unread upper bits of ``reg_wdata``,
* the tile scan inputs, which the layout rewires, counted as differing
  macro inputs in equiv and rtl,
* the static drop, 3.6% on VSS with the supplies fed only at five M9 pin
  shapes,
* levels, because the tile's passing run predated the sequencer fix.

Second run (commit efeceee)
---------------------------

With the supply bumps given as sources in a checkerboard on the 43.2 um
M8/M9 mesh the drop read 4.4%: the 1.6 um M9 straps carried each bump's
current over 86 um. Port skew at SS was 53 ps against 50, on registers that
the free ``scan_en`` and ``test_mode`` put on port paths.

Third run (commit df708b8)
--------------------------

The M8/M9 straps are 2.0 um on a 21.6 um pitch (100 bumps per rail), and
sign-off's functional mode holds ``scan_en`` and ``test_mode`` at 0::

    PASS  slack        48 of 48 items passed, 892 s
    PASS  clocks       16 of 16 items passed, 1237 s
    PASS  ir           2 of 2 items passed, 1272 s
    PASS  routing      6 of 6 items passed, 1609 s
    FAIL  crossings    5 of 6 items passed, 151 s
    FAIL  electrical   12 of 13 items passed, 888 s
    SIGNOFF FAIL det_node (not signed off): 27 passed; failed: crossings, electrical

=========================  ===============  ===============  ===============
figure                     first run        second run       third run
=========================  ===============  ===============  ===============
setup WNS at SS            +42.5 ps         +36.1 ps         +36.1 ps
hold WNS at FF             +10.2 ps         +10.0 ps         +10.2 ps
static drop, worst rail    3.64%            4.46%            2.04%
port skew at SS            within 50 ps     53 ps            32 ps
placed cells               not read         not read         33,470
router violations          0                0                0
=========================  ===============  ===============  ===============

The sum of both levels' drops is 2.19% on VDD and 2.18% on VSS against 3%
(``make ir-sum``). Static power at TT on the workload is 119.4 mW, of which
the SRAMs' figure (3 mW each) is an estimate.

What failed or went unchecked
-----------------------------

* crossings, reset/core_rst_n: the reset synchronizer outputs assert at
  once and drive the synchronous resets of 1,494 registers, which the reset
  scheme reads as raw reset paths. This is a design choice of the plan that
  the check does not accept; the fix needs a synchronizer output that
  asserts at a clock edge, with the port gating taken from the pins.
* electrical, port_buffers: ``in_data[51]`` has no input buffer after
  repair. A scripted ECO on the routed database is the fix.
* Both stand in ``signoff/pending``.
