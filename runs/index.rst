====
Runs
====

One row per run that decided something. Slacks are at the SS corner with 5% OCV, a 10% derate on the memories
and 30 ps setup uncertainty, ideal clocks, scan flops and clock gates in. Hold, overflow and DRC are not
measured before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - flowtest-1 (first lanes)
     - opu_part
     - detailed placement
     - -314
     - -77,290
     - not run
     - not run
     - not run
     - 26,445 cells at synthesis, 55.8%
   * - place-2
     - opu_part
     - detailed placement
     - +16.0 (flow), +17.5 (func)
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 70,888 cells, 11,804 um2, die 191.4 x 128.8 um, 52.4%
   * - place-1
     - opu_cluster
     - detailed placement
     - -175.7
     - -20,336
     - not run
     - not run
     - not run
     - 30,626 cells, die 834.5 x 314.8 um, 78.6% (partitions counted as blocked)
   * - place-2
     - opu_cluster
     - detailed placement
     - -140.5
     - -1,974
     - not run
     - 0 (estimate)
     - not run
     - 30,626 cells, die 837.9 x 315.9 um

Records: *First synthesis and sizing*, *Partition placement*, *Top placement*, *Function sign-off runs*.
