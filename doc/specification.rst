=====================================
Frogmouth-OPU cluster specification
=====================================

The Frogmouth-OPU cluster clips the gradients of one tensor at a time by their global norm and applies a
bias-corrected adaptive-moment update with decoupled weight decay to the tensor's master weights. One cluster
serves one HBM stack of a training accelerator. It is built in ASAP7 for a 900 MHz core clock as two hardened
levels: the top ``opu_cluster`` holds eight placements of the partition ``opu_part``, the norm unit, the weight
amax history memory and the test access port.

This document is the reference for the design, the reference model (``model/``) and the testbench. What is
seen at the ports and registers of both levels is collected in *Frogmouth-OPU interface*.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 1
     - lanes per partition (1 or 2 are legal; 1 is built, see *Sizing*). The top's ``LANES`` must equal that
       of the partition.
   * - ``PARTS``
     - 8
     - partitions in the cluster
   * - T
     - 512
     - steps per tile; one state word per lane and step
   * - L
     - 41
     - steps from the read of a state word to its write-back (odd)
   * - core clock ``clk``
     - 1.111 ns
     - 900 MHz; 10 ns while scan shifts
   * - test clock ``tck``
     - 20 ns
     - 50 MHz, asynchronous to ``clk``

Number formats
==============

.. list-table::
   :header-rows: 1

   * - format
     - layout (msb first)
     - use
   * - E5M2 (OCP MX FP8)
     - sign, 5 exponent bits (bias 15), 2 fraction bits
     - gradient elements
   * - E8M0
     - 8 exponent bits, value 2^(code - 127); code 255 is NaN
     - gradient block scale, weight output scale
   * - E4M3 (OCP FP8)
     - sign, 4 exponent bits (bias 7), 3 fraction bits; S.1111.111 is NaN, no infinity, largest 448
     - output weights
   * - BF16
     - sign, 8 exponent bits, 7 fraction bits
     - first and second moments, amax history entries
   * - FP32
     - IEEE 754 binary32
     - master weight, sums and every intermediate value

A state word holds one element's state: the FP32 master weight in bits 63:32, the BF16 first moment in bits 31:16
and the BF16 second moment in bits 15:0.

Data flow
=========

A tensor is processed in three phases.

1. Pass 1. The fabric streams the tensor's gradients. Every lane decodes one element a cycle, adds its square to
   an FP32 sum and tracks the largest magnitude. After the last pass-1 beat each partition sends a partial beat
   with its sum of squares and its gradient amax to the top.
2. Clip coefficient. The top adds the eight partial sums, takes the square root, divides the clip threshold by it
   and clamps the result to at most 1. It reads the tensor's amax history to form the E4M3 output scale and sends
   a coefficient beat to every partition. Each partition acknowledges once every lane holds the coefficient.
3. Pass 2. The fabric streams the gradients again, together with the state words. Each lane clips the gradient,
   updates both moments and the master weight, and emits the E4M3 weight. After the tensor's last write-back each
   partition reports the amax of its updated weights in a weight amax beat. The top reduces the eight values and
   shifts the result into the tensor's history row.

Elements are interleaved over partitions and lanes by element index. Element e of a tensor travels in fabric
beat e / (8 LANES), in slice p = (e / LANES) mod 8, lane slot l = e mod LANES. A block of 32 elements therefore
spans 32 / (8 LANES) consecutive beats, and every beat carries one block scale. The fabric pads every tensor to
whole tiles (T elements per lane per partition, 4096 elements per tile at one lane) and marks the padded
elements.

Beats
=====

Partition beat
--------------

A partition beat is 160 bits: a 16-bit header in bits 15:0 and a 144-bit payload in bits 159:16. On step beats
and data beats the payload holds two 72-bit lane slots, slot 0 in bits 87:16 and slot 1 in bits 159:88. At one
lane slot 1 is unused; the top drives it with zeros and a partition ignores it on input and drives zeros on output.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - kind
     - see the kind table
   * - 3
     - last
     - inward pass 1 and pass 2: last beat of the pass. Outward data: the write-back of the step is that of
       its tensor's last pass-2 beat. Otherwise 0.
   * - 11:4
     - scale
     - inward pass 1 and pass 2: the E8M0 block scale of the beat's elements. Outward data: the E8M0 output
       scale of the tensor whose weights the beat carries (0 when it carries none). Config: bit 4 is the page.
       Otherwise 0.
   * - 13:12
     - mark
     - inward pass 1 and pass 2: bit 12 + l set marks slot l's element as padding. Outward data: bit 12 + l
       set marks slot l's weight byte as valid (a pass-2 element that is not padding).
   * - 15:14
     - empty
     - outward data: bit 14 + l set marks slot l's drained word as empty (it is then zero). Otherwise 0.

