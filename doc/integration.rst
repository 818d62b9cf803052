=================================
Frogmouth-OPU integration notes
=================================

The Frogmouth-OPU cluster ``opu_cluster`` is one hardened block for each HBM stack of the die. It is 816.8 x
345.9 um and holds eight placements of the hardened partition ``opu_part`` (191.43 x 128.79 um) in two rows of
four along a horizontal spine. The north row holds partitions 0 to 3 from west to east as drawn, and the south
row holds partitions 7 to 4 from west to east, mirrored about the x axis so that every partition faces the spine.
The fabric enters on the west edge and leaves on the east edge. The chip team receives both levels, so these
notes give what the chip must provide at the cluster's boundary and what each partition expects from the grid
above it. Beats, registers and the outcome of every request are specified in *Frogmouth-OPU interface*.

Figures name the run they come from, as *Runs* names it. The cluster's figures come from top-8's
sign-off record and the project's own checks on top-8's final database. The top's RTL has changed since top-8
(a stream stage beside each partition, fabric outputs straight from flip-flops, lockup latches in the RTL), so
those figures will be replaced by the next recorded top.

Ports
=====

Every budget counts from the mean arrival of its clock at the level's registers, and the constraints give it
with ``-reference_pin`` on a register nearest that mean. Sign-off drives every input with ``BUFx4_ASAP7_75t_R``
and loads every output with 4 fF, in every mode. The figures are the same in scan shift, where ``clk`` runs at
10 ns.

.. list-table:: Ports of ``opu_cluster``
   :header-rows: 1
   :widths: 12 24 5 17 20 22

   * - interface
     - ports
     - dir
     - place on the die edge
     - budget (max / min)
     - inside the cluster
   * - fabric in
     - ``fab_in_data[639:0]``, ``fab_in_data[1279:640]``
     - in
     - west, 54% to 98% and 2% to 46% of the height
     - input delay 555 / 0 ps
     - ungated input register at the west edge
   * - fabric in
     - ``fab_in_valid``
     - in
     - west, 46% to 54%
     - input delay 555 / 0 ps
     - input register
   * - fabric in
     - ``fab_in_ready``
     - out
     - west, 46% to 54%
     - output delay 500 / 0 ps
     - a flip-flop, no logic after it
   * - fabric out
     - ``fab_out_data[639:0]``, ``fab_out_data[1279:640]``
     - out
     - east, 54% to 98% and 2% to 46%
     - output delay 500 / 0 ps
     - output register at the east edge, clock-gated banks
   * - fabric out
     - ``fab_out_valid``
     - out
     - east, 46% to 54%
     - output delay 500 / 0 ps
     - output register
   * - fabric out
     - ``fab_out_ready``
     - in
     - east, 46% to 54%
     - input delay 555 / 0 ps
     - bank enables, egress pops, credit release
   * - core clock and reset
     - ``clk``
     - in
     - west, 50%
     - 1.111 ns, 10 ns in scan shift
     - trunk along the spine
   * - core clock and reset
     - ``rst_n``
     - in
     - west, 46% to 54%
     - input delay 555 / 0 ps
     - reset register, one copy for each region
   * - scan
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - west, 46% to 54%
     - input delay 555 / 0 ps
     - ``scan_in[i]`` enters the top's own segment of chain i
   * - scan
     - ``scan_out[7:0]``
     - out
     - west, 46% to 54%
     - output delay 500 / 0 ps
     - end of partition 7's chains
   * - test access port
     - ``tck``
     - in
     - west, 46% to 54%
     - 20 ns
     - TAP and the synchronizer stages into ``tck``
   * - test access port
     - ``tms``, ``tdi``
     - in
     - west, 46% to 54%
     - input delay 8,000 / 0 ps on ``tck``
     - TAP, sampled on the rising edge
   * - test access port
     - ``tdo``
     - out
     - west, 46% to 54%
     - output delay 8,000 / 0 ps on ``tck``
     - launched on the falling edge of ``tck``
   * - test access port
     - ``trst_n``
     - in
     - west, 46% to 54%
     - release within 10,000 ps, no removal check
     - asynchronous reset of the TAP

The pins of the west and east edges are on M4. Inside the cluster the partition's ports are budgeted at 60% of
the period outside, and the cluster's own sign-off holds them.

