==================================
Frogmouth-OPU integration notes
==================================

The Frogmouth-OPU cluster ``opu_cluster`` is one hardened block for each HBM stack of the die. It holds eight
placements of the hardened partition ``opu_part`` in two rows along a horizontal spine, with the fabric entering
on the west edge and leaving on the east edge. These notes give what the chip must provide to the cluster and
what the cluster hands over. Ports, beats and registers are specified in *Frogmouth-OPU interface*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - clock
     - port
     - period
     - notes
   * - core clock
     - ``clk``
     - 1.111 ns
     - 900 MHz at SS (0.63 V, 100 C), hold also met at FF. Uncertainty 30 ps for setup and 10 ps for hold,
       with 5% OCV on cells and nets and 10% on the memories.
   * - scan shift clock
     - ``clk``
     - 10 ns
     - From the chip's test controller, which selects it outside the cluster. It never runs together with the
       core clock, and the cluster has no clock mux. Scan capture runs at 1.111 ns.
   * - test clock
     - ``tck``
     - 20 ns
     - Asynchronous to ``clk``. It clocks only the TAP and the synchronizer stages that receive from the core
       domain, and the two clocks must be declared asynchronous at the chip level.

The top's clock tree is a trunk along the spine that reaches each partition's clock pin earlier than the
top's own registers by that partition's insertion delay, as its timing model gives it. Skew is held within
80 ps in each partition, of which 50 ps is budgeted, and within 100 ps across the cluster, checked flat at SS and
FF. The clock port of each partition is at the middle of its edge facing the spine.

Resets
======

``rst_n`` resets the core domain. It is synchronous to ``clk``, active low, and must be held low for at least
2 rising edges of ``clk`` with ``clk`` running. The top registers it once and passes the registered copy to the
partitions. The chip must deliver ``rst_n`` synchronous to ``clk`` and timed like a fabric input, because the
cluster registers it without a synchronizer.
The first transfer after reset can happen on the second rising edge after the first edge that samples ``rst_n``
high. Reset does not clear the memories, and a stream after reset must begin with a tile that is not a pass-2
tile.

``trst_n`` resets the TAP alone. It is asynchronous and active low, and the chip holds it low in every mode
except ``bist``. Release it while ``tms`` is high and at least half a ``tck`` period before the next rising
edge of ``tck``. The two resets are independent, and either can be asserted during traffic with the outcome
stated in *Frogmouth-OPU interface*, section Requests that meet.

A memory test destroys the contents of every state memory and of the history memory. Mission traffic must be
stopped before it and a core reset must follow it.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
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

``bist_mode`` is a port of the partition but not of the top. In the top it is a register of the memory test
controller, set through the TAP (see *Frogmouth-OPU interface*, section Memory test). The timing of mode
``func`` assumes ``bist_mode`` at 0, which holds because ``trst_n`` is low and the controller never leaves its
reset value. ``test_mode`` and ``scan_en`` must be static in ``func`` and ``bist``.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - ports
     - budget
     - conditions
   * - ``fab_in_*``, ``fab_out_ready`` (inputs)
     - input delay 555 ps
     - against the mean clock arrival, driven by ``BUFx4_ASAP7_75t_R``, in modes ``func``, ``capture`` and
       ``bist``
   * - ``fab_out_*``, ``fab_in_ready`` (outputs)
     - output delay 500 ps
     - against the mean clock arrival, with a 4 fF load, in the same modes
   * - partition ``in_*``, ``out_*``
     - 60% of the period outside (667 ps), in and out
     - against the mean clock arrival, which leaves 444 ps inside the partition and about 650 ps for the top's
       longest fabric wires
   * - partition ``rst_n``, ``bist_*``, ``test_mode``, ``scan_en``, ``scan_*``
     - 60% of the period outside (667 ps)
     - the same as the stream ports

The fabric ports are registered at the die edge of the top, in a strip along the west edge for ``fab_in`` and
along the east edge for ``fab_out``. The partition's ports are registered inside the partition, and no stream
register is placed between the top's edge registers and a partition. The partition budgets are internal to the
cluster and are listed for the cluster's own sign-off.

Power
=====

The cluster has one supply, VDD and VSS. The bumps sit on a 50 um grid alternating VDD and VSS, so the bumps of
one rail are about 71 um apart. The top's M7 to M9 grid is fixed. M8 and M9 carry current from the bumps, and
the M7 straps cross the partitions and drop vias onto each partition's M6 straps, which the partition exposes as
pins. The partition has M1 and M2 rails, M5 straps over the logic and the memories, and M6 straps outside the
free bands that keep a third of its M6 tracks for the top's fabric wires.

.. list-table:: IR-drop budget, bump to cell
   :header-rows: 1

   * - share
     - at 1.25 times the virus power
     - at the virus power
   * - partition
     - 1%
     - 0.8%
   * - top, bump to partition pins
     - 2%
     - 1.6%
   * - total
     - 3%
     - 2.4%

The virus load is pass 2 at full rate with every memory accessed each cycle and random data, taken from the
testbench's virus run. Memory power in the analysis is 3 mW for each ``fakeram_256x64`` and 3 mW for the
``fakeram7_64x256``, both estimates, so every IR figure is an estimate as far as the memories go. The split
between the levels may move with measured figures within the 3% total and the 2% partition limit. Hot spots at
the banks and the lane multipliers are cleared with added straps and vias and by spreading clock buffers, and
IR maps at the virus load before and after that work are handed over.

Hand-off views
==============

The Makefile builds each level through its flow stages into ``build/``. The table lists the views the chip
team receives and how far each has been built. Views marked planned have no Makefile target yet.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - view
     - level
     - state
   * - GDS
     - partition, top
     - planned
   * - LEF abstract
     - partition
     - planned (the abstract stage is listed in the Makefile, but its script is not written yet)
   * - Liberty timing model, SS and FF
     - partition
     - planned, from the same abstract stage, one file per corner
   * - netlist
     - partition, top
     - The synthesized netlist is built by the synthesis stage (``make opu_part-synth``), and scan
       flip-flops are swapped in at the floorplan stage. The final routed netlist is planned.
   * - SPEF, SS and FF
     - partition, top
     - planned (the flow ends at detailed placement so far)
   * - SDC
     - partition
     - in the repository, with the modes ``func``, ``shift``, ``capture`` and ``bist`` selected at load time
   * - SDC
     - top
     - planned
   * - IR maps before and after the hot-spot work
     - partition, top
     - planned

Scan chains
===========

Each level has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. In the partition the chains are
stitched by location. At the top, chain i runs from ``scan_in[i]`` through the top's own segment and then
through chain i of partitions 0 to 7 in floorplan order, to ``scan_out[i]``. A lockup latch sits at each
partition boundary, between the top's segment and partition 0 and between consecutive partitions, so that
clock skew between the segments cannot break the shift.

The scan flip-flops are ``SDFH`` cells, whose output is inverted. Every flip-flop therefore inverts the bit it
passes on, and a bit leaves a chain inverted when the chain has an odd number of flip-flops. The test
controller's patterns must allow for this. The chain lengths follow from the scan netlist of each level.

``scan_en`` also drives the test enable of every clock gate, so all gated registers shift. The ``tck``
flip-flops of the TAP and its synchronizer stages are in no chain, and no chain or segment ends on the first
stage of a synchronizer. A scan shift simulation through every chain is run at both levels.
