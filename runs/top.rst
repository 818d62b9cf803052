=============================
Top clock tree and routing
=============================

Trial runs on the previous routed partition
===========================================

The top's stages from placement to global route were first run by hand on the routed partition's views of
route-2 (the partition was being rebuilt), in a separate build folder. Each finding below changed the flow.

Legalization. With the routed views, the detailed-placement stage stopped on one repair buffer::

    [INFO DPL-0035]  load_slew31791
    [ERROR DPL-0036] Detailed placement failed.

A failed legalization is now run again with a reach of 200 x 140 um; the stage then read -2.4 ps.

Clock tree. The tree builder's own result, with the partitions' clock pins on a trunk of their own, put the top's
registers 747 ps after the clock port at SS and the partition pins at 541 ps. It balanced the gated branches
only coarsely: flops under different clock gates were up to 300 ps apart, and timing repair after the tree read
-339 ps setup and -239 ps hold, with 11,800 hold misses. Hold repair then stopped the stage::

    [INFO RSZ-0046] Found 11800 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

A second ``clock_tree_synthesis -clk_nets`` call for the partition trunk stopped with CTS-0065 (normalized LUT
values out of range), so the trunk is built by script: a BUFx12 beside the port, repeaters every 100 um along
the middle of the spine, one tap buffer for each column of partition clock pins, and delay cells ahead of the
nearer taps until all four columns arrive together. The top's tree is then balanced leaf by leaf: each clock
gate and each leaf buffer that is early on average gets delay cells, gates ahead of the leaves below them, and
a leaf buffer that also drives clock gates counts as their gate. Balancing only at the gates left the spread
where it was, because leaf buffers above gates were not seen as their parents. Finally the side that is early
(the top's root or the trunk's) gets delay cells until the partitions' pins arrive one insertion delay (262.4 ps
at SS, the mean of the timing view's ``min_clock_tree_path`` and ``max_clock_tree_path``) ahead of the top's
registers::

    clock: 967 leaves under 104 gates, mean arrivals from 706.8 to 853.3 ps
    clock: 1021 delay cells on the tree; leaf means from 824.5 to 909.9 ps
    clock: partition pins at 541.0 ps, insertion 262.4 ps, top registers at 890.8 ps, gap -87.4 ps
    clock: 3 delay cells; partition pins at 621.0 ps, top registers at 889.4 ps, gap -5.9 ps

After the tree, on placement parasitics, 11,419 endpoints still missed hold (worst -189 ps) and 1,042 missed
setup (worst -232 ps). The top's timing repairs are bounded (400 iterations, hold buffers at most 3% of the
cells) so that the stages end; the misses are carried to the ECO and to sign-off.

Clock port. The floorplan draws the clock port 0.024 x 0.5 um whatever its edge; on the west edge that lies
across the M4 tracks, and pin access stopped with ``[ERROR DRT-0074] No access point for PIN/clk``. The global
route stage of the top redraws it along its track.

Global route. Over each partition the top may route only in the free M6 bands and on M7, so M1 to M5 are
blocked over the partitions outside a 1 um strip along their pin edge, and M6 outside the bands. With the 56 um
spine of the plan, the cut through the history memory (33.3 x 46.8 um, centred in the spine) could not carry
both fabric streams. Three rounds of extra iterations left::

    M4             1431277        655204           45.78%             5 /  0 / 1832
    M6             2125505        479082           22.54%             9 /  0 / 7827
    M7             3781717         30200            0.80%             1 /  5 / 2639
    Total         11576083       2125003           18.36%            19 / 11 / 13008

nearly all of it between x = 350 and 450 um, and 3,281 of the markers on edges of no capacity over the
partitions. The spine is now 76 um tall (die 816.8 x 335.9 um), which leaves 14.6 um of M2 to M6 above and below
the memory.

First top run on the route-3 partition (top-1)
==============================================

``make opu_cluster`` from the floorplan with the route-3 views and the 76 um spine (commit b69f3e3); the placed
top is runs/opu_cluster_placed.png::

    2_floorplan: die 816.804 x 335.880 um, utilization 75.3 %
    6_global_place: utilization 75.8 %, setup WNS -223.1 ps, TNS -10318.5 ps
    7_detail_place: utilization 75.9 %, setup WNS -0.5 ps, TNS -0.6 ps
    clock: 960 leaves under 106 gates, mean arrivals from 590.6 to 726.7 ps
    clock: 928 delay cells on the tree; leaf means from 691.1 to 783.2 ps
    clock: partition pins at 545.4 ps, insertion 282.5 ps, top registers at 768.1 ps, gap 59.8 ps
    clock: 2 delay cells; partition pins at 544.3 ps, top registers at 828.5 ps, gap -1.7 ps
    [INFO RSZ-0046] Found 14912 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.
    8_clock_tree: setup WNS -200.7 ps, TNS -3536.6 ps, hold WNS -114.5 ps, ...

The worst setup endpoint after the tree is ``u_part7/bist_mode``, a path from the test controller's mode
register, which the flow's mode leaves free and which sign-off's modes hold, or time at the 10 ns shift period.
Hold repair stopped at its limit of buffers (3% of the cells), with 14,912 endpoints still missing; the worst
was a fabric input register (``u_fabric_in.g_entry[1].g_slice[0].stored[131]``). The stage's skew figure
(10,049 ps) counts the test clock's flops together with clk's and means nothing.

A trial global route of this tree (three extra iterations, no repair) left 148 overflow, all of it at the west
edge of the history memory, whose 520 pins face the logic there. The stage's own first global route ended with
no overflow after 44 extra iterations and 39 minutes (1,275,426 um of wire, M4 36%, M6 17%, M7 0.3% used); the
stage then stopped in the legalization after its ``repair_design``, which had put buffers on long wires over the
partitions::

    [INFO RSZ-0038] Inserted 113 buffers in 94 nets.
    [INFO DPL-0035]  wire32954
    [ERROR DPL-0036] Detailed placement failed.