.. list-table:: Ports of ``opu_part`` (south edge, on M5)
   :header-rows: 1
   :widths: 30 6 18 20 26

   * - ports
     - dir
     - place on the edge
     - budget (max / min)
     - driven by or driving
   * - ``in_data[159:0]``, ``in_valid``
     - in
     - 2% to 44% of the width
     - input delay 667 / 0 ps
     - the partition's stream stage in the top
   * - ``in_ready``
     - out
     - 2% to 44%
     - output delay 667 / 0 ps
     - the stream stage
   * - ``out_data[159:0]``, ``out_valid``
     - out
     - 56% to 98%
     - output delay 667 / 0 ps
     - the partition's egress buffer in the top
   * - ``out_ready``
     - in
     - 56% to 98%
     - input delay 667 / 0 ps
     - the top, high outside reset
   * - ``rst_n``
     - in
     - 44% to 56%
     - input delay 667 / 0 ps
     - the top's reset copy for that partition
   * - ``bist_mode``
     - in
     - 44% to 56%
     - input delay 667 / 0 ps, over 2 cycles
     - the memory test controller
   * - ``bist_start``
     - in
     - 44% to 56%
     - input delay 667 / 0 ps
     - the memory test controller
   * - ``bist_done``, ``bist_fail``
     - out
     - 44% to 56%
     - output delay 667 / 0 ps
     - the memory test controller
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - 44% to 56%
     - input delay 667 / 0 ps
     - the top's ports, and ``scan_in`` from a lockup latch
   * - ``scan_out[7:0]``
     - out
     - 44% to 56%
     - output delay 667 / 0 ps
     - the next partition's lockup latch, or the top's ``scan_out``
   * - ``clk``
     - in
     - 50%
     - 1.111 ns
     - the top's trunk tap for that partition

Clocks
======

``clk`` is the only functional clock. It runs at 1.111 ns (900 MHz at SS, 0.63 V, 100 C) in mission mode, scan
capture and memory test, and at 10 ns in scan shift, when the chip's test controller selects the shift clock
outside the cluster. The cluster has no clock mux. ``tck`` runs at 20 ns and clocks only the TAP and the
synchronizer stages that receive from the core domain. The two clocks meet only at two-stage synchronizers, so
the chip must treat them as asynchronous. The constraints bound each crossing to one core period, and the nine
fail bits of the memory test status to half a period, so that they reach ``tck`` ahead of done, which follows
them by a core cycle. No crossing has a hold check.

The top's tree is a trunk along the spine that reaches each partition's clock pin earlier than the top's own
registers by the partition's insertion delay, as the partition's timing model gives it. The figures below are
flat, over both levels' flip-flops, from the clock port.

.. list-table:: Clock insertion delay and skew
   :header-rows: 1
   :widths: 46 14 14 26

   * - figure
     - SS
     - FF
     - run
   * - ``clk`` to the earliest flip-flop of the cluster
     - 680.5 ps
     - 428.4 ps
     - own checks on top-8
   * - ``clk`` to the latest flip-flop of the cluster
     - 848.7 ps
     - 513.7 ps
     - own checks on top-8
   * - ``clk`` to the 33 memory clock pins
     - 672.5 to 761.3 ps
     - 419.9 to 464.0 ps
     - own checks on top-8
   * - cluster skew over 75,498 flip-flops
     - 168.2 ps
     - 85.3 ps
     - own checks on top-8
   * - cluster skew over every sink, the memory clock pins included (limit 100 ps)
     - 176.2 ps
     - 93.8 ps
     - own checks on top-8
   * - partition clock pin to its flip-flops, the timing model's shortest and longest tree path (rising edge)
     - 214.0 / 350.9 ps
     - 138.8 / 207.1 ps
     - route-4's views, as top-8 read them
   * - cluster skew over every sink on the current top at its tree stage, before routing (limit 100 ps)
     - 179.0 ps
     - 131.8 ps
     - own checks on top-11
   * - partition skew over every sink, the four memory clock pins included (limit 80 ps, 50 ps budgeted)
     - 69.0 ps
     - 45.8 ps
     - route-5 ECO

The skew at SS and the clock slew of 154.6 ps at TT (limit 60 ps) are open (see *Open misses*).

Resets
======

