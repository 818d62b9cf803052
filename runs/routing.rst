===============================================
Partition routing and the first sign-off run
===============================================

Trial route
===========

The first routed partition came from the placement of commit a2551d7 (memories stacked without a gap). It was
taken through the ECO, fill, GDS and view stages in a scratch folder, and `signoff run` judged it whole with
``-D results=`` pointing there. That run decided most of the changes below.

Clock tree. With the memories hung straight on the nearest leaf net of the register tree, they were clocked
200 ps late::

    delaybuf_14_clk/Y (BUFx12, fanout 4, 81 fF)      175.20
    u_banks.g_ram.u_ram0.u_macro/clk                  384.12   (472 ps slew)
    ...                                              -102.50   slack (VIOLATED), hold at u_ram0/we_in

Each memory now gets a buffer of its own, a sibling of the nearest ungated leaf buffer. Hold after the tree
went from -102.5 ps to -15.6 ps, and to +15.0 ps after global route.

Detailed routing left two M4 spacing markers, one in each memory column, where the lower memory's first read
pin sat against the upper memory's blockage (the memories were abutted). They are now 0.288 um apart.

Patches. ``extract_parasitics`` drops the detailed router's patch shapes from the database it runs in: the
routed database held 129,030 patch rectangles and the database saved after the ECO's extraction none. The GDS
then failed sign-off's deck with 20,387 V1 enclosure markers and the router's own check with 21,830 M2
minimum-area markers. The ECO stage now extracts in a session of its own.

.. list-table:: Trial partition, sign-off layout checks
   :header-rows: 1

   * - check
     - ECO extracting in its own session: no
     - yes
   * - drc
     - FAIL, 21,483 markers in 6 rules (V1.M2.EN.2 20,387)
     - PASS
   * - lvs
     - FAIL, 5 M2 shapes of the database missing from the GDS
     - PASS
   * - routing
     - FAIL, 28,124 router markers (Min_Area M2 21,830)
     - not run again on the trial layout

The resizer's own threshold-voltage swaps in the ECO also resized cells, which then overlapped their
neighbours (DPL-0005 at fill). Setup misses are now mended by swapping cells on failing paths to their SLVT
twin of equal width, which keeps every pin and wire: 10 swaps took the trial from -9.3 to -2.1 ps.

Fillers. ``filler_placement`` fills beside each cell with a filler of the same threshold voltage, so fillers of
all three flavours are given (DPL-0050 with one).

Global route. The incremental router overflowed its edge count in the middle of setup repair (GRT-0228, usage
65535) on the placement with the memory gap. Timing repair at global route now runs without it and the whole
design is routed again afterwards.

Whole sign-off run on the trial partition
=========================================

``signoff run signoff/opu_part.toml -D results=<trial folder>`` (signoff 1.6d), before the fixes above:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what it said
   * - lock, design, placement, size, grid, bench, equiv, coverage, macros, crossings, parasitics, slack,
       corners, constrained, exceptions, clocks, sdc, mutants, rtl, power, goals
     - PASS
     - setup +30.8 ps and hold +8.2 ps (func, SS and FF); power 56.5 mW in the virus window; skew 67 ps; clock
       latency 323 ps (SS); coverage 100% lines, 100% branches; mutants 28 of 30 and 19 of 20
   * - structure
     - FAIL
     - 72 constant outputs (slot 1 of ``out_data``), 14 unread inputs (slot 1 and outward-only header bits of
       ``in_data``, ``test_mode``)
   * - electrical
     - FAIL
     - 3 pins over the slew limit, 1.88 ns: one tie cell drove all 72 zeroed outputs and two flop inputs
   * - gatesim
     - FAIL
     - an assertion of the top's RTL tripped at the first edge from a random start
   * - ir
     - FAIL
     - 0.81% VDD and 0.86% VSS at the edge memories (limit 0.8%)
   * - drc, lvs, routing
     - FAIL
     - the missing patches above
   * - record
     - ERROR
     - no row in runs/signoff.csv yet