Eight wire buffers found no site within the legalizer's default reach. The top's global-route and ECO stages now
legalize again with the reach of the placement stage (200 x 140 um) when the first pass fails. The stage was
started again from its beginning; it had not ended when this record was written, so the top has no routed
database, GDS or sign-off run yet.

The memory test through the TAP (``make -f mk/checks.mk check-memory-test``) passes on the synthesized top with
the route-3 partition netlist, in 98 s (33 memories, BIST_STATUS done with every memory passing). It has not
been run on a routed top.

top-1: the memory test on the tree's netlist, and the tree's balance
===================================================================

While top-1's global-route stage ran, the top's own netlist checks were run on its clock-tree database with the
route-3 partition (``make -f mk/checks.mk CHECKS_DIR=build/checks_top8 CHECK_PART_DB=build/opu_part/final.odb
CHECK_CLUSTER_DB=build/opu_cluster/8_clock_tree.odb``, targets check-slvt-opu_cluster, check-scan-shift-opu_cluster,
check-reset-x-final, check-memory-test). SLVT (10.73%), scan shift (8 chains of 9,431 to 9,440 flops through the
eight partitions, 8 lockup latches each, 64 bits compared, 0 wrong) and the four-state reset check (41 samples, 0
unknown control outputs, at both levels) passed. The memory test failed::

    memory_test: memory_test_tb.dut.u_history.u_sram.u_macro: 21 reads and 14 writes during the test, expected 320 and 320
    memory_test: BIST_STATUS 0000000011 captured 153 tck cycles after run was set: done, history FAIL, ...
    MEMORY_TEST FAIL

The clock-tree stage takes the memories' clock pins off the net while the tree is built and then gives each a
buffer of its own, a sibling of the nearest leaf buffer whose tree reaches a port. At the top two trees reach
ports, and the stage's log shows where the history memory went::

    clock: u_history.u_sram.u_macro/clk on its own BUFx12_ASAP7_75t_L, a sibling of clkbuf_3_7__f_tck 45.6 um away

The history memory was clocked by the test clock. The top's clock-tree hook now accepts only a leaf whose tree
reaches the clk port (the partition has no other clock, so its shared search is left as it is). In the trial
below the memory hangs beside ``max_length31189`` of the clk tree, 57.7 um away. top-1 was left to run on, as
the first routed top, with this fault listed.

The top's registers after top-1's tree, timed at SS and FF together with placement parasitics (the platform's
clock wire estimate, as the later stages use it), midway between early and late as sign-off measures them:
mean 894.1 ps at SS (806.4 to 1,028.7) and 608.6 ps at FF (553.6 to 703.1); 2,627 registers lie more than 30 ps
from the mean at SS, 2,105 of them in the output buffer. At FF alone, 10,298 endpoints missed hold after the
stage, by kind of path:

==========  =========================================  ===========
endpoints   start and end                              worst (ps)
==========  =========================================  ===========
4,504       output buffer flop to output buffer flop   -109.8
            (scan shift, QN to SI)
2,300       fab_in_data ports to the input register    -114.7
1,787       input register scan shift                  -55.3
1,310       partition out_data to the output buffer    -33.5
145         scan_en port to input register SE          -90.2
==========  =========================================  ===========

The fabric inputs' misses come from the tree's length: the input delay counts from the register nearest the
mean at every corner, whose early arrival at FF (546 ps) starts the data, while the capturing register's late
arrival (690 ps) ends it, and with the 5% derates on each side of a 600 ps tree that alone is about 60 ps. The
shift misses come from the leaves' spread: the tree's balancing had aimed at SS only, with a fixed delay per
cell (40 to 24 ps against 28 measured), and its last pass left the leaf means 92 ps apart
(``clock: 928 delay cells on the tree; leaf means from 691.1 to 783.2 ps``).

Balancing trials on top-1's placement (the tree stage run alone on a copy of 7_detail_place.odb, stopped after
the balancing):

* aiming at the latest leaf at each corner separately, with the average of the two counts: the target moved
  later at every pass (10 passes, 2,978 cells), leaf means 822.0 to 923.8 ps at SS, 517.5 to 576.9 at FF;
* one measure, a leaf's latency in cells averaged over SS and FF, with the measured cell delay: the earliest
  leaves did not move, since they drive later gates as well as flops;
* as before, and a leaf that drives later gates delays its own flops on a chain of their own: leaf means
  722.0 to 768.4 ps at SS and 458.6 to 486.6 ps at FF, 1,781 delay cells.

The third is in the top's clock-tree hook for top-2, with the clk-only memory leaf, and hold repair at the top
may now use the kit's hold buffers (HB1xp67 to HB4xp67; at FF a HB4xp67 gives 34 ps in a BUFx4's area, where a
BUFx4 gives 18), within 10% of the cells in place of 3%.

top-1 global route and the stopped detailed route
=================================================

top-1's global-route stage ended (commit b69f3e3 with the legalization retry of 4b50758)::

    detailed_placement: DPL-0036, legalized again with a reach of 200 x 140 um
    [INFO RSZ-0046] Found 13857 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1649 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    [INFO GRT-0018] Total wirelength: 1283193 um
    9_global_route: setup WNS -1263.3 ps, TNS -52714.1 ps, hold WNS -94.4 ps, ..., overflow 0

The worst setup paths (reports/9_global_route.rpt) run from the norm unit and the input register to the fabric
inputs of u_part3 and u_part5. In the worst, the norm unit's ``skip`` flop (x = 493 um) drives logic in the west
strip (x = 114 to 121 um) and then a chain of repeaters east along y = 202 um, the spine's north edge under the
north row's pin strip, to ``u_part3/in_data[56]`` (x = 604 um); one 101 um stage of it, from ``place23426`` to
``place23425`` (111.5 fF), takes 1,423 ps with global-route parasitics. Placement had buffered the wire for the
average layer; the global router laid it on layers far more resistive than that. This is the first thing to
mend before the top's detailed route.

