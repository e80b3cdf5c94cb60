=====================================
Braniewo-CMD Run Records
=====================================

Runs
====

Every flow run that decided something is listed below, newest last. Slack is at
the slow corner in the flow's own constraints (5% derates, 10% on the macros,
33 ps setup uncertainty), with ideal clocks and placement parasitics up to
placement and with the built tree after it. Hold is at the fast corner.
Overflow is the global placer's estimate up to placement and the global
router's count after it.

====== ========= ============== ========== ========= ========= ========== ========== ============ =================
Run    RTL       Stage          WNS (ps)   TNS (ns)  Hold (ps) Overflow   DRC        Cells        Utilization
====== ========= ============== ========== ========= ========= ========== ========== ============ =================
P1     da71236   3_place        -244.6     -51.2     not run   not read   not routed 168,430 syn  51.5% (core
                                                                                                  374.9 x 234.4 um)
P2     da71236   3_place        -133.2     -1.75     -7.0      1.15 RUDY  not routed 179,214 syn  51.47%
P3     3ba2e3f   3_place        -59.6      -0.095    -10.3     439 (2.4%  not routed 151,623 syn  48.15%
                                                               tiles)
P3r    3ba2e3f   3_6 repair     +25.3      0         +0.05     as P3      not routed 151,623      48.15%
P4     c81729b   3_place        +16.4      0         -6.2      448 (2.8%  not routed 150,448 syn  48.07%
                                                               tiles)
P5     c81729b   5_1 grt,       +1.8       0         -118.4    0          not routed 18,298 hold  50.18% (after
                 stopped                                                              buffers     the tree)
P6t    c81729b   4_1 cts        +4.1       0         +10.0     not run    not routed 5,295 hold   49.45%
                                                                                      buffers
P6     c81729b   5_1 grt;       +0.36      0         -47.5     0          not routed about 8,000  52.00% (after
                 5_2 out of                                                          hold buffers the tree; fixed
                 memory                                                                           outline)
P7     c81729b   6_final,       -14.9      -0.022    -42.1     0          0 (DRT),   164,317      52.00% (after
                 signoff        (signoff)  (signoff) (signoff)            drc PASS                the tree)
P8     c81729b   ECO on P7:     +9.4       0         +10.0     not read   3,047      +414 hold,   not measured
                 repair done;   (repair)             (repair)             after the  +167 repair
                 route stopped                                            second     buffers
                 (DRT-1231)                                               pass
P9r    c81729b   3_3 gpl, P7    not read   not read  not run   not read   not routed 150,448 syn  not measured
                 floorplan
P9     c81729b   6_final;       +14.05     0         +2.07     0          1 (DRT,    162,074      52.05% (after
                 sign-off FAIL  (sign-off)           sign-off             M2         after the    the tree)
                 (3 classes)                                              spacing)   tree
P10    36cab5a   5_2 route;     +21.11     0         +10.01    0          0 (DRT),   153,043 syn  52.27% (after
                 not signed     (flow,               (flow,               42,364                  the tree)
                 off            grt)                 grt)                 in pass 0
P10e   36cab5a   ECO on P10:    +17.7      0         +10.0     not read   2,197      +285 hold,   not measured
                 repair done;   (repair)             (repair)             after pass +13 repair
                 route stopped                                            0; stopped buffers, 67
                 (DRT-1231)                                               (DRT-1231) port regs
                                                                                     moved
P10s   36cab5a   ECO on P10 by  +15.1      0         +0.008    as P10     0 (no      70 flavour   52.55% (sign-
                 flavour swaps; (sign-off)           (sign-    (no        route      swaps, no    off)
                 SIGNOFF PASS                        off)      route)     needed)    cell added
P10t   36cab5a   ECO trial on   +8.5       not read  -3.5      as P10     not routed 52 hold      not measured
                 P10, hold aim  (repair)             (repair)                        swaps, then
                 2 ps; not kept                                                      routing path
P10u   36cab5a   ECO trial on   +8.5       0         +0.3      as P10     not routed 58 hold      not measured
                 P10, second    (repair)             (repair)             (no route  swaps
                 walk, data                                               needed)
                 only; kept
