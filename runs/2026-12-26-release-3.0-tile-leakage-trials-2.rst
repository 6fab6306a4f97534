Release 3.0: the tile's leakage, third attempt
==============================================

After the first tile leakage trials the tile still leaked more than the
plan's 15.3 uW (top-level floorplan notes, Release 3.0 plan, Targets). On
main's 8-thread build of cd2c04e the sign-off power group reads 16.95 uW
at TT. Each threshold voltage step of the kit costs ten times the leakage
(INVx1 at TT: 25.6 pW RVT, 251.5 pW LVT, 2,551.8 pW SLVT), and the flow
used only LVT and SLVT. A second pass of the threshold voltage swap after
routing now moves LVT cells to RVT under the same floors and rules, and
the tile leaks 14.42 uW on the same build. This is the flow's default from
9881363.

Where the leakage is
--------------------

We measured the routed tile of that build in the layout tool with the
platform's TT Liberty of all three flavours. The total here uses the
tool's default activity, so it reads 16.56 uW and not sign-off's figure.

===============================  =====  ====================  ====================
LVT cells                        count  leakage at TT (uW)    same cells as RVT
===============================  =====  ====================  ====================
flops                            1,558  4.39                  0.46
logic                            6,310  4.38                  0.46
hold and repair buffers          1,161  1.04                  0.11
clock tree and clock gates       116    0.41                  0.04
spares                           114    0.12                  not moved
===============================  =====  ====================  ====================

Every LVT function cell has an RVT twin of the same footprint. SLVT cells
carry 6.2 uW in the same measurement.

Trials
------

L4 bars the repairs after the tree and on global routes from cells that
leak more than four times the cell that they replace
(``TILE_SIZING_LEAKAGE_LIMIT=4``, ``set_opt_config -limit_sizing_leakage``),
which keeps LVT cells out of SLVT and still allows drive steps. The
repair after the tree then changed 280 threshold voltages in place of
1,516::

    [INFO RSZ-0101] Cells with leakage > 4.0X current cell will not be considered for sizing
    [INFO RSZ-0051] Resized 693 instances: 290 up, 0 up match, 123 down, 280 VT

RVT sets ``VT_SWAP_RVT=1`` for the swap stage (``flow/vt_swap.tcl``). The
stage reads the platform's RVT LEF and its SS and FF Liberty, and after the
SLVT to LVT pass tries every LVT function cell on its RVT twin, widest
setup slack first, under the same setup floor of 16 ps at every corner,
the hold margin and no new electrical fault. Spares, untouchable cells,
tie and tap cells, cells on a clock net (registers and clock gates among
them) and the cells of the port paths keep their flavour. Registers stay
LVT because their clock pin load moves the tree's arrivals, from which the
SDC counts the port budgets, and an RVT flop's clock-to-output and setup
time are longer. The swap's summary::

    moved to LVT          1515
    kept SLVT by margin   565
    moved to RVT          4241
    kept LVT by margin    2193
    kept LVT by rule      1782
    kept LVT, port paths  1037
    setup WNS at SS (ps)  48.61 -> 16.02
    hold WNS at FF (ps)   9.61 -> 9.61
    leakage at SS (uW)    203.27 -> 116.50

Only the swap reads RVT views, so every earlier stage keeps the flavours of
the configuration. The final report, the GDS merge, the tile's timing
views and the hand-off constraints read RVT as well (``flow/tile.mk``,
``flow/tile_views.tcl``, ``flow/handoff_sdc.tcl``). The GDS merge's layer
file lists the cell LEFs, so the final step writes it again.

Results
-------

The base and RVT are the same 8-thread build of cd2c04e, before and after
the RVT pass (the folders ``rvt/build/signoff/base_power``, ``base_slack``
and ``rvt``). L4 was built from the tree stage on at 4 threads on that
base's placement (``build/signoff/leak4``). All figures come from the
sign-off command's power and slack groups (``signoff run
signoff/det_tile.toml --only power,slack -j 4``), and for RVT also its
clocks and electrical groups, which passed.

======================  ==========  ==========  ==========
figure                  base        L4          RVT
======================  ==========  ==========  ==========
leakage at TT (uW)      16.95       16.29       14.42
power at TT (mW)        4.031       4.054       3.960
setup at SS (ps)        +20.0       +18.9       +20.6
hold at FF (ps)         +9.0        +9.8        +9.0
======================  ==========  ==========  ==========

L4 lowers leakage by 0.66 uW but raises power by 0.022 mW, since the
repair upsizes where it had swapped flavours. It stays as a setting that
is not set. RVT lowers leakage by 2.53 uW and power by 0.071 mW, and
meets the plan's target. Hold at FF stays at +9.0 ps, on a scan hop with
no RVT cell.

Views before and after the swap
-------------------------------

``make tile-views-check`` writes the tile's views from the routed database
before the swap with the final parasitics and compares them with the
flow's own. On the RVT build it fails::

    compare_tile_views: det_tile.lef differs in 4 lines
    compare_tile_views: det_tile_ss.lib differs in 48 lines
    compare_tile_views: det_tile_tt.lib differs in 12 lines
    compare_tile_views: det_tile_ff.lib differs in 8 lines
    compare_tile_views: FAIL, views in .../det_tile and .../det_tile/views_unswapped differ

Beside the minimum period, which the check allows, the Liberty views
differ by 0.01 ps in some entries of ``core_rst_n``'s setup and hold
tables. The path from ``core_rst_n`` to ``s5_last`` at SS shows the cause::

    before  0.5047  9.3240  25.2544  73.5680 v _16154_/Y (AND2x2_ASAP7_75t_L)
    after   0.5047  9.3365  25.2544  73.5680 v _16154_/Y (AND2x2_ASAP7_75t_L)

The AND2 on the port's path is kept, but the timer gives its output the
worst slew of all its inputs, and its other input is driven from logic
that moved to RVT. The hold time at ``s5_last`` moves by 0.0024 ps, which
changes the second decimal of the view. The keep rule covers the port
paths' cells and their loads, not the fan-in of their side inputs. The
abstract LEF gains obstructions on the RVT implant layers (``RVTN``,
``RVTP``) over the whole tile, as it has for the other flavours. The check
stays failing and is listed as open.

Misses and weaknesses
---------------------

* ``make tile-views-check`` fails, as above. It is not part of ``make
  signoff``. The top is built on the tile's final views in every run, so
  it times the views that it gets.
* The kit's RVT FF Liberty has an unconditional A to Y arc on XOR2 and
  XNOR2 (x1 and x2) that its SS view lacks. The swap stage links the SS
  view, so its own hold check at FF leaves that arc out for the 221 such
  cells that went to RVT. Sign-off reads the FF view alone and gave the
  same hold at FF.
* The swap is greedy in slack order, and 1,924 LVT logic cells stay within
  10 to 40 ps of setup slack at SS. Registers (4.39 uW), the port paths'
  buffers and the clock tree keep LVT by rule.
* The swap's cell list names 313 instances twice (SLVT to LVT, then LVT to
  RVT).
* L4 and RVT were each measured on one build. Only the power, slack,
  clocks and electrical groups ran on them; the whole tile and the top are
  signed off in the run at 9881363 or later.
