=======================
Function sign-off runs
=======================

Bench
=====

``signoff run signoff/opu_cluster.toml --only lock,design,bench``: bench PASS, 14 of 14 items. The ten runs of
the top-level bench took 32.5 s together before the changes and 21.7 s to 26.3 s after them, depending on the
machine's load. Figures::

    bench_virus_start_ns=1193.8 bench_virus_end_ns=2330.3 bench_pass1_rate=1 bench_pass2_rate=1
    bench_norm_to_clip_cycles=44 bench_cycles=2713

The first compile gave pass rates of 0.875 (1,024 beats in 1,170 cycles): the top had seven credits against an
eight-cycle credit loop. Eight credits and eight-entry egress buffers gave one beat a cycle.

The partition configuration also runs ``tb/opu_part_tb.sv`` on ``opu_part`` alone, as an extra bench with one run
(``+test=part_stream``, 0.8 s). It drives slice 0 of a tensor stream with the coefficient beats that the top would
insert, holds ``out_ready`` low at random and around the end of pass 1, resets the partition in mid-traffic with a
beat waiting at ``out``, runs the memory test at the partition's own test ports, and sends a pass 1 directly behind
another. Data beats and control beats (partial, acknowledge, weight amax) are compared with the model in order.
The extra bench counts for mutants and coverage only.

Mutants
=======

The draw did not move with the top's RTL change. Both levels were run with
``--only lock,design,bench,mutants -j 4``.

Partition
---------

Before::

    fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

After::

    all: 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    note: all: 90.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - survivor
     - cause
     - answer
   * - rounding carry of the second-moment decay product (``opu_increment``)
     - no product of beta2 and a BF16 moment rounded up through the whole run of ones below its leading bits
     - a tensor in ``special_values`` whose moments, with zero gradients, make both decay products round up
       through 21 ones, seen in the drained moments
   * - clear value of the norm lane's gradient amax
     - the top uses only the exponent of a partition's gradient amax, so no cluster port shows it
     - the partition bench checks the partial beat of a pass 1 whose gradients are all zero (+0 sum and amax)
   * - decode overflow test in partition 0's norm lane
     - the overflowing block overflowed in other partitions too, and any one of them sets skip
     - the overflowing element is alone in its block, in partition 0 only
   * - March end condition (control)
     - only the top's status was read, and it waits for every partition
     - the partition bench checks that ``bist_done`` rises 2,562 cycles after ``bist_start``
   * - pass-1 hold while the norm lanes reduce (control)
     - a legal cluster stream never sends a pass 1 behind another
     - the partition bench sends six passes 1 back to back, after 0 to 5 reserved beats
   * - configuration write enable
     - unreachable: the input register keeps the configuration beat until the next beat replaces it, and the
       bank it writes cannot change meanwhile in a legal stream, so the repeated write stores the same word
     - none
   * - polarity of the update lane's capture clock gate
     - unreachable: the inverted clock captures half a cycle later, and the memory output holds between steps
       because a memory is enabled only on a step, so the captured word is the same
     - none
   * - memory enable of bank 0 held on between steps (control)
     - unreachable: it adds reads whose data nothing takes
     - none

Top
---

The command skips the equivalence analysis at this size, so every survivor counts. Before::

    fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

After::

    fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    note: survivors were not tried for differences that no output uses: the design is too large

Control stays at 14 of 20, at the bar. The weight decay multiplier survivor (a stuck sum bit in the partial
product tree) is caught by the same rounding tensor, whose weight decay of 1.5 makes the product 1.5 w an exact
tie for about a quarter of the weights, so that a wrong sticky bit shows in w'. None of the other eight can be
seen at ``fab_out`` or ``tdo``:

- the norm lane's busy flag and the egress control-beat gate enable only open clock gates of registers that load
  under their own conditions,
- the history memory's enable held on adds reads that nothing takes,
- the NaN test of the second-moment rounding sees only the quiet NaN 0x7FC00000, which rounds to 0x7FC0 anyway,
- a NaN code decoded as infinity in one norm lane still sets skip, and nothing else reads the gradient amax,
- the first adder of the norm unit adds non-negative partial sums, so its subtraction path is never taken,
- the partition memory test compare trips only on a memory fault, and none can be made from the ports,
- the status synchronizer's first stage, left out of ``trst_n``, is overwritten at every ``tck`` edge, and a
  capture of BIST_STATUS comes at least eight edges after ``trst_n`` rises.

The control survivors are of the same kind: a weight byte that the egress masks with its valid bit, a March
element count that moves only while the test is idle, a partition ``out_valid`` one cycle into reset that the top,
already in reset, never takes (the partition bench checks ``out_valid`` from the first reset edge), and three amax
compare prefixes over bits that are zero in every decoded gradient. The top's bar is therefore not reachable
with this draw, and ``opu_cluster:mutants`` stays in the pending list.

Coverage
========

``signoff run CONFIG --only coverage -j 4`` at both levels, before and after. Exclusions name only lines that
no input reaches: the far-path flush of the adder, the memory test compares, the default item of the reciprocal
square root table, the rounding carry of the square root, and a negative norm.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - branches before
     - lines after
     - branches after
   * - opu_part
     - 99.171 % (837 of 844)
     - 98.107 % (311 of 317)
     - 100 % (837 of 837)
     - 100 % (313 of 313)
   * - opu_cluster
     - 99.135 % (1375 of 1387)
     - 98.291 % (575 of 585)
     - 100 % (1378 of 1378)
     - 99.482 % (576 of 579)