C1     36cab5a   6_final; not   -0.37      -0.0004   -12.67    0          0 (DRT),   165,819 syn  54.95% (after
       (cond)    signed off     (flow,               (flow,               48,742                  the tree)
                                final)               final)               in pass 0
C1e    36cab5a   ECO on C1 by   +13.0      0         +2.1      as C1      0 (no      37 flavour   55.26%
       (cond)    flavour swaps; (sign-off            (sign-off (no        route      swaps, no    (floorplan
                 sign-off       slack                slack     route)     needed)    cell added   check)
                 stopped by     group)               group)
                 the kernel
r1     a5cd603   5_1 grt        +20.46     0         +10.00    0          not routed 6,628 hold   not measured
       (clean                                                                        buffers
       clone)
r1e    e19b78f   5_2 route to   -4.74      -0.005    -13.27    0          0 (DRT),   377 ECO      not measured
       (clean    ECO repair;    (flow,               (flow,               42,537     cells, 363
       clone)    ECO route      final)               final)               in pass 0  hold
                 stopped                                                             buffers
                 (DRT-1231)
b2     660221c   5_1 grt (hook  +21.64     0         +9.31     0          not routed 6,628 hold   not measured
       (base)    of 660221c)    (flow,               (flow,                          buffers at
                                grt)                 grt)                            the tree
b2     4294428   5_1 grt again  +24.93     0         +9.31     0          not routed as above     not measured
       (base)    (hook of       (flow,               (flow,
                 4294428)       grt)                 grt)
c2     660221c   5_2 route;     +22.00     0         +10.01    0          0 (DRT),   6,337 hold   not measured
       (cond)    finish and     (flow,               (flow,               49,224     buffers at
                 ECO not        grt)                 grt)                 in pass 0  the tree
                 ended
c2e2   c3cc53d   ECO on c2:     +7.3       0         +4.0      not read   1,738      49 ECO       not measured
       (cond)    repair done;   (repair)             (repair)             after pass cells (34
                 incremental                                              0 (third   hold, 13
                 route stopped                                            attempt)   repair
                 4 times                                                             buffers, 2
                 (DRT-1231)                                                          resized)
c2e2   8bc1b36   full ECO       +13.38     0         +3.09     not read   0 (DRT),   165,805 syn  54.89% (after
(2)    (ECO      route, finish, (signoff)  (signoff) (signoff)            drc PASS                the tree)
       scripts)  signoff PASS
b3     9427b4f   5_1 grt (hook  +25.79     0         +9.31     0          not routed as b2         not measured
       (base)    with clock-    (flow,               (flow,
                 path swaps,    grt)                 grt)
                 stale reads)
b4     a4e1dc1   4_1 cts, 5_1   +15.90     0         +9.31     0          not routed as b2         not measured
       (base)    grt (swaps on  (flow,               (flow,
                 fresh          grt)                 grt)
                 parasitics)
b4     91d6511   5_2 route,     -7.42      -0.0074   -2.10     0          0 (DRT),   as b2         not measured
(2)    (base)    finish         (flow,     (flow,    (flow,               42,375
                                final)     final)    final)               in pass 0
b4e    ad6e1c6   ECO on b4      +9.41      0         +2.42     not read   no route   12 swaps      not measured
       (ECO      (swaps only);  (signoff)  (signoff) (signoff)
       scripts)  clock slew
                 FAIL (112
                 pins at TT)
b5     5f1bf49   5_1 grt (b4's  +15.90     0         +9.31     0          not routed as b2         not measured
       (base)    RTL, clock     (flow,               (flow,
                 slew read at   grt)                 grt)
                 TT)
b6     af4b4ec   5_1 grt        +20.45     0         +9.13     0          not routed 166,663 at   52.28% (after
       (base)                   (flow,               (flow,                          grt          the tree)
                                grt)                 grt)
c6     af4b4ec   5_1 grt        +20.38     0         +10.01    0          not routed 181,078 at   54.88% (after
       (cond)                   (flow,               (flow,                          grt          the tree)
                                grt)                 grt)
