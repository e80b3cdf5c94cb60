==========================================================================
c2e2, b3 and b4: Small ECO of the Final Drop, Clock-Path Swaps of the Base
==========================================================================

Runs of 2026-12-26. c2's routed database (runs/r2_rebuild.rst) took a
second ECO with the ECO script of commit c3cc53d, in the clone at commit
660221c that built it (the ECO scripts are the same at both commits apart
from that change). The base's global route was run again from b2's tree
with the hook of commit 9427b4f (b3) and then from the tree stage with the
flow of commit a4e1dc1 (b4). Thread counts are pinned per run.

Sign-off Groups on c2 Before Its ECO
====================================

``signoff run signoff/braniewo_cmd_cond.toml -D revision=cond -D work=build/c2
-D variant=base -j 4 --only clocks,electrical,slack`` read c2's routed
database before any ECO (run so_c2_pre, 24 min)::

    FAIL  electrical   11 of 13 items passed, 816 s
            fail slew/func/FF: 22 pins over; worst _260107_/C 0.3327 ns (at most 0.32), _260151_/C 0.3325 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed, 818 s
            fail setup/func/SS: -0.015846 ns (at least 0), ...; 2 of 53129 endpoints miss, by 0.02404 ns in all
            fail hold/func/FF: -0.010076 ns (at least 0), ...; 10 of 53124 endpoints miss, by 0.03717 ns in all
    PASS  clocks       16 of 16 items passed, 1452 s

Clock-pin slew and port skew pass at every corner without any clock sink
moved. A scratch session on the same database read the clock pins' slews at
the slow corner: the clock gates of ``u_regs.gen_gather`` and
``u_core.u_fifo0`` stood at up to 86.5 ps there, so 86.5 ps at the slow
corner is within sign-off's 60 ps at the typical corner. The Liberty tables
of the tree's ``BUFx12_ASAP7_75t_L`` give the slow corner 1.46 times the
typical output slew (46 to 92 fF).

c2e2: Second ECO of c2
======================

c2's first ECO (runs/r2_rebuild.rst) moved 14 clock sinks that sat behind
macros, with clock pins at 17 to 82 ps at the slow corner. The moves took
hold from +0.5 to -16.4 ps, and the repair, with its 10 ps hold margin,
added 379 hold buffers (a comparison of the two databases counted 379 new
``HB4xp67`` cells, 394 cells changed in all). Commit c3cc53d moves a sink
only when its slow-corner clock slew is over 87 ps, and repairs hold on the
routing path to twice the swaps' aim (4 ps). The swaps were as before
(12 slow drivers, 3 setup and 28 hold swaps; setup +7.3 ps, hold +0.5 ps,
port registers 37.9 ps); 23 pins stayed over the 316 ps bound, so the
routing path ran::

    eco: u_core.u_dec0.u_capture_gate.u_icg behind a macro, clock slew 81.6 ps, left on clknet_leaf_39_core_clk
    eco: 0 clock sinks moved
    eco: 2 output drivers sized up
    worst slack max 7.3
    worst slack min 4.0
    eco: 49 cells changed, wires of 98 nets destroyed

repair_design added 13 buffers (26 nets) and the hold repair 34. The ECO
thus changed 49 cells and unrouted 98 nets, against 394 and 807 in the first
ECO.

