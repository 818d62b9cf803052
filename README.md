# Frogmouth-OPU cluster

Frogmouth-OPU clips the gradients of a tensor by their global norm and applies a bias-corrected adaptive-moment
update with decoupled weight decay to its FP32 master weights, emitting E4M3 weights. One cluster serves one
HBM stack. It is built in ASAP7 for 900 MHz as two hardened levels: the top `opu_cluster` holds eight
placements of the partition `opu_part` (one lane and four `fakeram_256x64` each), the norm unit, the
`fakeram7_64x256` weight amax history and the test access port.

**Status: not signed off.** The partition `opu_part` is signed off. Its record is route-5 with its ECO stage:
memory clock pins balanced into the flip-flops' window, `bist_mode` bounded to two core cycles, and the ECO's
SLVT swaps, tie cells and incremental route. `signoff run` gives SIGNOFF PASS, with setup +16.0 ps at SS and
hold +8.5 ps at FF, and the skew over every sink is 69.0 ps at SS (runs/routing.rst, "route-5's ECO";
runs/signoff.csv). The top is not signed off. Its record is top-8, on route-4's views, and gives SIGNOFF FAIL
(runs/top.rst, "top-8's detailed route, final and sign-off record"). The current top has the stream-stage RTL,
the new constraints on `bist_mode` and the memory test status, and route-5's views. It has reached its tree
stage (top-11) and has not been routed. There the cluster skew over every sink reads 179.0 ps at SS against
100 ps, the memory test bounds hold, and the placement's congestion estimate leaves 6,655 overflow in the spine
(runs/top.rst, top-11). The top's figures below are top-8's unless a row names top-11. signoff/pending lists
the top's misses.

top-8 is the top with an 86 um spine, routed from its global route with nine markers left on one net at
u_part7's west edge, and taken to final and GDS with the ECO stage skipped (`ECO_SKIP_LEVELS`), since the
ECO's route costs as much as the first one. Its record reads setup -188.1 ps at SS (the fabric input's
read pointer into the partitions' inputs), hold -44.9 ps at FF, 4.08% of static drop against 1.6%, and clock
slew of 154.6 ps at TT against 60 ps. LVS and the port budgets pass, and the constraints and DRC checks failed
only on pending rows under which nothing failed any more, which are now removed. The drop figure
comes from the analysis joining each partition at the middle of its pin straps; the project's own analysis at
the top's vias on those pins reads 0.74% VDD and 0.88% VSS (scripts/ir_pins.tcl, signoff/pending, tool row).
The RTL was frozen at commit e3f94d5; one change of the top's divider followed (RTL freeze).

![routed partition (route-5 with its ECO, the signed-off final)](runs/opu_part_routed_route5_eco.png)

![placed top (top-4, history memory under column 1), M7 to M9 hidden](runs/opu_cluster_placed.png)

![top-8 after global route, 86 um spine (cells, grid and the routing obstructions over the partitions; global routes are not drawn), M7 to M9 hidden](runs/opu_cluster_global_route_top8.png)

![top-8 routed, the final of the recorded run (ECO stage skipped), M7 to M9 hidden](runs/opu_cluster_routed_top8.png)

![top-9 after detailed placement, the stream stage held beside each partition on the spine side, M7 to M9 hidden](runs/opu_cluster_placed_top9.png)