b6     af4b4ec   5_2 route,     +21.58     0         -5.84     0          0 (DRT),   as above     52.28%
(2)    (base)    finish         (flow,               (flow,               42,504
                                final)               final)               in pass 0
b6e    53a4c1c   ECO on b6      +21.58     0         +2.26     not read   0 (DRT),   24 hold      52.28%
       (ECO      (swaps only),  (signoff)  (signoff) (signoff)            drc PASS   swaps, 11
       scripts)  signoff PASS                                                        slew swaps
c6     af4b4ec   5_2 route      not run    not run   not run   0          stopped    as above     54.88%
(2)    (cond)    (out of                                                  (kernel,
                 memory)                                                  49.0 GB)
c6     af4b4ec   5_2 route,     +4.61      0         +1.3      0          0 (DRT),   as above     54.88%
(3)    (cond)    finish (with   (flow,               (flow,               48,877
                 swap)          final)               ECO's                in pass 0
                                                     first
                                                     read)
c6e    53a4c1c   ECO on c6      +19.58     0         -1.96     not read   0 (DRT),   247 hold     54.88% before
       (ECO      (13 swaps, 1   (signoff)  (signoff) (signoff)            drc PASS   buffers, 11  the ECO
       scripts)  slew pin                                                            slew
                 left), full                                                         buffers, 13
                 route, signoff                                                      swaps
                 FAIL (rtl,
                 hold)
c6e2   334e3ee   second ECO     +19.58     0         -1.14     not read   0 (DRT),   11 hold      54.88% before
       (ECO      round (swaps   (signoff)  (signoff) (signoff)            drc PASS   swaps        the ECO
       scripts)  only), signoff
                 FAIL (rtl,
                 hold, pending)
b6e2   0fbb595   both ECO       +21.58     0         +2.26     not read   0 (DRT),   as b6e       52.28%
       (ECO      rounds again   (signoff)  (signoff) (signoff)            drc PASS
       scripts)  on b6, fast
                 corner's
                 reference
                 pin; equals
                 b6e; signoff
                 PASS
c7     2432c50   5_1 grt (tree  +20.43     0         +10.01    0          not routed 191,935 at   55.00% (after
       (cond)    stage and      (flow,               (flow,                          grt, taps    the tree)
                 grt hook each  grt)                 grt)                            included
                 stopped once,
                 signal 11)
c7     2432c50   5_2 route,     +3.13      0         -12.05    0          0 (DRT),   as above     55.00%
(2)    (cond)    finish         (flow,               (flow,               48,523
                                final)               final)               in pass 0
c7e    0fbb595   ECO on c7 (90  +21.23     0         +1.29     not read   0 (DRT)    83 hold      55.00% before
       (ECO      swaps, hold    (flow,               (flow,                          buffers, 26  the ECO
       scripts)  left), full    final)               final)                          slew
                 route                                                               buffers, 90
                                                                                     swaps
c7e2   0fbb595   second ECO     +21.63     0         +2.51     not read   0 (DRT),   2 hold swaps 55.00% before
       (ECO      round,         (signoff)  (signoff) (signoff)            drc PASS              the ECO
       scripts)  signoff
                 PASS
b7     cbc8d6e   5_1 grt (7     +23.72     0         +8.70     0          not routed 173,309 at   51.96% (after
       (base)    threads)       (flow,               (flow,                          grt          the tree)
                                grt)                 grt)
c8     cbc8d6e   5_1 grt (7     +20.37     0         +1.80     0          not routed 191,699 at   54.90% (after
       (cond)    threads)       (flow,               (flow,                          grt          the tree)
                                grt)                 grt)
b7     cbc8d6e   5_2 route (12  +19.75     0         -5.05     0          0 (DRT),   174,090      51.96%
(2)    (base)    threads),      (flow,               (flow,               43,374
                 finish         final)               final)               in pass 0
c8     cbc8d6e   5_2 route (12  -11.24     -0.016    -12.10    0          0 (DRT),   192,240      54.90%
(2)    (cond)    threads),      (flow,               (flow,               49,453
                 finish         final)               final)               in pass 0
