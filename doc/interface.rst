=========================
Frogmouth-OPU interface
=========================

The Frogmouth-OPU cluster is built as two hardened levels. The partition ``opu_part`` holds the lanes and the
four state memories, and the top ``opu_cluster`` holds eight partitions, the norm unit, the weight amax history
memory, the memory test controller and the test access port. This document states what is seen at the ports and
registers of both levels, fully enough to verify either level from it. The arithmetic and the meaning of every
beat field are given in *Frogmouth-OPU cluster specification*, which this document follows. Limits are the
specification's. Figures marked as planned, or as taken from the RTL, are design values that a verifier checks
against the ports and that may change with the RTL.

Both levels take the parameter ``LANES`` (1 or 2, built at 1), and the top's ``LANES`` must equal that of the
partition. A tile is T = 512 steps, and a state word is written back L = 41 steps after it is read.

Ports
=====

Every port is sampled or launched on the rising edge of ``clk`` unless the table says otherwise. A reset value
is the value from the first rising edge of ``clk`` that samples ``rst_n`` low until the port is released after
reset (see *Reset*). Data ports that are not reset hold no defined value while their valid is low.

Partition
---------

.. list-table:: Ports of ``opu_part``
   :header-rows: 1
   :widths: 14 6 6 8 10 56

   * - port
     - dir
     - width
     - clock
     - reset value
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.111 ns in mission mode and scan capture, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 
     - synchronous reset, active low, registered once inside the partition
   * - ``in_data``
     - in
     - 160
     - ``clk``
     - 
     - inward partition beat
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - 
     - ``in_data`` holds a beat
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - 0
     - the partition takes a beat in this cycle (a register output)
   * - ``out_data``
     - out
     - 160
     - ``clk``
     - not reset
     - outward partition beat (a register output)
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - 0
     - ``out_data`` holds a beat (a register output)
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - 
     - the receiver takes a beat in this cycle
   * - ``bist_mode``
     - in
     - 1
     - ``clk``
     - 
     - hands the four memories to the memory test engine and holds ``in_ready`` low
   * - ``bist_start``
     - in
     - 1
     - ``clk``
     - 
     - a rising edge, while ``bist_mode`` is high, starts the memory test
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - 0
     - the memory test has ended
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - 0
     - with ``bist_done``, a read of the test differed from the expected word
   * - ``test_mode``
     - in
     - 1
     - static
     - 
     - 1 in scan shift and scan capture
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 
     - 1 in scan shift, where it selects the scan inputs and opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - 
     - scan chain inputs, chain i on bit i
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - not reset
     - scan chain outputs, chain i on bit i

Top
---

.. list-table:: Ports of ``opu_cluster``
   :header-rows: 1
   :widths: 14 6 6 8 10 56

   * - port
     - dir
     - width
     - clock
     - reset value
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.111 ns in mission mode and scan capture, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 
     - synchronous reset of the core domain, active low, registered once in the top
   * - ``fab_in_data``
     - in
     - 1280
     - ``clk``
     - 
     - inward fabric beat, slice p for partition p
   * - ``fab_in_valid``
     - in
     - 1
     - ``clk``
     - 
     - ``fab_in_data`` holds a beat
   * - ``fab_in_ready``
     - out
     - 1
     - ``clk``
     - 0
     - the top takes a beat in this cycle (a register output)
   * - ``fab_out_data``
     - out
     - 1280
     - ``clk``
     - not reset
     - outward fabric beat, slice p from partition p
   * - ``fab_out_valid``
     - out
     - 1
     - ``clk``
     - 0
     - ``fab_out_data`` holds a beat
   * - ``fab_out_ready``
     - in
     - 1
     - ``clk``
     - 
     - the receiver takes a beat in this cycle
   * - ``tck``
     - in
     - 1
     - 
     - 
     - test clock, 20 ns, asynchronous to ``clk``
   * - ``tms``
     - in
     - 1
     - ``tck`` rise
     - 
     - TAP state control
   * - ``tdi``
     - in
     - 1
     - ``tck`` rise
     - 
     - TAP serial input
   * - ``tdo``
     - out
     - 1
     - ``tck`` fall
     - 0
     - TAP serial output, driven 0 outside Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - 
     - TAP reset, active low, held low by the chip in mission mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 
     - 1 in scan shift and scan capture
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 
     - 1 in scan shift, where it selects the scan inputs and opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - 
     - scan chain inputs, chain i on bit i
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - not reset
     - scan chain outputs, chain i on bit i

