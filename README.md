# Frogmouth-OPU cluster

Frogmouth-OPU clips the gradients of a tensor by their global norm and applies a bias-corrected adaptive-moment
update with decoupled weight decay to its FP32 master weights, emitting E4M3 weights. One cluster serves one
HBM stack. It is built in ASAP7 for 900 MHz as two hardened levels: the top `opu_cluster` holds eight
placements of the partition `opu_part` (one lane and four `fakeram_256x64` each), the norm unit, the
`fakeram7_64x256` weight amax history and the test access port.

**Status: not signed off.** The partition is routed to GDS with its hand-off views, and its whole `signoff
run` gives SIGNOFF PASS (runs/routing.rst, route-3, repeated from synthesis as route-4 with the same figures;
runs/signoff.csv). The top has no final database, GDS or sign-off record yet.

top-6 is the top routed with no detailed-routing violation (runs/top.rst). Its global route had sent 44 nets,
one tree wire among them, along the 1.08 um strips between the partition rows and the die edge and through the
gaps between partitions, so a scratch final of the routed database (not a flow result) read setup -1,930.8 ps,
hold -771.7 ps and a flat cluster skew of 844.6 ps at SS. Scan shift, the reset check and the memory test
through the TAP pass on it, and in a trial sign-off run LVS and routing pass; the trial's DRC markers, in the
171 windows that ran, are all of rules that the command counts as the kit's own. top-6's ECO stage stopped in
its route's third iteration on a scan input without an access point (DRT-1231), so the ECO hook now removes
every signal wire before that route (cdb0552).

top-7 closes the die-edge strips to signals and budgets the TAP ports against the mean tck arrival; its global
route read -1,008.8 ps, with its first route's overflow only at the pin edge of the history memory, which blocks
M1 to M4 across 46.8 um of the 76 um spine. top-8 widens the spine to 86 um: its first route has no overflow,
and its global route reads -192.4 ps and hold -42.4 ps; the worst path is the fabric input's read pointer into
the partitions' inputs. Its detailed route has not been run. The RTL was frozen at
commit e3f94d5; one change of the top's divider followed (RTL freeze).

![routed partition](runs/opu_part_routed.png)

![placed top (top-4, history memory under column 1), M7 to M9 hidden](runs/opu_cluster_placed.png)

![top-8 after global route, 86 um spine (cells, grid and the routing obstructions over the partitions; global routes are not drawn), M7 to M9 hidden](runs/opu_cluster_global_route_top8.png)

![top-6 routed, scratch final of the detailed route before any ECO, M7 to M9 hidden](runs/opu_cluster_routed.png)

## Targets