Fixes. The unused slot-1 bits, the outward-only header bits and ``test_mode`` are listed under ``[[allow]]``
with the beat layout as the reason. The ECO stage gives every load of a shared tie net a tie cell of its own
(``repair_tie_fanout``) and routes the new cells incrementally. The two assertions that tripped from a random
start were the history's row-valid check, which was removed (the bench's history run catches the register's
fault without it), and the egress overflow check, which moved to the top, where the port reset disables it
(with three credits too many it fails the backpressure and reset_core runs). With these, gatesim passed all
20 runs on the trial netlists.

The IR map of this run, before any work on the grid, is kept as runs/opu_part_ir_before.png (VDD, full red at
0.8%). The drop follows the four free M6 bands, where only the M5 straps carry the rails' current, and is worst
at the memories on the die's edges. The M5 straps now stand every 2.7 um instead of every 5.4 um.

Top trial
=========

The top was taken through placement and the clock tree on the trial partition's routed views (a scratch folder,
the flow's scripts run by hand). Placed, it missed by 119.0 ps (TNS -508 ps), worst on ``u_part7/scan_out[1]``
to ``scan_out[1]``: the chains ended in the partition at the east end of the south row and crossed the die to
the port on the west edge. The south row now runs from partition 7 at the west to partition 4 at the east.

The congestion estimate at the end of the placement stage took over 40 minutes at the top (global route's extra
iterations for the fabric wires along the spine) and was stopped. After the clock tree, the repair stalled at
-316 ps with 1,657 failing endpoints, worst at ``u_part4/scan_in[5]`` behind its lockup latch, and was stopped
after 3,900 iterations. The tree builder put the eight partitions' clock pins, the clock gates and the lockup
latches on one macro tree (CTS-0011, 115 sinks). Whether it placed the partitions' clock pins early by their
insertion delay (248 to 352 ps at SS in the trial views) was not measured. Not run at the top: global and
detailed routing, GDS, sign-off.

Own checks on the routed trial partition
========================================