![top-11 after detailed placement, the current top on route-5's views, M7 to M9 hidden](runs/opu_cluster_placed_top11.png)

## Targets

Each figure names its run in runs/index.rst and the commit that holds that run's flow and record. route-5 ECO is
the partition's run on the current flow, route-5 taken through its ECO stage and recorded; route-5 is the same
run recorded earlier with the ECO stage skipped; top-11 is the current top on route-5's views, taken to its tree
stage; route-3 was the partition's whole sign-off run
before the memory clocks were balanced and bist_mode bounded; top-1 and top-2 are the top's runs on
route-3's views (top-2 with the tree balanced at SS and FF); top-3 is the top on route-3's covered abstract; route-4
is route-3's flow rebuilt from synthesis, and top-4 the top on route-4's views with the history memory under column 1;
top-5 is top-4's flow on route-4's views written again with the pin wires joined to the pins; top-6 is top-5's
flow on views whose joins stop at the pin strip, with the tree's and global route's repairs on M5's clock estimate; top-7 is top-6's flow with the die-edge strips closed to signals and the TAP budgets on the mean tck arrival; top-8 is top-7's flow with an 86 um spine. top-8 routed and recorded is top-8 taken through its detailed route, final and GDS with the ECO stage skipped, and its whole sign-off run.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, every mode | met | partition +16.0 ps at SS (route-5 ECO's record, SIGNOFF PASS), -0.4 ps on one endpoint in route-5's record with the ECO stage skipped, +16.7 ps in route-3's and route-4's; top-8 -188.1 ps at SS, 272 endpoints, output -117.5 ps (sign-off record, detailed route with the ECO stage skipped); before it: top-8 -4.5 ps placed, -98.9 ps after the tree, -192.4 ps at global route; top-6's scratch final -1,930.8 ps (trial); earlier runs in runs/top.rst; top-9 (stream-stage RTL) -185.4 ps after detailed placement with ideal clocks, not routed; top-11 -275.5 ps at its tree stage, not routed, **open** (top) | route-5 ECO recorded, 8237477 (flow 0e0e7da); route-5 recorded, 02c6d2b (flow f8ec08e); route-3, ec5c585; route-4, 2c30816; top-8 routed and recorded, 70fc66e (flow 25b8863); top-8, cfb580f; top-6 scratch final and trial sign-off, f0cd9f9; top-9 placed (cone move), 43231b4 |
| hold, every mode | met | partition +8.5 ps at FF (route-5 ECO's record), +7.7 ps in route-5's with the ECO stage skipped, +1.9 ps in route-3's and route-4's; top-8 -44.9 ps at FF, 132 endpoints, -23.8 ps at SS (sign-off record); before it: top-8 -9.1 ps after the tree, -42.4 ps at global route (4,549 hold buffers); top-6's scratch final -771.7 ps (trial); top-11 -77.3 ps at its tree stage (flow's view), not routed, **open** (top) | route-5 ECO recorded, 8237477 (flow 0e0e7da); route-5 recorded, 02c6d2b; route-3, ec5c585; route-4, 2c30816; top-8 routed and recorded, 70fc66e (flow 25b8863); top-8, cfb580f; top-6 scratch final, f0cd9f9 |
| static IR drop at the virus power | 0.8% partition, 1.6% top | partition 0.48% VDD and 0.47% VSS (route-5 ECO's record), 0.48% in route-5's, 0.48% VDD and 0.47% VSS in route-3's; top-8 4.08% VDD, 4.33% VSS (sign-off record, the partitions joined at the middles of their pin straps, map runs/opu_cluster_ir_routed_top8.png); at the partition pins, joined at the top's V6 vias (own check ir_pins): 0.74% VDD, 0.88% VSS, 0.70% and 0.74% at the top's cells (map runs/opu_cluster_ir_pins_top8.png); bump to cell at 1.25 times the virus power, partition plus top at the pins: 1.53% VDD, 1.69% VSS against 3%, the partition's own 0.60% and 0.59% against 2% (specification, Power grid); early: 2.66% VDD on top-5's placement at a vectorless 268.7 mW a partition (same pin model), **open** (tool row) | route-5 ECO recorded, 8237477 (flow 0e0e7da); route-5 recorded, 02c6d2b; route-3, ec5c585; top-8 routed and recorded, 70fc66e (flow 25b8863); ir_pins on top-8, 70fc66e (script c44a2dd); ir-early on top-5, c0a809c |
| skew, every sink | 80 ps partition, 100 ps cluster | partition 69.0 ps SS, 45.8 ps FF over 8,206 flip-flops and 4 memory clock pins (scripts/clock_skew.tcl on route-5 ECO's final), 70.9 / 47.1 ps on route-5's with the ECO stage skipped, 92.9 ps at SS on the first routed ECO that swapped clock cells; on the tree stage before the memory clocks were balanced, 118.2 ps at SS with the memories 19 to 53 ps ahead of the earliest flop; route-3's and route-4's 69.0 ps counted the flops alone; cluster 176.2 ps SS, 93.8 ps FF over every sink on top-8's final (168.2 / 85.3 ps over its 75,498 flops, the memory clock pins printed but not counted then; top-6's scratch final: 844.6 ps over the flops); top-11 at its tree stage (current top, placement parasitics, partitions flat as route-5 ECO's final): 179.0 ps SS, 131.8 ps FF over 80,933 flops and 33 memory clock pins, the memories inside the window, both ends top registers; top-9's tree look: leaf means 48 ps apart at SS, **open** (cluster) | route-5 ECO recorded, 8237477 (flow 0e0e7da); top-11, 8237477 (flow e0b1f79); route-5 recorded, 02c6d2b; memory clocks, d3e4b98; route-3, ec5c585; route-4, 542e1e4; own checks on top-8, 70fc66e (flat timing script 46cb465); top-9 placed (cone move) and tree look, 43231b4 |
| power at the virus load | | partition 56.5 mW (route-5 ECO's record, and route-5's), 56.4 mW in route-3's; top 478.6 mW with the eight partitions (top-8's record, on route-4's partition) | route-5 ECO recorded, 8237477 (flow 0e0e7da); route-5 recorded, 02c6d2b; route-3, ec5c585; top-8 routed and recorded, 70fc66e (flow 25b8863) |
| SLVT share | at most 28% | partition 5.28% (route-5 ECO, and route-5), 5.34% (route-3 and again route-4); top 8.74% on top-8's final | route-5 ECO recorded, 8237477 (flow 0e0e7da); route-5 recorded, 02c6d2b; route-3, ec5c585; route-4, 542e1e4; own checks on top-8, 70fc66e (flat timing script 46cb465) |
| scan shift, reset X | every chain shifts; no unknown control output | partition: 8 chains pass (route-5 ECO, route-5, route-3 and route-4), reset check passes (route-3, route-4); top-8's final: 8 chains of 9,431 to 9,440 flops pass, and the reset check passes on both final netlists | route-5 ECO recorded, 8237477 (flow 0e0e7da); route-5 recorded, 02c6d2b; route-3, ec5c585; route-4, 542e1e4; own checks on top-8, 70fc66e (flat timing script 46cb465) |
| memory test bounds | bist_mode at the partitions within two core cycles of the controller's edge; fail bits at tck ahead of done | partition: 317 paths from bist_mode, all timed over two periods, worst slack 808.6 ps at SS on route-5 ECO's final (check-bist-mode-bound), and sign-off's bist mode times them; the benches give the same memory test results with bist_mode one cycle late at every partition and fail at two; top: the 8 partition pins over two periods and the fail bits bounded to 555 ps; on top-11's tree stage with propagated clocks the pins have 778.4 ps of slack at SS (779.5 ps flat over 2,536 endpoints) and the least ordering margin over the window is 396.9 ps at SS and 470.2 ps at FF (check-status-order); not judged by a top record, since no top is routed on them, **open** (top) | route-5 ECO recorded, 8237477 (flow 0e0e7da); top-11, 8237477 (flow e0b1f79); route-5 recorded, 02c6d2b; constraints and checks, 158082e; benches, c03d755 |
| memory test through the TAP | passes | passes on top-8's final netlists (33 memories); failed on top-1's, whose history memory the tree had hung on the test clock | own checks on top-8, 70fc66e (flat timing script 46cb465); top-1, b69f3e3 |
| DRC, LVS | clean | partition clean (route-5 ECO's record, route-5's and route-3's); top-8: LVS passes, DRC on 574 windows has no judged marker (526,608 markers of rules that stock blocks break too), and the router's check finds 9 shorts of one net at u_part7's west edge, **open** | route-5 ECO recorded, 8237477 (flow 0e0e7da); route-5 recorded, 02c6d2b; route-3, ec5c585; top-8 routed and recorded, 70fc66e (flow 25b8863) |
| fabric input / output delay | 555 / 500 ps | constrained; top-8's record: port registers within the budget against the mean clock arrival in every mode, output setup -117.5 ps on fab_out_data[191] (156 of 675 outputs), input hold -44.9 ps at FF on fab_in_data[576], **open** | CI, d244d29; top-8 routed and recorded, 70fc66e |
| norm-to-clip latency | at most 60 cycles | 45 in route-5 ECO's and route-5's records (partition bench) and in the top bench on the stream-stage RTL (5af8360, not a record); 44 in route-3's and top-8's records | route-5 ECO recorded, 8237477 (flow 0e0e7da); route-5 recorded, 02c6d2b; route-3 (bench in the sign-off run), ec5c585; top-8 routed and recorded, 70fc66e |
| throughput | one element per lane per cycle | pass 1 and pass 2 at 1.0 beats a cycle (partition and top benches) | route-5 ECO recorded, 8237477; route-5 recorded, 02c6d2b; route-3 (bench in the sign-off run), ec5c585; top-8 routed and recorded, 70fc66e |
| coverage | 90% lines and branches | partition 100.0% lines, 99.0% branches by the design's own bench (route-5 ECO's record), 100% / 100% in route-5's (837 lines, 313 branches); top 100% / 99.5% (1,382 of 1,382 lines, 580 of 583 branches, top-8's record) | route-5 ECO recorded, 8237477 (flow 0e0e7da); route-5 recorded, 02c6d2b; route-3, ec5c585; function.rst, 8cdd54c; top-8 routed and recorded, 70fc66e |
| mutants | 26 of 30, 14 of 20 control | partition 28 / 19 in route-5 ECO's record, 27 / 17 in route-5's, 28 / 19 in route-3's (the cause of route-5's lower count is not examined); top 24 / 14 on the stream-stage RTL with the new checks (top mutants on the stream-stage RTL, 91dde62, not a record); top 23 / 14 in top-8's record (76.7%, control 70.0%), **open** (top, all draw) | route-5 ECO recorded, 8237477 (flow 0e0e7da); route-5 recorded, 02c6d2b; route-3, ec5c585; function.rst, 9164181; top again 22 / 30 (divider function runs), b03ac33; top function trial (22 / 30), 3fce8ba; fault bench probe (23 / 30), 55f9f43; top-8 routed and recorded, 70fc66e |
| cells per partition | estimated 28,000; planned about 71,000 at one lane (specification, Sizing) | 70,884 at synthesis (66,760 without buffers and ties, sign-off); the size check passes (route-5 ECO's record, and route-3's) | route-5 ECO recorded, 8237477; route-3, ec5c585 |
| cells, top | estimated 16,000; planned about 33,000, and 38,000 to 42,000 with the stream stage (specification, Sizing) | 42,143 at synthesis with the stream stage; 32,819 in top-8's record, where the size check passes | top-9 placed, 5af8360; top-8 routed and recorded, 70fc66e |
| partition utilization | 52% | 52.3% placed on 191.4 x 128.8 um (route-3), 56.0% after route-5's ECO (the stage's report), 55.7% routed in route-3 | route-5 ECO recorded, 8237477; route-3, ec5c585 |

