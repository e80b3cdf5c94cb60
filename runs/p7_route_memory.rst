==========================================
P7: Detailed Route of P6 with jemalloc
==========================================

P7 is the detailed route of the P6 database after global routing (frozen
RTL c81729b, flow of commit 79deec3 up to global routing), which had run out
of memory in P6. Only the memory allocator of the router changed.

Cause
=====

In P6 the router's resident memory rose in steps and never fell, at 8
threads and at 4 alike (18.8 GB at 10% of the first pass, 34.2 GB at 20%,
49.0 GB when the kernel stopped it). Four short trials on the same database
separated the causes:

====================================== ============ ============ =============
Trial (8 threads unless noted)         At 10%       At 20%       Outcome
====================================== ============ ============ =============
P6, C library allocator                18.8 GB      34.2 GB      stopped at
                                                                 49.0 GB
Same, 4 threads                        18.1 GB      not reached  stopped
Same, without ``-output_maze``         17.4 GB      32.8 GB      stopped
Nets west of x = 92.7 um only          10.1 GB      9.1 GB       13.4 GB peak
                                                                 in pass 0
jemalloc (``LD_PRELOAD``)              16.7 GB      not reached  stopped at
                                                                 21 GB on
                                                                 purpose
====================================== ============ ============ =============

At 20% of the first pass, 27.7 GB of the 33.7 GB resident lay in 408
anonymous mappings of over 10 MB, and 5.9 GB in the main heap. The router
holds the results of a whole batch of workers until the batch ends, and the
C library kept the freed batches in its per-thread arenas. With jemalloc the
memory is given back after each batch: it rises for about five minutes and
falls to 7 to 9 GB.

A split route was also tried, in which the nets whose pins lie west of a cut
were routed first and the others were held back by disconnecting their pins.
The first part routed, but the second stopped with DRT-1231 (a pin without
an access point) on pins of nets that the first part had routed, so it was
dropped.

Fix
===

``make route`` and ``make eco`` run ORFS with ``LD_PRELOAD`` set to the
Debian package libjemalloc2, and stop when the library is missing.

Result
======

With jemalloc, P7 routed the P6 database at 8 threads in 7,885 s. The first
pass peaked at 45.6 GB of resident memory, so the margin to the 48 GB machine
is small. A 16 GB swap file was switched on by hand during the second pass as
a guard, and its use stayed at 0 MB throughout. The violation count fell as
follows::

    [INFO DRT-0199]   Number of violations = 57803.
    [INFO DRT-0199]   Number of violations = 9512.
    [INFO DRT-0199]   Number of violations = 7074.
    [INFO DRT-0199]   Number of violations = 299.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Fill, the final report (573 s) and the GDS followed. ``make signoff
WORK_HOME=build/p6 SIGNOFF_ARGS=--record`` then ran the whole sign-off in
both modes and the own checks on the routed database::

    SIGNOFF FAIL braniewo_cmd-base (not signed off): 24 passed; failed: slack,
    clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The table below lists the misses, which stand in ``signoff/pending``.

=============================== ============================ ==================
Item                            Figure                       Limit
=============================== ============================ ==================
setup/func/SS                   -14.9 ps, 2 endpoints        0
hold/func/FF, hold/shift/FF     -42.1 ps, 77 endpoints       0
hold/func/TT, hold/shift/TT     -1.3 ps, 2 endpoints         0
port_skew (core_clk, SS)        150 ps, 2 of 507 registers   55.6 ps
clock slew (TT)                 205.5 ps, 5 pins             60 ps
signal slew (SS)                423.7 ps, 186 pins           320 ps
input and output delay (func)   scan ports without budget    a budget each
=============================== ============================ ==================

DRC (183 of 912 windows), LVS, routing, IR drop, power, gate-level simulation,
equivalence, crossings and the rest passed. Every own check passed on the
final database and netlist: 16 chains shifted, no control output unknown
after reset, port registers within 39.4 um, 52.00% after the tree, SLVT
16.64%, and the floorplan and chain check.

The hold, port-skew and clock-slew misses sit on the clock leaf of chain 3's
first flops in engine 1, as found at global route in P6. Setup and signal
slew were not repaired after detailed routing. Both are left to the ECO stage
(``make eco``), which has still not run.

.. image:: p7_routed.png
