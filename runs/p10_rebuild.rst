=============================================
P10: Base Rebuild from the Final-Drop RTL
=============================================

P10 rebuilt the base revision from synthesis with the current RTL
(``COND = 0``, equivalent to the frozen netlist, D1) and the flow of commit
36cab5a, at 12 threads. Its one new fix is the global-route layer
adjustment of ``flow/hooks/global_route_pre.tcl``: 0.50 on M2, 0.35 on M3,
0.25 on M4 and 0.15 on M5 to M7, in place of the platform's 0.25 on every
layer, because M2 carried 35,230 of P9's 52,809 first-pass violations while
M5 to M7 stayed under 26% used. C1, the final drop (``REVISION=cond``), ran
beside it from the same commit up to global route.

Flow to Global Route
====================

The stages from the floorplan to global routing took 2 h 34 min by the
sum of their logs, against 2 h 25 min for P9, while P10 shared the machine
with C1 (3 h 2 min) and the sign-off of P9. The figures are given below.

========================== ================ ================ ================
Figure                     P9               P10 (base)       C1 (cond)
========================== ================ ================ ================
Cells after synthesis      150,448          153,043          165,819
Setup after the tree       +20.15 ps        +20.47 ps        +21.14 ps
Hold buffers at the tree   5,733            5,578            7,002
Utilization after the tree 52.05%           52.27%           54.95%
Global-route overflow      0 (12 extra      0 (10 extra      0
                           iterations)      iterations)
M2 usage                   42.18%           49.38%           not read
Setup, hold at global      +20.97, +10.0 ps +21.11, +10.01   not read
route                                       ps
Hold buffers at global     1,124            810              not read
route
========================== ================ ================ ================

A trial of the adjustment on P9's tree database had shown the same shift
before P10 reached global route: M2 demand fell from 704,310 to 605,833
tracks, M4 and M5 took the difference, the wire grew 6.9% (1,984,926 to
2,120,922 um) and the vias 18%.

``make compare`` found the placed databases of P10 and C1 equal in outline,
all 386 pins and all 14 macros (``c1_compare_floorplans.txt``), and C1's
utilization of 54.95% is inside the 56% allowed.

Detailed Route
==============

The router started at 07:26 under jemalloc. Its first pass ended with 20%
fewer violations than P9's, 22% fewer on M2, in the same time and at a
slightly lower peak::

    [INFO DRT-0199]   Number of violations = 42364.
    eolKeepOut           0  14214      0    828      0   1153      0    126  ...
    [INFO DRT-0267] cpu time = 09:34:44, elapsed time = 00:55:46, memory = 3256.36 (MB), peak = 43596.26 (MB)

========================== ================ ================
Figure, first pass         P9               P10
========================== ================ ================
Violations                 52,809           42,364
Violations on M2           35,230           27,536
End-of-line keep-outs, M2  17,916           14,214
Wall time                  55 min 59 s      55 min 46 s
Peak memory (router)       45.65 GB         43.60 GB
========================== ================ ================

The pass time did not fall with the count, so the adjustment does not
shorten the first pass. The second pass ended with 5,757 violations in
47 min 50 s at a peak of 44.1 GB, against 8,113 in 55 min for P9. The third pass left 3,584 violations and the fourth 111, and the route
ended clean after 2 h 39 min 30 s (P9: 3 h 1 min with one violation left),
at a peak of 45.16 GB by the stage log::

    [INFO DRT-0199]   Number of violations = 3584.
    [INFO DRT-0199]   Number of violations = 111.
    [INFO DRT-0199]   Number of violations = 0.

The final report was running when this record was written. Its figures,
the ECO and sign-off are not part of it.

Port Registers at the Tree
==========================

Sign-off of P9 failed the port-register skew (C8). On P10's tree database,
with placement parasitics at SS, the mean clock arrival over 22,349
registers was 513.9 ps, and 137 of the 508 port registers stood 60 to 77 ps
after it (4 more stood 60 to 70 ps before it). They are the latent output registers at the east edge and the
skew-buffer input registers at the west edge. Whole branches of the
free-running tree are late there (62 to 78 ps on every leaf in the south-west
corner), so no leaf nearby is earlier, while the gated leaves of the CDF
decoders arrive 35 to 50 ps early.

Three trials were run on a copy of P10's placement (``4_1_cts`` only, 4
threads). Their results are given below.

============================== ============ ============== ==================
Trial                          Over 55.6 ps Worst (ps)     Setup, hold buffers
============================== ============ ============== ==================
P10 as built                   141          +76.8, -73.3   +20.47 ps, 5,578
``-balance_levels``            identical    identical      identical
Late free-running registers to 21           +76.5, -73.6   +29.63 ps, 5,624
a nearer tree net, once
Port registers of any tree,    5            +76.2, -73.8   +20.76 ps, 5,548
three rounds (committed)
============================== ============ ============== ==================

Counts and worst offsets are from the same measurement as sign-off's
(midway between early and late arrival at SS), on placement parasitics. The
committed hook moved 136 registers in its first round and 26 in its second,
and setup improved slightly because the latent output registers now clock
earlier. Five registers stay over 55.6 ps: four flops of
``u_core.u_dec1`` behind their stage clock gate, 62 to 74 ps early, and
``u_core.g_engine[0].u_window.current[220]``, 76 ps late. The hook judges
by the late arrival with both corners loaded, and by that measure it read
at most 42.6 ps, so its measure and sign-off's disagree on exactly these
registers. Making the hook use the midway arrival of the slow corner is
the next step. None of this has been routed or judged by sign-off.

Not Run
=======

P10 has no final report, ECO or sign-off verdict in this record. C1 was not routed, because the router's peak leaves no
room for a second route (C3).