``rst_n`` resets the core domain. It is synchronous to ``clk`` and active low, and the cluster registers it
without a synchronizer, so the chip must deliver it timed like a fabric input. It must be held low for at least
2 rising edges of ``clk`` with ``clk`` running, which reaches every register, because every clock gate opens
while reset is asserted. The top drives each partition's ``rst_n`` from a registered copy of its own, so the
partitions enter and leave reset one cycle after the top.

Every ready and valid output falls on the first rising edge that samples ``rst_n`` low. A beat can still be
transferred on that edge, because the output that allowed it was set at the edge before. The logic behind the
port takes it and is reset at the next edge, so the beat is discarded with every other beat in flight, and the
source must count it as transferred and lost. No port accepts or offers a beat at any later edge of the reset.
With r the first edge that samples ``rst_n`` high again, ``fab_in_ready`` and ``fab_out_valid`` can rise at
r + 1, and the first transfer at the fabric ports can happen at r + 2.

A core reset clears the step count, the tensor state, the configuration banks and the history valid bits, but
not the memories. The first tile after a reset drains empty words and must not be a pass-2 tile.

``trst_n`` resets the TAP alone. It is asynchronous and active low, and the chip holds it low in every mode but
``bist``, which keeps the memory test controller at its reset value. Release it while ``tms`` is high, so that
a release close to a ``tck`` edge leaves the TAP in Test-Logic-Reset. Either reset can be asserted during
traffic without affecting the other domain.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode`` (inside the top)
     - ``trst_n``
     - ``clk``
   * - ``func``
     - 0
     - 0
     - 0
     - 0
     - 1.111 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - 0
     - 10 ns
   * - ``capture``
     - 1
     - 0
     - 0
     - 0
     - 1.111 ns
   * - ``bist``
     - 0
     - 0
     - 1
     - 1
     - 1.111 ns

``bist_mode`` is not a port of the cluster. It is a register of the memory test controller, set through the
TAP. The timing of ``func`` assumes it at 0 because ``trst_n`` is held low, and that of ``capture`` because
the scan patterns load it with 0. ``test_mode`` and ``scan_en`` must be static in ``func`` and ``bist``.

Power
=====

The cluster has one supply, VDD and VSS, and its grid is fixed from M7 to M9. M8 and M9 carry no signals and
are covered with 2 um VDD and VSS straps that alternate every 3.125 um. The M9 straps are the cluster's supply
pins. The bumps sit on a 50 um grid with VDD and VSS alternating in both directions, each on an M9 strap of its
own net. M7 carries strap pairs (0.544 um wide, 0.256 um apart, VDD first) every 10.8 um across the whole die,
and these drop V6 vias onto each partition's M6 straps.

The partition draws its current only through the M6 straps that are its supply pins. They run across the full
width of the core (x from 1.08 to 190.35 um) in pairs on a 5.4 um pitch, and no strap lies in a reserved band.

.. list-table:: Supply pins of ``opu_part`` on M6 (partition coordinates)
   :header-rows: 1

   * - net
     - width
     - lower edge y
   * - VSS
     - 0.288 um
     - 1.449 + 5.4 n um
   * - VDD
     - 0.288 um
     - 1.833 + 5.4 n um

The pairs are those for n = 0, 1, 4 to 7, 10 to 13, 16 to 19, 22 and 23, sixteen a net.

The partition columns repeat every 194.4 um, which is 18 periods of the M7 grid, and the partitions lie 3.0 um
apart. Every partition therefore sees the same M7 straps over its M6 straps, and one analysis of the partition,
fed where the M7 straps cross its M6 straps, covers all eight. A chip grid must keep this relation.

.. list-table:: M7 straps that the partition expects (x in partition coordinates, both rows)
   :header-rows: 1

   * - net
     - strap centre x
     - straps over the partition
     - V6 vias a net
   * - VDD
     - 3.56 + 10.8 k um
     - k = 0 to 17
     - 288
   * - VSS
     - 4.36 + 10.8 k um
     - k = 0 to 17
     - 288

These are the positions of top-8's grid, whose partition origins stand at x = 21.12 + 194.4 c um (c the column)
and whose VDD straps are centred at x = 3.08 + 10.8 k um of the die. In the south row the partition is mirrored
about the x axis, so its M6 pairs appear in the reverse order of y, and x is unchanged.

