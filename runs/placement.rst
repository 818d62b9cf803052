===========================
Partition and top placement
===========================

Partition
=========

The first placed trial (flow test, earlier lane RTL) missed by 314 ps. Its worst paths started at the memories::

    u_banks.g_ram.u_ram1.u_macro/rd_out[27] (fakeram_256x64)   239.80
    ...                                                          -314.02 slack (VIOLATED)

The memory's clock-to-output is 240 ps at SS, and the read data fed the lane's arithmetic in the same cycle. The
lane now takes the read data only through the capture multiplexer into its first registers. A second finding,
``bist_mode`` to ``bist_fail`` as a combinational path through the partition (-357 ps), was fixed by registering
both memory test outputs.

With the current RTL the partition places at 52.4% on a 191.4 x 128.8 um die, with +16.0 ps of setup slack in
the flow's mode (test inputs free) and +17.5 ps in ``func``; the congestion estimate shows no overflow (M2 31%,
M3 23%, M6 0.05%). The floorplan check passes, with the four free M6 bands open in the abstract and eight chains
over 8,206 scan flops.

Top
===

The first top placement missed by 175.7 ps. Its worst paths ran from the single core reset register across the
die to the east output strip (a 481 ps wire segment). After the partition grew, the second placement missed by
140.5 ps, worst from ``fab_in_valid`` through the credit and skid logic into the registered ``fab_in_ready``.

Both were fixed in the RTL (commit bd44b1f). The beat at ``fab_in`` now goes straight into the input register
and the credit logic counts it a cycle later, and the reset is registered once per partition and once each for
the west, east and spine logic, the copies kept apart in synthesis. The send to ``fab_out`` is registered for
the credit return, so the egress buffers grew from 7 to 9 entries. The floorplan also changed: partition
columns now repeat at 18 M7 periods (194.4 um), with 3.0 um channels, on an 816.8 x 315.9 um die.

The next placement (partition early views from its placed database) missed by 80.2 ps, all on one path::

    u_history.update_row[1]$_DFFE_PP_/QN        54.09
    place29877/Y (BUFx2, fanout 35)             146.93
    ...
    load_slew33648/Y (BUFx16f, fanout 100)      926.13
    u_history.u_sram.u_macro/wd_in[140]        1111.20   -80.20 slack (VIOLATED)

The row select picked the row's valid bit out of 64 and that bit then selected 240 bits of write data in the
same cycle. The valid bit now has a register of its own that follows the row's next value (commit 81d3ee3),
with an assertion that holds it equal to ``row_valid[update_row]`` in every cycle. The assertion was seen to
fail in the bench when the register's update was altered.

.. list-table:: Top placement, SS, ideal clocks, scan flops and clock gates in
   :header-rows: 1

   * - run
     - RTL
     - cells at synthesis
     - WNS (ps)
     - TNS (ps)
   * - place-2
     - before the fixes
     - 30,626
     - -140.5
     - -1,974
   * - place-3
     - fabric input registered, reset copies
     - 32,805
     - -80.2
     - -7,205
   * - place-4
     - history valid register
     - 32,805
     - -34.8
     - -37.2
   * - place-5
     - same, south row reversed, assertions moved
     - 32,917
     - -34.8
     - -37.2

The remaining worst path runs from ``fab_out_ready`` at the east edge to the ``sent`` register, which the
placer puts between its east source and its west load (a 177 ps wire). It is inside the 5% target (-56 ps).

Early IR analysis of the top
============================

The top's IR analysis was run on the placed top (``make ir-early``: flow/power_estimate.tcl on the
partition, then flow/ir_early.tcl), fed at the bumps from the M9 straps, each bump a source of its 16 um pad,
at the typical corner (0.7 V). Each partition draws a vectorless estimate of its clock-tree database with
every input toggling at half the clock rate, with its four memories at 3 mW each; the history memory counts
3 mW. The estimate is 266.7 mW a partition, 2.20 W for the cluster. The same estimate on the placed partition
(ideal clocks) gave 59.3 mW, a fifth, without an explanation found; the larger figure is used.

The analysis puts each partition's whole current into one node at its centre, since the partition is a block
with pins only, so the drop it reports there (18.9% VDD, 19.1% VSS) is not a figure of the grid. The drop at
the top's own cells is:

.. list-table:: Early IR drop at the top's own cells
   :header-rows: 1

   * - grid
     - partition power
     - VDD
     - VSS
   * - M8 and M9 pairs of 1.6 um every 50 um
     - 59.3 mW (placed estimate)
     - 5.34%
     - 5.61%
   * - M8 and M9 straps of 2.0 um every 3.125 um, VDD and VSS alternating
     - 266.7 mW (clock-tree estimate)
     - 3.10%
     - 2.73%
   * - the same, on top-5's placement (76 um spine)
     - 268.7 mW (clock-tree estimate of route-4's partition)
     - 2.66%
     - 2.77%

The first grid could not carry the current: a 50 um stretch of a 1.6 um M9 strap is 31 squares. M8 and M9
carry no signals at the top, so they are now covered by straps of the layers' widest 2.0 um (pdngen refused a
7 um strap, PDN-0107). The third row is ``make ir-early`` run again on top-5's detailed placement (drop at the
partitions' centre nodes 18.8% VDD, 19.4% VSS, as above); runs/opu_cluster_ir_early.png is its VDD map
(scripts/ir_map.py, full red at 10%). All figures stand above the top's 1.6% share, at an estimated power that the sign-off
workload has yet to replace. The partition's own drop is not part of this analysis.