.. list-table:: Kinds
   :header-rows: 1

   * - code
     - inward (``in_data``, ``fab_in_data``)
     - outward (``out_data``, ``fab_out_data``)
   * - 0
     - idle (a step)
     - data
   * - 1
     - configuration
     - partial
   * - 2
     - pass 1 (a step)
     - acknowledge
   * - 3
     - pass 2 (a step)
     - weight amax
   * - 4
     - coefficient (only from the top to a partition)
     - reserved
   * - 5 to 7
     - reserved, ignored and consumed without effect
     - reserved

.. list-table:: Lane slot
   :header-rows: 1

   * - bits of the slot
     - inward step beat
     - outward data beat
   * - 7:0
     - E5M2 gradient (pass 1 and pass 2; ignored on idle beats)
     - E4M3 weight, zero when not valid
   * - 71:8
     - fill state word (see *State memory schedule*)
     - drained state word, zero when empty

.. list-table:: Payloads of the other beats (bit numbers within the 144-bit payload)
   :header-rows: 1

   * - beat
     - bits
     - field
   * - configuration, page 0
     - 31:0, 63:32, 95:64, 127:96, 133:128
     - learning rate, beta1, beta2, epsilon (FP32), tensor number
   * - configuration, page 1
     - 31:0, 63:32, 95:64, 127:96
     - weight decay, bias correction 1, bias correction 2, clip threshold (FP32)
   * - coefficient
     - 31:0, 39:32, 40, 46:41
     - clip coefficient (FP32), output scale (E8M0), skip, tensor number
   * - partial
     - 31:0, 63:32
     - sum of squares (FP32), gradient amax (FP32, a magnitude)
   * - acknowledge
     - 5:0
     - tensor number
   * - weight amax
     - 31:0, 37:32
     - weight amax (FP32, a magnitude), tensor number

Unused payload and header bits are zero on the fabric output and ignored on every input. On the beats that the
top sends to a partition, bits outside the fields of a coefficient beat and slot 1 at one lane are undefined.

Fabric beat
-----------

A fabric beat is 1,280 bits, eight partition beats side by side: slice p (bits 160p + 159 to 160p) belongs to
partition p. Every slice of a fabric beat has the same kind. On ``fab_in`` the kinds are idle, configuration,
pass 1 and pass 2. On ``fab_out`` the only kind is data. Coefficient, partial, acknowledge and weight amax beats
never appear on the fabric ports.

Tensor stream
-------------

The fabric sends each tensor as two configuration beats (page 0, then page 1), its pass 1, then its pass 2. Pass 1
and pass 2 are each a whole number of tiles and carry the same elements in the same order. The last beat of each
pass has the last flag. Between the passes the top accepts no beat until the coefficient is acknowledged (see
*Forwarding and flow control*). The next tensor's configuration may follow the previous tensor's last pass-2 beat
at once. Idle beats between tensors come in whole tiles, so that every pass starts at a tile boundary. A stream
ends with one tile of idle beats, which drains the last tile and writes back the last elements. A new stream may
follow the closing idle tile without a reset. The configuration of slice 0 gives the top its clip threshold and
tensor number; slice p gives partition p its scalars. The tensor number must be the same in every slice. The other
scalars may differ.

A beat sequence that breaks these rules (a pass that is not whole tiles, a pass-2 beat without a coefficient,
an unknown kind) gives undefined weights but never stalls the cluster. Reserved kinds are consumed as no-ops.

Steps and tiles
===============

A step is the consumption of one pass-1, pass-2 or idle beat by a partition. Configuration and coefficient beats
are not steps. Each partition counts steps from reset. Tile k is steps kT to kT + T - 1 whatever the beats' kinds,
and word w of tile k is processed at step kT + w. A tile whose steps are pass-2 beats is a pass-2 tile. All
partitions consume the same step sequence, so they hold the same step count.

The pass-2 pipeline, the write-back, the drain and the fill advance by exactly one at each step and never between
steps. The norm lanes, the partial-sum reduction, the norm unit and the control beats run on clock cycles.

Every step makes exactly one outward data beat, in step order. The data beat of step s carries:

- in each slot, the E4M3 weight of the element written back at step s (the element of step s - L), valid when
  that element was a pass-2 element and not padding;
- in each slot, the drained word of step s: word w of tile k - 1 for s = kT + w, empty when tile k - 1 was not a
  pass-2 tile or does not exist (k = 0);
- the last flag when the write-back is that of its tensor's last pass-2 beat, and that tensor's output scale when
  any slot's weight is valid.

State memory schedule
=====================

Each partition has four single-port memories of 256 words of 64 bits per lane (``fakeram_256x64`` at one lane),
organised as two pairs, pair 0 (banks 0 and 1) and pair 1 (banks 2 and 3). Tile k is active in pair k mod 2.
Word w of a tile lives in bank w mod 2 of its pair at address w / 2. Each lane owns bits 64l + 63 to 64l of every
memory word.