Inside the top, partition p receives slice p of the inward stream on its ``in_*`` ports and returns its
outward stream on its ``out_*`` ports. Every partition gets the top's registered ``rst_n``, the controller's
``bist_mode`` and ``bist_start``, and the top's ``test_mode`` and ``scan_en``. No path runs from an input port
to an output port without a register at either level.

Streams
=======

Transfers
---------

Each stream (``in``, ``out``, ``fab_in``, ``fab_out``) moves one beat on every rising edge of ``clk`` at which
its valid and ready are both high. The following rules hold at every stream port of both levels.

- Once an output valid is high, it stays high and the data stays unchanged until the transfer, unless a reset
  intervenes. A source of an input stream should follow the same rule, although the design takes a beat only at
  a transfer and does not depend on it.
- A ready output may rise or fall in any cycle, with or without valid. ``in_ready`` and ``fab_in_ready`` are
  register outputs and never depend on the valid of the same cycle.
- No valid output depends on the ready of the same cycle.
- Every beat taken at an input is acted on exactly once, in arrival order, and beats of reserved kinds are taken
  and discarded.

``in_ready`` is high while the partition's skid buffer is empty, the partition is out of reset and
``bist_mode`` is low. ``fab_in_ready`` is high while all of the following hold:

- the top is out of reset and no memory test is running (``fab_in_ready`` is low from the cycle after
  ``bist_mode`` rises),
- the top is not waiting for acknowledges, that is, no last pass-1 beat has been taken since the last complete
  set of eight acknowledges (``fab_in_ready`` is low from the edge of the last pass-1 transfer),
- every partition's stream stage has room for the beat in the top's input register, the beat of the current
  cycle and the next one,
- fewer than 10 step beats are held in the top and the partitions ahead of the output register, counting the
  beat of the current cycle as a step beat.

At most 11 step beats are therefore taken at ``fab_in`` and not yet sent on ``fab_out``: the 10 credits and the
beat in the output register.

The last rule applies to beats of every kind, because ready cannot depend on the kind of the next beat. The top
holds every partition's ``out_ready`` high outside reset and never back-pressures a partition.

Streams and reset
-----------------

Let edge t be the first rising edge of ``clk`` that samples a level's ``rst_n`` low. From edge t on, every
ready and valid output of that level is low, so a transfer can neither be taken nor offered while the logic
behind the port is in reset. Let edge r be the first rising edge that samples ``rst_n`` high again. The level's
registered reset is released at edge r, and its ready and valid outputs stay low until edge r + 1. The first
transfer at a port of that level can therefore happen at edge r + 2. A beat offered to an input during reset is
not taken, and a source may keep it valid across the reset.

Inside the cluster the partitions see the top's registered ``rst_n``, so they enter and leave reset one cycle
after the top's own logic, and a partition's first transfer inside the cluster comes one cycle after the first
transfer at ``fab_in``.

``rst_n`` must be held low for at least 2 rising edges of ``clk`` at either level, with ``clk`` running. That
resets every register of the core domain, the boundary reset registers included, because every clock gate opens
while reset is asserted.

Beats
=====

Field positions
---------------

The header, the beat kinds, the lane slot and the payloads are defined in *Frogmouth-OPU cluster
specification*, section Beats (tables Header, Kinds, Lane slot, and Payloads of the other beats). Payload bit n
is beat bit n + 16. The table gives every field at its position in the 160-bit partition beat. In a fabric beat,
slice p adds 160p to every position, and every slice carries the same kind.

