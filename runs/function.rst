=======================
Function sign-off runs
=======================

``signoff run signoff/opu_cluster.toml --only lock,design,bench``: bench PASS, 14 of 14 items, ten runs in 54 s.
Figures::

    bench_virus_start_ns=1193.8 bench_virus_end_ns=2330.3 bench_pass1_rate=1 bench_pass2_rate=1
    bench_norm_to_clip_cycles=44 bench_cycles=2713

The first compile gave pass rates of 0.875 (1,024 beats in 1,170 cycles): the top had seven credits against an
eight-cycle credit loop. Eight credits and eight-entry egress buffers gave one beat a cycle.

Mutants, cluster configuration (before the last bench changes)::

    fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)
    note: survivors were not tried for differences that no output uses: the design is too large

Control draw: 14 of 20, at the bar. Of the ten survivors, two are clock-gate enables, one is a NaN test that a
canonical NaN makes equivalent, one is the memory test compare (no memory fault can be made from the ports),
and the rest are carries and decode bits that need data the runs did not yet have.

Mutants, partition configuration::

    fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

The decode-overflow survivor (``exponent >= 10'd255`` in partition 0's norm lane) was answered by landing the
overflow in partition 0 as well; the rerun is recorded in the pending list.

Coverage was measured once with a temporary configuration: 99.1% of lines and 98.3% of branches. It is not yet
part of the configurations.
