=====================
Partition and top placement
=====================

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

The first top placement missed by 175.7 ps. Its worst paths run from the single core reset register across the
die to the east output strip (a 481 ps wire segment). After the partition grew, the second placement missed by
140.5 ps, worst from ``fab_in_valid`` through the credit and skid logic into the registered ``fab_in_ready``.
Both are RTL faults of the top: the reset register is to be replicated per region, and the port inputs are to
enter registers before any bookkeeping. Neither fix has been made yet, so the top is outside the 5% target
(-56 ps).

Not run: clock tree, hold, routing, GDS, IR analysis.