.. list-table:: Fields of a 160-bit partition beat
   :header-rows: 1
   :widths: 26 18 56

   * - beat (kind)
     - bits
     - field
   * - every beat
     - 2:0
     - kind
   * - step beats in, data beats out
     - 3
     - last
   * - step beats in, data beats out
     - 11:4
     - block scale in (E8M0), output scale out (E8M0, 0 when no weight is valid)
   * - step beats in, data beats out
     - 12 + l
     - inward, the element of slot l is padding, and outward, the weight of slot l is valid
   * - data beats out
     - 14 + l
     - drained word of slot l is empty (and zero)
   * - step beats in, data beats out
     - 72l + 23 : 72l + 16
     - slot l byte, the E5M2 gradient inward and the E4M3 weight outward
   * - step beats in, data beats out
     - 72l + 87 : 72l + 24
     - slot l state word, filled inward and drained outward (master weight in the upper 32 bits, first moment in
       the next 16, second moment in the lowest 16)
   * - configuration (1), page 0 (bit 4 is 0)
     - 47:16, 79:48, 111:80, 143:112, 149:144
     - learning rate, beta1, beta2, epsilon (FP32), tensor number
   * - configuration (1), page 1 (bit 4 is 1)
     - 47:16, 79:48, 111:80, 143:112
     - weight decay, bias correction 1, bias correction 2, clip threshold (FP32)
   * - coefficient (4), top to partition
     - 47:16, 55:48, 56, 62:57
     - clip coefficient (FP32), output scale (E8M0), skip, tensor number
   * - partial (1), partition to top
     - 47:16, 79:48
     - sum of squares (FP32), gradient amax (FP32 magnitude)
   * - acknowledge (2), partition to top
     - 21:16
     - tensor number
   * - weight amax (3), partition to top
     - 47:16, 53:48
     - weight amax (FP32 magnitude), tensor number

Slot 1 (l = 1) is used only at two lanes. At one lane, slot 1 and the header bits 13 and 15 are ignored on input
and zero on output. Every other unused bit is zero on output and ignored on input. The top drives zeros into
every bit of a partition beat that the beat's kind does not use.

Kinds at each port
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - kinds
   * - ``fab_in``
     - idle, configuration, pass 1, pass 2 (kind 4 breaks the stream rules, kinds 5 to 7 are discarded)
   * - ``in`` (partition)
     - the same, plus coefficient from the top
   * - ``out`` (partition)
     - data, partial, acknowledge, weight amax
   * - ``fab_out``
     - data only

Idle, pass-1 and pass-2 beats are steps. Configuration, coefficient and reserved beats are not, and they make no
data beat. The order of beats in a tensor stream, and the rules that a stream must keep, are in *Frogmouth-OPU
cluster specification*, section Tensor stream.

Ordering of outward beats
=========================

Partition stream
----------------

Every step makes exactly one data beat, and data beats leave in step order. The data beat of step s carries the
weights of the elements of step s - L, the drained words of step s and the last flag, as stated in
*Frogmouth-OPU cluster specification*, section Steps and tiles. Seen from the stream, the state word used for
the element of step s is the fill word of the step beat s - T + L, the element's E4M3 weight leaves in the data
beat of step s + L, and its updated state word in the data beat of step s + T. The data beats of the first
tile after reset drain empty words, and those of the first L steps after reset carry no valid weight.

Partial, acknowledge and weight amax beats are sent ahead of every queued data beat. They wait only for the
output register, never for a data beat. When several are waiting, they leave in the order partial, acknowledge,
weight amax. The partial beat leaves when the reduction of the tensor's last pass-1 elements is complete, the
acknowledge when the coefficient has been loaded into every lane, and the weight amax beat after the write-back
of the tensor's last element, L steps after its last pass-2 step.

Fabric stream
-------------

``fab_out`` carries only data beats. Fabric beat k holds the data beat of step k from every partition, slice p
from partition p. It is loaded into the output register once every partition's egress buffer holds its beat,
and offered from the next cycle straight from that register. The fabric beats leave in
step order, one for every step beat taken at ``fab_in``, so the number of ``fab_out`` beats equals the number of
idle, pass-1 and pass-2 beats taken, once the pipeline has drained. Coefficient, partial, acknowledge and weight
amax beats never appear on the fabric ports.