.. list-table:: Accesses of step kT + j, 0 <= j < T
   :header-rows: 1

   * - access
     - word
     - pair, bank
   * - read for update
     - word j of tile k
     - active pair k mod 2, bank j mod 2
   * - write-back
     - word j - L of tile k (j >= L), or word T - L + j of tile k - 1 (j < L)
     - the pair of that tile, bank (j + 1) mod 2
   * - drain read
     - word j of tile k - 1
     - inactive pair (k + 1) mod 2, bank j mod 2
   * - fill write
     - word j - L of tile k + 1 (j >= L), or word T - L + j of tile k (j < L)
     - the pair of that tile, bank (j + 1) mod 2

Because L is odd and T even, each memory sees exactly one access a step. The write-back of a tile's last L words
happens in the next tile's first L steps, before the drain reads them, and the fill of the next tile never meets
a write-back. At full rate every memory is accessed every cycle.

The fill word of a step is the state word in that step beat's slot. For the fabric this means that the state word
of the element processed at step s travels in the beat of step s - T + L, the E4M3 weight of that element leaves
in the data beat of step s + L, and its updated state word in the data beat of step s + T. The state words that
the first tile after reset would need are never filled, so the first tile after reset must not be a pass-2 tile.

A read's data is captured in the cycle after the read, whatever happens on the ports after it. Memory contents
are not reset. A write-back is made for every step, also in pass-1 and idle tiles, where it writes back the word
that was read. In the first L steps after reset there is no element to write back, and whether the memory is
written in those steps is free (the words concerned are filled before they are read).

Arithmetic
==========

Rounding and special values
---------------------------

Every FP32 operation rounds to nearest, ties to even, as if the exponent range were unbounded, and then:

- a rounded result whose magnitude is below 2^-126 becomes zero of the same sign (flush to zero);
- a rounded result above the largest finite value becomes infinity of the same sign;
- a subnormal operand is read as zero of the same sign;
- any NaN result is the quiet NaN 0x7FC00000, whatever the operands' payloads.

Addition follows IEEE 754 otherwise: x + (-x) = +0, (-0) + (-0) = -0, infinity minus infinity is NaN.
Multiplication gives the exclusive OR of the signs, and zero times infinity is NaN. A comparison of magnitudes
compares bits 30:0 as unsigned integers.

Decode
------

A gradient element g of E5M2 code c under block scale code s is, as FP32:

- NaN when s = 255 or c encodes NaN (exponent 31, fraction not zero);
- infinity of the code's sign when c encodes infinity (exponent 31, fraction 0);
- otherwise the exact value of c times 2^(s - 127), rounded and flushed as above (the value has at most three
  significant bits, so only the range limits apply).

Padded elements are not elements: they add nothing to a sum or an amax and are not updated.

Pass 1 (norm lane)
------------------

Each lane keeps two FP32 partial sums, S0 and S1, and an amax A, all +0 at the start of a tensor's pass 1. The
n-th non-padded element of the lane's pass 1 (n counted from 0) adds q = g * g to S(n mod 2): S = S + q. The sum
is chosen by the element's index, never by the clock cycle, so gaps in the input stream change nothing. A = max(A,
\|g\|), where a NaN element makes A the quiet NaN for the rest of the pass.

After the last pass-1 element the lane total is S0 + S1. The partition's partial sum is the lane total at one
lane, and (lane 0 total) + (lane 1 total) at two lanes. The partition's gradient amax is the largest lane amax
(NaN if any is NaN).

Clip coefficient (norm unit)
----------------------------

With P0 to P7 the partitions' partial sums, the tensor's square sum is

    S = ((P0 + P1) + (P2 + P3)) + ((P4 + P5) + (P6 + P7))

and its gradient amax A is the largest partition amax (NaN if any is NaN). Then:

- skip = 1 when A is NaN or infinity (a non-finite gradient). The coefficient is then +0.
- Otherwise N = sqrt(S), correctly rounded (square root of +0 is +0, of +infinity is +infinity), and the
  coefficient C is 1.0 when N <= thr and the correctly rounded quotient thr / N otherwise, where thr is the clip
  threshold. A square sum that overflowed to infinity from finite elements gives N = infinity and, for a finite
  threshold, C = +0.

The clip threshold must be a positive finite FP32 value; for other values the coefficient is whatever the rules
above give.

Output scale
------------

Each tensor number 0 to 63 owns a history of the 16 most recent weight amax values, as BF16. The history entry
made from an FP32 weight amax a is a with its low 16 bits cut off, plus one unit in the last place of BF16 when
those bits were not zero (rounding the magnitude up; an infinite a stays infinite). A NaN weight amax is stored
as infinity.

The output scale is 2^k, sent as the E8M0 code k + 127. With M the largest of the tensor's 16 entries:

- k = 0 when the history is empty (the row has not been written since reset) or M is zero (subnormal entries
  count as zero);