.. list-table:: Power and static drop at the virus load
   :header-rows: 1
   :widths: 48 26 26

   * - figure
     - value
     - run
   * - partition power
     - 56.4 mW
     - route-3, sign-off
   * - cluster power, the eight partitions included
     - 478.6 mW
     - top-8 routed and recorded
   * - partition drop, M6 pins to cells (limit 0.8%)
     - 0.48% VDD, 0.47% VSS
     - route-3, sign-off
   * - top drop, bumps to the partition pins at the V6 vias (limit 1.6%)
     - 0.74% VDD, 0.88% VSS
     - ir_pins on top-8

Each memory counts 3 mW in both analyses, an estimate. The split of the limit between the levels and the drop
at 1.25 times the virus power are given in *Frogmouth-OPU cluster specification*, section Power grid.

Reserved M6 bands
=================

Over each partition the top routes its fabric wires on M7 and in four horizontal M6 bands that the partition
leaves free, a third of its M6 tracks. The partition draws no M6 shape inside them, and its abstract shows them
open. Below M6 the abstract is covered except for a 1 um strip along the pin edge, where the top reaches the
partition's pins. In the south row the bands are mirrored with the partition.

.. list-table:: Free M6 bands of ``opu_part`` (partition coordinates, full width, route-4)
   :header-rows: 1

   * - band
     - y from
     - y to
   * - 0
     - 11.600 um
     - 22.224 um
   * - 1
     - 43.280 um
     - 53.904 um
   * - 2
     - 74.896 um
     - 85.520 um
   * - 3
     - 106.576 um
     - 117.200 um

Scan chains
===========

