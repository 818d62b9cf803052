# Frogmouth-OPU cluster

Frogmouth-OPU clips the gradients of a tensor by their global norm and applies a bias-corrected adaptive-moment
update with decoupled weight decay to its FP32 master weights, emitting E4M3 weights. One cluster serves one
HBM stack. It is built in ASAP7 for 900 MHz as two hardened levels: the top `opu_cluster` holds eight
placements of the partition `opu_part` (one lane and four `fakeram_256x64` each), the norm unit, the
`fakeram7_64x256` weight amax history and the test access port.

**Status: not signed off.** Both levels are synthesized and placed at full size; the partition meets setup at
SS after placement, the top does not yet. Clock trees, routing, GDS, hand-off views and the whole sign-off run
are open.

![placed partition](runs/opu_part_placed.png)

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, every mode | met | partition +17.5 ps (func, SS, placed, ideal clocks); top -140.5 ps (placed) | runs/placement.rst, fb3e9f3 |
| hold, every mode | met | not measured (no clock tree) | |
| static IR drop | 0.8% partition, 1.6% top at virus power | not measured | |
| skew | 80 ps partition, 100 ps cluster | not measured (no clock tree) | |
| SLVT share | at most 28% | partition 8.95%, top 17.27% | scripts/check_slvt.py on placed and synthesized netlists, 70703da |
| fabric input / output delay | 555 / 500 ps | constrained; early sign-off passes | d756d21 |
| norm-to-clip latency | at most 60 cycles | 44 | bench, virus run, runs/function.rst, c168173 |
| throughput | one element per lane per cycle | pass 1 and pass 2 at 1.0 beats a cycle | bench, virus run, c168173 |
| cells per partition | about 28,000 | 70,888 | runs/synthesis-first.rst |
| cells, top | about 16,000 | 30,626 | runs/synthesis-first.rst |
| partition utilization | 52% | 52.4% on 191.4 x 128.8 um | runs/placement.rst |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/, models/ | the RTL, one module per file, and behavioural models of the memories |
| model/ | the bit-exact Python reference model |
| tb/, tests/ | the top-level testbench, the scenario generator (writes tests/cases/), unit benches, model tests, check inputs |
| flow/, constraints/ | Yosys and OpenROAD scripts, one per stage, and the SDC of both levels |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| scripts/, mk/ | the project's own checks and make fragments |
| runs/ | the table of runs and their records |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, Python 3.11
with pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Commands

    make test          # CI: model tests, bench cases, signoff lock/design/bench/mutants of both levels,
                       # the partition through global placement, early sign-off of both levels, floorplan check cases
    make opu_part      # partition from synthesis to placement and its abstract
    make opu_cluster   # top from synthesis to placement
    make -f mk/checks.mk checks checks-cases   # own checks and their bad inputs

Open items are in tb/pending and signoff/pending.
