====
Runs
====

One row per run that decided something. Slacks are at the SS corner with 5% OCV, a 10% derate on the memories
and 30 ps setup uncertainty, ideal clocks, scan flops and clock gates in. Hold, overflow and DRC are not
measured before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - flowtest-1 (first lanes)
     - opu_part
     - detailed placement
     - -314
     - -77,290
     - not run
     - not run
     - not run
     - 26,445 cells at synthesis, 55.8%
   * - place-2
     - opu_part
     - detailed placement
     - +16.0 (flow), +17.5 (func)
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 70,888 cells, 11,804 um2, die 191.4 x 128.8 um, 52.4%
   * - place-1
     - opu_cluster
     - detailed placement
     - -175.7
     - -20,336
     - not run
     - not run
     - not run
     - 30,626 cells, die 834.5 x 314.8 um, 78.6% (partitions counted as blocked)
   * - place-2
     - opu_cluster
     - detailed placement
     - -140.5
     - -1,974
     - not run
     - 0 (estimate)
     - not run
     - 30,626 cells, die 837.9 x 315.9 um
   * - place-3
     - opu_cluster
     - detailed placement (early partition views)
     - -80.2
     - -7,205
     - not run
     - not measured
     - not run
     - 32,805 cells, die 816.8 x 315.9 um
   * - place-4
     - opu_cluster
     - detailed placement (early partition views)
     - -34.8
     - -37.2
     - not run
     - 0 (estimate)
     - not run
     - 32,805 cells, die 816.8 x 315.9 um
   * - place-5
     - opu_cluster
     - detailed placement (early partition views), south row reversed
     - -34.8
     - -37.2
     - not run
     - not measured
     - not run
     - 32,917 cells, die 816.8 x 315.9 um
   * - trial-route
     - opu_part
     - routed, ECO, GDS (scratch folder)
     - -9.3 routed, -2.1 after ECO swaps; sign-off +30.8
     - -2.6 after ECO
     - +8.2 (FF)
     - 0
     - 2 router markers; sign-off deck 21,483 (patches lost), 0 after the fix
     - 79,995 placed cells, 55.9%
   * - ir-early-1
     - opu_cluster
     - IR analysis of the placed top (M8/M9 pairs of 1.6 um every 50 um)
     - 
     - 
     - 
     - 
     - 
     - 5.34% VDD, 5.61% VSS at the top's own cells (59.3 mW a partition); failed the 1.6% share
   * - ir-early-2
     - opu_cluster
     - IR analysis of the placed top (M8/M9 covered by 2 um straps)
     - 
     - 
     - 
     - 
     - 
     - 3.10% VDD, 2.73% VSS at the top's own cells (266.7 mW a partition); above the 1.6% share
   * - route-2, first global route
     - opu_part
     - global route, failed
     - 
     - 
     - 
     - 
     - 
     - GRT-0228 (edge usage 65535) in the incremental router during setup repair
   * - route-2, second global route
     - opu_part
     - global route, stopped
     - 
     - 
     - 
     - 
     - 
     - setup repair on global-route parasitics without the incremental router: first pass unfinished after 15 minutes
   * - route-2
     - opu_part
     - global route (placement-parasitic repair)
     - -42.7 (estimate)
     - -3,579
     - +2.1
     - 0
     - 
     - 
   * - route-2
     - opu_part
     - routed, ECO, GDS, views; whole sign-off run
     - -9.3 (sign-off, one endpoint); flow mode -77.6 after the ECO
     - -0.009 ns (sign-off)
     - +4.4 (FF)
     - 0
     - 0 (router and sign-off deck)
     - 79,295 placed cells, 55.7%; IR 0.48%
   * - trial-top
     - opu_cluster
     - clock tree, stopped (trial partition views)
     - -119.0 placed; -316 after the tree, repair stopped
     - -508 placed
     - not measured
     - not run
     - not run
     - 32,805 cells at synthesis
   * - route-3
     - opu_part
     - routed, ECO, GDS, views; whole sign-off run, SIGNOFF PASS
     - +16.7 (sign-off); +16.7 flow mode after the ECO
     - 0
     - +1.9 (FF, sign-off)
     - 0
     - 0 (router and sign-off deck)
     - 10,480 um2 cell area, 55.7%; IR passes; power 56.4 mW
   * - route-3, first sign-off run
     - opu_part
     - whole sign-off run, failed
     - +16.7 (sign-off)
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - slack failed only on route-2's pending row, under which nothing failed any more; row removed, run repeated
   * - trial-top-1, placement
     - opu_cluster
     - detailed placement, failed (route-2 partition views, 56 um spine)
     - -142.5 after global placement
     - -7,369
     - not run
     - 0 (estimate, before the partitions were blocked)
     - not run
     - DPL-0036 on one repair buffer; passed at -2.4 ps with a second legalization of wider reach
   * - trial-top-2, second tree call
     - opu_cluster
     - clock tree, failed (route-2 partition views)
     - 
     - 
     - 
     - 
     - 
     - CTS-0065 in a second clock_tree_synthesis -clk_nets call for the partition trunk; trunk built by script
   * - trial-top-3, pin access
     - opu_cluster
     - global route, failed (route-2 partition views)
     - 
     - 
     - 
     - 
     - 
     - DRT-0074, no access point for the clock port drawn across the M4 tracks; redrawn in the top's hook
   * - memtest-1
     - opu_cluster
     - memory test through the TAP, Icarus (synthesized top, route-3 partition netlist)
     - 
     - 
     - 
     - 
     - 
     - MEMORY_TEST PASS, 33 memories, 98 s; the stuck-bit case fails as it should (exit 1)
   * - trial-top-2, tree of the builder
     - opu_cluster
     - clock tree, stopped (route-2 partition views, 56 um spine)
     - -339 after the tree
     - -124,118
     - -239, 11,800 endpoints; RSZ-0060
     - not run
     - not run
     - top registers 747 ps after the port at SS, gated branches up to 300 ps apart
   * - trial-top-3, balanced tree
     - opu_cluster
     - clock tree without repair (route-2 partition views, 56 um spine)
     - -232
     - -74,133
     - -189, 11,419 endpoints
     - not run
     - not run
     - 1,051 delay cells; leaf means 825 to 910 ps
   * - trial-top-3, global route
     - opu_cluster
     - global route, three extra iterations (route-2 partition views, 56 um spine)
     - 
     - 
     - 
     - 13,008 (M6 7,827, M4 1,832, M7 2,639)
     - 
     - overflow at the history memory's cut; spine made 76 um tall
   * - top-1
     - opu_cluster
     - global route (after a DPL-0036 retry); detailed route stopped at 10% of its first iteration after 62 min
     - -200.7 after the tree; -1,263.3 at global route
     - -3,537; -52,714
     - -114.5 after the tree, 14,912 endpoints (RSZ-0060); -94.4 at global route
     - 0
     - not run
     - 930 delay cells in the tree; history memory clocked from the tck tree (memory test failed); die 816.8 x 335.9 um
   * - top-2
     - opu_cluster
     - global route; detailed route stopped in its first iteration
     - -205.0 after the tree; -1,547.1 at global route
     - -13,284; -100,846
     - -63.9 after the tree, -35.1 at global route; 9,978 hold buffers
     - 0 (85 extra iterations in the stage)
     - not run
     - 1,781 delay cells, leaf means 46 ps apart at SS and 28 at FF; memory test, SLVT 8.61% pass
   * - top-3
     - opu_cluster
     - global route stopped on 35 congestion markers (the route's summary: no overflow); the routes of the stage in runs/top.rst
     - -222.1 after the tree; -1,599.7 at global route
     - -26,995; -174,818
     - -99.3 after the tree, -74.4 at global route; 4,555 hold buffers in the stage
     - 35 markers, at the history memory's pin edge and over partition 6
     - not run
     - covered partition abstract; utilization 76.6%
   * - top-3, first and second global-route attempts
     - opu_cluster
     - stopped in the global-route stage: DPL-0036 inside repair_design (first), GRT-0232 in the repair's incremental route (second)
     - -222.1 after the tree
     - -26,995
     - -99.3 after the tree
     - 11 after the first route of the first attempt, 61 after the 10-iteration route of the second
     - not run
     - both faults fixed in the top's global-route hook (commits 77f3251, 43b23b1)
   * - abstract test on top-2
     - opu_cluster
     - first detailed-route iteration with the covered abstract swapped in, stopped at 10%
     - 
     - 
     - 
     - 
     - 1,230 violations at 10%
     - 10% in 2 min 51 s against about 54 min on the drawn abstract; decided the covered abstract
   * - resistance-aware trial on top-2's tree
     - opu_cluster
     - first global route only, with -resistance_aware -critical_nets_percentage 10
     - -2,605.9 (no repair after the route)
     - -109,365
     - -58.9
     - 11 after 50 extra iterations (67 min)
     - not run
     - M2 demand 489,161 against 505,959; not taken into the flow
   * - scratch detailed route of top-3
     - opu_cluster
     - first iteration of detailed route on top-3's overflow database, stopped in the second
     - 
     - 
     - 
     - 35 markers at the start
     - 18,404 after the first iteration (39.5 min)
     - not a flow run; no database kept
   * - sign-off trial on top-2
     - opu_cluster
     - whole ``signoff run`` on the global-route database, no GDS, not recorded
     - not run (no routed net)
     - 
     - not run
     - 
     - not run (no GDS)
     - grid, equiv and rtl fail; structure and crossings failed until their listings were added; mutants 22 of 30; bench, coverage, gatesim, macros pass
   * - route-4
     - opu_part
     - routed, ECO, GDS, views; whole sign-off run, SIGNOFF PASS
     - +16.7 (sign-off)
     - 0
     - +1.9 (FF, sign-off)
     - 0
     - 0 (router and sign-off deck)
     - route-3's flow rebuilt from synthesis; the same figures as route-3 in runs/signoff.csv (record unchanged); 28 checks pass, 53 min at 6 cores; own checks on its final database: SLVT 5.34 %, 8 chains shift, skew 69.0 / 38.0 ps (SS / FF)
   * - top-4 early-view trial
     - opu_cluster
     - clock tree, stopped (placed partition's early views)
     - -13.4 placed
     - -31.6 placed
     - not run
     - 13 (scratch global route, 10 markers)
     - not run
     - the early model's 3,399.5 ps insertion delay made the tree meaningless; placement and congestion only
   * - top-4
     - opu_cluster
     - global route passed; detailed route stopped in its tenth iteration at 1,141 violations, 1,132 of them M5 end-of-line keep-outs at the partitions' pins (route-4 views, history memory under column 1)
     - -12.1 placed; -149.5 after the tree; -317.8 at global route
     - -24.8 placed; -28,383 after the tree
     - -87.9 after the tree; -43.4 at global route (138 hold buffers)
     - 0 on the last route (3D), 10 markers of the 2D grid; 21 on the first
     - not run
     - 32,828 cells at synthesis; 76.5% after the tree
   * - route-4 views again
     - opu_part
     - views stage only, with the pin wires joined to the pin shapes (commit ab40a29)
     - 
     - 
     - 
     - 
     - 
     - 334 shapes joined, 120,159 bytes of LEF (132,831 before); floorplan check with the abstract passes (0 M6 shapes in the bands)
   * - top-5
     - opu_cluster
     - global route stopped in its last route's 45th extra iteration (pins joined too deep in the views)
     - -72.7 global placement; -8.2 placed; -114.1 after the tree; -148.2 after the global route's setup repair
     - -5,126 global placement; -16.2 placed; -11,180 after the tree
     - -143.0 after the tree (5,397 hold buffers, RSZ-0060); -30.3 after the global route's hold repair (2,459 hold buffers)
     - 487 on the first route, 473 of them in grid cells of zero capacity (466 within 8 um inside the south partitions' pin edges)
     - not run
     - 75.9 % utilization placed, 76.5 % after the tree; early IR at the top's own cells 2.66 % VDD, 2.77 % VSS (vectorless partitions)
   * - route-4 views, strip-clipped joins
     - opu_part
     - views stage only: a pin wire joins its pin only inside the 1 um pin strip (commit ea100fc)
     - 
     - 
     - 
     - 
     - 
     - see runs/top.rst (top-5's global route)
   * - ir-early on top-5
     - opu_cluster
     - ``make ir-early`` on top-5's detailed placement (commit c0a809c records it)
     - 
     - 
     - 
     - 
     - 
     - 2.66 % VDD, 2.77 % VSS at the top's own cells (268.7 mW a partition, vectorless); above the 1.6 % share; map runs/opu_cluster_ir_early.png
   * - clock-estimate probe on top-5's tree
     - opu_cluster
     - openroad on a copy of top-5's tree database, both corners, placement parasitics; not a flow stage
     - 
     - 
     - -143.0 with the platform's clock estimate (the stage's report), -48.7 with M5's
     - 
     - 
     - register clock arrivals at FF 603.0 to 740.0 ps (platform) against 509.9 to 549.2 ps (M5); led to commit 6ef3328
   * - top-6
     - opu_cluster
     - top-5's flow on the views with strip-clipped joins, from the floorplan; tree and global-route repairs with M5's clock estimate (commits ea100fc, 6ef3328)
     - -90.5 global placement; -15.3 placed; -155.9 after the tree; -163.6 after the global route's setup repair (placement parasitics)
     - -4,204 global placement; -15.3 placed; -6,174 after the tree
     - -24.6 after the tree (5,433 hold buffers, RSZ-0060; 4,557 on scan inputs); +9.8 after the global route's hold repair (4,372 hold buffers)
     - 29 on the first route (GRT-0096 table); 0 on the last (47 extra iterations, 63 min), 11 markers of the 2D grid
     - detailed route (14 threads, commit 1cae3de): 0 violations after 7 iterations, 2 h 56 min
     - 75.9 % utilization placed, 76.3 % after the tree, 76.5 % after the global route; the global-route stage's own report (-1,712.3 ps setup, -652.1 ps hold on global-route parasitics) shows stage delays of up to 1.3 ns on 100 um nets, cause not found
   * - top-6 scratch final and trial sign-off
     - opu_cluster
     - final and GDS of top-6's detailed route in a scratch folder (no ECO); ``--only logic,layout,decks,timing``, not a record
     - -1,930.8 SS (RCX), 799 endpoints; flat -1,971.4 SS, -1,432.0 FF
     - -255,258 (flow report)
     - -771.7 SS (2,259 endpoints); flat -1,480.4 SS, -1,133.5 FF
     - 0 (detailed route)
     - trial drc unfinished: 213,468 markers in 167 of 558 windows (mostly via enclosure, V7.M8.AUX.2 112,047)
     - slack, electrical, ir (VDD 4.08%, VSS 4.33%) failed; lvs, grid, power, crossings passed; skew 844.6 ps SS, 748.1 ps FF; scan shift, reset-X, memory test passed; SLVT 8.03%; cause: 44 nets detoured along the die-edge strips and the gaps between partitions
   * - top-6 ECO, first start
     - opu_cluster
     - flow's ECO stage on top-6's routed database (commit 00508ca), beside a trial sign-off, a trial global route and own checks
     - -1,657.5 at the start of its setup repair (extracted parasitics)
     - -242,359
     - 
     - 
     - killed by the kernel's out-of-memory handler (19.6 GB resident) in its route's first iteration; no database
     - started again alone; in its route when recorded
   * - top-6 ECO, second start
     - opu_cluster
     - flow's ECO stage on top-6's routed database alone (commit d1cabcb, route at twelve threads)
     - -1,930.8 routed, -1,600.9 after its setup repair (extracted parasitics)
     - -233,687
     - -771.7 routed, -611.7 after 2,125 hold buffers
     - 
     - 31,110 after the route's first iteration, 4,120 after its second; stopped in the third on DRT-1231 (a scan input without an access point); no database
     - the ECO hook now removes every signal wire before its route (cdb0552), not yet run
   * - global-route trial with the edge strips closed
     - opu_cluster
     - global-route stage from top-6's tree database in a scratch copy of the flow whose hook also blocks M1 to M6 over the die-edge strips; results not kept in the flow
     - -1,008.8 (global-route parasitics; top-6: -1,712.3)
     - -50,636 (top-6: -231,339)
     - -274.5 (top-6: -652.1)
     - 29 on the first route; 0 on the last (42 extra iterations, 68 min)
     - 
     - worst path now a 676.7 ps wire from the history memory's logic; detours through the gaps remain
   * - hold-margin trial on top-6's placement
     - opu_cluster
     - tree stage in a scratch copy of the flow with the top's hold margin at 5 ps; results not kept
     - -155.9 after the tree
     - 
     - -24.6 after the tree; 8,623 hold endpoints (9,984 at 15 ps), 5,433 buffers, buffer limit reached
     - 
     - 
     - the margin does not decide the buffer count; recorded in runs/top.rst
   * - global-route parasitics probe on top-6
     - opu_cluster
     - estimate_parasitics -global_routing on top-6's global-route database, SS, with and without M5's clock estimate
     - -1,712.3 both
     - 
     - 
     - 
     - 
     - 1,306.7 ps on one stage whose net is 100.8 um long with 20.3 fF of wire; cause not found
   * - CI on 9d17548
     - all
     - .ci/run on a clean clone with an empty HOME, beside the top's flow
     - 
     - 
     - 
     - 
     - 
     - passed in 3,166 s
   * - divider function runs
     - opu_cluster, opu_part
     - lock, design, bench, mutants and coverage on the RTL with the divider's constant bits
     - 
     - 
     - 
     - 
     - 
     - top: bench 14 of 14, lines 100 %, branches 99.48 %, mutants 22 of 30 (open, as before); partition: all five pass
   * - rtl trial on top-4's tree
     - opu_cluster
     - ``--only rtl`` on the tree database, not a sign-off
     - 
     - 
     - 
     - 
     - 
     - open: 64 partition scan inputs behind the lockup latches; no divider register named any more
   * - top function trial
     - opu_cluster
     - ``--only design,bench,coverage,mutants -j 4``, not a sign-off (16 min)
     - 
     - 
     - 
     - 
     - 
     - design 14 of 14, bench 14 of 14, coverage 9 of 9 passed; mutants 22 of 30 (open, as before; control draw passed)

   * - fault bench probe
     - opu_cluster
     - ``--only design,bench,coverage,mutants -j 2`` with the memory-fault bench, not a sign-off (35 min)
     - 
     - 
     - 
     - 
     - 
     - design, bench and coverage passed; mutants 23 of 30 (open; mutant 18 now caught), control 14 of 20 passed
   * - coverage probe without the compare exclusions
     - opu_cluster
     - ``--only design,bench,coverage -j 2``, not a sign-off (8 min)
     - 
     - 
     - 
     - 
     - 
     - coverage 7 of 7 passed with the two memory-test mismatch exclusions removed
   * - rtl probe with a retimed listing
     - opu_cluster
     - ``--only rtl`` on top-6's routed scratch final with the square root's special result listed as retimed
     - 
     - 
     - 
     - 
     - 
     - open: 118 registers differ instead of 7, so the listing is not kept
   * - top-7
     - opu_cluster
     - global route (a9a0ee8: die-edge strips closed to signals, TAP budgets against the mean tck arrival); detailed route not started
     - -15.3 placed, -155.9 after the tree, -1,008.8 at global route (global-route parasitics)
     - -50,636
     - -24.6 after the tree, -274.5 at global route
     - 29 on the first route, all at the history memory's pin edge; 0 after 42 extra iterations
     - not run
     - 207,772 um2 of cells, 76.5%
   * - CI on cdb0552
     - all
     - .ci/run on a clean clone with an empty HOME (memory-fault bench, TAP budgets on the mean tck arrival)
     - 
     - 
     - 
     - 
     - 
     - passed in 2,626 s; early sign-off of the top: sdc 39 of 39, constrained 20 of 20
   * - top-8
     - opu_cluster
     - global route (cfb580f: top-7 with an 86 um spine); detailed route not started
     - -4.5 placed, -98.9 after the tree, -192.4 at global route (global-route parasitics)
     - -50,586
     - -9.1 after the tree, -42.4 at global route
     - 0 on the first route and after the repairs
     - not run
     - 207,661 um2 of cells, 74.3%
   * - CI on 43819a8
     - all
     - .ci/run on a clean clone with an empty HOME (the 86 um spine in the top's settings)
     - 
     - 
     - 
     - 
     - 
     - passed in 2,746 s
   * - top-8 routed and recorded
     - opu_cluster
     - detailed route (2 h 22 min, fourteen threads), ECO stage skipped (ECO_SKIP_LEVELS, 25b8863), final, GDS; whole sign-off run recorded (record committed in 70fc66e): SIGNOFF FAIL (failed: routing, and drc and sdc only on stale pending rows)
     - -188.1 at SS (sign-off, extracted), 272 endpoints; output -117.5
     - -7,802 (sign-off)
     - -44.9 at FF (sign-off), 132 endpoints
     - 0
     - 9 router markers (shorts of net7041 at u_part7's edge); DRC on 574 windows, no judged marker
     - 207,661 um2 of cells, 74.3%; 478.6 mW; drop 4.08% VDD, 4.33% VSS
   * - ir_pins on top-8
     - opu_cluster
     - own analysis of top-8's final with the record's powers, each partition drawn at the top's V6 vias on its pins (c44a2dd; record in 70fc66e); a first model that tied all of a partition's vias to one node read 0.30% on top-6 and was dropped
     - 
     - 
     - 
     - 
     - 
     - 0.74% VDD, 0.88% VSS at the partition pins; 0.70% and 0.74% at the top's cells; on top-6's scratch final with the pins as drawn 4.12% (the trial: 4.08%); bad case (western bumps only) fails at 32.8%
   * - own checks on top-8
     - both
     - SLVT, reset, scan shift, flat timing, clock skew and memory test on the final netlists (flat timing first run with the port budgets on the ideal edge, -702.7 ps hold, then again with 46cb465; records in 70fc66e)
     - flat -311.1 at SS (func, capture, bist); -1.0 at FF
     - 
     - 
     - 
     - 
     - flat hold -36.6 at FF (func, capture, bist), -7.5 in shift at FF, -2.1 at SS; SLVT 8.74%; reset and scan shift pass; cluster skew 168.2 ps SS, 85.3 ps FF (limit 100); memory test passes (33 memories)
   * - CI on 72aa7c9
     - all
     - .ci/run on a clean clone with an empty HOME (ECO_SKIP_LEVELS, the ir_pins check), run beside the top's record and own checks
     - 
     - 
     - 
     - 
     - 
     - passed in 5,190 s (86 min, under the record's load)
   * - top-8 pending rows
     - opu_cluster
     - signoff run --only sdc,routing on top-8's final after the pending rows were brought to the record (not a record)
     - 
     - 
     - 
     - 
     - 
     - sdc passes, 39 of 39 items (the removed row was its only failure); routing open under its new row (the 9 shorts of net7041)
   * - top-9 placed (incremental placer)
     - opu_cluster
     - detailed placement, stopped in setup repair: the stream-stage RTL (5af8360) with the tree and placement hooks of be5dbf8; the hook's incremental global placement unlocked every cell and spread the top at 13% density; partition views of route-4 written again with the view fix (see the next rows)
     - -292.2 placed, -9,368 at the start of setup repair (a first placement on route-4's old views read -563.4)
     - 
     - not run
     - not run
     - not run
     - 42,143 cells at synthesis (32,819 top-8)
   * - top-9 placed
     - opu_cluster
     - detailed placement with the stream stage held beside each partition and its direct neighbours moved with it (be5dbf8); records in runs/top.rst
     - -292.2 placed, -511.4 after detailed placement (read_select into u_part4/in_data[49]; ideal clocks, partition inputs 227 ps early)
     - -95,712
     - not run
     - not run
     - not run
     - 75.0%
   * - partition view against flat timing
     - both
     - route-4's views written again with the view fix, read against flat timing on top-8's netlists (not a record)
     - same path: flat -311.1, old view -188.1, new view -310.5 at SS
     - 
     - FF hold through the pin: flat 318.8, new view 320.3
     - 
     - 
     - 
   * - top-8 skew by part
     - opu_cluster
     - own analysis of top-8's final by part (pins, partition flops, top flops), and tree-stage trials of the new hook on top-8's placement (placement parasitics)
     - 
     - 
     - 
     - 
     - 
     - top's flops 47.9 ps early at SS against the partitions' window; column taps within 9 ps SS, 15 ps FF in the trial
   * - top mutants on the stream-stage RTL
     - opu_cluster
     - signoff --only mutants with the new reset, history, clock-gate and fab_out timing checks (not a record)
     - 
     - 
     - 
     - 
     - 
     - all 24 of 30 (bar 26), control 14 of 20 (bar 14); partition 28 of 30 and 19 of 20
   * - CI on 91dde62
     - all
     - .ci/run on a clean clone with an empty HOME, beside top-9's build and an ECO trial
     - 
     - 
     - 
     - 
     - 
     - passed in 3,478 s
   * - top-9 placed (cone move) and tree look
     - opu_cluster
     - detailed placement with the stream stage's cones moved by averaging (43231b4); the tree stage's script run once on it in a scratch folder (not a stage of the build); records in runs/top.rst
     - -185.4 placed (scan_in[1] into a stream-stage flop's scan input; fab_out_ready into the egress pops -120.5)
     - -9,005
     - not run
     - not run
     - not run
     - 74.8%; taps within 7.6 ps SS, 12.4 ps FF; top registers 6.5 ps and 0.3 ps from the partitions' window; leaf means 48 ps apart at SS after 2,242 delay cells
   * - ECO route trial, wires kept
     - opu_cluster
     - the ECO stage's script on a copy of top-8's routed database at six threads with the hook of be4424e (not a stage run), stopped in its second iteration
     - 
     - 
     - 
     - 
     - 7,684 after the first iteration (1 h 53 min); 5,896 at 20% of the second
     - 2,106 of 3,800 touched nets cleared; no DRT-1231 by then
   * - hand-off SDC read-back
     - both
     - make handoff on a copy of route-4's and top-8's builds (the stages' outputs taken as built); each written func SDC read back in sta with the hand-off netlist and SS SPEF
     - partition +16.71 (record +16.7), top -188.14 (record -188.1)
     - 
     - top -24.0 at SS (record -23.8)
     - 
     - 
     - the target built every view in 9 min 25 s; a missing database stops the SDC writer
   * - CI on be4424e
     - all
     - .ci/run on a clean clone with an empty HOME (the ECO hook and the placement hook's cone move), beside top-9's tree look
     - 
     - 
     - 
     - 
     - 
     - passed in 3,348 s
   * - route-5 tree before the memory balancing
     - opu_part
     - clock tree, on the flow of 043754a with route-5's synthesis (a scratch folder); the tree's M5 estimate written as SPEF and read by the new skew check
     - +12.2 (stage)
     - 0
     - 
     - not run
     - not run
     - skew over every sink 118.2 ps at SS (memories 273.4 to 306.8 ps, flops 326.1 to 391.6 ps), 52.2 ps at FF: the check fails before the mend
   * - bist_mode lag benches
     - both
     - top fault bench and partition bench with bist_mode 0, 1 and 2 cycles late at the partitions (c03d755)
     - 
     - 
     - 
     - 
     - 
     - 0 and 1 pass with the same status, 2 fails (memory test never done)
   * - memory test bounds on the top's synthesis
     - opu_cluster
     - check-bist-mode-bound and check-status-order on the synthesized top, ideal clocks, partition as route-5's early model and flat (158082e)
     - 
     - 
     - 
     - 
     - 
     - bist_mode: 8 pins, 2,536 flat endpoints at two periods; status margin 580.4 ps (SS) against 37.8 ps; both fail on the constraints before the change
   * - route-5
     - opu_part
     - routed, ECO stage skipped (its route stopped three times with DRT-1231), GDS, views; whole sign-off run, SIGNOFF FAIL
     - -0.4 (sign-off, one endpoint)
     - -0.4
     - +7.7 (FF, sign-off)
     - 0
     - 0 (router and sign-off deck)
     - memory clocks balanced and bist_mode bounded; 70,884 cells at synthesis; IR 0.48 %, 56.5 mW; fails slack and electrical (one shared tie net), both the ECO's; own checks: skew over every sink 70.9 / 47.1 ps (SS / FF, 118.2 ps at SS on the tree stage before the balancing), SLVT 5.28 %, 8 chains shift, bist_mode bound 317 paths at two periods
   * - top-10 early-view trial
     - opu_cluster
     - detailed placement, stopped by hand in the stage's congestion estimate after 33 of its 50 extra global-route iterations (1 h 45 min): the stream-stage RTL with the new bist_mode and status constraints, on the early views of route-5's placement (not a record)
     - -604.1 placed (global placement)
     - -39,263.7
     - not run
     - not reached
     - not run
     - 74.5% at global placement
   * - CI on c03d755
     - all
     - .ci/run on a clean clone with an empty HOME (memory clock balancing, the bist_mode and status bounds with their checks, the bist_mode lag benches), beside route-5's detailed route and top-10
     -
     -
     -
     -
     -
     - passed in 3,513 s
   * - CI on 6e02a41
     - all
     - .ci/run on a clean checkout of main at the previous landing, run by the CI service
     -
     -
     -
     -
     -
     - passed in 2,932 s
   * - route-5 ECO, retry trial (stopped)
     - opu_part
     - ECO stage with its route in a session of its own and a retry after DRT-1231 (no contacts cleared yet); stopped by hand in the third attempt
     - 
     - 
     - 
     - 
     - 
     - attempt 1 stopped in the third iteration on u_update_lane0.first_moment_back[3][78]/SI, attempt 2 on u_ingress.g_bank[0].bias_correction1[5]/SI, under the same box edge (x = 124.830 um); about 25 min an attempt, so the wires across box edges are now cleared before the route
   * - route-5 ECO, first routed (clock cells swapped)
     - opu_part
     - ECO stage with the access-point contacts cleared (c9cafe5), final, GDS, views (not a record)
     - +16.0 (flow)
     - 0
     - +2.5 (flow)
     - 0
     - 0 (router)
     - routed in the first attempt with 15,448 wires cleared; 21 cells swapped, six of them clock cells (root buffers, the lane's gate and leaf buffer): skew over every sink 92.9 ps at SS, MISSED
   * - route-5 ECO
     - opu_part
     - ECO stage (flow 0e0e7da: contacts cleared, data-path swaps only), final, GDS, views; whole sign-off run, SIGNOFF PASS
     - +16.0 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 (router and sign-off deck)
     - 10 cells swapped to SLVT, 79 tie cells for the two shared ones, 15,562 kept wires cleared, routed in the first attempt; IR 0.48 %, 56.5 mW, mutants 28 / 19, coverage 100.0 / 99.0 %; own checks: skew over every sink 69.0 / 45.8 ps (SS / FF), SLVT 5.28 %, 8 chains shift, bist_mode bound slack 808.6 ps
   * - top-11
     - opu_cluster
     - clock tree (scratch folder, flow of e0b1f79): the stream-stage RTL on route-5's routed views; the own checks with the tree's M5 estimate and route-5's ECO final flat (not a record)
     - -275.5 (stage)
     - -43,874.8
     - -77.3 (stage)
     - 6,655 at placement (estimate after 10 extra iterations)
     - not run
     - cluster skew over every sink 179.0 / 131.8 ps (SS / FF), MISSED; bist_mode 8 pins, slack 778.4 ps (model), 779.5 ps (flat); status order margin 396.9 / 470.2 ps
   * - CI on dcd9ab8
     - all
     - .ci/run on a clean clone with an empty HOME (the ECO's contacts and retry, the data-path swaps, the top's capped congestion estimate), after route-5's ECO record
     -
     -
     -
     -
     -
     - passed in 2,993 s

Records: *First synthesis and sizing*, *Partition and top placement* (with the early IR analysis), *Partition
routing and the first sign-off run*, *Top clock tree and routing*, *Function sign-off runs*.