b7e    cbc8d6e   ECO on b7 (13  +19.75     0         +2.08     not read   0 (DRT),   13 slew      51.96%
       (ECO      slew and 9     (signoff)  (signoff) (signoff)            drc PASS   swaps, 9
       scripts)  hold swaps),                                                        hold swaps
                 no route
b7e2   cbc8d6e   second ECO     as b7e     0         as b7e    not read   as b7e     no change    51.96%
       (ECO      round (no
       scripts)  change),
                 signoff PASS
c8e    cbc8d6e   ECO on c8 (12  +8.69      0         -0.96     not read   0 (DRT)    12 hold      54.90%
       (ECO      hold and 4     (flow,               (flow,                          swaps, 4
       scripts)  setup swaps),  final)               final)                          setup swaps
                 no route
c8e2   cbc8d6e   second ECO     +8.69      0         +1.99     not read   0 (DRT),   1 hold swap  54.90%
       (ECO      round, signoff (signoff)  (signoff) (signoff)            drc PASS
       scripts)  FAIL (clock
                 slew at TT)
b8     cbc8d6e   5_1 grt (7     +25.22     0         -3.92     0          not routed not read     not read
       (base)    threads,       (flow,               (flow,
                 typical        grt)                 grt)
                 corner in
                 the hook)
c9     cbc8d6e   5_1 grt (7     +20.37     0         +2.15     0          not routed not read     not read
       (cond)    threads,       (flow,               (flow,
                 typical        grt)                 grt)
                 corner in
                 the hook)
====== ========= ============== ========== ========= ========= ========== ========== ============ =================

P1 and P2 used working copies of the RTL between the commits shown, the
closest commit is named. P1 to P6t used the first outline (core 374.922 x
234.360 um). Records: ``p1_first_placement.rst``, ``p2_abc_area_script.rst``,
``p3_area_cut.rst``, ``p4_shared_multiplier.rst``, ``p5_first_tree.rst`` (P5
and P6t), ``p6_frozen_outline.rst``, ``p7_route_memory.rst``, ``p8_eco.rst``,
``p9_rebuild.rst`` (P9 and P9r), ``p10_rebuild.rst`` (P10, its ECO P10e with the flow of ea78dc2, its ECO
P10s by flavour swaps with the flow of 6f78042, the trials P10t and P10u, C1 and its ECO C1e, the tree trials on
P10's placement and the clean rebuild r1 with its ECO r1e), ``r2_rebuild.rst`` (b2 and c2, both revisions
rebuilt from synthesis with the hook after global routing), ``r3_eco_and_swaps.rst`` (c2's second ECO c2e2, and the base's
global route with clock-path swaps, b3 and b4), ``r4_c2_signoff.rst`` (c2e2's full ECO route and sign-off, b4's
route), ``r5_repaired_rtl.rst`` (b5, and b6, c6 and their ECOs from the repaired RTL),
``r6_packed_cond_registers.rst`` (b6e2, and c7 and its ECOs from the RTL with packed conditioning registers),
``r7_stall_detector_hyperprior.rst`` (b7, c8 and their ECOs from the RTL with the stuck condition of the hyperprior queues), ``r8_clock_slew_guard.rst`` (b8 and c9, both revisions again with the clock-slew guards at the typical corner). b8 and c9 used the RTL of cbc8d6e with the flow of c68af71. P6 to P9 run on the outline fixed at RTL
freeze (core 366.498 x 227.880 um). P9r placed the P7 floorplan again only
to show the macro-gap check failing. The final drop's RTL is recorded in
``d1_final_drop_rtl.rst``.

Bench and Sign-off Runs
=======================

The ``signoff`` runs below used ``--only`` and name their groups.

