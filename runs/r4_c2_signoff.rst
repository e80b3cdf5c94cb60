=========================================================
c2e2 Routed and Signed Off; b4 Routed; Faster Swap Trials
=========================================================

Runs of 2026-12-26, second session. c2e2's full ECO route was started
again from c2e2's repair (the first attempt, runs/r3_eco_and_swaps.rst,
ended with the session in its third pass), then the rest of ``make eco``,
sign-off, the own checks and the views ran on its result, all in the clone
at commit 660221c with the ECO scripts and Makefile of commit 8bc1b36
(``flow/port_clocks.tcl`` there is that of 660221c; the swap walk does not
run in the ECO). The base's route ran from b4's global route in a clone at
commit 91d6511, whose hooks are those of b4 (a4e1dc1).

c2e2: Full ECO Route
====================

The route was started directly with ``ECO_ROUTE_ALL=1`` (the incremental
try had stopped on DRT-1231 four times on this repair), at 12 threads with
jemalloc, 06:19 to 08:10. It repeated the first attempt's first pass
exactly (49,863 violations) and ended with none in its 28th iteration::

    [INFO DRT-0199]   Number of violations = 49863.
    [INFO DRT-0267] cpu time = 06:10:29, elapsed time = 00:33:29, memory = 5025.20 (MB), peak = 47446.18 (MB)
    [INFO DRT-0199]   Number of violations = 7184.
    [INFO DRT-0199]   Number of violations = 4931.
    [INFO DRT-0199]   Number of violations = 79.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:49:55, elapsed time = 01:49:23, memory = 5567.52 (MB), peak = 47446.18 (MB)

Passes 0 to 3 took 33 min 29 s, 40 min 59 s, 21 min 42 s and 9 min 15 s;
iterations 4 to 27 took about 4 min together, with 1 to 7 violations left
until the last. Wall time 1 h 51 min 32 s, peak resident 46.3 GiB
(``/usr/bin/time``). A sample of the router's resident memory every 30 s
showed each batch of the first two passes rise to 31.6 to 45.9 GB and
fall to 8 to 14 GB at its end (C3); passes 2 and 3 stayed under 25 GB. No DRT-1231 was raised. Wire length 1,822,854 um, 1,905,629 vias.

The rest of ``make eco`` (final report, SDC, GDS; 8 threads) took
15 min 41 s at 6.6 GiB. The final report reads setup +13.38 ps and no
negative slack (``tns max 0.00``).

c2e2: Sign-off
==============

``signoff run signoff/braniewo_cmd_cond.toml -D revision=cond -D work=build/c2
-j 10 --record`` read c2e2's ECO database (08:27 to 09:31, 1 h 4 min 15 s,
17.0 GiB for its largest process) and gave SIGNOFF PASS; the group lines
are in ``c2e2_signoff.txt`` and the 16 figures are the
``braniewo_cmd-cond`` rows of ``signoff.csv``::

    PASS  slack        36 of 36 items passed, 1513 s
    PASS  clocks       16 of 16 items passed, 2325 s
    PASS  routing      5 of 5 items passed, 3835 s
    SIGNOFF PASS braniewo_cmd-cond: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +13.38 ps at SS and hold +3.09 ps at FF (+11.8 ps at TT) in both
modes; port registers within 39.1 ps of the mean clock arrival (bar
55.6 ps); clock slew 42.7 ps; 0 router and 0 deck violations on the 183
windows drawn; static IR drop 0.56%; 71.99 mW. The clone has no lock
beside it, so the lock check read N/A there; the same command with
``--only lock,frozen`` from this repository passed the lock (1 of 1). The
record check had no earlier ``cond`` figures to compare.

This is a sign-off of the database, not of a clean ``make signoff``: c2
was built by the flow of commit 660221c up to the route, and its ECO and
full ECO route by the scripts of 8bc1b36, in three steps across two
sessions.

Own Checks
==========

``make own-checks REVISION=cond WORK_HOME=build/c2``: the shift simulation
of all 16 chains, the reset checks of the synthesized and final netlists,
port registers, utilization and SLVT share passed
(``vt_share: PASS (SLVT 14.05 % of 181387 cells, limit 28 %)``). The
floorplan check failed on five chains::

    FAIL  chain 1: 19 flops, ends at scan_out[1]
    FAIL  chain 10: 0 flops, ends at scan_out[10]
    FAIL  chains hold 19718 of 25007 scan flops

The ECO's 34 hold buffers are ``HB4xp67`` cells, and some sit on scan
paths (``scan_in[10]`` drives ``hold38832``, an ``HB4xp67``). The check's
chain tracer followed only ``BUF`` and ``INV`` cells, while its scan-enable
trace already followed ``HB`` cells; the shift simulation, which runs the
netlist itself, passed all 16 chains. Commit d27e644 lets the tracer
follow hold buffers. With it the check passes on c2e2's database (25,007 of
25,007 scan flops on the 16 chains), and fails on a copy whose hold buffer
after ``scan_in[10]`` has its sink pin disconnected (chain 10 with 0
flops, 23,340 of 25,007 on chains).