The detailed route (8 threads) took its pin access and track assignment in a few minutes and then reported::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 1040 violations.
        elapsed time = 01:02:17, memory = 16303.24 (MB).

and no further step in the next 55 minutes (with top-2's stages sharing the machine). At that pace the first
iteration alone takes about ten hours, so it was stopped, and top-1 was given up for top-2, which has the clk-only
memory leaf. top-1 has no routed database.

top-2: the balanced tree and the hold buffers
=============================================

``make opu_cluster`` from the clock-tree stage on top-1's placement, with the top hooks of commit 6068ab9 (run in
a second checkout with its own build folder; its stage databases and digests were then moved into the main
build folder, so that the next ``make opu_cluster`` goes on from its global route)::

    clock: 1781 delay cells on the tree; leaf means from 722.0 to 768.4 ps at SS, 458.6 to 486.6 ps at FF
    clock: partition pins at 545.4 ps, insertion 282.5 ps, top registers at 796.2 ps, gap 31.7 ps
    clock: 1 delay cells; partition pins at 544.3 ps, top registers at 830.6 ps, gap -3.8 ps
    [INFO RSZ-0046] Found 14871 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5405 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    8_clock_tree: setup WNS -205.0 ps, TNS -13283.6 ps, hold WNS -63.9 ps, ...
    [INFO RSZ-0046] Found 5716 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4573 hold buffers.
    [INFO GRT-0018] Total wirelength: 1322759 um
    9_global_route: setup WNS -1547.1 ps, TNS -100846.2 ps, hold WNS -35.1 ps, ..., overflow 0

Against top-1 at the same points: hold -114.5 and -94.4 ps there, -63.9 and -35.1 here, for 9,978 hold buffers
in place of 3,245. Both global routes needed long rounds of extra iterations (85 in all here). Setup is the same
wire problem as in top-1, now on ``u_fabric_in.select_coefficient`` to ``u_part3/in_data[27]`` (one repeater
stage of 1,641 ps). The detailed route was stopped in its first iteration together with top-1's.

Own checks on top-2's global-route netlist (``make -f mk/checks.mk CHECKS_DIR=build/checks_top2gr
CHECK_PART_DB=build/opu_part/final.odb CHECK_CLUSTER_DB=<top-2>/9_global_route.odb``, the same four targets as
above): the memory test now passes::

    memory_test: BIST_STATUS 0000000001 captured 153 tck cycles after run was set: done, history pass, partition 0 pass, ..., partition 7 pass
    memory_test: 33 memories, 0 faults injected, 0 errors
    MEMORY_TEST PASS

SLVT 8.61%; scan shift and the four-state reset check as in the record above.

A whole sign-off run on top-2's global route
=============================================

With no routed top, ``signoff run signoff/opu_cluster.toml -D results=<folder> --out build/signoff_top2_gr`` was
run with a scratch results folder in which final.odb is a link to top-2's 9_global_route.odb and 1_synth.v to its
synthesis; there is no GDS. This is a trial of the top's configuration, not a record (no ``--record``). What it
showed, by check:

* could not run: parasitics, slack, clocks, electrical, sdc, exceptions, constrained, corners, power and ir
  (``extraction found no routed net``), drc and lvs (no GDS);
* passed: lock, design, placement, size, bench (14 of 14), coverage (9 of 9), macros (11 of 11), gatesim (20 of
  20);
* mutants: 22 of 30 (bar 26), as the pending row has it;
* structure: the 64 scan lockup latches are not listed under [[allow]] as latches; 616 constant outputs, all
  ``fab_out_data`` bits, and 80 unread inputs, ``fab_in_data[1110]`` and up, not listed;
* crossings: 88 crossings without an entry in every mode, from ``trst_n`` to ``u_tap.u_status_sync`` and from
  ``u_bist_ctrl.all_done``, ``own_fail_seen`` and ``part_fail_seen`` (clk) into the TAP's status synchronizer
  (tck); the configuration lists only the run bit's crossing from tck into clk;
* grid: 25,012 supply pins on no net, on cells that repair added after the last global connection (the final
  stage connects them; a global-route database has not had it);
* equiv: 64 of 1,689 partition inputs differ from the synthesized netlist, the partitions' ``scan_in`` pins,
  which the lockup latches drive and which the check compares with scan_en and test_mode held at 0;
* rtl: the same 64 inputs, and 28 registers of ``u_norm_unit.u_div`` (quotient and remainder bits) whose next
  states differ from the RTL; rtl/points.txt lists them as unmatched registers.

The structure, crossings, equiv and rtl findings are in the design and its configuration, not in the layout,
and stand open for the next run. The divider's registers in particular need a look at the top's synthesis.

The worst stage of top-2's setup path, from ``place23284`` (x = 343.1 um) to ``place23283`` (x = 442.5 um) at
y = 202 um, is net23279. Its guides in top-2's 9_global_route.odb add up to 327 um on M2, 305 um on M3 and 30 um
on M4 (each guide counted by its longer side): the global router took a 100 um net round a detour of several
times its length on the two most resistive routing layers. The next run has to keep such nets on M4 and above.

The structure findings were answered in the top's sign-off configuration: the scan lockup latches are listed as
latches, the 616 constant ``fab_out_data`` bits (per slice: the kind bits 2:0 of data beats, the slot-1 header
bits 13 and 15, and slot 1, bits 159:88) as constant outputs, and the 80 unread ``fab_in_data`` bits (bits 159:150
of each slice, in slot 1 outside every inward field) as unread inputs, each as the interface's section Field
positions states it at one lane. The bit lists were read from the trial's netlist (constant outputs tied to one
TIELO cell, unread inputs with no load) and checked against that table. ``signoff run signoff/opu_cluster.toml
--only structure`` on the same trial database then gave ``PASS structure 7 of 7 items passed``, and the early
run of the synthesized top (as in CI) still passes.

