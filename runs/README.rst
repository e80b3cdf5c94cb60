=====================================
Braniewo-CMD Run Records
=====================================

Runs
====

Every flow run that decided something is listed below, newest last. Slack is at
the slow corner in the ``func`` mode of the flow's own constraints (ideal
clocks, placement parasitics, 5% derates, 10% on the macros, 33 ps setup
uncertainty). Hold is at the fast corner. Overflow is the global placer's
routing-overflow estimate. No run has reached routing yet, so no DRC count
exists.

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
====== ========= ============== ========== ========= ========= ========== ========== ============ =================

P1 and P2 used working copies of the RTL between the commits shown, the
closest commit is named. Records: ``p1_first_placement.rst``,
``p2_abc_area_script.rst``, ``p3_area_cut.rst``, ``p4_shared_multiplier.rst``.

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
========= ============================== =================================================