- k = 127 when M is infinity;
- otherwise, with M = 1.f x 2^E, k = E - 8 when 1.f <= 1.75 and E - 7 otherwise, so that M / 2^k <= 448, clamped
  to -127 .. 127.

A row that is written for the first time after reset holds the new entry and fifteen zero entries.

Pass 2 (update lane)
--------------------

With g the decoded gradient, the state word's w, m and v (the BF16 moments widened exactly to FP32), the
coefficient C and the tensor's scalars, each non-padded pass-2 element is updated as follows, each operation
rounded as above:

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - clip
     - gc = g * C
   * - first moment
     - m1 = (beta1 * m) + ((1 - beta1) * gc); m' = BF16(m1)
   * - second moment
     - v1 = (beta2 * v) + ((1 - beta2) * (gc * gc)); v' = BF16(v1)
   * - bias correction
     - mh = m' * bc1; vh = v' * bc2, where m' and v' are the stored BF16 values widened to FP32
   * - step size
     - r = rsqrt(vh + eps); u = mh * r
   * - weight
     - w' = w - (lr * (u + (wd * w)))
   * - output
     - the E4M3 code of w' * 2^-k, where 2^k is the tensor's output scale

The values (1 - beta1) and (1 - beta2) are formed once per configuration, each by one FP32 subtraction. The
state word written back is {w', m', v'}. When the coefficient beat had skip set, every element of the tensor is
written back unchanged (w' = w, m' = m, v' = v), and its output byte is formed from w. Padded elements are
written back unchanged and give no output byte.

BF16(x) rounds FP32 x to BF16 to nearest, ties to even; a NaN becomes 0x7FC0, and a result beyond the BF16
range becomes infinity.

The E4M3 code of y = w' * 2^-k (an exact change of exponent in which a subnormal w' is read as zero, flushed below
2^-126 and overflowing to infinity by the rules above) is y rounded to nearest, ties to even, to E4M3 with its
subnormals (smallest 2^-9), then saturated to +-448; a NaN y gives 0x7F or 0xFF by its sign bit, which is that of
w' (the change of exponent keeps a NaN's sign). A y whose magnitude rounds to zero gives a zero of y's sign.

The weight amax of a partition is the largest \|w'\| over the tensor's non-padded elements in its lanes, NaN
values left out, +0 when there are none. It is a comparison of magnitudes, so a subnormal weight (possible only
in a skipped tensor) counts by its bits. A skipped tensor's weight amax is that of its unchanged weights.

Reciprocal square root
----------------------

rsqrt(x) is computed by a table and two Newton steps in fixed point. Every ``>>`` below truncates.

- x NaN, or x negative and not zero: NaN. x zero (either sign): +infinity. x = +infinity: +0.
- Otherwise x = m x 2^(e - 23) with m the 24-bit significand (2^23 <= m < 2^24). When e is even, Y = m and
  E = e; when e is odd, Y = 2m and E = e - 1. Y is read as a number with 23 fraction bits in [1, 4).
- Table: i = Y >> 19 (16 <= i <= 63), R0 = round(1024 / sqrt((i + 0.5) / 16)), where round takes the nearest
  integer (no table value lies at a half).
- First step: A1 = R0 * R0; B1 = (Y * A1) >> 27; C1 = 3 * 2^16 - B1; R1 = (R0 * C1) >> 11.
- Second step: A2 = (R1 * R1) >> 8; B2 = (Y * A2) >> 21; C2 = 3 * 2^26 - B2; R2 = (R1 * C2) >> 17.
- R2 is the root with 26 fraction bits. The result is R2 * 2^-26 * 2^(-E / 2), with its significand cut to 24
  bits (rounding toward zero).

The table and the widths are fixed by these formulas. The model evaluates them with Python integers.

Partition operation
===================

Ingress
-------

``in_data`` enters an input register and a one-beat skid buffer. ``in_ready`` is a register output: it is high
while the skid buffer is empty and the partition is out of reset. A configuration beat writes one page of the
configuration bank that the next tensor will use. A coefficient beat loads the coefficient, skip flag and output
scale into every lane and makes the partition send an acknowledge beat. A step beat is consumed when the egress
has room for its data beat, counting data beats in flight.

Per-tensor scalars are double-buffered in two banks. Configuration beats write the bank that the next tensor
will use. The first pass-1 beat after a configuration beat starts a tensor: that bank becomes the tensor's bank,
and later configuration beats write the other one. Each element carries its tensor's bank down the update
pipeline, so the last L elements of a tensor, written back during the next tensor's pass 1, use their own
scalars. The coefficient, skip flag and output scale are held per bank in the same way.

Egress
------

Outward beats leave through an output register. Partial, acknowledge and weight amax beats are sent ahead of
queued data beats and never wait for a data beat. The partition keeps to valid/ready on both ports and works
under any ``out_ready``; the top holds ``out_ready`` high outside reset.

Partial, acknowledge and weight amax beats
------------------------------------------