The project's scripts were run on the trial partition's final database, netlist and SPEF
(``make -f mk/checks.mk ... CHECK_PART_DB=... CHECK_PART_SPEF=...``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (scripts/check_slvt.py)
     - 5.72% of 79,995 standard cells (limit 28%), PASS
   * - scan shift, eight chains (scripts/scan_shift.py, Icarus)
     - first FAIL, chain 5 read 25 of 64 bits wrong; PASS after the checker's fix below
   * - four-state reset (scripts/reset_x_check.py, Icarus)
     - 41 samples over 40 cycles after 2 reset cycles, no unknown control output, PASS
   * - clock skew (scripts/clock_skew.tcl)
     - first could not run (191 drivers without parasitics); then 68.2 ps at SS and 45.5 ps at FF over 8,206
       flops (limit 80 ps), PASS; the memories' clock pins arrive 280 to 312 ps (SS), ahead of the flops
       (308 to 376 ps)

The scan shift failure came from the checker: its clock gates had the same 0.01 ns output delay as the flops,
so a gated branch clocked its flops at the instant the ungated branches' flops changed, and Icarus let some
of them take the new value. Clock gates now have no delay; both bad cases still fail. The skew check had
refused the 13 unread inputs and the tree builder's dummy loads, whose nets have no wire; a driver with no
load is now counted apart. Not run on routed netlists: flat timing and the cluster's skew (no routed top), the
memory test through the TAP on the final netlists.

Partition on the current flow
=============================

The partition was run again from synthesis with every fix above (memory gap, M5 straps at 2.7 um, global-route
repair on placement parasitics, band blockages, ECO in its own extraction session with tie repair). Detailed
routing ended with no marker. The ECO stage read -42.5 ps setup and -5.8 ps hold on the extracted routing in
the flow's mode, swapped 71 cells to SLVT, repaired the rest by sizing, buffering and hold buffers, and routed
incrementally (no marker); it then read -77.6 ps. Its worst paths start at ``bist_mode``, a port that the flow's
mode leaves free and every sign-off mode holds constant::

    bist_mode (in)                                     999.50   (667 ps input delay on a 327 ps mean arrival)
    clone14455/Y (BUFx4)                              1258.27
    u_banks.g_ram.u_ram0.u_macro/wd_in[37]            1324.75   -77.60 slack (VIOLATED)

``signoff run signoff/opu_part.toml --record`` (signoff 1.6d, 19 minutes) then gave 27 passes and one failure::

    FAIL  slack        69 of 72 items passed
          fail setup/func/SS: -0.009305 ns (at least 0), in_valid to u_ingress.u_input_gate.u_icg/ENA;
          1 of 16707 endpoints miss, by 0.009305 ns in all
    SIGNOFF FAIL opu_part (not signed off): 27 passed; failed: slack

.. list-table:: Partition sign-off figures, trial layout and current flow
   :header-rows: 1

   * - figure
     - trial
     - current
   * - setup slack (SS, worst mode)
     - +30.8 ps
     - -9.3 ps (one endpoint)
   * - hold slack (FF)
     - +8.2 ps
     - +4.4 ps
   * - IR drop, worst net
     - 0.86% (VSS)
     - 0.48% (limit 0.8%)
   * - DRC, router and LVS
     - fail (patches lost)
     - pass, no marker
   * - power at the virus load
     - 56.5 mW
     - 56.5 mW
   * - clock skew (sign-off figure)
     - 67 ps
     - 86 ps
   * - placed cells
     - 79,995
     - 79,295

The IR map after the M5 change is runs/opu_part_ir_after.png (VDD, full red at 0.8%); the picture of the
routed partition is runs/opu_part_routed.png. The own checks on the final database: SLVT 5.84%, scan shift
through all 8 chains, four-state reset, skew 85.0 ps at SS (MISSED, limit 80) and 45.4 ps at FF. The floorplan
check on the hand-off abstract still fails: written without bloating obstructions (the default bloat had widened
14 M6 wires beside the free bands into them) it shows three M6 wires inside the bands, which the ECO's
incremental route laid there, since only the detailed-routing stage blocked the bands. The ECO stage now blocks
them too (commit after this run; not yet run).

Open: the one setup miss and the SS skew, both listed in signoff/pending. The flow's mode should give
``bist_mode`` the treatment of ``scan_en`` (it changes only with the memories idle), so that the ECO repairs the
paths that sign-off times; that has not been done.

Partition, second pass (route-3)
================================

The flow's mode now gives ``bist_mode`` a false path (every sign-off mode holds it by case analysis), the ECO
blocks the free bands before its incremental global route, and its detailed route runs on eight threads. The
partition was run again from the floorplan (synthesis unchanged). Placement read +40.8 ps before the tree, where
route-2 had spent its repair on ``bist_mode`` paths, and the ECO stage needed no swaps::

    10_detail_route: setup WNS 121.6 ps, TNS 0.0 ps, hold WNS -63.5 ps, skew 76.1 ps, ... DRC markers 0
    eco: routed setup WNS 16.7 ps, hold WNS -12.3 ps
    11_eco: setup WNS 16.7 ps, TNS 0.0 ps, hold WNS 4.2 ps, skew 72.4 ps, ... swapped 0, rerouted 1, DRC markers 0

The first ``signoff run --record`` (signoff 1.6d) passed every check but failed slack on the pending row that
route-2's miss had left ("nothing fails under the pending row ... remove the row"). The row was removed and the
run repeated; its result is in runs/signoff.csv.

.. list-table:: Partition figures, route-2 and route-3
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - setup slack, sign-off (SS, worst mode)
     - -9.3 ps
     - +16.7 ps
   * - hold slack, sign-off (FF)
     - +4.4 ps
     - +1.9 ps
   * - power at the virus load
     - 56.5 mW
     - 56.4 mW
   * - skew, scripts/clock_skew.tcl, SS / FF
     - 85.0 / 45.4 ps
     - 69.0 / 38.0 ps
   * - SLVT share
     - 5.84%
     - 5.34%
   * - M6 shapes in the free bands (abstract)
     - 3
     - 0

Hold at sign-off is 1.9 ps, less than the 4 to 6 ps by which flat timing can read a block's hold worse than the
block alone; flat timing of the routed top is the check for it.

The own checks on the route-3 database and its netlist: SLVT 5.34% of 79,521 standard cells, scan shift through
all 8 chains (64 bits each, none wrong), the four-state reset check (41 samples, no unknown control output), skew
69.0 ps at SS and 38.0 ps at FF, and the floorplan check with the hand-off abstract (0 M6 shapes in the bands).

route-4: the same flow from synthesis
=====================================

The partition was built again from synthesis (no earlier database was at hand), with two flow edits that do
not reach its layout: the history memory's place (a top setting) and absolute LEF paths in the GDS merge.
Detailed routing ended with 0 markers (10_detail_route: setup +121.6 ps, hold -63.5 ps before the ECO), the ECO
gave +16.7 ps setup and +4.2 ps hold in the flow's mode, and the abstract has 132,831 bytes as before.
``signoff run signoff/opu_part.toml --record -j 6`` (signoff 1.6d, 53 min beside the top's placement) gave
SIGNOFF PASS with 28 checks passed, and wrote the same figures as route-3 into runs/signoff.csv (setup slack
16.7 ps, hold 1.9 ps, power 56.4 mW, IR 0.48%), so the file did not change.

The own checks on route-4's final database (``make -f mk/checks.mk CHECK_PART_DB=build/opu_part/final.odb
CHECK_PART_SPEF=build/opu_part/final_CORNER.spef check-slvt-opu_part check-scan-shift-opu_part
check-clock-skew-opu_part``, each SPEF linked by corner): SLVT 5.34% of 79,521 standard cells (limit 28%), scan
shift through all 8 chains of 1,025 to 1,026 flops (64 bits compared each, none wrong), skew 69.0 ps at SS
(8,206 flip-flops, latest 375.5 ps) and 38.0 ps at FF (limit 80 ps), the same figures as route-3's.

route-5: memory clocks balanced, bist_mode bounded
==================================================

The partition was built again from synthesis (70,888 cells with the macros) with three changes: the memory clock pins are
balanced into the flip-flops' window after the tree, the flow's false path from ``bist_mode`` is a two-cycle
multicycle (and the ``bist`` mode leaves ``bist_mode`` free), and the ECO removes the wires of the nets on the
cells it changed before its route.

Memory clocks. The tree stage hangs each memory clock pin on a buffer of its own, a sibling of the nearest
ungated leaf buffer, which for these memories lies 62 to 148 um away. That buffer drives one pin, so the memories
led the flops. On the tree stage as committed before the change (same synthesis and placement), with the tree's
M5 wire estimate written as SPEF and the skew check counting every sink::

    clock_skew: 8206 flip-flops from 326.1 to 391.6 ps
    clock_skew: 4 memory clock pins from 273.4 to 306.8 ps
    clock_skew: opu_part, corner SS: 8210 sinks (8206 flip-flops, 4 memories), skew 118.2 ps (limit 80 ps) MISSED

The stage now adds a BUFx4 in front of a memory clock pin until it arrives at least 10 ps after the earliest flop,
on the same M5 estimate (with the platform's clock wires the memories read about 100 ps later and no buffer would
have been added). Each memory took one::

    clock: u_banks.g_ram.u_ram0.u_macro/clk from 320.7 to 363.9 ps with 1 buffers (flip-flops 342.2 to 420.7 ps)

.. list-table:: Skew over every sink, scripts/clock_skew.tcl (limit 80 ps)
   :header-rows: 1

   * - database
     - SS
     - FF
     - memory clock pins at SS
   * - tree stage before the change (M5 estimate)
     - 118.2 ps
     - 52.2 ps
     - 273.4 to 306.8 ps, flops from 326.1
   * - route-5 tree stage (M5 estimate)
     - 74.8 ps
     - 51.5 ps
     - 342.8 to 352.3 ps, flops 325.9 to 400.7
   * - route-5 detailed route (extracted)
     - 70.9 ps
     - 47.1 ps
     - 317.3 to 332.9 ps, flops 309.4 to 380.3

Timing through the stages (flow's mode, SS and FF together; the stage figure of skew counts every sink, with
the 5% late derate and the worst of both corners):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - skew
   * - global placement
     - +39.0 ps
     -
     -
   * - detailed placement
     - +34.2 ps
     -
     -
   * - clock tree
     - +10.7 ps
     - +14.1 ps
     - 78.5 ps
   * - global route (overflow 0)
     - -37.6 ps
     - +10.6 ps
     - 80.4 ps
   * - detailed route (0 markers)
     - +107.7 ps
     - -39.3 ps
     - 84.3 ps
   * - ECO, extracted routing as found
     - -0.4 ps
     - +6.9 ps
     -

bist_mode. The flow's false path from ``bist_mode`` is replaced by a multicycle of two core cycles (setup 2,
hold 1) in every mode but the views, and the ``bist`` mode leaves ``bist_mode`` free. On the placed partition
the own check (scripts/bist_mode_bound.tcl) finds 317 setup paths from the port, 19 into the engine and 296
into memory inputs, all over two periods, worst slack 1,116.1 ps; with the committed constraints before the
change it finds none.