Open beyond the table: the top's layout on the current RTL, which has reached its tree stage (top-11) with
the spine still congested, so that its ECO, its sign-off and the judgement of its new bounds at sign-off are
open; flat timing across both levels on top-8's final (setup -311.1 ps at SS in func, capture and bist
(read_pointer into u_part2/u_ingress.input_data[16]), hold -36.6 ps at FF (fab_in_data[576]) and -7.5 ps in
shift at FF); the clock slew of 154.6 ps at TT; the partitions' 64 scan inputs behind the lockup latches (equiv,
rtl); and the cell counts of both levels.
signoff/pending lists each miss.

## RTL freeze

The RTL (rtl/, designs/) was frozen at commit e3f94d5. The trial sign-off run on the top's global route
(runs/top.rst) left findings in four checks: structure and crossings were answered in the top's sign-off
configuration; equiv and rtl called for two RTL changes of the top. One is made: the divider (opu_fp32_div) holds
only the divisor's fraction and the upper bits of its triple, and its hidden bit and low zeros are constants,
since synthesis removed the register that held the hidden bit and rtl flagged the 28 registers that read it
(runs/top.rst, "The divider registers that rtl flags"). The top's bench, coverage and mutants were run again on
it (runs/function.rst). The other, the scan lockup latches at the partition boundaries, which the RTL lacks, is
not made and stays in signoff/pending. Coverage of the RTL by the bench runs in CI. A later RTL change needs a
reason from a report, a review or a failing test, recorded in runs/.