The partial beat is sent when the reduction of the last pass-1 elements is complete. The acknowledge beat is sent
when every lane holds the coefficient. The weight amax beat is sent after the write-back of the tensor's last
element, which happens L steps after its pass-2 beat, in the next tensor's pass 1 or in the closing idle tile. It
carries the tensor number, so the top never confuses two tensors.

Memory test
-----------

``bist_mode`` high hands the four memories to the partition's memory test engine and holds ``in_ready`` low. A
rising ``bist_start`` (sampled by ``clk``) starts March C- on every memory at once, one access a cycle:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with 0 the all-zeros word and 1 the all-ones word. ``bist_done`` rises when the march ends and stays high until
``bist_mode`` falls or a new start. ``bist_fail`` is high with ``bist_done`` when any read differed. Lowering
``bist_mode`` aborts a run and clears both outputs. The contents of the memories are lost.

Top operation
=============

Forwarding and flow control
---------------------------

``fab_in`` enters an input register at the west edge, which samples the port on every cycle and has no clock
gate. Each slice of the registered beat then goes to its own stream stage, which is placed beside its partition
on the spine side. A stream stage is a FIFO of four beats whose entries are written through clock-gated banks.
It keeps its own pointers and count, inserts the coefficient beat for its partition, and runs its own handshake
(``in_valid``, ``in_ready``) with that partition, so the eight slices need not move in step. The write enable
(``landed``) and the coefficient insertion pulse are registered once for each slice at their source, so no
control net fans out across the die, and every long fabric wire runs from a register to a register.

The top never back-pressures a partition. It holds every ``out_ready`` high outside reset and flow-controls the
partitions at ``fab_in`` instead. ``fab_in_ready`` is a register, and it is high in the next cycle only if every
condition in the table holds at the current edge.

.. list-table:: Conditions of ``fab_in_ready``
   :header-rows: 1

   * - condition
     - formed from
   * - ``rst_n`` and the top's registered reset are high
     - the port and the reset register
   * - ``bist_mode`` is low
     - the memory test controller's register
   * - no last pass-1 beat is taken at this edge, and no acknowledges are awaited
     - ``fab_in_valid``, ``fab_in_data[3:0]``, the end-of-pass register and the registered completion of the
       eight acknowledges
   * - every stream stage has room: count + landed + ready < 4
     - the count register of each stage, the landed register and the ready register
   * - a credit is free: outstanding + landed step - released + ready < 10
     - the credit register, the landed register and the kind of the landed beat, the release register and the
       ready register

Room and credits are checked from registered state only. The ready term counts the beat of the current cycle
as taken and as a step beat, because ready cannot wait for the beat's kind. Every beat of every kind takes a
FIFO entry, and only idle, pass-1 and pass-2 beats take credits.

A stage's count reaches the west one cycle late, and three more beats can enter the stage before a partition
that has stopped taking beats is seen: the beat in the input register, the beat of the current cycle and the
one that the new ready admits. At full rate each stage holds one beat at every edge, which the partition takes
at the next one, so four entries keep one beat a cycle moving.

Each partition's egress buffer has 10 entries and there are 10 credits. A credit is taken when a step beat
lands in the input register and is returned one cycle after its data beats move from the egress buffers into
the output register. The beat in the output register is no longer counted, because it has left the egress
buffers. The round trip at full rate is 10 cycles, so every step beat taken at ``fab_in`` can be forwarded at
once.

.. list-table:: Credit round trip at full rate
   :header-rows: 1

   * - step
     - cycles
   * - input register
     - 1
   * - stream stage
     - 1
   * - partition handshake to ``out_valid`` of the data beat
     - 4
   * - egress buffer write
     - 1
   * - move to the output register, with the release registered
     - 1
   * - credit return to the ready register
     - 1
   * - ready to the next transfer
     - 1
   * - round trip
     - 10

A ``fab_out`` beat is loaded into the output register when every egress buffer holds a data beat and the
output register is empty or its beat leaves at this edge. Slice p is partition p's beat. The output register is
written through one clock-gated bank per slice and keeps its beat while ``fab_out_ready`` is low, and
``fab_out_data`` and ``fab_out_valid`` come straight from its flip-flops. ``fab_out_ready`` reaches only the
bank enables, the egress buffer pops, the release register and ``fab_out_valid``.

With ``fab_out_ready`` high, the fabric beat of the step beat taken at ``fab_in`` on edge N is offered on
``fab_out`` from edge N + 8, or from the edge after the previous fabric beat was offered if that is later. It
carries that step's data beat (the write-back and drained word of its step), so it waits for no later step
beat. Two beats inside the cluster can each make one fabric beat, and those queued behind it, one cycle later.
A weight amax beat takes every partition's output register for one cycle, L steps after its tensor's last
pass-2 step, and delays the data beat of one of the three steps before that one. A configuration or reserved beat that
reaches the partitions in the cycle after a step beat waits one cycle in their input registers and delays the
data beat of the next step beat. A delay carries over to the following fabric beats until ``fab_in`` takes no
beat for a cycle.