ECO. The first ECO (21 cells swapped to SLVT, two shared tie nets split, hold repair: 79 cells added, 3 moved, 2
removed) kept every wire, and its route stopped in the third iteration with DRT-1231 on
u_update_lane0.first_moment_back[3][78]'s scan input. With the wires of the 134 touched nets removed (45 had
wires) it stopped on the same pin in the same iteration; that pin's net is on no changed cell. With the signal nets of
the 671 cells beside the changed ones laid again as well (1,061 of 1,150 touched nets had wires; 1,814 violations
after the first iteration on fourteen threads) it stopped on the same pin once more, again in the third
iteration. The cause is not found. route-5 was then taken to final and GDS with the ECO stage skipped
(``ECO_SKIP_LEVELS=opu_part``), as top-8 was, so that the mends could be judged on a whole layout.

Final and sign-off, ECO skipped. On the final database the own checks read (limit 80 ps)::

    clock_skew: 4 memory clock pins from 317.3 to 332.9 ps
    clock_skew: opu_part, corner SS: 8210 sinks (8206 flip-flops, 4 memories), skew 70.9 ps (limit 80 ps) MET
    clock_skew: opu_part, corner FF: 8210 sinks (8206 flip-flops, 4 memories), skew 47.1 ps (limit 80 ps) MET
    bist_mode_bound: opu_part: 317 setup paths, 19 to engine registers, 296 to memory inputs, 0 unconstrained, 0 not over two periods, 0 loads without a timed path
    bist_mode_bound: worst path from bist_mode to u_banks.g_ram.u_ram0.u_macro/wd_in[7], over 2222.0 ps, required 2439.4 ps, slack 805.9 ps