========= ============================== =================================================
Commit    Groups                         Result
========= ============================== =================================================
da71236   lock, design, bench            FAIL: worst (wrong latents), damaged (STATUS)
4559b61   lock, design, bench            PASS, 15 of 15 bench items
4559b61   mutants, coverage              coverage PASS; mutants 25 of 30 (26 needed)
48ce72f   mutants                        28 of 30 and 20 of 20, PASS
3ba2e3f   size                           PASS, 143,230 logic cells (at most 150,000)
3ba2e3f   early on P3 3_place.odb        PARTIAL, 5 of 5 checks pass
c81729b   design, bench                  PASS after the shared carry-save multiplier
c81729b   mutants                        PASS, both draws
72e6f7c   coverage                       PASS, 3 of 3 items
a3b0576   .ci/run in a clean clone       exit 0 in 26 min (model, lock, design, bench,
                                         mutants, flow to global placement, early, check)
c81729b   coverage                       PASS, lines 99.8%, branches 99.2%
ba688ec   .ci/run in a clean clone       exit 0 in 31 min beside a detailed route (model,
                                         lock, design, bench, coverage, mutants, flow to
                                         global placement, early, check)
c81729b   structure, crossings, equiv,   PASS on the P5 database after the tree
          gatesim                        (22 of 22 gate-level items, 607 s), which was
                                         given as the final database
3cc48de   full run, both modes, on P7    FAIL: slack, clocks, electrical, sdc (listed in
          (make signoff, --record)       signoff/pending); 24 groups pass
343049a   sdc on P7 (-D variant=base)    FAIL only on the two pending rows that the
                                         scan ports' functional budget cleared; the
                                         rows were removed
cc409a6   early on P6 3_3_place_gp.odb   PARTIAL, lock, placement, constrained and sdc
                                         pass with the functional scan budget
0feeeca   .ci/run in a clean clone       exit 0 in 29 min (model, lock, design, bench,
                                         coverage, mutants, flow to global placement,
                                         early, check)
140d058   lock, design, bench, mutants,  PASS; mutants 27 of 30 and 20 of 20
          coverage (base)
140d058   lock, design, bench, mutants,  PASS; 16 of 16 bench items, mutants 26 of 30
          coverage (final drop)          and 20 of 20
e487d84   ``cond_equivalence.py``        PASS, the COND = 0 netlist equivalent to the
                                         frozen one (385 s)
014b587   full run, both modes, on P9    FAIL: routing (one tile killed for memory),
          before its ECO (-D variant=    slack (stale pending rows only), record; open:
          base)                          clocks, electrical; 23 groups pass
36cab5a   ``make compare`` on P10 and    PASS: outline, 386 pins and 14 macros equal
          C1 ``3_place.odb``             (``c1_compare_floorplans.txt``)
95b3fc2   clocks, electrical, slack on   FAIL: setup -2.9 ps, hold -6.0 ps, port skew
          P10 before its ECO (-D         90.8 ps on 7; electrical PASS
          variant=base)
6f78042   size, placement, power,        PARTIAL, 6 of 6 groups pass (5,879 s); the
          exceptions, constrained,       figures of ``runs/signoff.csv``
          routing on P10 (variant=base)
6f78042   clocks, electrical, slack on   All items pass; only the three stale pending
          P10s (the ECO's database)      rows fail, and they were removed
827320e   full run, both modes, on P10s  SIGNOFF PASS braniewo_cmd-base, 29 groups pass
          (the ECO's database)           (1 h 57 min at -j 12; ``p10s_signoff.txt``)
827320e   ``make own-checks`` on P10s    FAIL: ``port_registers.py``, 40.3 um against
                                         40 um; the other five pass
e19b78f   full run, both modes, on C1's  No verdict: stopped by the kernel (out of
          ECO database (-j 8)            memory) in its routing group at 8,480 s; the 28
                                         groups that ended pass (``c1_signoff_killed.txt``)
e19b78f   ``make own-checks`` on C1's    PASS, all six scripts; port registers 39.7 um
          ECO database (REVISION=cond)
baf351b   view checks of C1e: LEF,       LEF PASS (386 pins); Liberty FAIL at both corners
          Liberty (netlist not run)      (derates left out, up to 93.1 ps)
660221c   clocks, electrical, slack on   clocks PASS; FAIL: setup -15.8 ps, hold
          c2 before its ECO (so_c2_pre)  -10.1 ps, slew on 22 pins (r3_eco_and_swaps.rst)
660221c + full run, both modes, on       SIGNOFF PASS braniewo_cmd-cond, 27 groups pass
8bc1b36   c2e2's ECO database (-j 10,    (1 h 4 min; ``c2e2_signoff.txt``); lock N/A in
          --record, in a clone)          the clone