Each figure names its run in runs/index.rst and the commit that holds that run's flow and record. route-3 is
the partition's run on the current flow and its whole sign-off run; top-1 and top-2 are the top's runs on
route-3's views (top-2 with the tree balanced at SS and FF); top-3 is the top on route-3's covered abstract; route-4
is route-3's flow rebuilt from synthesis, and top-4 the top on route-4's views with the history memory under column 1;
top-5 is top-4's flow on route-4's views written again with the pin wires joined to the pins; top-6 is top-5's
flow on views whose joins stop at the pin strip, with the tree's and global route's repairs on M5's clock estimate; top-7 is top-6's flow with the die-edge strips closed to signals and the TAP budgets on the mean tck arrival; top-8 is top-7's flow with an 86 um spine.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, every mode | met | partition +16.7 ps at SS (sign-off, route-3 and again route-4); top -205.0 ps after the clock tree in the flow's mode (placement parasitics), -1,547.1 ps at global route (long fabric wires); top-3 -222.1 ps after the tree and -1,599.7 ps at global route (stage stopped on 35 congestion markers); top-4 -12.1 ps placed, -149.5 ps after the tree, -317.8 ps at global route; top-4's detailed route stalled at 1,141 violations (1,132 M5 end-of-line keep-outs at the abstract's pin wires) and was stopped; top-5 -8.2 ps placed, -114.1 ps after the tree (global route stopped: pins joined too deep); top-6 -15.3 ps placed, -155.9 ps after the tree, -163.6 ps after the global route's setup repair (worst: fab_in_valid into a clock gate's enable); top-6 routed, scratch final without ECO: -1,930.8 ps at SS on extracted parasitics (799 endpoints; wires detoured along the die-edge strips), flat -1,971.4 ps SS and -1,432.0 ps FF; top-6's ECO stopped on DRT-1231, so no flow final; top-7 -1,008.8 ps at global route; top-8 -4.5 ps placed, -98.9 ps after the tree, -192.4 ps at global route, **open** | route-3, ec5c585; route-4, 2c30816; top-2, 6068ab9; top-3, 43b23b1; top-4, 6706f40; top-4 detailed route, 3fce8ba; top-5, 601e716 and 9d17548; top-6, 0fcf3e3; top-6 detailed route, 1cae3de; top-6 scratch final and trial sign-off, f0cd9f9; top-6 ECO, d1cabcb; top-7, a9a0ee8; top-8, cfb580f |
| hold, every mode | met | partition +1.9 ps at FF (sign-off, route-3 and again route-4); top -63.9 ps after the clock tree and -35.1 ps at global route (placement parasitics, FF), 9,978 hold buffers; top-3 -99.3 ps after the tree and -74.4 ps at global route; top-4 -87.9 ps after the tree, -43.4 ps at global route (138 hold buffers); top-6 -24.6 ps after the tree (5,433 hold buffers, 4,557 of them on scan inputs), +9.8 ps after the global route's hold repair (4,372 more); top-6 routed, scratch final without ECO: -771.7 ps at SS (2,259 endpoints), flat -1,480.4 ps SS and -1,133.5 ps FF; top-7 -274.5 ps at global route (4,371 hold buffers); top-8 -9.1 ps after the tree, -42.4 ps at global route (4,549 hold buffers); **open** | route-3, ec5c585; route-4, 2c30816; top-2, 6068ab9; top-3, 43b23b1; top-4, 6706f40; top-6, 0fcf3e3; top-6 scratch final, f0cd9f9; top-7, a9a0ee8; top-8, cfb580f |
| static IR drop at the virus power | 0.8% partition, 1.6% top | partition 0.48% VDD, 0.47% VSS (sign-off); top 3.1% VDD at its own cells with a vectorless 266.7 mW a partition on the 56 um spine (ir-early-2), 2.66% VDD and 2.77% VSS on top-5's placement (76 um spine, 268.7 mW a partition; map runs/opu_cluster_ir_early.png); top-6 routed, trial sign-off on the scratch final: 4.08% VDD at u_part4, 4.33% VSS at u_part5 (map runs/opu_cluster_ir_routed.png), **open** | route-3, ec5c585; ir-early-2, f9b5738; ir-early on top-5, c0a809c; top-6 trial sign-off, f0cd9f9 |
| skew | 80 ps partition, 100 ps cluster | partition 69.0 ps SS, 38.0 ps FF (scripts/clock_skew.tcl, route-3 and again route-4); cluster 844.6 ps SS, 748.1 ps FF on top-6's scratch final (flat, 75,498 flops), **open** | route-3, ec5c585; route-4, 542e1e4; top-6 scratch final, f0cd9f9 |
| power at the virus load | | partition 56.4 mW (sign-off); top: its power check passed in the trial sign-off on top-6's scratch final, whose figures the unfinished trial has not yet written, so **not measured** | route-3, ec5c585; top-6 trial sign-off, f0cd9f9 |
| SLVT share | at most 28% | partition 5.34% (route-3 and again route-4); top 8.61% on the global-route netlist, 8.03% on top-6's scratch final | route-3, ec5c585; route-4, 542e1e4; top-2, 6068ab9; top-6 scratch final, f0cd9f9 |
| scan shift, reset X | every chain shifts; no unknown control output | partition: 8 chains pass (route-3 and again route-4), reset check passes; top: 8 chains of about 9,440 flops pass and the reset check passes on the clock-tree netlist, and both pass on top-6's scratch final (9,431 to 9,440 flops a chain) | route-3, ec5c585; route-4, 542e1e4; top-1, b69f3e3; top-6 scratch final, f0cd9f9 |
| memory test through the TAP | passes | passes on top-2's global-route netlist with the route-3 partition (33 memories); failed on top-1's, whose history memory the tree had hung on the test clock; passes on top-6's scratch final (33 memories) | top-2, 6068ab9; top-6 scratch final, f0cd9f9 |
| DRC, LVS | clean | partition clean (sign-off); top-6's scratch final: LVS passes (trial sign-off), DRC unfinished after 171 of 558 windows, whose markers are all of rules that the command counts as the kit's own (171,051, none judged), **open** | route-3, ec5c585; top-6 trial sign-off, f0cd9f9 |
| fabric input / output delay | 555 / 500 ps | constrained; early sign-off passes | CI, d244d29 |
| norm-to-clip latency | at most 60 cycles | 44 | route-3 (bench in the sign-off run), ec5c585 |
| throughput | one element per lane per cycle | pass 1 and pass 2 at 1.0 beats a cycle | route-3 (bench in the sign-off run), ec5c585 |
| coverage | 90% lines and branches | partition 100% / 100%, top 100% / 99.5% | route-3, ec5c585; function.rst, 8cdd54c; top again on the divider change (divider function runs), b03ac33 |
| mutants | 26 of 30, 14 of 20 control | partition 28 / 19; top 23 / 14 with the memory-fault bench, **open** | route-3, ec5c585; function.rst, 9164181; top again 22 / 30 (divider function runs), b03ac33; top function trial (22 / 30), 3fce8ba; fault bench probe (23 / 30), 55f9f43 |
| cells per partition | about 28,000 | 70,884 at synthesis (66,760 without buffers and ties, sign-off), **open** | route-3, ec5c585 |
| cells, top | about 16,000 | 32,828 at synthesis (32,917 before the divider change), **open** | top-4, b03ac33 |
| partition utilization | 52% | 52.3% placed on 191.4 x 128.8 um, 55.7% routed | route-3, ec5c585 |

Open beyond the table: the top's flow final, GDS and whole sign-off record (top-8 stands at its global route, and the ECO hook's change for DRT-1231 has not yet run); the fabric input's read pointer, top-8's worst path at global route; the TAP budgets, changed in the constraints and not yet judged on a layout; the top's IR drop, whose worst nodes are the partitions' single nodes in the analysis; and the equiv and rtl findings of the trial sign-off runs (the partitions' 64 scan inputs; 7 merged registers of the square root, runs/top.rst).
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

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/, models/ | the RTL, one module per file, and behavioural models of the memories |
| model/ | the bit-exact Python reference model |
| tb/, tests/ | the top-level testbench, the scenario generator (writes tests/cases/), unit benches, model tests, tests of flow scripts, check inputs |
| flow/, constraints/ | Yosys and OpenROAD scripts, one per stage, and the SDC of both levels |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| scripts/, mk/ | the project's own checks and make fragments |
| runs/ | the table of runs and their records |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, Python 3.11
with pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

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
    make -f mk/checks.mk checks checks-cases   # own checks and their bad inputs

Open items are in signoff/pending.

A whole sign-off run of one level is `signoff run signoff/opu_part.toml` (or `opu_cluster.toml`); a trial
layout in another folder is judged with `-D results=FOLDER` (and `-D partition=FOLDER` at the top).