Each level has eight chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. In the partition the chains are
stitched by location. At the top, chain i runs from ``scan_in[i]`` through the top's own segment first and then
through chain i of partitions 0 to 7 in that order, which is floorplan order along the north row from west to
east and back along the south row, so the chains end at the west edge beside ``scan_out``. A lockup latch
(``opu_lockup_latch``, the kit's ``DLLx3_ASAP7_75t_L``, transparent while ``clk`` is low) stands in front of
each partition, 64 in all. The latch in front of partition 0 takes the end of the top's segment, and the latch
in front of partition p takes partition p - 1's ``scan_out[i]``. Partition 7's ``scan_out[i]`` is the top's
``scan_out[i]``.

.. list-table:: Chain lengths
   :header-rows: 1

   * - level
     - flip-flops a chain
     - run
   * - ``opu_part``
     - 1,025 to 1,026
     - route-4
   * - ``opu_cluster``, through the eight partitions
     - 9,431 to 9,440
     - own checks on top-8

top-8's lockup latches were placed by the flow at scan insertion, since its RTL did not hold them yet. The scan
flip-flops have an inverting output, so every flip-flop inverts the bit it passes on, and the patterns must
allow for this. ``scan_en`` also drives the test enable of every clock gate, so every gated register shifts.
The ``tck`` flip-flops of the TAP and its synchronizer stages are in no chain. The scan shift simulation passes
through all eight chains on top-8's final netlists (own checks on top-8).

Test access port and memory test
================================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its registers are specified in
*Frogmouth-OPU interface*, section Test access port.

.. list-table:: Instructions
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x0F0A1001, selected after Test-Logic-Reset
   * - BIST_CONTROL
     - 0010
     - 1 bit, run
   * - BIST_STATUS
     - 0011
     - 10 bits, done (bit 0), history memory fail (bit 1), partition p fail (bit 2 + p)
   * - BYPASS
     - 1111 and every other code
     - 1 bit

The memory test runs March C- on all 33 memories at once and destroys their contents. It is run as follows.

1. Stop mission traffic, raise ``trst_n`` and go to Run-Test/Idle.
2. Shift instruction 0010 (BIST_CONTROL) and data 1. The memory test controller raises ``bist_mode`` 2
   ``clk`` cycles after the first ``clk`` edge that samples the run bit set by Update-DR, and ``fab_in_ready``
   stays low while it is high.
3. Stay in Run-Test/Idle for at least 150 ``tck`` cycles. Done is in the status 2,567 ``clk`` cycles after the
   first ``clk`` edge that samples the run bit, and a capture sees it from about 145 ``tck`` cycles after the
   edge that leaves Update-DR.
4. Shift instruction 0011 (BIST_STATUS) and read 10 bits. Done with no fail bit is a pass.
5. Shift instruction 0010 and data 0, which lowers ``bist_mode`` and clears the status.
6. Hold ``rst_n`` low for at least 2 cycles and lower ``trst_n`` before mission traffic.

The memory test through the TAP passes on top-8's final netlists with all 33 memories (own checks on top-8).

Hand-off views
==============

``make handoff`` builds both levels from a clean checkout and collects the views in ``build/handoff/opu_part``
and ``build/handoff/opu_cluster``.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - view
     - ``opu_part``
     - ``opu_cluster``
   * - GDS
     - ``opu_part.gds``
     - ``opu_cluster.gds``, with the partition's GDS merged
   * - abstract LEF
     - ``opu_part.lef``
     -
   * - timing model, one a corner
     - ``opu_part_slow.lib``, ``opu_part_typical.lib``, ``opu_part_fast.lib``
     -
   * - gate netlist
     - ``opu_part.v``
     - ``opu_cluster.v``, with ``opu_part`` as a black box
   * - SPEF, one a corner
     - ``opu_part_slow.spef``, ``opu_part_typical.spef``, ``opu_part_fast.spef``
     - ``opu_cluster_slow.spef``, ``opu_cluster_typical.spef``, ``opu_cluster_fast.spef``
   * - SDC, one a mode
     - ``opu_part_func.sdc``, ``opu_part_shift.sdc``, ``opu_part_capture.sdc``, ``opu_part_bist.sdc``
     - ``opu_cluster_func.sdc`` and the other three modes alike

The corners slow, typical and fast are SS, TT and FF. The kit has one extraction rule set, so a level's three
SPEF files hold the same parasitics. Each SDC is the level's constraints as sign-off reads them in that mode,
written out on the final layout, in ps and fF. Its port budgets name a register clock pin of the level's final
netlist as ``-reference_pin``.

The timing model holds the partition's port arcs and its clock tree paths only. Paths inside the partition are
not in it and are covered by the partition's own sign-off. The memories have only a typical view, which is
derated by 10% at every corner, so every figure that rests on them is an estimate. On top-8 the model read the
worst fabric path 123 ps better than flat timing across both levels (see *Open misses*).

Open misses
===========

The release is not signed off. The misses below stand as of top-8's record and its own checks, and their
figures will be replaced by the next recorded top.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - miss
     - figure
     - run
   * - setup and hold
     - setup -188.1 ps at SS over 272 endpoints, from the fabric input's read pointer into partition 2's inputs.
       Output setup -117.5 ps on 156 of 675 outputs. Hold -44.9 ps at FF over 132 endpoints, on fabric
       inputs into the input slices.
     - top-8 routed and recorded
   * - flat timing across both levels
     - setup -311.1 ps at SS in ``func``, ``capture`` and ``bist``, on the same path into the partition's input
       register. Hold -36.6 ps at FF, and -7.5 ps in ``shift`` at FF.
     - own checks on top-8
   * - cluster skew
     - 176.2 ps at SS over every sink (limit 100 ps), 168.2 ps over the flip-flops alone
     - own checks on top-8
   * - clock slew
     - 154.6 ps at TT on 97 of 9,992 clock pins (limit 60 ps)
     - top-8 routed and recorded
   * - slew and capacitance
     - 62 pins over the 320 ps slew limit at SS, the worst a lockup latch output at 444 ps. One pin at
       24.9 fF against 23.0 fF.
     - top-8 routed and recorded
   * - static drop at the top
     - sign-off reads 4.08% VDD and 4.33% VSS against 1.6%, because it joins each partition at the middles of its
       pin straps. The project's own analysis at the V6 vias reads 0.74% and 0.88%.
     - top-8 routed and recorded, ir_pins on top-8
   * - routing
     - 9 shorts on one net at partition 7's west edge
     - top-8 routed and recorded
   * - equivalence and RTL partners
     - the 64 partition scan inputs behind the lockup latches that top-8's RTL lacked
     - top-8 routed and recorded
   * - mutants
     - 23 of 30 caught (bar 26)
     - top-8 routed and recorded

The partition passes its own sign-off (route-3, and again route-4).