Beats taken at ``fab_in`` are forwarded to every partition in order, each through its own stream stage, and
the stages do not wait for each other. Each stage offers the coefficient beat ahead of every beat queued in it,
once the beat on offer has been taken by its partition. No pass-2 beat of a tensor is taken at ``fab_in`` before every partition has
acknowledged the tensor's coefficient.

Buffers
-------

.. list-table:: Buffer depths (from the RTL)
   :header-rows: 1
   :widths: 44 14 42

   * - buffer
     - level
     - depth
   * - input register and skid buffer
     - partition
     - 2 beats
   * - step beat waiting for its step
     - partition
     - 1 beat
   * - data beat queue ahead of the output register
     - partition
     - 5 data beats, counting the data beats of steps in flight
   * - partial, acknowledge and weight amax
     - partition
     - one beat of each kind
   * - input register, sampling every cycle
     - top
     - 1 beat
   * - stream stage of each partition
     - top
     - 4 beats
   * - egress buffer of each partition
     - top
     - 10 data beats
   * - output register
     - top
     - 1 fabric beat
   * - credits: step beats held ahead of the output register
     - top
     - 10

Latency
=======

A figure in cycles counts rising edges of ``clk`` from the edge that samples its cause, such as a transfer or an
input seen high, to the edge from which its effect is seen. A step beat taken at ``in`` on edge N whose data beat
is offered from edge N + 4 therefore takes 4 cycles. Every figure in cycles in this document is counted so, with
``tck`` in place of ``clk`` for the TAP.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - figure
     - limit
     - planned
     - unit
   * - norm-to-clip: transfer of the last pass-1 beat at ``fab_in`` to the coefficient in every lane, whatever
       ``fab_out_ready`` does
     - 60
     - 41
     - cycles
   * - measured figure: transfer of the last pass-1 beat to the transfer of the first pass-2 beat at ``fab_in``,
       the pass-2 beat held valid and ``fab_out_ready`` high (an upper bound of the line above)
     - 60
     - 45
     - cycles
   * - step beat transfer at ``in`` to ``out_valid`` of its data beat, ``out_ready`` high and no other beat
       waiting
     - 
     - 4
     - cycles
   * - step beat transfer at ``fab_in`` to ``fab_out_valid`` of its fabric beat, ``fab_out_ready`` high
       (one more behind a weight amax or configuration beat, specification, Forwarding and flow control)
     - 
     - 8
     - cycles
   * - coefficient beat transfer at ``in`` to ``out_valid`` of the acknowledge, ``out_ready`` high and no step
       beat queued
     - 
     - 1
     - cycles
   * - throughput in either pass, per lane, sustained within a pass; the pass 1 of a tensor that follows another
       loses up to 2 cycles at ``fab_in``
     - 1
     - 1
     - element a cycle

The parts of the planned norm-to-clip figure are listed in *Frogmouth-OPU cluster specification*, section
Coefficient and latency. An assertion in the top checks in every run, under back-pressure too, that all eight
acknowledges arrive within 60 cycles of the last pass-1 transfer. At full rate the top keeps one step beat a
cycle moving: a credit can be used again 10 cycles after its step beat's transfer, and there are 10 credits.
The round trip is derived in *Frogmouth-OPU cluster specification*, section Forwarding and flow control.

Requests that meet
==================