Placed Databases of b2 and c2
=============================

``make compare BASE_WORK=build/b2 COND_WORK=build/c2
COMPARE_REPORT=runs/r2_compare_floorplans.txt`` compared the two
revisions' ``3_place.odb`` of the rebuild r2: outline, 386 pins and 14
macros equal (``compare_floorplans: PASS``, report committed as
``r2_compare_floorplans.txt``).

Views of c2e2
=============

``make views``' steps ran on c2e2's ECO database in the clone (4 threads,
08:29 to 08:41). The LEF check passed (386 pins, size and obstructions).
The netlist check, run against this sign-off's report, passed three of its
four sessions and failed shift mode at the fast corner::

    PASS setup/func/slow: worst setup slack 13.4 ps, sign-off 13.4 ps, off 0.0 ps (tolerance 2.0)
    PASS hold/func/fast: worst hold slack 3.1 ps, sign-off 3.1 ps, off -0.0 ps (tolerance 2.0)
    PASS setup/shift/slow: worst setup slack 657.7 ps, sign-off 657.7 ps, off -0.0 ps (tolerance 2.0)
    FAIL hold/shift/fast: worst hold slack -0.9 ps, sign-off 3.1 ps, off -4.0 ps (tolerance 2.0)

The failing path runs from ``scan_in[11]`` through the ECO's hold buffers
to ``u_core.u_dec1.c_entries[260]``'s SI; its input budget counts from the
clock of ``u_frontend.u_input.read_slot``, which the views' SDC names,
while sign-off's shift-mode SDC at the fast corner names
``u_core.u_array.g_bank[1].g_cluster[5].g_entry[3].entry_value[9]``.
The views' SDC was written in one session with both corners loaded.
Written once a corner, the shift file still named another pin at the fast
corner (``u_skew.u_q0.head_data[26]``) and the check read the same
-0.9 ps. Sign-off named the same pin in both modes at each corner (core
clock: ``u_skew.u_input.in_ready`` at SS,
``...g_entry[3].entry_value[9]`` at FF; register clock:
``u_regs.reg_rdata[3]`` and ``reg_rdata[22]``). In shift mode the clock
gates' SE is held high, and OpenSTA passes no rising edge through such a
gate (signoff help closing, asap7), which would leave the gated registers
out of the shift session's mean; this was not traced further. Commit
c79c26e writes each mode's SDC once a corner and gives the shift file the
functional file's pins, clock by clock::

    views_sdc: core_clk budgets from u_core.u_array.g_bank[1].g_cluster[5].g_entry[3].entry_value[9]$_DFF_P_/CLK (this session: u_skew.u_q0.head_data[26]$_DFFE_PP_/CLK)

All four files then name sign-off's pins, and the netlist check passed in
all four sessions::

    PASS setup/func/slow: worst setup slack 13.4 ps, sign-off 13.4 ps, off 0.0 ps (tolerance 2.0)
    PASS hold/func/fast: worst hold slack 3.1 ps, sign-off 3.1 ps, off -0.0 ps (tolerance 2.0)
    PASS setup/shift/slow: worst setup slack 657.7 ps, sign-off 657.7 ps, off -0.0 ps (tolerance 2.0)
    PASS hold/shift/fast: worst hold slack 3.1 ps, sign-off 3.1 ps, off -0.0 ps (tolerance 2.0)

The Liberty check, with the functional file of each corner, failed as on
P10s and C1e::

    FAIL liberty/slow: 1515 mismatches, 1516 port arcs at slow, worst deviation 93.9 ps at output_early/lat_data[47]/rise (tolerance 3.0)
    FAIL liberty/fast: 1513 mismatches, 1516 port arcs at fast, worst deviation 52.2 ps at output_early/lat_data[45]/rise (tolerance 3.0)

The slow model's ``lat_first`` arc holds one table, 858 to 1,091 ps over
its load axis, while flat timing reads the early and the late arrival
with their derates apart; ``write_timing_model`` has no option for early
and late tables or for derates. The Liberty views stay a listed miss.

b4: Route
=========