The crossings were answered in the same way: the memory test's done and fail bits (``u_bist_ctrl.all_done``,
``own_fail_seen``, ``part_fail_seen``) are listed as a synchroniser crossing from clk into the TAP's two-stage
status synchronizer, and ``trst_n`` as scheme ``other``, with the release rule of the integration notes (section
Resets) as its reason. ``signoff run signoff/opu_cluster.toml --only crossings`` on the trial database then
gave ``PASS crossings 9 of 9 items passed`` (synchroniser/u_bist_ctrl.all_done 10 crossings, other/trst_n 78
crossings); the tool prints the ``trst_n`` entry as listed with a reason and not verified, and searched no
crossing in shift mode.

top-2's detailed route was started again from its global route with ``make opu_cluster`` (commit 66bdad8), alone
on the machine (about 830% CPU on its 8 threads). Its first iteration reported ``Completing 10% with 1230
violations`` about 54 minutes after it began, as in top-1: the first iteration alone takes some nine hours at
this pace. The run was left going when this record was written and will not end within the session.

runs/opu_cluster_global_route.png is top-2's global-route database (written as DEF and drawn by
scripts/layout_picture.py with M7 to M9 hidden): cells, memories, partitions and grid; the global routes are
guides and are not drawn. The west and east strips hold the input register and the output buffer.

Why the top's detailed route was slow: the partition's abstract
================================================================

The partition's abstract LEF, as OpenROAD's ``write_abstract_lef -bloat_factor 0`` wrote it from route-3, drew
every shape of the partition as an obstruction: 2,582,546 rectangles (1,868,643 on M1, 347,845 on M2, 243,545 on
M3, 64,538 on M4, 4,851 on M5, 540 on M6 and 52,584 on the threshold-voltage implant layers), eight times over at
the top. Every detailed-routing worker over a partition loads them, although the top may route there only in the
free M6 bands and on M7, and below M6 only in the 1 um strip along the pin edge.

Test (not a flow run): top-2's 9_global_route.odb was loaded, the eight partitions were given a covered abstract
of the same partition (flow/cover_abstract.py on the route-3 abstract, the macro renamed and swapped in by
``swapMaster``), and ``detailed_route -droute_end_iter 1`` was started on 6 threads. It reported ``Completing 10%
with 1230 violations`` after 2 min 51 s, against about 54 minutes with the drawn abstract (8 threads, alone on
the machine). The violation count at 10% was the same. The test was stopped there.

The hand-off abstract is therefore covered below the band layer: flow/views.tcl writes the drawn abstract and
flow/cover_abstract.py replaces M1 to M5 by one rectangle over the partition outside the 1 um pin strip, keeps
the shapes that reach into the strip and every M6 shape (so the free bands stay open), and leaves the implant
layers out. On route-3: 2,528,116 shapes covered, 52,584 implant shapes left out, 1,851 shapes written, 132,831
bytes of LEF in place of 107 MB. Pins, size and the three timing models are unchanged (the models are written
again by the same stage; their sizes are the same to the byte). The top runs again from its floorplan on it
(top-3).

The divider registers that rtl flags
====================================

``rtl`` on the trial database names 28 registers of ``u_norm_unit.u_div`` (quotient[3:0] and remainder[26:3])
and adds ``1 registers of the RTL have no partner: u_norm_unit.u_div.divisor[26]``. The divider loads
``divisor <= {1'b1, b[22:0], 3'd0}`` at each start, so bit 26 only ever receives the constant hidden bit, and
synthesis replaced the register by the constant 1 (the top's 1_synth.v has divisor[25] and divisor[24] but no
divisor[26]). The register has no reset, and the remainder and quotient registers step every cycle that is not
a start, so before the first start the RTL's bits follow whatever divisor[26] held at power-up.

Listing the bit under ``[[retimed]]`` was tried (``signoff run signoff/opu_cluster.toml --only rtl`` on the trial
database, out build/x_rtl): the 28 registers still fail, since the random runs start the RTL's register free and
the difference is real in those states. The entry was not kept. What answers it is an RTL change (the hidden
bit as a constant rather than a register), which needs a new synthesis and layout of the top; it waits for the
next RTL change of the top, and the finding stays in the pending row until then.

Resistance-aware global routing, tried on top-2's tree
=======================================================

To keep long fabric wires off M2 and M3, ``global_route -resistance_aware -critical_nets_percentage 10`` was tried
(not a flow run) on top-2's 8_clock_tree.odb, streamed through DEF onto the covered abstract, with the top's
layer adjustments and blockages and 4 threads, and compared with top-2's own first global route of the same
database. It took 67 minutes (4,024 s) and ended its 50 extra iterations with 11 overflow (top-2's first route: 0
after its extra iterations). M2 demand fell from 505,959 to 489,161 and M6 rose from 422,906 to 468,236; M4 was
639,341 against 662,222. With global-route parasitics and no repair after the route, setup read -2,605.9 ps (a
NOR2x1 in u_fabric_out driving a long wire, 2.9 ns) and hold -58.9 ps. The shift to M6 is small, the route
slower and not free of overflow, so the option was not taken into the flow.

Where top-2's global route detours
==================================

Every signal net of top-2's 9_global_route.odb was measured (guide lengths per layer, each guide by its longer
side, against the half perimeter of its pins; a diagnostic script, not a flow step). Of 10,582 nets with a half
perimeter over 20 um, 652 had guides over twice as long, 72,776 um of extra length in all. Binned by the centre
of their pins (100 um in x, 40 um in y), the extra length lies at x = 300 to 400 um: 21,691 um at y = 120 to 160
(the south edge of the spine) and 7,871 um at y = 200 to 240 (the north edge), 7,518 um beside them at x = 400 to
500. The history memory stands at x = 391.8 to 425.0 um, y = 144.6 to 191.4 um, in the middle of the die and so
in the channel between partitions 1 and 2 (north) and 6 and 5 (south): there partition 1's output pins and
partition 2's input pins meet, and the memory's M1 to M4 blockage leaves 14.6 um of spine above and below it.
The worst nets (net23279, net23374, net22999, net23249) are 100 to 110 um long with 650 to 690 um of guides, mostly
on M2 and M3 along those strips. Moving the memory to the middle of a partition's edge, where only the few
control pins lie, is the floorplan change this calls for; it changes the placement script that the partition
shares, and is left for the next top floorplan.