``signoff run signoff/opu_part.toml --record -j 10`` (signoff 1.6d, 40 min beside the views and the top's first
stages) gave SIGNOFF FAIL with 26 checks passed, LVS, DRC, IR (0.48%), power (56.5 mW), mutants (27 of 30, control
17 of 20) and coverage among them, and two failed, both misses that the skipped ECO mends:

- slack: setup -0.4 ps at SS in ``func``, ``capture`` and ``bist``, one endpoint,
  u_norm_lane0.select_bypass to u_norm_lane0.u_add.stage_near_difference[23]. The ECO's first step swaps the
  cells of failing paths to SLVT (21 cells in each attempt above); no attempt finished, so the swaps were not
  timed. Hold is +7.7 ps at FF.
- electrical: 1.69 ns and 1.57 ns of slew at u_egress.out_data[15] and u_norm_lane0.square_stage[21], two of the
  four loads of one TIELOx1 net (_065371_), which the ECO gives a tie cell each.

The ``bist`` mode times ``bist_mode`` over two cycles with the other paths, and the exceptions, constraints and
clocks checks pass with the multicycle and its written reason. The other own checks on the final database: SLVT
5.28% of 80,305 standard cells (limit 28%), scan shift through all 8 chains of 1,025 to 1,026 flops (64 bits
compared each, none wrong).

route-5's ECO: the route finishes
=================================

The ECO stage ran again on route-5's detailed route (same synthesis, placement, tree and first route), with two
changes to the stage (c9cafe5, 0e0e7da).

Why the ECO's route stopped. Both scan inputs that stopped it (u_update_lane0.first_moment_back[3][78] and, once
that net was cleared, u_ingress.g_bank[0].bias_correction1[5]) belong to SDFHx1 flops in the same column, at
x = 124.254 um. Their SI pin has an M2 bar from 124.721 to 124.844 um with its preferred access point at
124.749 um, and the first route left their M2 wire touching the bar from 124.821 um eastwards. The global-route
cells are 0.570 um wide, and the cell line at 124.830 um (index 219, 2 modulo 7) is where the boxes of the
router's third iteration (seven cells, shifted by five) start. The box east of that line holds part of the wire's
touch and none of the pin's access points, and the router stops there with DRT-1231. The first route never met
this, since its third iteration ran before its later iterations moved the wires to where they end.