``make route REVISION=base WORK_HOME=build/b2 NUM_CORES=12`` in the clone
at 91d6511 (keep_dates restored every hook's recorded date, so b4's global
route stood), 09:36 to 10:57, then ``make finish`` at 8 threads (14 min
6 s, 6.3 GiB). The detailed route ended with no violation after
1 h 17 min 8 s, at a peak of 44.5 GB by the router's report (43.3 GB
resident in the 30 s samples)::

    [INFO DRT-0199]   Number of violations = 42375.
    [INFO DRT-0267] cpu time = 04:29:32, elapsed time = 00:24:16, memory = 3684.19 (MB), peak = 44535.38 (MB)
    [INFO DRT-0199]   Number of violations = 5935.
    [INFO DRT-0199]   Number of violations = 3788.
    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:47:50, elapsed time = 01:17:08, memory = 3640.53 (MB), peak = 44535.38 (MB)

Passes 0 to 4 took 24 min 16 s, 29 min 11 s, 14 min 38 s, 7 min 27 s and
1 min 29 s. Its first pass left 15% fewer violations than c2's (42,375
against 49,224 in c2's own route) and the route took 17 min less than
c2's. Wire length 1,659,673 um, 1,743,380 vias. The final report, in the
flow's constraints, reads setup -7.42 ps (one path group's worst, TNS
-7.42 ps) and hold -2.10 ps at the fast corner::

    tns max -7.42
    worst slack max -7.42
                                     -2.10   slack (VIOLATED)

b4e: ECO of b4
==============

The ECO ran in the same clone with the Makefile and ``flow/eco_route.tcl``
of commit ad6e1c6 copied in (``flow/eco_repair.tcl`` is that of c3cc53d
at both commits). Its repair (8 threads, 3 min 3 s, 4.1 GiB) closed every
miss by flavour swaps, so no wire changed and the router did not run::

    eco: 9 slew drivers swapped to SLVT
    eco: port registers up to 45.5 ps from the mean clock arrival, 0 over 50.0 ps
    eco: setup u_core.u_array.operand[2][3]$_DFF_P_/D -7.4 ps, u_core.u_array.staged_slot\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    eco: 2 hold swaps, 0 taken back for slew; 1 setup swaps
    worst slack max 9.4
    worst slack min 2.4
    eco: after swaps 0 slew pins over 316 ps (output ports over it: {lat_data[49]} {lat_data[57]}), port registers up to 45.5 ps with 0 over 52.6 ps, setup met, hold met
    eco: every net keeps its wires, detailed route skipped

The rest of ``make eco`` (final report, SDC, GDS) took 14 min 25 s in all
at 6.3 GiB; the final report reads setup +9.41 ps and no negative slack.

``signoff run signoff/braniewo_cmd.toml -D revision=base -D work=build/b2
-j 12 --only clocks,electrical,slack --out DIR``
(run so_b4e, 11:35 to 11:59) read b4e's database: setup and hold pass in
both modes and at every corner, the signal slew limit holds, port skew
passes, and the clock-pin slew fails at the typical corner on 112 pins::

    PASS  electrical   13 of 13 items passed, 743 s
    PASS  slack        36 of 36 items passed, 745 s
    FAIL  clocks       14 of 16 items passed, 1347 s
            fail slew/func/TT: 90.763 ps (at most 60), u_skew.u_input.entry1[71]$_DFFE_PP_/CLK; 112 of 22423 pins over
    figures: period_ns=1.111 setup_slack_ns=0.009407 hold_slack_ns=0.002415

The worst pin is a port register of the skew buffer's input. The ECO's
clock-slew measure covers only sinks behind macros (87 ps at the slow
corner), and the global-route hook moves port registers onto other tree
nets and swaps clock buffers without reading clock slew; which of these
left the 112 pins slow has not been read yet. The other sign-off groups
have not run on b4e.

Swap Trials at Global Route
===========================

b4's hook spent about 70 min in ``port_clocks::swap_paths``, since every
trial swap and take-back estimated the parasitics from placement and then
from the global route. A scratch session on b4's global route (2 threads)
swapped three clock buffers in turn and read the port registers after each
of three refreshes::

    probe: clkbuf_5_3_0_core_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
    probe: after swap worst 44.121 over30 221 entry0[31] 34.701
    probe: (a) per-net worst 46.517 over30 221 entry0[31] 32.311
    probe: global-routing estimate 20195 ms
    probe: (b) global-routing only worst 43.544 over30 221 entry0[31] 35.288
    probe: full estimate 33406 ms
    probe: (c) placement then global-routing worst 43.544 over30 221 entry0[31] 35.288

(a) re-estimates only the swapped buffer's nets
(``est::estimate_parasitic_net``, then ``sta::delays_invalid``); without
the second call the timer did not change at all. It was within 0.03 ps of
(c) on the two leaf buffers and 3 ps off on ``clkbuf_5_3_0``. (b) equalled
(c) to 0.001 ps on all three. Commit 20b519f therefore refreshes from the
global route alone, 19 to 21 s against 30 to 38 s a refresh. Its effect on
a whole global route has not been run: with equal figures at every trial
the walk takes the same decisions, so b4's result is expected again in
about half the hook's time.