d27e644   lock, frozen on c2e2 (from     lock PASS
          this repository)
ad6e1c6   clocks, electrical, slack on   electrical, slack PASS (setup +9.4 ps, hold
          b4e (so_b4e)                   +2.4 ps); clocks FAIL: clock slew at TT, 112
                                         pins over 60 ps, worst 90.8 ps
ad6e1c6   ``make compare`` on b2 and c2  PASS: outline, 386 pins and 14 macros equal
          ``3_place.odb``                (``r2_compare_floorplans.txt``)
660221c + ``make own-checks`` on c2e2    FAIL: floorplan chain trace (stopped at hold
8bc1b36                                  buffers); the other scripts pass. With the
                                         tracer of d27e644: PASS, 25,007 flops on 16
                                         chains
af4b4ec   lock, design, bench, mutants,  PASS on both; mutants 27 of 30 and 19 of 20
          coverage (base and final drop) (base), 26 of 30 and 19 of 20 (final drop);
                                         control survivor 91 on both
385a524   lock, design, bench, mutants,  PASS on both; mutants 27 of 30 and 20 of 20
          coverage (base and final drop) (base), 26 of 30 and 20 of 20 (final drop)
53a4c1c   ``make compare`` on b6 and c6  PASS: outline, 386 pins and 14 macros equal
          ``3_place.odb``                (``r5_compare_floorplans.txt``)
53a4c1c   early on b6 3_3_place_gp.odb   PARTIAL, 4 groups pass
53a4c1c   ``make own-checks`` on b6e     PASS, all six scripts: 16 chains shifted, no
                                         control output unknown, port registers
                                         36.7 um, 52.28%, SLVT 18.45%, floorplan
b28f968   full run, both modes, on b6e's SIGNOFF PASS braniewo_cmd-base, 28 groups pass
          ECO database (-j 12, --record) (39 min; ``b6e_signoff.txt``); clock-pin slew
                                         at TT 36.8 ps
8f3fbf0   full run on c6e's ECO database SIGNOFF FAIL braniewo_cmd-cond, 26 groups pass;
          (-j 12, --record)              rtl (3,652 registers) and slack (hold -1.96 ps
                                         on 7 endpoints) fail
8f3fbf0   rtl alone on c6e               FAIL, the same counts
334e3ee   full run on c6e2 (-j 12,       SIGNOFF FAIL braniewo_cmd-cond, 26 groups pass;
          --record)                      rtl (3,652 registers) and slack (hold -1.14 ps
                                         on 1 endpoint) fail (``c6e2_signoff.txt``)
afad436   rtl alone on c6e2, with the    OPEN: the rtl row of ``signoff/pending``
          pending rows                   matches
afad436   rtl alone on c6e2, with a      still fails, 3,516 registers; the entry was
          trial [[retimed]] entry for    not kept
          cond_stage's product and sum
334e3ee   ``make own-checks`` on c6e2    PASS, all six scripts: 16 chains shifted, no
                                         control output unknown, port registers
                                         38.4 um, 54.88%, SLVT 13.36%, floorplan
8f3fbf0   ``make views-check`` on b6e    PASS: LEF, Liberty 1,516 arcs within 0.6 ps
                                         (slow) and 0.4 ps (fast), netlist in 4 sessions
334e3ee   ``make views-check`` on c6e2   PASS: LEF, Liberty within 0.6 and 0.4 ps,
                                         netlist in 4 sessions within 0.0 ps
2432c50   lock, design, bench, mutants,  PASS; mutants 27 of 30 and 20 of 20
          coverage (final drop, -j 2)
2432c50   rtl alone on c7's tree         all 6 items pass; fails only on the pending
          database (4_cts.odb as the     row, under which nothing fails any more
          final database)
0fbb595   full run, both modes, on b6e2  SIGNOFF PASS braniewo_cmd-base, 28 groups pass
          (-D variant=eco2, -j 8,        (45 min; ``b6e2_signoff.txt``)
          --record)
