==========================
First synthesis and sizing
==========================

Both levels were synthesized at full size with the flow's settings (``make opu_part-synth opu_cluster-synth``,
ASAP7 SS, LVT, RVT and SLVT, flops mapped to DFFHQN for the scan swap). The partition's count moved while the
lane RTL was narrowed; the last figures are:

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - cells (memories included)
     - area (um2)
     - sequential area (um2)
   * - opu_part
     - 1
     - 70,888
     - 11,804
     - 2,393
   * - opu_part
     - 2
     - 140,289
     - 23,241
     - not recorded
   * - opu_cluster (partitions as black boxes)
     - 1
     - 30,626
     - 6,460
     - 2,665

``LANES`` is set to 1, the value nearest the specification's 28,000 cells per partition. The partition is still
2.5 times that estimate, and 1.27 times the locked figure of 56,000. The update lane alone is 57,600 cells
(5,964 flops): eleven FP32 multiplications, five FP32 additions and the reciprocal square root with its five
fixed-point products, pipelined over L = 41 steps, with a 64-bit state word carried for all 41 steps. Radix-4
Booth multipliers were tried and were not smaller under ABC's delay mapping (3,748 against 3,649 cells for one
multiplier). Narrow products were made explicit for the 3-bit gradient significand and the 8-bit BF16 moment
significands. The top is 30,626 cells against a planned 16,000; its egress buffers (eight partitions, eight
entries of 83 bits) are 10,848 cells. Neither level was padded or cut.