top-8's sign-off record gave the reason for the second change (5af8360; runs/top.rst, "The stream stage and
the fabric ports"): setup missed by 188.1 ps from the west skid buffer's single read pointer into the far
partitions, by 117.5 ps on outputs behind the egress multiplexer, and hold by 44.9 ps at FF on input registers
behind the slice clock gates, and equiv and rtl failed on the lockup latches. The top now has an ungated input
register, a stream stage beside each partition slice, an output register straight to the ports, and the
lockup latches in the RTL. The partition's RTL is unchanged.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/, models/ | the RTL, one module per file, and behavioural models of the memories |
| model/ | the bit-exact Python reference model |
| tb/, tests/ | the top-level testbench, the scenario generator, unit benches, model tests, tests of flow scripts, check inputs; tests/cases/ holds the bench cases that tests/scenarios.py writes, committed (`make cases` writes them again, and `make test` fails when they differ), except the history run's files of over 5 MB each, which `make test` and `make signoff` write before the benches run |
| flow/, constraints/ | Yosys and OpenROAD scripts, one per stage, and the SDC of both levels |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| scripts/, mk/ | the project's own checks and make fragments |
| runs/ | the table of runs and their records |

## Hand-off views

`make handoff` builds both levels from a clean checkout and collects the views in build/handoff/opu_part/ and
build/handoff/opu_cluster/ (`HANDOFF_DIR=` moves the folder). None is committed.

