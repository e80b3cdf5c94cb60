==========================================
P5: First Clock Tree and Global Route
==========================================

P5 took the P4 placement (RTL of commit c81729b, trial outline) through scan
stitching, the clock tree and global routing, with the hooks of commit
1b5defa. The chains were stitched by location on the globally placed cells,
ahead of design repair: 15 ``core_clk`` chains of 1,488 or 1,489 flops and one
``reg_clk`` chain of 81. The 14 macro clock pins were taken off ``core_clk``
before the tree and each was hung on the nearest leaf net of the register
tree after it. The SDC was then read again with ``clock_tree_built`` set and
setup and hold were repaired.

First attempt
=============

The first tree run was stopped during repair. Setup repair sat at -3,334 ps on
the first flop of every chain::

    0* | ... | -3334.556 | -95072.0 | ... | u_core.u_fifo1.g_entry\[13\].entry_word\[47\]$_DFF_P_/SI

The flow mode gave the scan ports the shift budget (4 ns) at the functional
period. The flow and functional modes now give them no outside budget, since
they carry data only while shifting at 10 ns. Hold repair found 22,137
endpoints at a 20 ps margin, nearly one per scan flop, so the margin was
lowered to 10 ps.

Second attempt
==============

The tree itself was the same in both attempts. The report after it reads::

    Clock core_clk
     562.56 source latency u_frontend.abandon$_SDFFE_PN0P_/CLK ^
    -275.60 target latency u_core.u_dec0.u_capture_gate.u_icg/CLK ^
     311.30 setup skew

Register clock arrivals at the slow corner lay between 441 and 589 ps (mean
512 ps), with the register tree 8 to 9 levels deep. Every macro came out 65 to
110 ps later than the mean, between 576 and 621 ps, because the leaf nets
that took them are the late ends of the tree. At the fast corner, before
repair, 6,271 endpoints missed hold. Of these, 4,186 were scan inputs (worst
-75 ps), 1,399 were macro inputs (worst -98 ps) and 676 were functional data
pins. The scan misses were links between flops on different clock leaves,
mostly between gated and free-running branches::

    cts_post: 14115 hold buffers, 682 of them in front of 2940 macro inputs
    worst slack max 5.92
    worst slack min -69.67

Global routing found no overflow (usage 35.4% on M2, 24.3% over M2 to M7,
1,839,182 um of wire). Its repair met setup (+1.8 ps) and then added 4,183
more hold buffers without moving the worst hold endpoint from -118.4 ps
(``u_core.g_engine[1].u_window.far_column[0][574]/SI``). The run was stopped
there, ahead of detailed routing.

============================== ============== ==============
Figure                         After tree     Global route
============================== ============== ==============
Setup WNS, slow (ps)           +5.9           +1.8
Hold WNS, fast (ps)            -69.7          -118.4
Hold buffers                   14,115         18,298
Utilization                    50.18%         not measured
Global-route overflow          not run        0
============================== ============== ==============

Fixes for the next run
======================

* Chains are stitched after the tree, one clock leaf after another, so that
  nearly every link joins two flops of one leaf.
* Each macro takes the tree net whose arrival is nearest to 60 ps ahead of the
  mean register arrival, since macros need 50 ps of hold on every input and
  their read data has the longest paths.

A trial of both fixes on the same placement (P6t, clock tree stage only) gave
the figures below. It fixed the outline for the frozen RTL.

============================== ============== ==============
Figure                         P5             P6t
============================== ============== ==============
Hold endpoints before repair   11,498         3,375
Hold buffers                   14,115         5,295
Buffers at macro inputs        682            78
Setup WNS after repair (ps)    +5.9           +4.1
Hold WNS after repair (ps)     -69.7          +10.0
Utilization after repair       50.18%         49.45%
Links between clock leaves     not counted    2,257
============================== ============== ==============

Not checked in P5: detailed routing, sign-off timing, and any check on a
routed database.
