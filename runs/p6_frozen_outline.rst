==========================================
P6: Frozen RTL on the Fixed Outline
==========================================

P6 ran the frozen RTL (commit c81729b) on the outline fixed at freeze (core
366.498 x 227.880 um) with the flow of commit 79deec3, from the floorplan.
Port registers were moved to their pins after global placement (554
registers), the chains were stitched on the built tree, and each macro was
clocked from the tree net nearest to 60 ps ahead of the mean register
arrival.

Clock tree
==========

The register clock arrival was 512 ps at the slow corner on average, and the
macros were clocked between 432 and 459 ps at their drivers. The tree
report reads::

    Clock core_clk
     543.30 source latency u_core.u_lb.push_valid[1]$_SDFF_PN0_/CLK ^
    -263.83 target latency u_core.g_engine[1].u_window.u_window_gate.u_icg/CLK ^
     304.21 setup skew

Before repair 3,133 endpoints missed hold at the 10 ps margin. Repair met
setup (+0.36 ps) and hold (+10.0 ps) with 5,134 hold buffers, 370 of them at
the 2,940 macro inputs.

Global route
============

Global routing found no overflow (39.5% on M2, 26.8% over M2 to M7,
1,897,329 um). With the routed parasitics, 1,365 endpoints missed hold, and
repair took 44 minutes, added about 2,860 hold buffers and left 161 ps of
hold TNS at -47.5 ps::

    final |  0 |  211 |  0 | +0.5% | -47.498 | -161.089 | u_core.g_engine[1].u_window.write_data[22]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst endpoint is the first flop of chain 3. A separate global route of
the database after the tree, timed at the fast corner, shows why. Its clock
leaf (``clkbuf_leaf_5_u_core.g_engine[1].u_window.shift_clk``) carried
17.2 fF in the placement estimate and 36.5 fF after global routing, so its
sinks see a 131 ps clock slew and 47 ps more latency than estimated. The
scan input wire from ``scan_in_buffer_3`` to the flop, unbuffered, had a
415 ps slew.

============================== ============== ==============
Figure                         After tree     Global route
============================== ============== ==============
Setup WNS, slow (ps)           +0.36          +0.36
Hold WNS, fast (ps)            +10.0          -47.5 (repair's
                                              figure)
Hold buffers                   5,134          about 8,000
Utilization                    52.00%         52.41%
Port registers, worst (um)     39.4           pass (40 um)
SLVT share                     16.99%         16.64% of 164,317
Global-route overflow          not run        0
============================== ============== ==============

.. image:: p6_placement.png

Detailed route
==============

Detailed routing ran out of memory in its first pass, on the 48 GB machine,
and the kernel stopped it 45 minutes in::

    Completing 80% with 33501 violations.
        elapsed time = 00:29:23, memory = 43685.61 (MB).
    Completing 90% with 33501 violations.
        elapsed time = 00:35:12, memory = 44216.69 (MB).
    Command terminated by signal 9
    ... Peak memory: 48989056KB.

Memory stood at 5.3 GB after pin access and grew with the routed part of the
core (18.8 GB at 10%, 34.2 GB at 20%, 43.8 GB at 70%), at 8 threads. The
run stopped ahead of any GDS, so no sign-off run was made on P6.

A second detailed route at 4 threads reached 18.1 GB at 10% of the first
pass, against 18.8 GB at 8 threads, so the memory follows the routed design
and not the thread count. It was stopped there, since it would have run out
in the same place. With 164,317 cells after global-route repair, the flat
block does not route in 48 GB. The next run needs a smaller routing problem, by fewer cells
(the design is about three times the planned 50,000) or by hardened
partitions routed one at a time.