Coefficient and latency
-----------------------

After the handshake of the last pass-1 beat (last flag set), ``fab_in_ready`` stays low until every partition has
acknowledged the tensor's coefficient, so no pass-2 beat is accepted before the coefficient. The top sends the
coefficient beat as soon as the norm unit and the output scale are ready. An insertion pulse, registered once for
each slice, makes every stream stage capture the coefficient, skip flag, output scale and tensor number and
offer the coefficient beat to its partition ahead of every beat queued in the stage, once the beat on offer has
been taken. The coefficient therefore never waits behind a queued beat, and no pass-2 beat can reach a
partition ahead of it.

The latency from the handshake of the last pass-1 beat at ``fab_in`` to the coefficient in every lane is at most
60 cycles, whatever ``fab_out_ready`` does. The testbench measures it from that handshake to the handshake of the
first pass-2 beat, with the pass-2 beat held valid and ``fab_out_ready`` high, which bounds the latency from
above. An assertion in the top checks, in every run, that all acknowledges arrive within 60 cycles of that
handshake.

.. list-table:: Norm-to-clip latency
   :header-rows: 1

   * - step
     - cycles
   * - top input register, stream stage, partition input register
     - 3
   * - decode, square and last accumulation
     - 4
   * - reduction of the partial sums
     - 4
   * - partial beat out of the partition and into the top
     - 2
   * - adder tree (three levels of two cycles)
     - 6
   * - square root
     - 9
   * - divide and clamp
     - 10
   * - coefficient beat to every partition and into the lanes
     - 3
   * - planned latency
     - 41
   * - acknowledge to the top, ``fab_in_ready`` raised, first pass-2 handshake
     - 4
   * - measured figure, planned
     - 45
   * - measured figure, testbench
     - 45

Weight amax history
-------------------

The history lives in one 64 x 256 memory (``fakeram7_64x256``), row t for tensor t, entry j in bits 16j + 15 to
16j (entry 0 the newest). A valid bit per row, in flip-flops cleared by ``rst_n``, tells whether the row has
been written since reset. When all eight weight amax beats of a tensor have arrived, the top takes their largest
value (NaN values left out) and shifts its history entry into the row: the row is read, shifted by one entry and
written back, or written as the new entry and fifteen zeros when the row is not valid. The output scale for a
tensor's coefficient is formed from its row after every weight amax beat that arrived before the tensor's last
pass-1 beat was accepted. A tensor's weight amax beats always arrive during the next tensor's pass 1, which is at
least one tile long, so the next use of any row sees the update. When an update and a scale read want the memory
in the same cycle, the update goes first. The memory is read exactly once for each scale request and once for
each update, whether the row is valid or not, and written once for each update. It is not accessed otherwise
outside a memory test.

Reset
=====

``rst_n`` is synchronous and active low. Each level registers it once at its boundary, and the top drives every
partition's ``rst_n`` from its registered copy. The top keeps separate registered copies for the west edge, the
east edge, the spine and each partition with its stream stage. Every clock gate is open while reset is asserted.
Holding ``rst_n`` low for 2 cycles of ``clk`` resets every register of the core domain.

A registered ready or valid output is cleared from the reset one stage ahead of the logic that it guards. Its
next state is formed from the port ``rst_n`` as well as from the registered copy that resets the logic, so it
is low from the first rising edge that samples ``rst_n`` low, and it allows no transfer before the first edge at
which the logic behind it runs again. ``fab_in_ready`` and ``fab_out_valid`` rise at the second rising edge that
samples ``rst_n`` high. The rule holds for these outputs:

.. list-table:: Ready and valid outputs around reset
   :header-rows: 1

   * - output
     - stage ahead
     - logic reset by
   * - ``fab_in_ready``
     - ``rst_n`` of the top
     - west copy
   * - ``fab_out_valid``
     - ``rst_n`` of the top
     - east copy
   * - ``in_valid`` of each partition (stream stage)
     - ``rst_n`` of the top
     - that partition's copy
   * - ``out_ready`` of each partition (the partition's copy itself)
     - ``rst_n`` of the top
     - east copy
   * - ``in_ready`` and ``out_valid`` of the partition
     - ``rst_n`` of the partition
     - the partition's own copy

A beat can still be transferred at the first edge that samples ``rst_n`` low, because the output that allowed it
was set at the edge before. The logic behind the port is not yet in reset at that edge and takes the beat, and the
next edge resets that logic, so the beat is discarded like every other beat in flight. The source must count it as
transferred and lost. No port accepts or offers a transfer at any later edge of the reset.

A core reset in mid-traffic discards every beat in flight, clears the step count, the tensor state, the
configuration and coefficient banks, the stream stages, the egress buffers, the output register's valid bit and
the credits, the norm unit and the history valid bits. Memory contents survive. The first tile after the reset
has no predecessor, so its data beats drain empty words. The TAP and its registers are not affected. A memory
test in progress is aborted, and its status reads not done.

``trst_n`` is asynchronous and active low and resets the TAP alone: the TAP goes to Test-Logic-Reset, the
instruction becomes IDCODE and the test control register clears, which ends any memory test (the memories return
to the mission path two ``clk`` cycles after the first ``clk`` edge that samples the cleared run bit). The core
domain and its traffic are not affected.

Test access port and memory test
================================

The TAP follows IEEE 1149.1 with a 4-bit instruction register (captures 0001).

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x0F0A1001
   * - BIST_CONTROL
     - 0010
     - 1 bit: run. Written at Update-DR, read back at Capture-DR
   * - BIST_STATUS
     - 0011
     - 10 bits, read only: done (bit 0), top memory fail (bit 1), partition p fail (bit 2 + p)
   * - BYPASS
     - 1111 and every other code
     - 1 bit

The run bit crosses into ``clk`` through a two-stage synchronizer. Its rising edge makes the memory test
controller raise ``bist_mode`` to every partition and its own history memory, pulse ``bist_start`` for one cycle
from the next edge, run March C- on the history memory, and wait for every partition's ``bist_done``. From the
cycle after ``bist_mode`` rises until the cycle after it falls, ``fab_in_ready`` is low. Status crosses back into
``tck`` through two-stage synchronizers. Clearing run lowers ``bist_mode`` and clears the status. Mission traffic
must be stopped while a memory test runs, and a core reset follows it, because the memories' contents are lost.

Mode ``func`` relies on ``trst_n`` held low by the chip in mission mode, so ``bist_mode`` never leaves 0; a
testbench assertion checks it.

Clocks, clock gating and scan
=============================

``clk`` is the only functional clock. ``tck`` clocks only the TAP and the synchronizer stages that receive from
the core domain. The scan shift clock arrives on ``clk``. The chip's test controller selects it outside the
cluster.

Clock gates (``opu_clock_gate``, an integrated clock gate whose test enable is ``scan_en``) are enabled from
occupancy and from the step advance, never from the pass. The update pipeline advances on the step signal,
which is a register output buffered to its loads. The top's wide fabric registers (stream stages, egress
buffers and the output register) are written through clock-gated banks, because ASAP7 has no flip-flop with an
enable. The fabric input register is the exception. It samples every cycle and has no clock gate, because an
input register clocked late by a gate fails hold against an input delay of 0. The output register's banks are
balanced to the same mean clock arrival as the input register, from which the port budgets count. Each stream
stage is clocked from its partition's tap of the spine trunk, through a branch matched to the partition's
insertion delay, so that the short hop into the partition's input register meets hold.

A clock gate is enabled only while the logic behind it holds or receives work, and while reset is asserted.
When every step beat taken at ``fab_in`` has left on ``fab_out``, no beat has been taken since and no memory
test runs, every clock gate of both levels is closed within 32 cycles of the last ``fab_out`` transfer. From
the first pass-2 beat of a tensor taken at ``fab_in`` until the next configuration or pass-1 beat is taken, the
gates of the norm lanes, the norm unit, the history's amax reduction and each partition's control-beat register
are closed, since the previous tensor's weight amax beats have arrived during this tensor's pass 1.

Flip-flops of the core domain use synchronous reset, because no ASAP7 scan flip-flop has an asynchronous reset.
Every ``tck`` flip-flop keeps its asynchronous reset and stays out of the scan chains. Each partition has eight
chains, and at the top chain i runs from ``scan_in[i]`` through the top's own segment and then partitions 0 to 7,
with a lockup latch in front of each partition. No chain or segment ends on a synchronizer's first stage.

The 64 lockup latches are in the RTL, behind the wrapper ``opu_lockup_latch``, so the final netlist has an RTL
partner for every storage element. A lockup latch is transparent while ``clk`` is low, so a partition's first
flip-flop, which the partition's tree clocks later than the top's flip-flops, never sees the new bit on the edge
that launched it. Synthesis maps the wrapper to ``DLLx3_ASAP7_75t_L``, the kit's strongest such latch, because it
drives the partition's scan input across a channel. In the RTL the latch in front of partition 0 takes
``scan_in[i]``, the latch in front of partition p takes partition p - 1's ``scan_out[i]``, and ``scan_out[i]`` is
partition 7's ``scan_out[i]``. Scan insertion stitches the top's own flip-flops of chain i between ``scan_in[i]``
and the latch in front of partition 0.

Modes ``func``, ``shift``, ``capture`` and ``bist`` hold ``test_mode``, ``scan_en`` and ``bist_mode`` at (0, 0,
0), (1, 1, 0), (1, 0, 0) and (0, 0, 1).

Sizing
======