| view | opu_part | opu_cluster |
|---|---|---|
| GDS | opu_part.gds | opu_cluster.gds (partition merged) |
| abstract LEF | opu_part.lef | |
| timing model, SS/TT/FF | opu_part_slow.lib, _typical.lib, _fast.lib | |
| gate netlist | opu_part.v | opu_cluster.v (opu_part a black box) |
| SPEF, SS/TT/FF | opu_part_slow.spef, _typical.spef, _fast.spef | opu_cluster_slow.spef, _typical.spef, _fast.spef |
| SDC by mode | opu_part_func.sdc, _shift, _capture, _bist | opu_cluster_func.sdc, _shift, _capture, _bist |

The SDC files are each level's constraints as sign-off reads them in that mode, written out on the final
layout. The other views are copies of the flow's outputs.

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, Python 3.11
with pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off. Its IR analysis joins a hardened block
to the grid at the middle of each of its pin shapes, which counts the partition's M6 straps a second time; until
that is answered, scripts/ir_pins.tcl (`make -f mk/checks.mk check-ir-pins`, after a sign-off run of the top)
stands in for the top's drop to the partition pins, and the item stays open in signoff/pending.

## Commands

    make test          # CI: model tests, bench cases, signoff lock/design/bench/coverage/mutants of both levels,
                       # the partition through global placement, early sign-off of both levels, floorplan check cases
    make opu_part      # partition from synthesis to GDS and its hand-off views (abstract LEF, Liberty a corner, netlist, SPEF, SDC)
    make opu_cluster   # top from synthesis to GDS, reading the partition's hand-off views
    make opu_cluster-detail_place PARTITION_VIEWS=early   # top placement on the placed partition's early views
    make opu_cluster ECO_SKIP_LEVELS=opu_cluster   # top to GDS with the routed database passed to final unchanged
                       # (a first pass; a later build without it runs the ECO stage and every stage after it)
    make ir-early      # bump-fed IR analysis of the placed top with the partition's estimated power
    make power-sources # the IR feed points of both sign-off configurations, from the top's grid
    make signoff       # both levels to GDS, the sign-off command on each (recorded), the own checks on the final databases
    make handoff       # both levels to GDS and every hand-off view in build/handoff/LEVEL/ (also part of make)
    make -f mk/checks.mk checks checks-cases   # own checks and their bad inputs

Open items are in signoff/pending.

A whole sign-off run of one level is `signoff run signoff/opu_part.toml` (or `opu_cluster.toml`); a trial
layout in another folder is judged with `-D results=FOLDER` (and `-D partition=FOLDER` at the top).