The table lists every case in which two requests can meet on one address, register or resource, and its
outcome. Where the outcome does not depend on the order, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - history update and scale read want the history memory in one cycle
     - The update goes first. A scale read also waits for an update whose eight values are still being reduced,
       so the output scale of a tensor reflects every weight amax beat that arrived before its last pass-1 beat
       was taken. In a legal stream the weight amax beats of a tensor arrive during the next tensor's pass 1, so
       the next use of that row always sees the update.
   * - configuration beat of the next tensor while the last L elements of the previous tensor are still being
       written back
     - The configuration is written to the other bank. The previous tensor's elements keep their own scalars,
       coefficient, skip flag and output scale, their data beats carry that tensor's output scale, and its weight
       amax beat carries that tensor's number. The outcome is the same whatever the order.
   * - coefficient (or configuration) beat behind a step beat queued in the partition
     - Beats take effect in arrival order. The coefficient is loaded after the queued step beat has been
       consumed, so it never overtakes a step. In a legal stream no pass-2 beat can be queued ahead of it.
   * - coefficient beat and a beat waiting in a partition's stream stage in the top
     - The coefficient is offered first, once the beat on offer has been taken by that partition. In a legal
       stream no step beat waits there, because ``fab_in_ready`` is low from the last
       pass-1 transfer until the acknowledges.
   * - read for update, write-back, drain and fill in one step
     - They never meet on one memory. In step kT + j, the read and the drain read bank j mod 2 of the active and
       the inactive pair at address j / 2, and the write-back and the fill write bank (j + 1) mod 2 of the two
       pairs, so each memory has exactly one access. A word is written back before it is drained and filled
       before it is read, so every drained word is the updated one and every read returns the filled word.
   * - write-back in the first L steps after reset
     - No element is written back. Whether the memory is written is free, and the words concerned are filled
       before they are read.
   * - weight amax beat arriving after the next tensor's configuration
     - The beat carries its tensor number, and the top shifts the value into that tensor's row. The
       configuration has no effect on it.
   * - partial and weight amax beats in one partition's capture
     - They cannot meet in a legal stream. A tensor's weight amax beats arrive at least T - L steps before the
       next tensor's partial beats. For other streams the weights are undefined.
   * - partial, acknowledge and weight amax due in one cycle at a partition
     - They leave in the order partial, acknowledge, weight amax, one a cycle while ``out_ready`` is high, ahead of
       any queued data beat.
   * - first pass-1 beat of a tensor while the norm lanes still reduce the previous pass 1
     - The step is held until the previous totals are out. This cannot happen in a legal stream.
   * - two configuration beats of one page before the tensor's first pass-1 beat
     - The later beat wins.
   * - ``out_ready`` low at the partition
     - ``out_valid`` and ``out_data`` hold. Up to one beat of each control kind waits and leaves first when
       ``out_ready`` rises. Data beats queue, steps stop advancing once the queue with the beats in flight is
       full, and ``in_ready`` falls when the skid buffer fills. No beat is lost. The norm-to-clip bound does not
       hold then. Inside the cluster ``out_ready`` is low only in reset.
   * - ``fab_out_ready`` low at the top
     - The output register holds its beat, the egress buffers fill, and ``fab_in`` takes at most 11 step beats
       that have not been sent on ``fab_out``. Partial,
       acknowledge and weight amax beats still reach the top, so the norm-to-clip bound holds.
   * - core reset in mid-traffic
     - Every beat in flight is discarded, and the step count, tensor state, configuration and coefficient banks
       (all zero, the stored one-minus-beta values included), egress buffers, credits, norm unit and history
       valid bits are cleared. Memory contents survive. The TAP and its registers are not affected.
   * - core reset during a memory test
     - The test is aborted, ``bist_mode`` falls and the memories return to the mission path. BIST_STATUS reads
       0 (not done, no fail) once the cleared status has crossed into ``tck``. The run bit in the TAP stays set,
       and a new test starts only after run has been written 0 and then 1. The memory contents are undefined.
   * - ``trst_n`` during traffic
     - Only the TAP is reset. The core domain and its traffic are not affected.
   * - ``trst_n`` during a memory test
     - The run bit clears, which ends the test. ``bist_mode`` falls 2 cycles after the first ``clk`` edge that
       samples the cleared bit, and the memories return to the mission path. The memory contents are undefined.
   * - ``bist_mode`` rising while traffic is present
     - ``fab_in_ready`` falls in the next cycle and ``in_ready`` within two, and both stay low. Steps already
       taken still make their data beats, but the memories serve the test engine, so their weights and drained
       words are undefined and the memory contents are lost. Mission traffic must be stopped before a memory
       test, and a core reset must follow it.

Reset
=====

Core reset
----------

``rst_n`` is synchronous to ``clk`` and active low. Each level registers it once at its boundary, and the top
drives every partition's ``rst_n`` from its registered copy. The least reset length, and the rules for ready
and valid outputs around reset, are given in *Streams and reset*.

After a core reset the step count is 0, so the first step beat starts tile 0. Its data beats drain empty words,
and it must not be a pass-2 tile because its state words are never filled. Every history row reads as empty,
which gives the output scale code 127 until the row is next written. A write of a row that is not valid stores
the new entry and fifteen zero entries.