top-3: the top on the covered abstract
======================================

``make opu_cluster`` from the floorplan on route-3's covered abstract (commit 4b38210). Floorplan to detailed
placement took 25 minutes (43 in top-2). After the tree: setup -222.1 ps (TNS -26,994.8 ps), hold -99.3 ps at FF
(8_clock_tree's report).

The global-route stage was run three times:

1. (commit 39f1ab9) The first global route took 63 minutes for its 50 extra iterations and left 11 overflow (2
   on M6 at x = 394 um, y = 162.5 um, beside the history memory's west edge; 9 on M7 at x = 367 to 381 um, y =
   122 to 128 um, over partition 6 below its pin edge). ``repair_design`` then stopped in its own legalization
   on nine wire buffers (``wire40022`` and others) that stood over the partitions (DPL-0036), before the stage's
   own retry with a wider reach could act. The hook now moves any cell that stands over a partition to the
   partition's spine edge before legalizing, also when repair_design's legalization fails, and the first route,
   which only feeds the repair's parasitics, stops after 10 extra iterations; the last may take 100.
2. (commit 77f3251) The first route took 6 min 39 s and left 61 overflow; the repair's incremental route then
   stopped on it (GRT-0232, routing congestion too high), since only the stage's full routes allowed congestion.
   The incremental routes now allow it too.
3. (commit 43b23b1) repair_design fixed 121 slew and 4 capacitance misses (60 buffers, 68 resized), one cell was
   moved off a partition before legalizing; setup repair on placement parasitics removed 360 buffers, inserted
   54 and resized 529 (RSZ-0062, misses left); hold repair found 5,616 endpoints and inserted 4,555 hold buffers
   (RSZ-0064, misses left). The last global route then ran with up to 100 extra iterations.

   The last route took 48 minutes and its summary reads no overflow on any layer, but its congestion report
   holds 35 markers, which the stage counts, so it stopped and wrote 9_global_route_overflow.odb. The stage's
   figures: setup WNS -1,599.7 ps, TNS -174,818.3 ps, hold WNS -74.4 ps (global-route parasitics), cell area
   207,951 um2, utilization 76.6%. The markers lie in two places: along the history memory's west edge, where
   its pins are (x = 389.9 to 392.2 um, y = 129.96 to 147.1 um; for example capacity 10, usage 16 at x = 391.6
   um, y = 144.2 um, among history_rdata and u_history.u_sram.wdata nets), and at y = 122 to 128 um, x = 372 to
   386 um, over partition 6 just below its pin edge. The memory's pin edge faces the same crowded channel as in
   top-2's detour map, and it has no keep-out for its pins' fan-out at the top; both call for the floorplan
   change named there (the memory off the die's middle, with room beside its pin edge).

top-3 has no 9_global_route.odb. ``make opu_cluster`` starts again at the global-route stage.

A scratch detailed route of top-3's overflow database (flow/detail_route.tcl with a scratch results folder in
which 9_global_route.odb links to top-3's 9_global_route_overflow.odb; not a flow run, 8 threads, run beside
CI) ended its first iteration in 39 min 32 s with 18,404 violations (``Completing 10% with 1104 violations``
after 2 min 49 s). Its second iteration was at 10% with 17,265 violations after 4 min 31 s when this record was
written; the run ends with the session and leaves no database. The first iteration that took some nine hours on
the drawn abstract thus takes 40 minutes on the covered one; whether the violations converge is not known.

Excerpt of top-3's last global route (build/opu_cluster/logs/9_global_route.log and
reports/9_global_route_congestion.rpt, commit 43b23b1)::

    M6             1906481        433343           22.73%             0 /  0 /  0
    M7             4152111         15864            0.38%             0 /  0 /  0
    Total         13258759       2124873           16.03%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:48:01
    9_global_route: setup WNS -1599.7 ps, TNS -174818.3 ps, hold WNS -74.4 ps, skew 10038.9 ps, cell area 207951 um2, utilization 76.6 %, overflow 35

    violation type: Horizontal congestion
        srcs: net:net23737 net:net30482 net:history_rdata\[143\] net:history_rdata\[46\] ...
        comment: capacity:10 usage:16 overflow:6
        bbox = (391.5900, 144.2100) - (392.1600, 144.7800) on Layer -

top-4: the history memory under partition column 1
==================================================

The history memory moved from the die's middle to the spine under the middle of partition column 1
(partitions 1 and 6), where those partitions' edges carry only their control pins (flow/place_macros.tcl,
``history_memory_column`` in the top's settings): x = 294.57 to 327.82 um, y = 144.58 to 191.38 um, its
pin-edge keep-out from x = 273.13 um. Both levels were built again from synthesis on this flow (route-4 and
top-4), since no earlier database was at hand; the top's synthesis also carries the divider change
(runs/function.rst, "The divider's constant bits").

Early-view trial. While the partition was routed, the top was taken from the floorplan to the clock tree on the
partition's placed (early) views, ``make opu_cluster-global_route PARTITION_VIEWS=early``, in the top's build
folder: global placement -94.0 ps (TNS -4,338 ps), detailed placement -13.4 ps (TNS -31.6 ps) at 75.9%
utilization, with placement parasitics. The tree stage is not meaningful on those views: the early model gives
the partition an insertion delay of 3,399.5 ps (an unbuilt tree), so the trunk added 1,898 delay cells and setup
read -1,940.9 ps at u_part7/bist_mode; the run was stopped there. Its stages are replaced by top-4's.

