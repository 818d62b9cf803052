=============================
Frogmouth-OPU design review
=============================

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below comes with the case that fails, and the plan and the
*Frogmouth-OPU cluster specification* carry its fix. A second reading of the plan against the requirements added
findings S1 to S4. The last column names the testbench run, model test or flow run that covers each finding;
the bench runs are named by their ``+test`` argument, and their results are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - Configuration and coefficient beats counted as steps shift the tile grid. In a one-tile tensor the gradient
       of element e then meets state word e + 3, and a write-back and a drain hit the same bank in one step.
     - Only pass-1, pass-2 and idle beats are steps; passes are whole tiles, and a stream ends with one idle
       tile (specification, Steps and tiles).
     - Bench run ``back_to_back``: configuration and coefficient beats between every pass, one-tile tensors back
       to back, every drained word compared with the model.
   * - R2
     - high
     - Update lanes gated during pass 1 freeze the previous tensor's last L write-backs, which are then drained
       stale and later collide with the next fill.
     - Clock gates are enabled from occupancy and the step advance, never from the pass.
     - Bench run ``back_to_back`` (the last L words of each tensor are drained and compared) and the weight amax
       of every tensor through the output scale.
   * - R3
     - high
     - A synchronous reset behind a closed clock gate leaves a result-valid bit at 1 after reset, and the top
       sends a coefficient that no tensor produced.
     - Every clock gate opens while reset is asserted; the least reset length is stated (specification, Reset).
     - Gate-level runs of every bench run from all ones and random starts (sign-off), the four-state reset
       simulation, and the bench's check that no beat leaves before the first input.
   * - R4
     - high
     - Partial and acknowledge beats queued behind data beats under ``fab_out`` back-pressure break the 60-cycle
       norm-to-clip limit.
     - The top never back-pressures a partition and flow-controls it by credits; control beats go ahead of data;
       pass 2 is held until every acknowledge.
     - Bench run ``backpressure`` (``fab_out_ready`` stalled around the end of pass 1), the assertion in the top
       in every run, and the goal on ``bench_norm_to_clip_cycles``.
   * - R5
     - medium
     - The amax history memory is not reset; gate-level simulation starts it at all ones (a BF16 NaN), and the first
       output scale differs from the model. Early drains send words never written.
     - Valid bits per history row, cleared by reset; empty drains carry zero marked empty.
     - Gate-level runs from all ones and random starts (sign-off); every bench run compares the first drained
       beats, which are empty.
   * - R6
     - medium
     - Tensor 5's weight amax arrives after tensor 9's configuration and is shifted into row 9.
     - The weight amax beat carries its tensor number.
     - Bench run ``history``: tensors 5 and 9 alternating, output scales compared through the data beats.
   * - R7
     - medium
     - ``tck`` flops stitched into ``clk`` scan chains break the chain in shift; a segment ending on a
       synchronizer's first stage fails the crossings check.
     - ``tck`` flops stay out of the chains, and no chain ends on a synchronizer's first stage.
     - Scan shift simulation through every chain at both levels and the crossings check in every mode (not
       run yet, see the run records).
   * - R8
     - high
     - The IR split left the top 0.8% at the virus power, against about 1.7% for the memories alone.
     - Shared as 1% for the partition and 2% for the top at 1.25 times the virus power; the top's bump-fed
       analysis runs early with estimated partition power.
     - Early top IR run (run records), then the IR check at both levels.
   * - R9
     - high
     - The partition area was under-estimated; at 132 x 88 um utilization would be 58 to 63%.
     - About 0.13 um2 a cell; the outline is set from the first scan netlist at 52%.
     - Floorplan check script on the placed partition in CI.
   * - R10
     - medium
     - Per-bit hold muxes on the top's fabric registers put the top near 27,700 cells.
     - Clock-gated register banks, no per-partition stream register; the size is corrected at first synthesis.
     - Cell count of the first synthesis (run records).
   * - R11
     - medium
     - No floorplan existed for two lanes, where a column of two 256 x 128 memories is taller than the core.
     - None. The two-lane floorplan is not built, and only ``LANES`` = 1 is hardened. The flow has one memory
       placement, two memories stacked in a west and an east column, whatever ``LANES`` is.
     - Floorplan check script on the placed partition at ``LANES`` = 1.
   * - R12
     - medium
     - Cluster skew had no share for the top; the stock tree clocks partition flops about 85 ps after the top's.
     - Partition budgeted 50 ps of skew; a spine trunk reaches each partition's clock pin early by its insertion
       delay.
     - Flat skew script at SS and FF (not run yet).
   * - S1
     - medium
     - A lane that picks its partial sum by clock cycle gives different norms for the same tensor depending on
       gaps: 4096, 1, 1 gives 2^24 without a gap and 2^24 + 2 with one empty cycle before the third element.
     - An element's sum is chosen by its index within the lane's pass 1; empty cycles change nothing
       (specification, Pass 1).
     - Model test of the gap case, and bench run ``gaps`` (random input gaps, output compared with the gap-free
       model output).
   * - S2
     - high
     - With ``fab_out_ready`` low for 100 cycles near the end of pass 1, the top still accepts the last pass-1
       beat into its input register, cannot forward it for lack of egress room, and the coefficient arrives more
       than 100 cycles after the handshake.
     - Credits are reserved at ``fab_in`` for every accepted step beat, the input register and skid buffer
       included, so an accepted step is always forwarded at once (specification, Forwarding and flow control).
     - Bench run ``backpressure`` with a 100-cycle stall around the end of pass 1 and the in-design assertion.
   * - S3
     - high
     - The fabric receives E4M3 weights without their scale, so a tensor emitted at scale 64 and then 32 cannot
       be decoded.
     - The output scale is a power of two, carried as E8M0 in the header of every outward data beat that
       carries weights, including the L-step tail (specification, Beats).
     - Every bench run compares whole data beats, headers included; run ``history`` changes the scale.
   * - S4
     - medium
     - Partition columns repeat every 152 um while the top's M7 grid has its own period, so each column sees
       different strap crossings and one partition IR analysis does not cover all eight.
     - The column pitch is a whole multiple of the top's M7 supply period, so every placement sees the same
       crossings.
     - Not built yet: the column pitch check and the partition's IR analysis fed at the crossings.