0fbb595   ``make views-check`` on b6e2   PASS: LEF, Liberty within 0.6 and 0.4 ps,
                                         netlist in 4 sessions within 0.0 ps
0fbb595   ``make own-checks`` on b6e2    PASS, all six scripts, figures of b6e
0fbb595   ``make compare`` on b6 and c7  PASS: outline, 386 pins and 14 macros equal
          ``3_place.odb``                (``r6_compare_placed.txt``)
0fbb595   full run, both modes, on c7e2  SIGNOFF PASS braniewo_cmd-cond, 28 groups pass
          (-D variant=eco2, -j 12,       (43 min; ``c7e2_signoff.txt``)
          --record), without
          ``signoff/pending``
0fbb595   ``make own-checks`` on c7e2    PASS, all six scripts: 16 chains shifted, no
                                         control output unknown, port registers
                                         39.0 um, 55.00%, SLVT 12.48%, floorplan
0fbb595   ``make compare`` on b6e2 and   PASS: outline, 386 pins and 14 macros equal
          c7e2 ``6_final.odb``           (``r6_compare_final.txt``)
0fbb595   ``make views-check`` on c7e2   PASS: LEF, Liberty within 0.5 and 0.4 ps,
                                         netlist in 4 sessions within 0.0 ps
cbc8d6e   bench (base) with ``rowcut``   FAIL on the RTL of 3eaf6cf: watchdog in
          and ``paircut``, on the RTL    ``rowcut`` and in ``paircut``; PASS on the RTL
          before and after the fix       of cbc8d6e, 16 of 16 items
cbc8d6e   lock, design, bench, mutants,  PASS; mutants 26 of 30 with survivor 16
          coverage (base)                (``hp_blocked`` without ``~beat_first``)
f59e3dc   bench, ``hpmissing`` alone,    PASS on the RTL; FAIL on the copy, STATUS
          on the RTL and on a copy with  0x00000801 where 0x00000001 was expected
          survivor 16 written in
f59e3dc   lock, design, bench, mutants,  PASS on both; mutants 27 of 30 and 20 of 20
          coverage (base and final drop) (base), 26 of 30 and 20 of 20 (final drop)
721af99   ``make compare`` on b7 and c8  PASS: outline, 386 pins and 14 macros equal
          ``3_place.odb``                (``r7_compare_placed.txt``)
721af99   full run, both modes, on b7e2  SIGNOFF PASS braniewo_cmd-base, 28 groups pass
          (-D variant=eco2, -j 12,       (45 min; ``b7e2_signoff.txt``)
          --record)
721af99   ``make own-checks`` on b7e2    PASS, all six scripts: 16 chains shifted, no
                                         control output unknown, port registers
                                         35.0 um, 51.96%, SLVT 19.47%, floorplan
721af99   ``make compare`` on b7e2 and   PASS: outline, 386 pins and 14 macros equal
          c8e2 ``6_final.odb``           (``r7_compare_final.txt``)
721af99   full run, both modes, on c8e2  SIGNOFF FAIL braniewo_cmd-cond, 27 groups pass;
          (-D variant=eco2, -j 8,        clocks fails: slew 84.1 ps at TT on 87 pins
          --record)                      (62 min; ``c8e2_signoff.txt``)
721af99   ``make own-checks`` on c8e2    PASS, all six scripts: port registers 39.5 um,
                                         54.90%, SLVT 12.94%, floorplan
721af99   ``make views-check`` on b7e2   PASS: LEF, Liberty within 0.5 and 0.4 ps,
                                         netlist in 4 sessions within 0.0 ps
721af99   ``make views-check`` on c8e2   PASS: LEF, Liberty within 0.6 and 0.4 ps,
                                         netlist in 4 sessions within 0.0 ps
721af99   .ci/run in a clean clone       exit 0 (model, lock, design, bench, coverage,
                                         mutants, flow to global placement, early,
                                         check)
