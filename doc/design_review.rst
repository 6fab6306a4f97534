Design review
=============

The plan was checked against the requirements before design work began, by
working concrete cases through it, and only faults that a case could show
are listed. Each fault below has its failing case, its severity, the fix
that the plan and the specification now carry, and the test or run that
shows it closed. The status column says what has been run so far.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - B.X3 pass 1 writes its rows to the iterate SRAM at cycles 193 to 196 while A's first apply pass streams X3^T from the same SRAM at 192 to 199: 12 accesses in 8 cycles on one port.
     - serious
     - The collector root also writes X3 rows into the slot's row store, and every apply pass streams from the store. The iterate SRAM is never streamed from.
     - Reference model cycle table of a full pair at 12 and 16 tiles, with the planted fault failing; SRAM-conflict assertion in every testbench run.
     - closed: cycle table checks and planted fault (reference model tests); SRAM check in every bench run
   * - R2
     - A core reset after beat 40 of an 81-beat frame leaves every later frame 41 beats off, without status.
     - serious
     - Frames carry ``in_first``/``in_last`` and ``out_first``/``out_last``; a bad frame is dropped up to the next header and sets ``frame_error``.
     - Testbench runs with a core reset mid-frame and with short, long and bad-header frames, each followed by a frame that must come out bit-exact.
     - closed: bench runs framing and core_reset
   * - R3
     - The core reset falls at 40.3 ns but ``in_ready`` is a flop that stays 1 until the edge at 41 ns, where a beat is retired that the reset then discards. The same holds for ``out_valid`` and ``reg_ack``.
     - serious
     - Those outputs are gated by the reset inputs themselves, through gates only: ``in_ready`` and ``out_valid`` by ``core_rst_n``, ``reg_ack`` by both reset inputs (interface specification, Resets). The synchronizer output of each domain asserts at a clock edge.
     - Testbench assertions that no handshake completes in reset, with each reset at several phases, alone and together, and an access in the first cycle after each reset.
     - closed: bench runs core_reset, cfg_reset, both_reset, xfer_reset
   * - R4
     - With 12 tiles, ``c = t / 4`` and ``g = t mod 4`` give 3 column groups and leave columns 6 and 7 uncomputed.
     - serious at 12 tiles
     - ``R = NUM_TILES / 4``, ``g = t mod R``, ``c = t / R``; an absent row group writes nothing and counts no saturation.
     - Extra bench at 12 tiles, bit-exact, with its RB interval of 176 cycles.
     - closed: 12-tile bench, bit-exact, 176 cycles, latency 12
   * - R5
     - 8 reciprocals of 16 cycles each, plus one cycle of overhead, give 136 cycles per RB.
     - minor
     - All eight reciprocals of an RB in at most 80 cycles (radix-4).
     - Workload figure ``rb_interval_cycles`` (at most 128) and the seed's own cycle count in its unit test.
     - closed: workload gives 126 cycles per RB
   * - R6
     - Slot B's idle passes after a lone RB read unwritten SRAM words, so the saturation count turns X in four-state simulation.
     - minor
     - An idle pass reads no SRAM, streams zeros, and its writes and flags are suppressed.
     - Four-state run with a lone RB, in which no control output is unknown after reset.
     - closed: four-state run of a lone RB passes
   * - R7
     - With ``scan_en`` held at 1, the timer passes no edge through a clock gate, so the flow never repairs hold on the gated shift paths.
     - minor
     - The flow's SDC leaves ``scan_en`` free; only the sign-off shift mode holds it at 1.
     - Shift-mode timing at the fast corner on both routed levels, and the scan shift simulation through every chain.
     - closed: shift-mode hold at FF passes in the sign-off runs of both routed levels; the scan shift simulation passes on all 4 tile and 17 top chains
   * - R8
     - An X pass streams from the row store, so read literally its last SRAM operand read is the held-row load, 21 cycles before its last write.
     - minor
     - The store read, in the same pipeline slot as an SRAM read, is the reference edge for those passes.
     - Cycle-exact latency assertion on every pass type, and the figure ``pass_latency_cycles`` (at most 14).
     - closed: latency checked on every pass of every bench run, 13 cycles
   * - R9
     - With the tile clock pins balanced to the stations, about 5,000 station-to-tile inputs miss hold at the fast corner by the tile's own insertion delay.
     - serious
     - A fixed tile insertion budget, and a top tree that reaches the tile clock pins that much earlier.
     - Flat timing across both levels (setup at SS, hold at FF) and the hold buffer count at the top.
     - closed: the top reaches the tile clock pins about 198 ps early at SS; in the closure run (94f8a0d) flat timing across both levels gives setup +38.7 ps at SS and hold +8.9 ps at FF in both modes, with the tile's minimum input delay of 15 ps derived from the top's launch, and the top needed 1,846 hold buffers
   * - R10
     - Each SRAM has all 523 pins on one 46.8 um edge, so five SRAMs with free pin edges do not fit a 120 um south end.
     - serious
     - A south end of about 150 um and every pin edge facing a logic channel.
     - Floorplan check in CI (macro orientation, pin edges, keep-outs, channels) and a placed top with no overflow at global route.
     - closed: floorplan check in CI; the routed top has no global-route overflow and no router violation
   * - R11
     - Straps only over tiles and SRAMs leave the spine's cells unfed from M8/M9, and single-point bumps 40 um apart read about 2.2% at the top alone.
     - serious
     - M5 to M7 straps over every standard-cell region, bumps as several source points, and the 3% split as 2.5% top and 0.5% tile.
     - Grid and IR sign-off at both levels and the project's script that adds both levels' drops for each rail.
     - closed: grid and IR pass at both levels in the closure run (top 2.313% VDD and 2.246% VSS, tile 0.331% and 0.335% at the top's landing points); the sums are 2.644% and 2.581% against 3%
   * - R12
     - Row stores, stations, collector, links, repeaters and SRAM hold buffers come to 20,000 to 21,000 cells against 18,000 for the top.
     - minor
     - The planned size is corrected from the first synthesis, never padded or cut.
     - Cell counts at the first synthesis, recorded in the run table.
     - closed: 19,744 top cells at the first synthesis, in the run table

Second review
-------------

These cases were found later by reading the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - After a reset while the link is idle, dropping beats up to the next ``in_last`` loses the first good frame. A frame that ends early has its error seen on its ``in_last``, so the following good frame is lost as well.
     - serious
     - ``in_first`` and ``out_first`` mark the header. After a reset or a bad frame the ingress discards beats only until the next ``in_first``, and a header inside a frame starts a new frame at once.
     - Testbench runs: reset while idle then a complete frame; short frame then a good frame; header inside a frame.
     - closed: bench runs core_reset (reset with the link idle, then a frame) and framing
   * - S2
     - With ``core_rst_n`` held and ``cfg_clk`` running, a START write could be acknowledged while the core is in reset, or be repeated after release because the two halves of the crossing were reset apart.
     - serious
     - Either reset clears both halves of the crossing, ``reg_ack`` is held until both domains are out of reset, and the interface specification states the outcome of an interrupted access.
     - Testbench run that writes START with the core in reset and checks one acknowledge after release and exactly one run.
     - closed: bench run core_reset (START held over a core reset, acknowledged once)
   * - S3
     - The tile is signed off at 0.5% with sources of its own choosing, while the top feeds it sparsely at the spine edge. A drop that grows with the square of the span could reach about 2% in the tile and 4.5% in total.
     - serious
     - The top's M6 pitch is a third of the tile pitch (12.24 um), so every tile has the same 39 landing points per rail. The points are generated from the grid and floorplan scripts into the tile's [power] sources, and the top's flow fails if any point of any tile lacks its M5-M6 via or M6 strap.
     - Tile IR sign-off with those sources, the top's landing check on the routed top, and the project's script that adds both levels' drops for each rail.
     - closed: in the closure run (94f8a0d) the tile's IR sign-off, fed at the 39 landing points per rail, gives 0.331% on VDD and 0.335% on VSS, the landing check passes on the routed top (1,248 landings), and the sum with the top's drop is 2.644% and 2.581% against 3%

Review of the base spin and the metal-only ECO
----------------------------------------------

The plan of release 2.0 (a new base with release 1.1's function in the RTL,
spare cells at both levels and a revision field set by tie cells) and of
release 2.0.1 (a metal-only ECO on it) was checked in the same way, against
the sign-off command's mechanics and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - U1
     - The floorplan checks in CI and the scan shift simulation count every scan flop and fail on one off a chain, and flat timing fails on registers whose clock pin is tied. Spare flops are both, in every tile too.
     - serious
     - Spare cells carry the fixed prefix ``spare_``. Those checks count them apart by their leaf name and still fail on a function flop off its chain or unclocked, and on a spare flop that is chained or clocked.
     - CI's floorplan checks and the scan shift and flat timing runs of release 2.0, each seen failing once on a function flop.
     - closed: in the release 2.0 run (b9ef2c5) the floorplan checks count 6 spare flops in the tile and 18 at the top apart and pass, the scan shift passes through every chain, and flat timing leaves out the pins of the 114 spare flops and passes. Each check failed on a function flop taken off its chain or unclocked in a damaged copy (``make checks-fault-demo``, record of the project checks with spare cells)
   * - U2
     - Holding M6 to M9 in the metal-only ECO fails if whole global nets are rerouted. The clock leaf, scan enable and reset nets can span the node with M6 and M7 segments, and the router also moves neighbours and clock trunks.
     - serious
     - New loads join local branches on M1 to M5. Other wires are held as special wires while the changed nets route and are spliced back, the two DEFs are compared layer by layer before sign-off, and a net that must change above M5 is listed under the frozen table's exceptions with its reason.
     - The frozen check of ``det_node_eco2`` and the DEF comparison in the release 2.0.1 run record.
     - closed: every start net that the change joins lay on M1 to M5 in release 2.0 (the buffered ``frame_error`` net, which reaches M7, was not used). The 26 changed nets routed on M2 to M5 with 36,665 other nets held as special wires, the DEF comparison of the release 2.0.1 run finds shapes changed on V1 to M5 alone and V5 to M9 and the supply nets unchanged, and the frozen check of that run passes 14 of 14 with no exception
   * - U3
     - The unloaded tie of each revision pair is swept by synthesis, and the floorplan's tie repair deletes each loaded tie and makes new ones beside its loads, so the pair that a metal change needs is gone or far apart.
     - serious
     - Both ties are kept in synthesis, set dont_touch before the tie repair and fixed side by side beside the ID read logic. The spare check finds all 16 ties by name and place.
     - The spare check on release 2.0's final DEF, and the revision tie check on its synthesized and routed netlists.
     - closed: the spare check of the release 2.0 run finds all 16 ties fixed at their recorded places, bit 1 on its high tie and the others on their low ties, each other tie unloaded; the revision tie check passes on the synthesized and routed netlists and fails on a netlist with one tie swapped (sign-off fault)
   * - U4
     - The ECO's design reads a patched copy under ``build``, so a wrong copy written against the patched tree fails to apply to the project's root, and one that applies changes files that the ECO's bench does not read. Neither counts as a catch.
     - serious
     - Each wrong copy is a change to the ECO patch that it corrupts, rebuilt by the make step that applies the patches, or the wrong copies run as a project check in ``make signoff``.
     - The faults check of the ECO's configuration (or that project check) in the release 2.0.1 clean run.
     - closed: each of the 26 wrong copies is a change to one patch in ``eco/`` (``tests/faults/err_lost``, made by ``scripts/eco_fault_patches.py``), rebuilt by ``make eco-source``. The faults check of ``det_node_eco2`` in the release 2.0.1 clean run passed 29 of 29, each wrong copy failing the proof, bench run or model test named for it, and its release run at f623f01 passed all 37, the 8 release faults among them
   * - U5
     - ID's low byte is the tile count, so a bench that expects 0x5A0D_0210 fails the 12-tile bench that CI runs, which reads 0x5A0D_020C.
     - serious
     - The bench builds the expected ID from its own revision and the tile count.
     - CI's 12-tile bench on release 2.0.
     - closed: CI's 12-tile bench reads 0x5A0D_020C and passes (CI trials at 0c72ef2 and e056366); a copy with one tie swapped fails it (release fault of the node)

Review of the release 3.0 plan
------------------------------

The release 3.0 plan (top-level floorplan notes, Release 3.0 plan) was
reviewed before any of its RTL changes was built, against the requirements
and the plan alone. The plan was then fixed as the rows say. Rows that
stay open are carried by the plan into the build of the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - V1
     - N1 mends one of the 16 endpoints that the repair after the tree left short in release 2.0. If another stays short, the buffering pass upsizes about 4,500 buffers again, and the 735 um2 and 2.36 mW return, which alone breaks the top's area target. N2 changes the netlist, so the absence of the pass in release 3.0's netlist is chance.
     - serious
     - Every build of the recovery reads the endpoints that the repair leaves after its first passes and mends each at its cause. The census gives the BUFx12f count and the repair area of each build, so a new upsizing pass shows.
     - The census and the repair rows of each recovery build.
     - open: in the recovery run at 9b0887f the repair after the tree left 13 endpoints after its first passes (the far tile's scan_en at -108 ps) and ran its buffering pass (1,835 BUFx12f). The scan_en spine took the far tiles off that list, but in the release run at bd4f6d0 the sizing pass left 29 endpoints (the egress's out_ready paths at -19.1 ps) and the buffering pass inserted 1,428 buffers (450 BUFx12f, repair area 813.8 um2). A repair after the tree that only sizes and swaps cells closed its trial build without a buffer (706.8 um2), and is a trial setting that no whole run has built (run record of the third repair trials)
   * - V2
     - N1 gives no timing budget after the change, and its two candidates depend on in_valid and the reset as well as on registered state.
     - minor
     - The plan budgets the path at SS with 5% OCV (about 500 ps after the 450 ps input, the uncertainty and the setup) and names every input of the candidates. The equivalence proof of the ingress includes the reset.
     - Equivalence of det_ingress before and after, and the placed timing of the build.
     - closed: det_ingress proved equivalent to cecd31a's with the reset free (make unit-equiv), the wrong copy found different (make unit-equiv-fault), and ready_q met at placement in the trials (run record of the N2 trial of the link and seed groups)
   * - V3
     - No scan flop has a reset pin, so a gated register whose enable is low keeps its value through a core reset of minimum length, and a random start state survives the reset.
     - serious
     - Each enable is the group's load condition ORed with its domain's synchronized reset. The reset runs reset each group while it holds and make an access in the first cycle after the reset.
     - The bench's reset runs and the four-state run on the gated RTL.
     - closed: the bench's reset runs and the four-state runs passed on the gated RTL in the recovery run at 9b0887f; the reset term of each enable rests on the units' equivalence proofs (V16)
   * - V4
     - A gated synchronizer misses a request of the other clock and the register handshake stalls, and an enable derived from the request puts an asynchronous signal into the gate's latch. The plan's bridge row also priced cfg_clk flops at the core_clk rate.
     - serious
     - Synchronizers and the register bridge are not gated. Only registers loaded on a synchronized request may be, and each row is split by clock.
     - The crossings check of the sign-off command and the bench's cfg_reset and xfer_reset runs on the gated RTL.
     - closed: no synchronizer or bridge register is gated, and the crossings check and the cfg_reset and xfer_reset runs passed in the recovery run at 9b0887f
   * - V5
     - A gate's enable is checked at the gate, ahead of its flops by the gated branch's delay. An ingress enable from in_valid loses that delay, one from header_good or state_next starts from a 133 ps miss, and one held-row valid driving 40 to 80 gates breaks the 24-sink limit.
     - serious
     - Enables are built from registered state and the ports' valid alone, never from header_good or state_next. Each station takes its own clone of the held-row valid. The gate's setup and the branch's delay are budgeted at SS before the build.
     - The fanout check and the placed timing of the N2 build.
     - closed: every enable comes from a register or in_valid, each station has its own held-row valid copy, the fanout check passed (most sinks 17 in the broadcast) and every enable met setup at SS in the recovery run at 9b0887f
   * - V6
     - With the gates forced open in capture, a stuck enable is never exercised and cannot be found by a test pattern.
     - minor
     - The gates use the clock gate wrapper with scan_en as test enable, as the tile's do, so capture runs the functional enable.
     - The wrapper's connection in the N2 build (fanout and scan shift checks).
     - closed: every gate uses the clock gate wrapper with scan_en as test enable, and the scan shift passed through every chain in the recovery run at 9b0887f
   * - V7
     - Twice the toggle share is the load share only for random data. A counter loaded in every cycle toggles in a quarter of the cycles per bit on average, so the estimate says half and the true share is 1. The groups priced so carry 1.4 of the 3.8 mW.
     - minor
     - Those shares are marked as upper bounds, and each is replaced by the measured duty of its load condition before N2 is built.
     - The estimate with the measured duties.
     - closed: each share was replaced by the measured duty of its load condition before the build (N2 table of the plan)
   * - V8
     - The egress share of 27% is that of the whole workload run, not of the rated rate of one RB in 128 cycles (37.5%), and the gates' own power was not subtracted.
     - minor
     - The figures count the whole workload run, as the sign-off figure does. The plan gives the saving at the rated rate too (about 3.3 mW), subtracts about 0.4 mW for 250 gates, and counts 3.0 mW.
     - The plan's N2 estimate.
     - closed: the plan's figures were redone
   * - V9
     - The tile's listed savings (N5 0.03 mW, N6 0.006 mW) cannot reach the tile power target of 0.05 mW.
     - serious
     - The tile target is no increase, and 0.03 mW lower once N5 is confirmed.
     - The plan's targets.
     - closed: the target was reset
   * - V10
     - The node target of 5 mW exceeds the listed 4.98 mW, N3 and N4 are untried, and N4's saving was N2's drop on the gated branches, counted nowhere.
     - minor
     - The clock-branch drop is booked under N2, N4 counts nothing until a trial, and the node target is 3.5 mW (N2 3.0, N3 0.5).
     - The plan's targets.
     - closed: the targets were reset
   * - V11
     - The top's 1,421 um2 is a global-route figure set against a final one, and the 1,250 um2 target rested on the untried N3 with 29 um2 of margin. The tile target rested on N5's unconfirmed half with no margin.
     - minor
     - Figures compare at one stage (release 2.0's repair is the same at global route and in the final DEF). Area targets are set against the release 3.0 run: top 150 um2 lower and never above 1,450 um2, tile 15 um2 lower.
     - The plan's targets and the census of each build.
     - closed: the targets were reset
   * - V12
     - The recovery trial's power recovery took every step back, which shows no Vt headroom, yet N6 counted half of the SLVT leakage.
     - minor
     - N6 counts nothing until a trial lists the SLVT cells whose paths keep the setup margin, and the leakage target is no increase until then.
     - The N6 trial.
     - closed: the saving and target were reset
   * - V13
     - The SRAM figure adds the locked 3 mW per SRAM, given for the drop analysis, to the macros' Liberty power, so SRAM power is counted twice in the node total.
     - minor
     - The plan and the census mark the SRAM figure as an estimate that counts both, and the targets leave the SRAMs out. The locked setting is used as it stands.
     - The census notes and the plan.
     - closed: stated in the plan and the census notes
   * - V14
     - The formal jobs run on a single clock and refuse a clock derived from a gate. The drop-rule jobs behind mutant 91 read det_ingress, the buffer jobs read det_seq_buffers, and the ERR_COUNT and err_lost jobs read det_regs, on which 20 fault entries rest. A gate in any of these units ends its jobs in ERROR, and the job options are part of the locked testbench.
     - serious
     - The ingress, the sequencer buffers and the register block stay ungated, so every formal job runs as at cecd31a with its file lists unchanged. The ingress's holding registers (assembly slots, wr_data, Gram diagonals) keep their hold multiplexers, and their saving is not taken in release 3.0.
     - make formal (every job ends as expected).
     - closed: the units that the proofs read are not gated
   * - V15
     - A gated register loads its data with no hold multiplexer in front of it, so a flop fed by a port with a zero minimum input delay, or by a flop behind another gate, needs hold repair instead. In the trial of the link and seed gates the hold repair grew by 1,091 cells (101 um2, 0.42 mW at TT) and the top's repair area at global route reached 1,515 um2, over the targets' 1,450 um2, while the function cells fell by 146 um2.
     - serious
     - Not yet fixed. The repair area target counts the hold cells and not the multiplexers they replace. The causes are the ports' zero hold budget and the 5% derate on the two gated branches beyond their common clock path (20.9 ps of reconvergence credit on a 287.8 ps capture latency at FF).
     - The repair area of each N2 build (census and make repair-cells).
     - open: found in the trial of the link and seed gates
   * - V16
     - The four-state run starts with every register unknown, so a gate's enable is unknown at the first reset edge and the simulator takes the gated clock's step from 0 to unknown as a rising edge. A gated register then takes its reset value even when the enable leaves the reset out: a copy of the egress beat gate without it passed the four-state lone run, and the two-state runs do not read out_first and out_last while out_valid is 0.
     - minor
     - The reset term of each enable is covered by the equivalence proof of the unit against cecd31a with the reset free, which failed on a copy gated without it.
     - make unit-equiv.
     - open: found in the trial of the link and seed gates; the bench is locked
   * - V17
     - With the store read select copies behind clock gates, synthesis reads each copy on two tied pins of an OA332 cell, so 145 of the 256 copies drive 30 to 32 sink pins and the fanout check of the placed top fails. A copy per byte would give the sequencer's stream_store 32 loads, over its own limit.
     - serious
     - The read selects stay ungated, and their 0.26 mW stays in the plan as not gated.
     - The fanout check of the N2 trial on the broadcast and collector.
     - open: the selects are ungated and the check passes with at most 17 sinks in the broadcast; a gated form that synthesis reads on single pins is not found
   * - V18
     - Gates of 64 flops split each bus into slices whose flops lie side by side in one column, so the tree builder clocks each slice from leaves of 6 to 16 flops and the tree doubles (1,006 buffers against 528), which costs 62 um2 of repair area.
     - serious
     - One gate for each group at the root and at each station (15 gates in place of 36).
     - The clock tree and repair cells of the N2 trial on the broadcast and collector.
     - closed for the tree: 577 buffers and 418 leaves against 528 and 397 in the release 3.0 run. The repair area at global route stays 33 um2 over the run's and above the plan's bound of 1,450 um2, an open point of the trial

Review of the tile's rounding isolation
---------------------------------------

The tile change N7 of the release 3.0 plan (top-level floorplan notes,
Release 3.0 plan) isolates the round and saturate logic behind ``s6_last``.
It was reviewed before its build against the requirements and the change
alone. The change was then left out of release 3.0, so the rows that ask
for a fix close with it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - The isolation changes the results at the ports in some mode.
     - none
     - None needed. In the s6_last cycle the rounding sees the accumulators as before, and in every other cycle the result register does not load (shift takes SI on the netlist).
     - The tile and node function runs of the trial (bench and coverage passed).
     - closed: no failing case found
   * - T2
     - s6_last goes from one load to about 160 at the head of the round stage, which cannot be pipelined, so the round paths start behind a clone or buffer tree.
     - serious
     - Clones of s6_last of at most 24 sinks each, and the round stage's worst slack at SS no worse than the release 3.0 run's.
     - Placed timing of the trial (158 sinks on s6_last after synthesis folded the AND into the rounding).
     - closed: the change is not built
   * - T3
     - The clones and 160 AND cells take room in the fixed outline that the accumulator repair needs.
     - minor
     - Clone as for the broadcast registers and record the utilization.
     - Fanout report of the trial.
     - closed: the change is not built
   * - T4
     - The result gate's enable shares its net with the 160 loads, so its gating setup can shrink.
     - minor
     - Keep the original s6_last for the gate and feed the ANDs from copies.
     - Gating setup at u_cg_result at SS.
     - closed: the change is not built
   * - T5
     - New short paths from s6_last to res_* need hold repair.
     - minor
     - Hold repair.
     - Hold at FF of the trial (+8.4 ps against +9.7).
     - closed: the change is not built
   * - T6
     - The saving is not shown: each D bit can toggle twice a load, and the ANDs and the s6_last tree add their own power.
     - minor
     - Measure old against new with the same workload activity and drop the change if the saving is not clear.
     - The trial's power: 0.016 mW a tile from the change.
     - closed: the change is not built
   * - T7
     - At the end of the s6_last cycle the new partial sum passes the ANDs until s6_last falls, a third evaluation a pass.
     - minor
     - Short local clones reduce it.
     - Part of the T6 figure.
     - closed: the change is not built
   * - T8
     - Stuck-at faults on the ANDs' s6_last inputs are untestable in capture.
     - minor
     - Feed the ANDs from scanned clones, or record the loss.
     - No ATPG is run (open list).
     - closed: the change is not built
   * - T9
     - The isolation is redundant at the ports, so its mutants survive every test.
     - minor
     - Record them as equivalent, or drop the change.
     - The mutant runs.
     - closed: the change is not built
   * - T10
     - A proof of old against new RTL needs the gate modelled as an enable.
     - minor
     - State the proof's constraints.
     - Not run.
     - closed: the change is not built
   * - T11
     - With scan_en high the RTL (without scan muxes) differs from the old RTL, so the claim of no change holds on the scanned netlist only.
     - minor
     - Correct the wording.
     - Not run.
     - closed: the change is not built
   * - T12
     - The process for an RTL change after a release run.
     - none
     - Release 3.0's RTL is not yet frozen, so the change would be an RTL change, not an ECO.
     - Not applicable.
     - closed