Review of the changes after the first routed top
================================================

The first routed top (top-8) missed setup on both fabric edges, so the plan gained a stream stage for each
partition slice, fabric outputs straight from flip-flops, an ungated input register, lockup latches in the RTL
and the sizes as built. The change was reviewed in the same way, by one reviewer with the requirements and the
whole plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - F1
     - high
     - ``rst_n`` falls just after edge N in mid-traffic. ``fab_in_ready``, set at N straight from its flop, stays
       high until N + 1, so the source counts a transfer at N + 1 while that edge clears the input register and
       the credits, and the beat is lost without a rule. The partitions' ``in_ready`` and ``out_valid`` and the
       top's ``out_ready`` have the same window.
     - Registered ready and valid outputs take the port's ``rst_n`` one stage ahead of the registered copy that
       resets their logic, and rise no earlier than that logic runs; a beat taken on the first edge that sees
       reset is discarded with every beat in flight (specification, Reset).
     - Bench runs ``reset_core`` and ``reset_tap`` at the top and ``part_stream`` at the partition, with resets
       cut on a chosen handshake; each check was seen to fail on a copy of the RTL without the early term.
   * - F2
     - medium
     - Output register flops without a clock gate need 1,281 hold multiplexers selected by ``fab_out_ready``,
       which arrives 555 ps into the cycle and must spread along the 346 um east strip.
     - Only the input register is ungated. The output register is eight clock-gated banks, and
       ``fab_out_ready`` reaches only their enables, the egress pops, the credit release and the valid flop.
     - The top's sign-off timing in every mode and flat timing, with the worst ``fab_out_ready`` path recorded
       (runs/top.rst).
   * - F3
     - medium
     - The per-slice copies of a select have identical next-state logic, synthesis merges identical flip-flops,
       and the one net that missed by 188 ps comes back.
     - The copies carry a keep attribute, which the flow's synthesis turns into kept registers.
     - Synthesis keeps eight copies of each (top-9). The floorplan check in CI finds one copy beside each slice,
       passes the placed case and fails the same case with the copies merged.
   * - F4
     - medium
     - A stream stage beside its partition feeds the partition's input register over a few micrometres, and at
       FF fails hold across the cluster's skew window unless 1,300 to 2,600 paths get delay cells.
     - Each stream stage is clocked from its partition's trunk tap through a branch matched to the partition's
       insertion delay.
     - Flat timing at FF across the boundary, with the top's hold cells counted in the run record.
   * - F5
     - low
     - The corrected top size of 33,000 cells leaves out the new stage.
     - The planned top size is about 38,000 to 42,000 cells (specification, Sizing), inside the ceiling that the
       size check judges.
     - Top-9's synthesis, 42,143 cells (runs/top.rst).