Changes:

- flow/eco_contacts.py reads the routed database's global-route grid and access points, and lists every net whose
  wire touches a pin across a box edge of the router's first three iterations from the pin's preferred access
  point. It listed both nets above, among 15,562 (of 80,549 wired nets, 410 of them clock nets) on this ECO.
- The route runs in a session of its own (flow/eco_route.tcl) from the placed ECO, after removing those wires.
  After a DRT-1231 stop the stage clears the named pin's cell and routes again, up to four times.
- The SLVT swaps take only cells that drive no clock net. The first routed ECO with these changes (not
  recorded) swapped 21 cells. Six were clock cells: the root buffers, the normalization lane's clock gate and
  its leaf buffer. The lane's flops then came 28 ps early, and the skew over every sink on that final read 92.9 ps
  at SS (MISSED). The swaps now leave the tree as built.

The recorded ECO (``make opu_part``, commit 0e0e7da for the flow)::

    eco: routed setup WNS -0.4 ps, hold WNS 6.9 ps
    eco: 2 tie nets with more than one load
    eco: 10 cells swapped to the SLVT flavour
    detailed_route: cells swapped 10, resized 0, moved 3, added 79, removed 2, reconnected 7, 420 cells beside them
    eco contacts: 38755 pins cut by a box edge, 15562 nets whose wire touches a pin on the far side of an edge from its access point
    eco: routed in attempt 1 with the wires of 15562 kept nets removed
    11_eco: setup WNS 16.0 ps, TNS 0.0 ps, hold WNS 7.4 ps, skew 72.4 ps, cell area 13354 um2, utilization 56.0 %, swapped 10, rerouted 1, DRC markers 0

The 79 added cells are the tie cells that replace the two shared ones (76 TIELOx1, 3 TIEHIx1). Hold needed no
repair. The route took 45 minutes on fourteen threads: 18,453 violations after its first iteration, 0 at the
end. The own checks on the final database (limit 80 ps)::

    clock_skew: 8206 flip-flops from 310.8 to 379.7 ps
    clock_skew: 4 memory clock pins from 315.9 to 334.0 ps
    clock_skew: opu_part, corner SS: 8210 sinks (8206 flip-flops, 4 memories), skew 69.0 ps (limit 80 ps) MET
    clock_skew: 8206 flip-flops from 180.5 to 226.3 ps
    clock_skew: 4 memory clock pins from 191.7 to 196.8 ps
    clock_skew: opu_part, corner FF: 8210 sinks (8206 flip-flops, 4 memories), skew 45.8 ps (limit 80 ps) MET

On the same final the other own checks read: SLVT 5.28% of 80,382 standard cells (limit 28%), and the scan shift
passes through all 8 chains of 1,025 to 1,026 flops (64 bits compared each, none wrong). check-bist-mode-bound
reads 317 paths from ``bist_mode``, all over two periods, worst slack 808.6 ps at SS.

The three rows that route-5's misses had opened in signoff/pending were removed before the recorded run. A
first start with them still in reported "nothing fails under the pending row opu_part:slack: remove the row",
and it was stopped. ``signoff run signoff/opu_part.toml --record -j 10`` (signoff 1.6d, 33 min) then gave::

    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     6 of 6 items passed
    SIGNOFF PASS opu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +16.0 ps at SS and hold +8.5 ps at FF, the same in ``func``, ``capture`` and ``bist``. Static drop is
0.48% VDD and 0.47% VSS, and power 56.5 mW at the virus load. Mutants: 28 of 30 in the all draw and 19 of 20 in
the control draw. Coverage by the design's own bench: lines 100.0%, branches 99.0%. The DRC deck ran on 52 of
the die's 260 windows. runs/signoff.csv holds the record's figures. runs/opu_part_routed_route5_eco.png is the
final database's DEF, drawn by scripts/layout_picture.py.