00098ef   ``workload`` and               bench of d71447b, ``workload``: PASS with
          ``condworkload`` alone on a    ``FIGURE loop_cycles 1``; bench of 00098ef:
          copy of the RTL with           FAIL, ``LOOP_MAX 1 after the workload,
          ``rans_decoder`` line 823      expected the steady-state loop of 36`` in
          changed (``!=`` to ``==``)     both
00098ef   lock, design, bench (base and  PASS, 16 of 16 items each, loop 36; the runs
          final drop)                    take 63 s and 68 s together, over the 40 s
                                         that the command asks for
00098ef   .ci/run in a clean clone       exit 0 in 37 min; mutants 27 of 30 and 20 of
                                         20 (base), 26 of 30 and 20 of 20 (final
                                         drop), lines 100% each, branches 99.7% and
                                         99.5%
3662116   .ci/run in a clean clone       exit 0 in 57 min beside b8's detailed route and
                                         c9's global route; bench 16 of 16, coverage and
                                         mutants PASS on both revisions, early PASS
========= ============================== =================================================

Own Checks on Bad Inputs
========================

Each own check was run once on an input that must fail, as listed below. The
databases are those of run P6 and the netlists those of P5 and the
development database after stitching.

========================== ================================================ ===================================
Check                      Bad input                                        Result
========================== ================================================ ===================================
``scan_shift.py``          one SI pin moved to another flop's QN (sed on    exit 1: chain 12 reaches 0 scan
                           a copy of the netlist)                           inputs, chain 13 reaches 2, 1,742
                                                                            flops on no chain; the simulation
                                                                            fails chains 12 and 13
``reset_xcheck.py``        core reset synchronizer output cut               exit 1: ``bs_ready``, ``hp_ready``,
                                                                            ``lat_valid``, ``lat_first``
                                                                            unknown on every sample
``reset_xcheck.py``        reset term of the ``lat_valid`` flop removed     exit 1: ``lat_valid`` unknown on
                                                                            448 of 448 samples
``port_registers.py``      ``--max-um 5``                                   exit 1: 298 ports over the bound
``utilization.py``         ``--max 50`` on P6 ``4_cts.odb`` (52.00%)        exit 1
``vt_share.py``            limit 10% on P6 ``4_cts.odb`` (16.99%)           exit 1
``check_floorplan.py``     ``--chains`` on P6 ``3_4_place_resized.odb``,    exit 1: 17 items, no chain
                           before stitching                                 stitched
``check_floorplan.py``     P9r ``3_3_place_gp.odb`` (the P7 floorplan)      exit 1: 2,214 cells in 5 pinless
                                                                            macro gaps of 10 um
``check_floorplan.py``     ``--chains`` on a copy of c2e2's ECO database    exit 1: chain 10 with 0 flops,
                           whose hold buffer after ``scan_in[10]`` had its  23,340 of 25,007 scan flops on
                           sink pin disconnected                            chains
``compare_floorplans.py``  P9 against P9r ``2_floorplan.odb``               exit 1: 116 of 386 pins and 12 of
                                                                            14 macros differ
``cond_equivalence.py``    the COND = 0 netlist with one AND2 changed to    exit 1: networks not equivalent
                           an OR2                                           on 9 outputs
``clock_ports.py``         P9 route without SPEF, a cut SPEF, a wrong       exit 1 each
                           clock name
``check_view_lef.py``      ``bs_data[3]`` moved by 0.24 um; M7 OBS removed  exit 1 each
``check_view_liberty.tcl`` one hold arc of ``bs_data[5]`` lowered by 50 ps  exit 1 (the good model fails too)
``check_view_netlist.tcl`` SPEF with ``*C_UNIT 2 PF``; a report without     exit 1 each
                           the hold figure
``stale_stages.py``        a result older than its input; an input that is  removed; exit 1 each
                           missing; an entry without ``=``
``port_clock_table.tcl``   no ``PORT_TABLE`` given (a report, not a check)  error before the database is read
========================== ================================================ ===================================

``reset_xcheck.py`` reports ``scan_out`` without judging it. On a scanned
netlist in functional mode ``scan_out`` follows the last flop of each chain,
a data register without reset, and was unknown on 440 of 480 samples of the
P5 netlist.
