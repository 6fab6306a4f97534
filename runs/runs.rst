Run table
=========

Every run that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, ideal clocks
before the clock tree. Hold is at the fast corner. Overflow is the global
router's count of gcell edges over capacity. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - tile synthesis
     - 837d9c5
     - det_tile
     - synthesis
     - 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,182
     - 1,219.7
   * - tile placement
     - 837d9c5
     - det_tile
     - global placement
     - +25.6
     - 0
     - +0.9
     - not run
     - not run
     - 9,155
     - 1,385.9
   * - top synthesis
     - 0b1e294
     - det_node
     - synthesis
     - +3 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,744
     - 3,571
   * - top placement
     - 0b1e294
     - det_node
     - global route
     - +67.3 (+69.8 after global route)
     - 0
     - -11.0
     - 18
     - not run
     - 31,581
     - not recorded

   * - tile placement, cloned stream and select
     - 6f00cfb
     - det_tile
     - global placement
     - +29.6
     - 0
     - +1.1
     - not run
     - not run
     - 9,329
     - 1,430.9
   * - top placement, cloned selects
     - 574b6a6
     - det_node
     - global placement
     - -42.2
     - -47.5
     - -10.3
     - not run
     - not run
     - 37,019
     - not recorded

   * - tile sign-off
     - 17199d1
     - det_tile
     - GDS, whole sign-off run (PASS)
     - +35.9
     - 0
     - +6.2
     - 0
     - 0
     - 10,702
     - 1,580.9
   * - top sign-off, third run
     - df708b8
     - det_node
     - GDS, whole sign-off run (FAIL: crossings, electrical)
     - +36.1
     - 0
     - +10.2
     - 0
     - 0
     - 33,470
     - 5,610.3
   * - tile, closure run
     - 94f8a0d
     - det_tile
     - GDS, whole sign-off run from an empty build folder (PASS)
     - +38.7
     - 0
     - +9.8
     - 0
     - 0
     - 10,168
     - 1,529.4
   * - top, closure run
     - 94f8a0d
     - det_node
     - GDS, whole sign-off run from an empty build folder (PASS)
     - +34.0
     - 0
     - +9.2
     - 0
     - 0
     - 33,233
     - 5,708.3
   * - tile, release run
     - d42823d
     - det_tile
     - release run on the closure run's databases (PASS)
     - +38.7
     - 0
     - +9.8
     - 0
     - 0
     - 10,168
     - 1,529.4
   * - top, release run
     - d71207f
     - det_node
     - release run on the closure run's databases (PASS)
     - +34.0
     - 0
     - +9.2
     - 0
     - 0
     - 33,233
     - 5,708.3
   * - tile, release 1.0.1 run
     - c9f9a29
     - det_tile
     - GDS, whole sign-off run from an empty build folder (PASS)
     - +38.7
     - 0
     - +9.8
     - 0
     - 0
     - 10,168
     - 1,529.4
   * - top, release 1.0.1 run
     - c9f9a29
     - det_node
     - GDS, whole sign-off run from an empty build folder (PASS)
     - +34.0
     - 0
     - +9.2
     - 0
     - 0
     - 33,233
     - 5,708.3
   * - tile, release run of 1.0.1
     - c65f51a
     - det_tile
     - release run on the release 1.0.1 run's databases (PASS)
     - +38.7
     - 0
     - +9.8
     - 0
     - 0
     - 10,168
     - 1,529.4
   * - top, release run of 1.0.1
     - c65f51a
     - det_node
     - release run on the release 1.0.1 run's databases (PASS)
     - +34.0
     - 0
     - +9.2
     - 0
     - 0
     - 33,233
     - 5,708.3
   * - ECO, first stage and sign-off without function
     - d373aed, ECO scripts of 1426102 in the working tree
     - det_node_eco1
     - GDS; logic, layout, timing and deck groups pass, power and IR fail on the unpatched bench
     - +32.6
     - 0
     - +9.2
     - n/a (incremental)
     - 0
     - 33,345
     - 5,724.1
   * - ECO, first whole sign-off run
     - a54f44d, bench patch of f53a242
     - det_node_eco1
     - whole sign-off run, record fails with no recorded row (FAIL)
     - +32.6
     - 0
     - +9.2
     - n/a (incremental)
     - 0
     - 33,345
     - 5,724.1
   * - release 1.1 run, first start
     - ce5ee9f
     - all
     - stopped during the 1.0.1 project checks when the bench patch changed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.1 run, second start
     - 90af5c0
     - all
     - det_tile and det_node PASS with their checks; the ECO stopped at its final copy, whose folder did not exist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tile, release 1.1 run
     - 98d9543
     - det_tile
     - GDS, whole sign-off run from an empty build folder (PASS)
     - +38.7
     - 0
     - +9.8
     - 0
     - 0
     - 10,168
     - 1,529.4
   * - top, release 1.1 run
     - 98d9543
     - det_node
     - GDS, whole sign-off run from an empty build folder (PASS)
     - +34.0
     - 0
     - +9.2
     - 0
     - 0
     - 33,233
     - 5,708.3
   * - ECO, release 1.1 run
     - 98d9543
     - det_node_eco1
     - GDS, whole sign-off run from an empty build folder (PASS)
     - +32.6
     - 0
     - +9.2
     - n/a (incremental)
     - 0
     - 33,345
     - 5,724.1
   * - ECO, release run of 1.1
     - 26c3fd5
     - det_node_eco1
     - release run on the release 1.1 run's databases (PASS)
     - +32.6
     - 0
     - +9.2
     - n/a (incremental)
     - 0
     - 33,345
     - 5,724.1

   * - release 2.0, first clean run
     - 0c72ef2
     - det_tile
     - sign-off (PASS)
     - +33.5
     - 0
     - +9.5
     - 0
     - 0
     - 10,519
     - 1,560.8
   * - release 2.0, first clean run
     - 0c72ef2
     - det_node
     - sign-off (FAIL: VSS drop 2.551%)
     - +35.6
     - 0
     - +9.7
     - 0
     - 0
     - 33,716
     - 6,459.6
   * - release 2.0, clean run
     - b9ef2c5
     - det_tile
     - sign-off (PASS)
     - +33.5
     - 0
     - +9.5
     - 0
     - 0
     - 10,519
     - 1,560.8
   * - release 2.0, clean run
     - b9ef2c5
     - det_node
     - sign-off (PASS)
     - +43.9
     - 0
     - +7.3
     - 0
     - 0
     - 34,386
     - 6,536.9
   * - release 2.0, release run
     - 1f6c48d
     - det_tile
     - release run on the clean run's databases (PASS)
     - +33.5
     - 0
     - +9.5
     - 0
     - 0
     - 10,519
     - 1,560.8
   * - release 2.0, release run
     - 28e2102
     - det_node
     - release run on the clean run's databases (PASS)
     - +43.9
     - 0
     - +7.3
     - 0
     - 0
     - 34,386
     - 6,536.9
   * - release 2.0.1, ECO stage and partial sign-off
     - d46382d
     - det_node_eco2
     - structure, equiv, frozen, slack, routing (all PASS)
     - +45.2
     - 0
     - +7.3
     - 0
     - 0
     - 34,386
     - 6,536.9
   * - release 2.0.1, clean run
     - 01fb021
     - det_tile
     - sign-off (PASS)
     - +33.5
     - 0
     - +9.5
     - 0
     - 0
     - 10,519
     - 1,560.8
   * - release 2.0.1, clean run
     - 01fb021
     - det_node
     - sign-off (PASS)
     - +43.9
     - 0
     - +7.3
     - 0
     - 0
     - 34,386
     - 6,536.9
   * - release 2.0.1, clean run
     - 01fb021
     - det_node_eco2
     - ECO stage and sign-off (PASS)
     - +45.2
     - 0
     - +7.3
     - 0
     - 0
     - 34,386
     - 6,536.9
   * - release 2.0.1, release run
     - f623f01
     - det_node_eco2
     - release run on the clean run's databases (PASS)
     - +45.2
     - 0
     - +7.3
     - 0
     - 0
     - 34,386
     - 6,536.9
   * - repair-area trial, top synthesis at high effort
     - 9156621
     - det_node
     - global route
     - -189.2 at placement, +21.3 after global route
     - 0 after global route
     - +11.0
     - 2
     - not run
     - 35,221
     - 5,941.9
   * - repair-area trial, no M5 pair at the west row ends
     - 116ac84
     - det_node
     - global route
     - -185.3 at placement, +10.7 after global route
     - 0 after global route
     - +10.2
     - 4
     - not run
     - 33,716
     - 6,459.6
   * - recovery trials, repair after the tree on failing paths only
     - 9d7dcb0
     - det_node
     - global route, release 2.0's netlist
     - +28.4 after global route
     - 0 after global route
     - +10.4
     - not recorded
     - not run
     - 35,877
     - 6,133.1
   * - recovery trials, repair after the tree in three rounds
     - 9d7dcb0
     - det_node
     - global route, release 2.0's netlist
     - +26.3 after global route
     - 0 after global route
     - +10.0
     - not recorded
     - not run
     - 34,876
     - 6,404.5
   * - recovery trials, power recovery after the repair on global routes
     - 9d7dcb0
     - det_node
     - global route, release 2.0's netlist (every step taken back)
     - +24.7 after global route
     - 0 after global route
     - +10.1
     - not recorded
     - not run
     - 34,386
     - 6,536.9
   * - recovery trials, release 3.0 RTL at max effort
     - 88cc8e8
     - det_node
     - global route
     - -192.7 at placement, +38.6 after global route
     - 0 after global route
     - +10.3
     - not recorded
     - not run
     - 34,042
     - 5,804.4
   * - recovery trials, tile chains threaded by clock leaf
     - 2b5c327
     - det_tile
     - global route (no chain threaded, same as release 2.0)
     - +12.7 after global route
     - 0 after global route
     - +10.4
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - release 3.0 run
     - cecd31a
     - det_tile
     - sign-off (SIGNOFF PASS, 28 checks, 1 fault)
     - +52.9
     - 0
     - +9.7
     - 0 (router)
     - 0
     - 10,568
     - 1,570.5
   * - release 3.0 run
     - cecd31a
     - det_node
     - sign-off (SIGNOFF PASS, 30 checks, 57 faults)
     - +22.7
     - 0
     - +9.5
     - 0 (router)
     - 0
     - 34,576
     - 5,839.6
   * - N3 trials, best build: dont_use in the floorplan, cures off, design repair on global routes
     - d6f0d7d
     - det_node
     - final DEF; sign-off slack and electrical only (both PASS)
     - +23.9 after global route, +37.6 at sign-off
     - 0
     - +9.5
     - 6 gcell edges by one track, with free tracks
     - 0 (router)
     - 27,990
     - 5,074.6
   * - N4 trial, tree aiming at 48 ps at the registers
     - c10e213 (``NODE_CTS_MAX_SLEW=48``)
     - det_node
     - global route
     - +31.0 after global route
     - 0 after global route
     - +10.0
     - 4 gcell edges by one track, with free tracks
     - not run
     - 28,276
     - 5,284.2
   * - N5 trial, tile chains threaded by clock leaf after the tree
     - af4cb33
     - det_tile
     - final DEF (sign-off timing and logic groups, power check)
     - +35.8
     - 0
     - +10.5
     - not recorded
     - not run (0 router violations)
     - 9,807
     - 1,502.0
   * - tile leakage trial T1, setup repair ahead of the restitch
     - 79b75ba
     - det_tile
     - final DEF (sign-off slack, clocks, electrical and power)
     - +21.1
     - 0
     - +10.7
     - not recorded
     - not run
     - 10,127
     - 1,538.5
   * - tile leakage trial T4, repair on global routes at 16 ps
     - 7683ddb
     - det_tile
     - final DEF (sign-off slack, clocks, electrical and power)
     - +17.5
     - 0
     - +9.7
     - not recorded
     - not run
     - 9,772
     - 1,500.3
   * - release 3.0 recovery run
     - 9b0887f
     - det_tile
     - sign-off (SIGNOFF PASS, 28 checks, 1 fault)
     - +20.3
     - 0
     - +10.4
     - 0 (router)
     - 0
     - 9,807
     - 1,502.0
   * - release 3.0 recovery run
     - 9b0887f
     - det_node
     - sign-off (SIGNOFF PASS, 30 checks, 57 faults); spare check failed, mended in ade1f06
     - +20.6
     - 0
     - +9.1
     - 0 (router)
     - 0
     - 29,358
     - 5,454.2

   * - release 3.0.1 clean run
     - f9d60fc
     - det_tile
     - sign-off (SIGNOFF PASS, 27 checks, 1 fault; lock judged alone)
     - +20.6
     - 0
     - +9.0
     - 0 (router)
     - 0
     - 9,871
     - 1,518.4
   * - release 3.0.1 clean run
     - 238ee21
     - det_node
     - sign-off (SIGNOFF PASS, 30 checks, 59 faults); census misses the repair area
     - +15.3
     - 0
     - +9.5
     - 0 (router)
     - 0
     - 26,697
     - 5,195.1

The first four runs are described in the record of the first synthesis and
placement, the next two in the record of the fanout fix, and the tile's
sign-off in the record of the first whole sign-off run of the tile, and
the top's in the record of the first whole sign-off runs of the top. Flat
timing, the scan shift simulation and the IR sum are in the record of the
project checks on the routed levels. The closure runs are in the record of
the closure of both levels, the release runs in the record of release 1.0,
the release 1.0.1 runs in the record of release 1.0.1, and the ECO runs and
the release 1.1 runs in the record of release 1.1, the release 2.0 runs
in the record of release 2.0, the release 2.0.1 runs in the record of
release 2.0.1, the two trials of the top's repair area in the record
of the repair-area trial, and the recovery trials in the record of the first
area and power recovery trials, and the release 3.0 runs in the record of
the release 3.0 run, the trials of the top's bus buffers and clock
tree in the record of the N3 and N4 trials, and the N5 trial in the record
of the trial of release 3.0's plan item N5, and the tile leakage trials in
the record of the tile leakage trials, and the recovery run in the record
of the release 3.0 recovery run.
The release 3.0.1 runs are in the record of release 3.0.1. The project
checks' runs on copies of the layouts with spare cells are in the record
of the project checks with spare cells.