Scratch global route of that placement (one global_route with the stage's blockages, layer adjustments and
10 congestion iterations, no repair; a scratch folder, not a flow run): 3 min 38 s, 13 overflow in the
GRT-0096 table (top-3's first route: 61), total wire 1,193,272 um, and 10 markers. Eight are at the memory's
south-west pin corner (x = 294.1 to 295.8 um, y = 144.2 to 146.5 um; capacity 10, usage 13 at worst, among
history_rdata, u_history.u_sram.wdata and part_in_data nets) and two are single nets over partition 6 at
y = 122 and 128 um.

Global-route gate. FastRoute writes its congestion markers from its 2D grid, summed over the layers, and the
detailed router follows the 3D guides. top-3's last route read 0 overflow in its GRT-0096 table and still wrote
35 markers, on which the stage stopped. The top's stage is now judged by the total 3D overflow of its last
route, read from that route's own log (reports/9_global_route_last.log); a log without the table is an error,
and the markers are printed beside it. The parser gave 13 on the scratch route's log and on a hand-written
table with total 13, and an error on a log without the table.

top-4 on route-4's hand-off views (``make opu_cluster``, commit 6706f40 for the flow): floorplan 75.3%, 8,827
taps and end caps, global placement -90.4 ps (TNS -4,311.9 ps), detailed placement -12.1 ps (TNS -24.8 ps) at
75.9% utilization. The tree: trunk of 8 repeaters and 4 taps, partition insertion 282.5 ps from the slow view,
partition pins at 622.6 ps and top registers at 889.6 ps after balancing (gap 15.4 ps), 1,878 delay cells on
the register tree. After the tree's repairs: setup -149.5 ps (TNS -28,383 ps), hold -87.9 ps, 76.5%
utilization (top-3: -222.1 ps and -99.3 ps). The worst setup endpoint after the tree's setup repair was the
enable of a fabric-input clock gate (u_fabric_in.g_entry[1].g_slice[2].u_clock_gate.u_icg/ENA, -146.8 ps).

The divider change on a top layout: ``signoff run signoff/opu_cluster.toml --only rtl -D results=F -j 3`` with F
holding top-4's tree database as final.odb and its synthesis (out in a scratch folder, not kept; a trial, not
a sign-off) left one failing item, macros: the 64 partition scan inputs behind the lockup latches. No divider
register is named any more; the 64 lockup latches are the only registers without an RTL partner.

top-4's global-route stage, first route (10 congestion iterations, 6 min 59 s): 21 overflow in the GRT-0096
table (top-3: 61) and 10 markers of the 2D grid.
After it: repair_design 107 buffers on 123 nets; setup repair on placement parasitics from -147.3 ps (598
endpoints) to -146.8 ps (186 endpoints; worst start u_norm_unit.u_second_adder, worst end a scan input of
u_fabric_out); hold repair from 1,723 endpoints to -25.8 ps with 138 hold buffers (RSZ-0064, not all within
margin; top-3 took 4,555); 4 cells moved off the partitions before legalization. The last route took 15 min 30 s: 0 overflow in
its GRT-0096 table, with GRT-0115 ("finished with congestion") and 10 markers of the 2D grid in its report. The
stage passed and saved 9_global_route.odb: setup -317.8 ps (TNS -82,957 ps), hold -43.4 ps with global-route
parasitics, 76.6% utilization (top-3: -1,599.7 ps, TNS -174,818 ps, hold -74.4 ps). Detailed routing started
at once; its result is not known here.

Excerpt of top-4's last global route (build/opu_cluster/logs/9_global_route.log and
reports/9_global_route_congestion.rpt, commit 6706f40)::

    M2             1384998        512760           37.02%             0 /  0 /  0
    M4             1811809        654394           36.12%             0 /  0 /  0
    M6             1906481        430331           22.57%             0 /  0 /  0
    Total         13256993       2046405           15.44%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1284651 um
    [INFO GRT-0303] Global routing runtime = 00:15:30
    global_route: 10 congestion markers of the 2D grid in build/opu_cluster/reports/9_global_route_congestion.rpt, 3D overflow 0
    9_global_route: setup WNS -317.8 ps, TNS -82957.1 ps, hold WNS -43.4 ps, skew 10031.6 ps, cell area 207908 um2, utilization 76.6 %, overflow 0

        comment: capacity:7 usage:10 overflow:3
        bbox = (294.1200, 144.7800) - (294.6900, 145.3500) on Layer -

The 10 markers are all at the history memory's west (pin) edge, between y = 138.5 and 191.0 um. No global-route
picture of top-4 was made; the committed one is top-2's.

top-4's detailed route, and the abstract's pin wires
====================================================

The detailed-routing stage of top-4 (flow/detail_route.tcl, 8 threads, alone on the machine but for short own
checks and a function trial) reported these violation counts after its iterations (``DRT-0199 Number of
violations``), with the iterations' times:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 9
   * - violations
     - 17,511
     - 3,408
     - 2,573
     - 1,195
     - 1,141 each
   * - time
     - 66 min
     - 87 min
     - 44 min
     - 28 min
     - 7 to 12 min each

The table of iterations 4 to 9 reads the same each time::

    [INFO DRT-0199]   Number of violations = 1141.
    Viol/Layer          M2     M3     M4     M5     M6
    Short                2      2      2      2      1
    eolKeepOut           0      0      0   1132      0

Diagnosis. 1,132 of the 1,141 are M5 end-of-line keep-outs, which the router could not move in six
iterations, so they lie against shapes it cannot change. The partition's abstract (route-4) has 348 M5 pin
shapes, each 0.024 um wide and 0 to 0.084 um deep at the south edge, and 258 small M5 obstructions in the pin
strip; 253 of these lie on a pin's own track and over it, from 0.016 to 0.131 um. They are the partition's
wire into each pin, which OpenROAD's abstract draws as an obstruction. To the top's router each is another
net's metal beyond the end of the wire that reaches the pin, inside the kit's M5 end-of-line keep-out (0.025
um beyond the end). Eight partitions with about 140 such pins in use each give the thousand-odd markers.