The new tests cover the history scale branch of an entry below 2^-120 with 1.f at most 1.75 (the overflow tensor
of ``special_values`` now has weights below 1.7 x 2^-123) and the partition egress branches where a partial or
acknowledge or weight amax beat waits for the output register (the last by the random ``out_ready`` stalls, not
by a directed hold). At the top the three waiting branches stay uncovered,
because the top holds every ``out_ready`` high and sends a coefficient only after all partials, so only a stream
that breaks the tensor stream rules could reach them. Coverage is now part of ``make test-function`` at both
levels.

The divider's constant bits
===========================

``opu_fp32_div`` held the divisor's hidden bit and its three low zeros, and the three low zeros of the divisor's
triple, in registers that only ever load constants; synthesis removed them, and sign-off's rtl check on the
top's trial layout flagged the 28 divider registers that read the hidden bit (runs/top.rst, "The divider
registers that rtl flags"). The divider now holds only the divisor's 23 fraction bits and the triple's upper 26
bits, and the constants are wired. ``signoff run signoff/opu_cluster.toml --only lock,design,bench,mutants,coverage``
on the changed RTL (signoff 1.6d, in a scratch folder outside the repository, not kept) gave: lock, design, bench (14 of 14 runs,
norm-to-clip 44 cycles, pass 1 and pass 2 at 1.0 beats a cycle) and coverage pass (lines 100 %, 1378 of 1378;
branches 99.482 %, 576 of 579, the same three egress branches as before); mutants 22 of 30 caught, as before,
which stays open. The top's synthesis on it has 32,828 cells (macros included), against 32,917 before.

Memory faults
=============

The top's mutant draw left the partition memory test's compare (mutant 18, ``read_now`` held at 0 in
``u_part4.u_bist``) alive, since no fault-free memory ever trips it. The fault bench ``opu_fault_tb``
(tb/opu_fault_tb.sv, an extra bench of the sign-off configuration) binds a small module into each memory model
that holds one cell at a stuck value at every falling clock edge. It runs the memory test through the TAP
twice: with cells stuck at 0 in partitions 0, 2, 4 and 6 and stuck at 1 in the history memory, it expects
BIST_STATUS 0x157, and with cells stuck at 1 in partitions 1, 3, 5 and 7 it expects 0x2A9. Each time it also
checks that done is low at the first poll, that the status clears once run is cleared, and that fab_in_ready
stays low while the test runs. The run takes 2.6 s.

``signoff run signoff/opu_cluster.toml --only design,bench,coverage,mutants -j 2`` with it (signoff 1.6d, out
folder outside the repository)::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        14 of 14 items passed, 1151 s
    PASS  coverage     9 of 9 items passed, 1210 s
    OPEN  mutants      1 of 2 items passed, 2084 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

Mutant 18 now fails its run with ``BIST_STATUS 117, expected 157`` (partition 4's fail bit missing). The two
coverage exclusions of the mismatch branches in ``opu_part_bist`` and ``opu_bist_ctrl`` are no longer needed at
the top: ``--only design,bench,coverage`` without them passed (7 of 7 items). The partition keeps its own
exclusion, since its bench has no fault run.

The seven survivors left change no port value in any run that the specification allows:

===  =========================================================  ============================================================================================
no.  change                                                     why no port differs
===  =========================================================  ============================================================================================
2    norm lane busy held at 1                                   it only holds a clock gate open
3    propagate prefix held at 1 in the norm unit's first adder  only operands of opposite signs reach it, and the partial sums of squares are never negative
4    egress clock-gate enable held at 1                         every register behind it has its own enable
22   BF16 NaN test loses its fraction term                      only the canonical NaN or an infinity reaches it, and both give the same 16 bits
23   E5M2 NaN compare never true                                the NaN becomes an infinity, and both skip the tensor with the same latency
26   history memory enable held at 1                            extra reads only, since every update's read is followed by its write
27   first stage of the TAP status synchronizer not reset       two tck edges overwrite it, long before an instruction scan can capture it
===  =========================================================  ============================================================================================

The bar of 26 stays missed (pending list). The bench's own runs took 44.6 s together in the probe, above the
40 s that the command's help asks for.

bist_mode one and two cycles late
=================================

The constraints give the paths from the controller's ``bist_mode`` register to the partitions two core cycles.
The fault bench forces each partition's ``bist_mode`` pin to the controller's value N cycles earlier
(``+bist_mode_lag=N``) and counts the cycles in which the pins differ from the controller (2 x N x 8 per test).
The partition bench delivers ``bist_mode`` N cycles after the controller's order. Verilator 5.046, at commit
c03d755:

.. list-table::
   :header-rows: 1

   * - bench
     - N = 0
     - N = 1
     - N = 2
   * - top, ``+test=memory_faults``
     - pass: BIST_STATUS 001, 157, 2a9
     - pass: the same three, pins apart from the controller in 16 cycles a test
     - fail: "no faults: memory test not done after 60 polls"
   * - partition, ``+test=part_stream``
     - pass: bist_done 2,562 cycles after bist_start
     - pass: the same
     - fail: "bist_done not set 2578 cycles after bist_start"

With the force line removed, the count check failed ("apart ... in 0 cycles, expected 16"). Both sign-off
configurations run N = 1 as an extra bench, and ``make test`` passes only if N = 2 fails for that reason. The
top's flat mutant build has no partition instance, so the lag is not applied there. The partition's own
sign-off run of route-5 gave mutants 27 of 30 and control 17 of 20, against 28 and 19 in route-3's record, with
the same RTL; the cause of the change was not examined.