TAP reset
---------

``trst_n`` is asynchronous and active low and resets the TAP alone. The TAP goes to Test-Logic-Reset, the
instruction becomes IDCODE and the run bit clears, which ends any memory test. Entering Test-Logic-Reset through
``tms`` (five rising edges of ``tck`` with ``tms`` high) has the same effect at the next rising edge of ``tck``.
The core domain is not affected, and no core register other than the memory test controller sees the TAP.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Registers shift least significant bit first,
``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling edge. ``tdo``
is driven 0, not left floating, outside Shift-IR and Shift-DR.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 18 10 16 56

   * - instruction
     - code
     - data register
     - meaning
   * - IDCODE
     - 0001
     - 32 bits
     - selected after Test-Logic-Reset, captures 0x0F0A1001
   * - BIST_CONTROL
     - 0010
     - 1 bit
     - captures the run bit at Capture-DR, loads it at Update-DR
   * - BIST_STATUS
     - 0011
     - 10 bits
     - captures the memory test status at Capture-DR (read only)
   * - BYPASS
     - 1111 and every other code
     - 1 bit
     - captures 0

The instruction register captures 0001 at Capture-IR. The instruction and the run bit are loaded at the rising
edge of ``tck`` that leaves Update-IR or Update-DR, and return to IDCODE and 0 at the first rising edge of ``tck``
after Test-Logic-Reset is entered through ``tms`` (whatever ``tms`` is at that edge), in both cases half a ``tck``
period after the falling edge at which IEEE 1149.1 updates or resets them.

.. list-table:: IDCODE register
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 0x0
   * - 27:12
     - part number
     - 0xF0A1
   * - 11:1
     - manufacturer
     - 0x000
   * - 0
     - fixed
     - 1

.. list-table:: BIST_CONTROL register
   :header-rows: 1

   * - bit
     - field
     - meaning
   * - 0
     - run
     - 1 starts the memory test, and 0 stops it and clears the status. Test-Logic-Reset clears it.

.. list-table:: BIST_STATUS register
   :header-rows: 1

   * - bit
     - field
     - meaning
   * - 0
     - done
     - the memory test has ended on the history memory and on every partition
   * - 1
     - top fail
     - a read of the history memory differed (valid when done is 1)
   * - 2 + p
     - partition p fail
     - a read in partition p differed (valid when done is 1)

The status crosses from ``clk`` into ``tck`` through two-stage synchronizers, so Capture-DR sees the status of
two to three rising edges of ``tck`` earlier. Done is set one ``clk`` edge after the fail bits, so a capture
never sees done with fail bits that are not final. Clearing run clears done and the fail bits at the same
``clk`` edge, so a capture in the next few ``tck`` cycles can see done without its fail bits. The status must be
read before run is cleared. Bits shifted into BIST_STATUS reach ``tdo`` after ten shifts and change no status.

Memory test
===========

The memory test runs March C- on every memory at once, one access a cycle, with the all-zeros and all-ones
words:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

That is ten accesses a word, 2,560 cycles for the partitions' 256-word memories and 640 cycles for the 64-word
history memory.

Through the TAP
---------------

.. list-table:: Memory test sequence
   :header-rows: 1
   :widths: 6 46 48

   * - step
     - TAP action
     - effect
   * - 1
     - stop mission traffic, raise ``trst_n``, go to Run-Test/Idle
     - TAP out of reset, IDCODE selected
   * - 2
     - shift instruction 0010 (BIST_CONTROL), Update-IR
     - BIST_CONTROL selected
   * - 3
     - shift data 1, Update-DR
     - run set at the rising edge of ``tck`` that leaves Update-DR
   * - 4
     - stay in Run-Test/Idle for at least 150 cycles of ``tck``
     - ``bist_mode`` rises 2 ``clk`` cycles after the first ``clk`` edge that samples run set, ``bist_start`` is
       high for one cycle from the next edge, and the march runs in every memory
   * - 5
     - shift instruction 0011 (BIST_STATUS), Capture-DR, shift 10 bits out
     - bit 0 done, bit 1 top fail, bit 2 + p partition p fail
   * - 6
     - shift instruction 0010, shift data 0, Update-DR
     - ``bist_mode`` falls 2 ``clk`` cycles after the first ``clk`` edge that samples run clear, and the status
       clears
   * - 7
     - assert ``rst_n`` for at least 2 cycles, lower ``trst_n`` for mission mode
     - the core is ready for mission traffic