Fix (commit ab40a29). The cover step of the abstract (flow/cover_abstract.py) merges an obstruction that
overlaps a signal pin shape on the same layer and track into the pin's shape, which it is in the layout; a
shape wider than the pin, or on another layer, stays an obstruction. tests/flow/test_cover_abstract.py has a
case for it, which fails on the previous script. The detailed route was stopped in its tenth iteration, since
at 7 to 12 minutes an iteration its last (64th) would have come after this session's end; it saved no
database. The partition's views are written again (only its views stage reads the script), and the top is
built again from its floorplan on them (top-5); its result is not known here.

The views stage run again on route-4 wrote an abstract of 120,159 bytes (132,831 before): ``cover_abstract:
... 334 joined to pin shapes``, 39 M5 obstruction shapes left (258 small ones before, and the cover). The
floorplan check with it (scripts/check_floorplan.py with ``--abstract``) passes: 572 M6 shapes in the
abstract, 0 inside the free bands.

The top's ECO stage was changed before it ever ran on a routed top (commit c5d837b): its setup repair first
runs repair_design on the routed parasitics and keeps the buffers, since top-4's global-route stage ended with
128 max-slew violations (up to 635 ps against 320 ps) after its setup repair on placement parasitics had
removed 99 buffers, and the worst setup path (-317.8 ps, u_fabric_in.read_pointer to u_part4/in_data[11]) runs
through one of those nets (an OA211x2 driving 60.6 fF at 500 ps of slew). Not yet run.

top-5 (the top on the views with the pin wires joined, from its floorplan; commit 3fce8ba): global placement
setup -72.7 ps (TNS -5,126 ps), detailed placement -8.2 ps (TNS -16.2 ps), 75.9% utilization (top-4: -12.1 ps,
TNS -24.8 ps). Its tree stage had started when this was written.

top-5's global route, and pins joined too deep
----------------------------------------------

top-5's tree stage (``make opu_cluster``, commit 3fce8ba for the flow): trunk of 8 repeaters and 4 taps, 1,889
delay cells on the register tree, partition pins at 600.4 ps and top registers at 886.8 ps after balancing (gap
-3.9 ps; top-4: 622.6 and 889.6 ps, gap 15.4 ps). Setup repair after the tree left -115.9 ps (419 endpoints,
worst a fabric-input clock-gate enable); hold repair found 14,991 endpoints at -192.6 ps (worst a fabric-input
entry register) and stopped at the buffer limit (RSZ-0060) with 5,397 hold buffers at -142.9 ps::

    8_clock_tree: setup WNS -114.1 ps, TNS -11180.1 ps, hold WNS -143.0 ps, skew 10036.8 ps, cell area 207645 um2, utilization 76.5 %

The global-route stage, run again from the tree (its first run had been cut off before it saved), repaired 131 slew and 1 capacitance violations (84 buffers); setup repair on placement parasitics
removed 261 buffers and ended at -148.2 ps with 173 endpoints (RSZ-0062); hold repair found 2,837 endpoints and
inserted 2,459 hold buffers, ending at -30.3 ps (RSZ-0064; top-4: 138 buffers). Its last route (up to 100 extra
iterations) had passed 45 extra iterations in 55 minutes, about 1.2 minutes each (top-4's whole last route:
15.5 minutes), when it was stopped.

Cause. The report of the stage's first route (reports/9_global_route_congestion.rpt) lists 487 overflowing
grid cells against top-4's 21; 473 of them have a capacity of 0 (usage 1 or 2), and 466 of those lie from
y = 122.0 to 128.3 um, inside the south partitions (y = 1.08 to 129.87 um, pins on their north edge), below the
1 um pin strip where the top's routing blockages close M1 to M5. The sources are mostly partition input nets
(227 of the zero-capacity cells name a ``part_in_data`` net). The abstract of the previous stop joined every
obstruction shape on a pin's track that overlapped the pin into the pin, whole: 82 of the 348 signal pins then
reached beyond the 1 um strip, 18 of them 5.5 to 6.4 um deep, where the partition's own wire runs on into the
block. The global router took access to those pins inside the blocked area, where no capacity is left, so the
overflow could not go.

Fix (commits ea100fc and the note after it). flow/cover_abstract.py joins only the part of such a wire that lies
inside the pin strip; the rest stays an obstruction (covered below the band layer). A new case in
tests/flow/test_cover_abstract.py (a wire to 6.4 um becomes a pin to the 1.0 um strip edge) fails on the
previous script and passes on this one. The partition's views stage and the top from its floorplan are built
again (top-6); top-5 left no global-route database.

The views stage on route-4 with the clipped joins: ``cover_abstract: pins on the south edge, 1.0 um strip;
2582546 obstruction shapes read, 2528116 covered on M1 M2 M3 M4 M5, 52584 on non-routing layers left out, 334
joined to pin shapes, 1517 written``; 120,159 bytes of LEF, and no signal pin reaches beyond 1.0 um (the
deepest pin ends at the strip edge). The three timing models were written again, each in a session of its
own, as before.

The clock estimate after the tree
---------------------------------

Probe (openroad on a copy of top-5's tree database, both closure corners loaded as in the flow, placement
parasitics; clock arrival at each of the top's 9,850 register clock pins measured midway between early and
late, as the port-budget procedure of the constraints measures it): with the platform's wire estimate, which
the stage reads again with the constraints after the tree (clock wires at 51.4 ohm/um, setRC.tcl), the top's
registers were clocked from 912.0 to 1,012.9 ps at SS and from 603.0 to 740.0 ps at FF (standard deviation
27.6 ps at FF); with M5's estimate (19.3 ohm/um), on which the tree was built and its branches balanced, from
777.6 to 863.6 ps at SS and 509.9 to 549.2 ps at FF (5.1 ps). The same database read hold WNS -143.0 ps (TNS
-24,780 ps) in the stage's own report and -48.7 ps (TNS -2,781 ps) with M5's estimate. A probe at FF alone
with the platform's estimate put the worst fabric-input entry register (u_fabric_in.g_entry[1].g_slice[0])
150 ps after the register that the input budgets count from; the hold repair had strung three hold buffers in
front of that register's input bit.