``LANES`` is 1, the least that the requirements allow. Their estimate of 28,000 cells a partition and 16,000 at
the top does not hold even at one lane, so the planned size follows from the logic that the function needs.

.. list-table:: Planned size
   :header-rows: 1

   * - part
     - cells
     - contents
   * - update lane
     - 57,600
     - eleven FP32 multiplications, five FP32 additions and the reciprocal square root with its five fixed-point
       products, pipelined for 900 MHz over L = 41 steps, with the 64-bit state word carried through every step
       (5,964 flip-flops)
   * - rest of the partition
     - about 13,300
     - norm lane, ingress and configuration banks, egress queue, state memory access, memory test
   * - partition
     - about 71,000
     - 70,884 at synthesis with scan flip-flops
   * - top before the stream stage
     - about 33,000
     - fabric input, egress buffers (eight partitions, nine entries of 83 bits), norm unit, history, TAP
   * - top with the stream stage
     - about 38,000 to 42,000
     - a four-entry stream stage for each partition slice (4,800 flip-flops), the ungated input register
       (1,200), the output register (664) and a tenth egress entry, in place of the skid buffer's 2,400
       flip-flops; 42,143 at synthesis

A full FP32 multiplier synthesizes to about 3,650 cells for 900 MHz under the flow's delay mapping (a radix-4
Booth form was not smaller), so the multiplications alone exceed the estimate of a whole partition. The design is
neither padded nor cut to meet an estimate. The ceilings that the sign-off size check judges (56,000 cells a
partition and 32,000 at the top, at 1.5 times) are kept. The partition's core is sized from its scan netlist at 52% utilization, 3:2, which gives a die
of 191.4 x 128.8 um, and the top's outline follows from two rows of four partitions (0 to 3 from west to east in
the north row, 4 to 7 from east to west in the south row, so that the scan chains end at the west edge), an 86 um spine and 20 um
port strips. The spine was planned at 56 um. The history memory stands in it and blocks M1 to M4 across 46.8 um
of its height, so its cut carries both fabric streams on M2 and M4 in the rest of the spine and on M6. At 56 um
that cut overflowed by 13,008 on the first global route, and at 76 um by 29, at the lower end of the memory's
pin edge; at 86 um the first route has no overflow. The partition columns repeat at a whole multiple of the top's M7 supply period (10.8 um), and
every partition sits at the same offset from that grid, so each of the eight placements sees the same M7
straps over its M6 straps and one partition IR analysis, fed at those crossings, covers all eight. The widest
column pitch whose channel stays within 12 um is 18 periods (194.4 um), which leaves 3.0 um channels and a
die of 816.8 x 345.9 um.

Power grid
==========

The partition has M1 and M2 rails, M5 straps (0.12 um) over the logic and the memories, and M6 strap pairs
(0.288 um, 5.4 um pitch) that are also its supply pins. The M5 straps are on a 2.7 um pitch, because at 5.4 um the
memories at the die's edges drop 0.81% (VDD) and 0.86% (VSS), above the partition's 0.8% share. No M6 strap lies
in the four free bands, which leave a third of the M6 tracks to the top's wiring.

The top adds M7 strap pairs (0.544 um, 10.8 um pitch) that cross the partitions and drop vias onto their M6
straps. M8 and M9 carry no signals and are covered by 2 um VDD and VSS straps alternating every 3.125 um, so
that eight periods make the 50 um bump pitch. The bumps sit on a 50 um grid, VDD and VSS alternating in both directions, each on its own net's M9
strap of the pair beneath it, and the IR analysis models each bump as points under its 16 um pad.

Each memory counts 3 mW in the IR analysis, an estimate, and each partition counts with the power of its
own run at the virus load. The limit is 3% from bump to cell at 1.25 times the virus power, of which the
partition may take 2%. It is shared as 1% for the partition and 2% for the top at 1.25 times, so 0.8% and
1.6% at the virus power, since static drop scales with current.

The two levels' drops add. Scaled to 1.25 times the virus power, the measured drops give:

.. list-table:: Static drop, bump to cell, at 1.25 times the virus power
   :header-rows: 1

   * - part
     - VDD
     - VSS
     - limit
     - run (drop at the virus power)
   * - partition, its M6 pins to its cells
     - 0.60%
     - 0.59%
     - 2%
     - route-3, sign-off (0.48%, 0.47%)
   * - top, bumps to the partition pins
     - 0.93%
     - 1.10%
     -
     - ir_pins on top-8, own check (0.74%, 0.88%)
   * - bump to cell
     - 1.53%
     - 1.69%
     - 3%
     -

The top's figures come from the project's own analysis at the top's V6 vias on the partition pins, which
stands in for the sign-off command's figure at the top (4.08% and 4.33% at the virus power on top-8), since the
command joins each partition at the middles of its pin shapes and so counts the partition's M6 straps twice.
Both levels count 3 mW for each memory, an estimate.