Its detailed route (``make eco``'s loop, 8 threads, jemalloc) stopped on
DRT-1231 in the first pass of the first two attempts, on the same pins and
at the same points as the first ECO's attempts, although that ECO had
changed eight times as many cells::

    attempt 1: [ERROR DRT-1231] Pin u_core.u_dec0.state\[2\]\[11\]$_DFFE_PP_/SE does not have access point    (40%, 12 min)
    attempt 2: [ERROR DRT-1231] Pin u_core.g_engine\[1\].u_window.near_column\[0\]\[633\]$_DFF_P_/SE does not have access point    (90%, 30 min)

Neither pin's net had lost its wires: none of the 98 unrouted nets has a
scan-enable pin, and no cell within 3 um of ``state[2][11]`` was added,
moved or swapped. A scratch session ran the router's pin access on the
routed database and on the ECO's: both pins have one preferred access point
in both, and none of the 125,035 scan-flop pins has none. The error
therefore does not come from pin access alone; its cause is open.

The third attempt, with both pins' nets unrouted as well, ended its first
pass with 1,738 violations after 35 min 12 s, at a peak of 44.8 GB by the
router's report, and its second with 1,228 after 33 min 59 s; it stopped
in its third pass. The fourth (1,754 and 1,231 violations after its first
two passes) stopped in its third pass as well::

    [INFO DRT-0199]   Number of violations = 1738.
    [INFO DRT-0267] cpu time = 04:23:50, elapsed time = 00:35:12, memory = 3741.20 (MB), peak = 44780.24 (MB)
    attempt 3: [ERROR DRT-1231] Pin u_core.u_array.g_bank\[1\].g_cluster\[0\].g_entry\[1\].entry_value\[30\]$_DFF_P_/SE does not have access point
    attempt 3: [ERROR DRT-1231] Pin u_regs.gen_thr\[58\].threshold\[12\]$_DFF_P_/D does not have access point
    attempt 4: [ERROR DRT-1231] Pin u_core.u_array.product_field\[1\]\[1\]$_DFF_P_/D does not have access point
    attempt 4: [ERROR DRT-1231] Pin u_regs.gen_gather\[7\].dword\[31\]$_DFF_P_/SI does not have access point
    attempt 4: [ERROR DRT-1231] Pin u_core.u_array.last_mult\[18\]$_DFF_P_/SI does not have access point

The attempts took 12 min, 33 min, 1 h 16 min and 1 h 23 min (00:51 to
04:15). The fifth was stopped after 5 min, since the loop did not converge
and each attempt took longer. A scratch session read the access points of
the first four pins on the ECO's database: each has exactly one, stored in
the database and recomputed by ``pin_access`` alike, and
``pin_access -min_access_points 3`` found no more. Every pin named so far
is a pin of an ``SDFHx1`` scan flop.

Commit 8bc1b36 therefore changes ``make eco``: the incremental route runs
once, and after a DRT-1231 stop every signal net loses its wires and the
router takes the whole design again from the repair's guides
(``ECO_ROUTE_ALL=1`` in ``flow/eco_route.tcl``). That route of c2e2's
repair (182,212 nets unrouted, 12 threads, jemalloc) started at 04:23 in
the clone, with the scripts of commit 8bc1b36 copied in. Its first two
passes went as the flow's own route of c2 did (49,224 and 7,003), with no
DRT-1231::

    [INFO DRT-0199]   Number of violations = 49863.
    [INFO DRT-0267] cpu time = 05:40:39, elapsed time = 00:30:56, memory = 4923.66 (MB), peak = 47403.49 (MB)
    [INFO DRT-0199]   Number of violations = 7184.
    [INFO DRT-0267] cpu time = 07:12:54, elapsed time = 00:38:53, memory = 4462.98 (MB), peak = 47403.49 (MB)

It was in its third pass when this record was written; its end, and
finish, GDS and sign-off of c2, have not been recorded.

b3: Clock-Path Swaps at Global Route
====================================

The hook of commit 9427b4f ran ``port_clocks::swap_paths`` at 30 ps after
its moves, on b2's tree (8 threads, 1 h 19 min 27 s, 5.3 GB). It swapped
seven leaf and branch buffers to SLVT and then read 99.6 ps worst with 108
over 30 ps; after the repair, which estimates the parasitics again, the
port registers stood at 68.8 ps with 184 over 30 ps, 19 over 40 ps and 17
over 55.6 ps (``scripts/port_clock_table.tcl``, ``PORT_STAGE=5_1_grt``), all
of the last on leaves 77 and 78 of ``clknet_7_10__leaf_core_clk_regs``,
whose buffers had not been swapped. Setup +25.79 ps, hold +9.31 ps, no
overflow.

A probe on b3's database found the cause: right after a swap of
``clkbuf_7_10__f_core_clk_regs`` the timer read
``u_frontend.u_input.entry0[31]`` at 27.2 ps from the mean, and after a
placement and then a global-route estimate at 58.6 ps (68.8 ps before the
swap)::

    probe: fresh worst 68.8 over30 184 entry0[31] 68.8
    probe: after swap worst 41.8 over30 170 entry0[31] 27.2
    probe: after estimate worst 58.9 over30 169 entry0[31] 58.6

The trial that had led to commit 9427b4f (73.7 to 41.8 ps with three swaps
on b2's global route) read its result the same way, without a new
estimate, and is void. Commit a4e1dc1 gives ``port_clocks::swap_paths`` a
refresh script, run after every swap and take-back, and the hook passes a
placement then global-route estimate and swaps at 40 ps.

Other Trials on the Base
========================

* Clock layers: ``set_routing_layers -signal M2-M7 -clock M4-M7`` ahead of a
  fresh global route of b2's tree left every guide as it was (the same
  1,966,180 um of wire; the tree's non-leaf nets kept 20.5 and 20.5 mm of
  guides on M2 and M3). The router applied no clock layer range, so the
  clock wires stay on the layers the estimate at the tree does not assume
  (C14).
* Clustering: the tree stage on b2's placement with ``CTS_CLUSTER_SIZE=20``
  and ``CTS_CLUSTER_DIAMETER=50`` (c2's tree builder chose these; b2's chose
  10 and 50) read the port registers at 82.6 ps before the tree hook's
  moves and 57.3 ps with 405 over 25 ps after them, against 98.4 ps, 63.8 ps
  and 369 for b2's tree. Not kept.

b4: Tree and Global Route of the Base with the Flow of a4e1dc1
===============================================================

``make grt REVISION=base WORK_HOME=build/b2 NUM_CORES=8`` redid the tree
(``flow/port_clocks.tcl`` had changed) and the global route. The tree came
out as b2's (13 min 23 s; port registers 63.8 ps, 369 over 25 ps), which
shows the stage repeating at a fixed thread count. The global route took
2 h 19 min 57 s at a peak of 5.9 GB; its hook took 5,322 s, most of it in
the swaps, since each trial is measured on two new estimates (about 40 s)
and a rejected trial costs two more. The swaps, now read on fresh
parasitics, took the late west-edge branch in: seven buffers to SLVT, two
of them high in the tree (``clkbuf_5_2_0`` and ``clkbuf_4_1_0``), one the
branch buffer ``clkbuf_7_10__f`` that b3 had missed::

    global_route_post: after the moves, port registers up to 72.7 ps from the mean, 228 over 30.0 ps
    port_clocks: clkbuf_7_10__f_core_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, u_frontend.u_input.entry0[43]$_DFFE_PP_/CLK from 46.3 ps, port registers 160.2 to 9.7 ps beyond the bound in all
    global_route_post: 7 clock path cells swapped, port registers up to 43.7 ps from the mean, 219 over 30.0 ps
    global_route_post: after repair, port registers up to 43.7 ps from the mean, 219 over 30.0 ps
    worst slack max 15.90
    worst slack min 9.31
    tns max 0.00

By ``scripts/port_clock_table.tcl`` (``PORT_STAGE=5_1_grt``) 219 port
registers stand over 30 ps from the mean, 5 over 40 ps and none over 50 ps;
the worst, ``u_skew.u_input.entry0[119]`` at 43.7 ps, is now early, on
``clknet_5_2_0``, below a swapped branch buffer. No overflow. Setup fell
from +25.79 ps (b3) to +15.90 ps, under the 20 ps margin the repair aims at
but with no negative slack. With r1's spread from global route to the
extracted route (up to 12.9 ps), b4's port registers would reach the
routed database within about 57 ps, at sign-off's 55.6 ps bar, where the
ECO's own swaps (50 ps) take over. b4 has not been routed.