So the tree stage's and the global-route stage's repairs timed a clock 2.7 times as resistive as the one
built: the tree stage's hold repair put in 5,397 buffers and stopped at the buffer limit, and the global
route's another 2,459, around the fabric input entries, whose wires crowded the route. The routed clock is
extracted at sign-off and in the ECO, so only these two stages' repairs were misled.

Fix (commit 6ef3328): the top's tree and global-route hooks follow every reading of the constraints with
``set_wire_rc -clock -layer M5``. The partition's stages are unchanged (its sign-off passes).

top-6 (the top on the views with strip-clipped joins, rebuilt from its floorplan; commits ea100fc and
6ef3328): global placement -90.5 ps (TNS -4,204 ps), detailed placement -15.3 ps (TNS -15.3 ps) at 75.9%
utilization. The make run was stopped as its tree stage began, the hooks above were committed, and it went on
from the tree.

top-6's tree and global route
-----------------------------

The tree (commit 6ef3328): 1,864 delay cells on the register tree; leaf means 814.0 to 862.7 ps at SS and
513.2 to 545.2 ps at FF after balancing; partition pins at 622.3 ps, top registers at 891.7 ps (gap 13.0 ps).
Setup repair after the tree from 940 endpoints to -157.6 ps (281 endpoints, worst the fabric-input clock-gate
enable u_fabric_in.g_entry[0].g_slice[2].u_clock_gate.u_icg/ENA). Hold repair found 9,984 endpoints at -107.6 ps
(TNS -119,419 ps; top-5: 14,991 at -192.6 ps) and stopped at the buffer limit with 5,433 hold buffers at -24.6 ps
(top-5: -142.9 ps)::

    8_clock_tree: setup WNS -155.9 ps, TNS -6174.4 ps, hold WNS -24.6 ps, skew 10028.3 ps, cell area 207294 um2, utilization 76.3 %

Where the tree's hold buffers went (an odb census of a copy of the tree database: each chain of hold buffers
followed to the pin it feeds): 4,557 of the 5,433 feed a scan input (SI) of an SDFHx1, 691 a data input, and
the rest other cells. The hold misses are thus mostly the shift paths between neighbouring flops of a chain,
which the flow times with scan_en free, each checked with the stage's hold margin of 15 ps on top of the
clock's 10 ps hold uncertainty.

The global-route stage: first route (10 extra iterations, 7 min 1 s) with 29 overflow in its GRT-0096 table
(top-5: 487 listed in its congestion report; top-4: 21). repair_design: 111 slew violations, 102 buffers.
Setup repair on placement parasitics from -163.4 ps (345 endpoints) to -163.6 ps (221 endpoints), the same
clock-gate enable worst. Hold repair from 4,473 endpoints at -26.6 ps to +9.8 ps with 4,372 hold buffers. The
last route (up to 100 extra iterations) ran at 1 to 1.6 minutes an iteration.

The worst setup path (probe on a copy of top-6's tree database, both corners, M5's clock estimate, placement
parasitics; SS) starts at the input port fab_in_valid and ends at the enable of a fabric-input slice clock
gate (u_fabric_in.g_entry[0].g_slice[2].u_clock_gate.u_icg/ENA), -163.4 ps. The input budget counts 555 ps
from the register chosen as the mean arrival (u_norm_unit.u_second_adder.stage_bigger[10], clocked at 904.1
ps), while the clock gate, which heads a gated branch of about 300 ps, is clocked at 595.5 ps: the gate loses
about 308 ps against the budget's reference, and the path (an input buffer, an AND, an AO21 and four buffers across the die,
about 325 ps) does not fit. The next endpoints are further slice gate enables (-122.7, -102.6, -102.3 and
-98.3 ps), u_fabric_in.pass_end (-113.4 ps), scan inputs in the fabric output buffer (-112.7 ps) and the
partitions' bist_mode pins (-94.3 ps). A fabric input that reaches a clock gate's enable without a register
cannot meet the 555 ps budget while the gate sits at the head of a 300 ps branch; whether to register
fab_in_valid ahead of the gates (one cycle) or to clock the gates later in the tree is open.

top-6's last global route converged: 47 extra iterations, 1 h 3 min 26 s, 0 overflow in its GRT-0096 table
(M2 38.4%, M4 36.6%, M6 21.1% used), 11 markers of the 2D grid, 1 h 53 min for the stage in all. The stage
passed and saved 9_global_route.odb::

    9_global_route: setup WNS -1712.3 ps, TNS -231338.8 ps, hold WNS -652.1 ps, skew 10030.7 ps, cell area 207771 um2, utilization 76.5 %, overflow 0

These slacks come from global-route parasitics and do not look like the layout. The worst path
(reports/9_global_route.rpt, u_norm_unit.coefficient[11] to u_part3/in_data[27]) gives 1,306.7 ps to one
BUFx6f stage whose net (net22191) has two pins 100.8 um apart and 116.8 um of guides on M1 to M3. The same
path gives 289.5 ps to a clock tree stage whose net spans 7.2 um (11.4 um of guides), and 563.7 ps to a leaf
buffer of the tree whose net spans 30.8 um. At the platform's M2 figures (46 ohm and 0.18 fF a micron) the first
net is about 4.7 kohm and 19 fF. top-4's stage read -317.8 ps with the same script. Two probes on the saved database
(estimate_parasitics -global_routing after the flow's constraints, SS alone, one with M5's clock estimate and
one without) both read -1,712.3 ps and 1,306.7 ps on that stage, with 20.3 fF of wire on the net, so the clock
estimate change does not cause it. The cause had not been found when this was written. The detailed route started at once, and its extraction will give the timing.

A scratch tree stage on top-6's placement with the top's hold margin at 5 ps in place of 15 (a copy of the
flow, results not kept) built the same tree and found 8,623 hold endpoints in place of 9,984; its hold repair
still stopped at the buffer limit with 5,433 buffers at -24.6 ps. The margin is not what fills the buffer
budget; the shift paths between neighbouring flops under different leaves are.