.. list-table:: Memory test timing (from the RTL)
   :header-rows: 1
   :widths: 64 36

   * - interval
     - length
   * - first ``clk`` edge that samples run set, to ``bist_mode`` high
     - 2 ``clk`` cycles
   * - first ``clk`` edge that samples run set, to ``bist_start`` high for one cycle
     - 3 ``clk`` cycles
   * - ``bist_mode`` from the controller's edge to every partition's memory test engine and memory input
       multiplexers
     - within 2 ``clk`` cycles, a timing bound that the constraints hold
   * - edge that samples ``bist_start`` high, to ``bist_done`` high at every partition
     - 2,561 ``clk`` cycles
   * - edge that samples ``bist_start`` high, to done in the status
     - 2,563 ``clk`` cycles
   * - first ``tck`` edge that samples done in the status, to the first capture in BIST_STATUS that sees it
     - 2 ``tck`` cycles
   * - run set to the first capture that sees done, at 1.111 ns and 20 ns
     - 2,567 ``clk`` cycles (2.85 us) from the first ``clk`` edge that samples run set to done in the status,
       about 145 ``tck`` cycles from the ``tck`` edge that sets run

The memory test controller starts a test only on a rising run bit seen after a core reset. A run bit that was
already set when a core reset ended starts nothing until it has been written 0 and then 1. ``fab_in_ready`` is
low from the cycle after ``bist_mode`` rises until the cycle after it falls.

At the partition
----------------

``bist_mode`` high selects the memory test engine for the four memories and holds ``in_ready`` low from the next
cycle, or from the second in the layout, whose paths from ``bist_mode`` have two cycles. A rising ``bist_start``, sampled by ``clk`` while ``bist_mode`` is high, starts the march. If edge N
samples ``bist_start`` high, ``bist_done`` is high from edge N + 2,561, with ``bist_fail`` valid from the same
edge. Both stay until ``bist_mode`` falls, which clears them at the next rising edge, or until a new rising
``bist_start`` restarts the test. Lowering ``bist_mode`` aborts a test. The memory contents are lost.

Scan and modes
==============

The scan shift clock arrives on ``clk`` from the chip's test controller, which selects it outside the cluster.
In shift, ``scan_en`` selects the scan input of every core flip-flop and opens every clock gate, whose test
enable is ``scan_en``. Scan capture runs at the core period. Every flip-flop of the core domain is a scan
flip-flop, and those that are reset use synchronous reset. The ``tck`` flip-flops of the TAP and its synchronizer stages keep their
asynchronous reset and are in no chain.

Each level has eight chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. At the top, chain i runs through
the top's own segment and then through chain i of partitions 0 to 7, with a lockup latch at each partition
boundary. The scan flip-flops have an inverting output, so every flip-flop inverts the bit it passes on. The
top's RTL holds the lockup latches, each transparent while ``clk`` is low, and connects ``scan_out[i]`` to
partition 7's ``scan_out[i]``. The flow stitches each level's own flip-flops: at the top between ``scan_in[i]``
and the latch in front of partition 0, and in the partition from ``scan_in[i]`` to ``scan_out[i]``, which the
partition's RTL ties to 0.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - ``clk`` period
   * - ``func``
     - 0
     - 0
     - 0
     - 1.111 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - 10 ns
   * - ``capture``
     - 1
     - 0
     - 0
     - 1.111 ns
   * - ``bist``
     - 0
     - 0
     - 1
     - 1.111 ns

At the top, ``bist_mode`` is a register of the memory test controller and not a port. It stays 0 while
``trst_n`` is low, which the chip holds in mission mode, and a testbench assertion checks that. Mode ``bist`` is
entered through the TAP as described in *Through the TAP*.
