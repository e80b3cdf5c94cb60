==========================================================
Repaired RTL Laid Out Again: b6 and c6; Clock Slew Guard
==========================================================

Runs of 2026-12-26, third session. The RTL of both revisions was repaired
at commit af4b4ec (register crossing across resets, hyperprior stream start,
stall detector under output stalls, image end), so the databases signed off
before (P10s, c2e2) no longer hold the delivered RTL. Both revisions were
laid out again from synthesis in a clone at commit 53a4c1c, whose flow
inputs equal those of the later commits of the session.

Bench and Mutants
=================

Every bench run passes on both builds at seeds 1 to 3 (Verilator, outside
sign-off), and sign-off's bench, coverage and mutant groups pass on both
configurations (``--only lock,design,bench,mutants,coverage``, -j 2):

============ ============ ============== =========== ================================
Revision     Commit       Bench items    Coverage    Mutants (all, control)
============ ============ ============== =========== ================================
base         af4b4ec      16 of 16       3 of 3      27 of 30, 19 of 20
base         385a524      16 of 16       3 of 3      27 of 30, 20 of 20
cond         af4b4ec      16 of 16       3 of 3      26 of 30, 19 of 20
cond         385a524      16 of 16       3 of 3      26 of 30, 20 of 20
============ ============ ============== =========== ================================

Throughput stays 48.0 cycles per position and the loop 36 cycles on both.
On af4b4ec the control mutant 91 survived on both revisions (``req_out``
stuck at 1 in ``take_ack``), which only keeps ``reg_ack`` up while the
synchronized acknowledge is still high. The testbench's host then dropped
``reg_req`` no earlier than one edge after ``reg_ack`` rose, which hides
it. At 385a524 the host may drop ``reg_req`` in the cycle in which
``reg_ack`` rose, and every access checks that ``reg_ack`` falls at the
2nd ``reg_clk`` edge after ``reg_req`` falls, as the interface now states.
The mutant applied by hand to a copy of the RTL fails ``regaccess``,
``resets`` and ``workload``::

    BENCH FAIL reg_ack of the access to 0x002 fell 3 reg_clk edges after reg_req, expected at the 2nd

The other survivors are those of the specification's list (Verification).

Clock-Pin Slew of the Base
==========================

b4e failed sign-off's clock-pin slew at the typical corner on 112 pins
(worst 90.8 ps, runs/r4_c2_signoff.rst). Run b5 rebuilt b4's global route
from the RTL of b4 (commit 5f1bf49, 8 threads, 1 h 44 min) to read its
clock slew at the typical corner on global-route parasitics, in an
OpenROAD session with the typical Liberty and the route guides loaded::

    pins over 50 ps: 17
    over 60: 1
    62.762436 u_core.u_dec1.u_cda.u_mem/clk
    54.259438 {u_out.lat_data[2]$_DFFE_PP_/CLK}

No register clock pin is over 55 ps there, and the hook's seven swaps were
all to faster flavours. The ECO's hold walk, in contrast, swaps the nearest
cells of a launch register's clock path to the next slower flavour, and
b4e's repair made two hold swaps. The Liberty tables give BUFx12 an output
slew about 1.15 times larger in RVT than in LVT at the typical corner
(load 23 to 92 fF), so a leaf at 54 ps goes over 60 ps on such a swap, and
neither walk read clock-pin slew. Which cells b4e's swaps took was not kept
(its database and log were lost with the machine), so the cause rests on
this reasoning. From commit 53a4c1c a slower swap of a clock cell, in the
hook's port-register walk and in the ECO's hold walk, is taken back when it
leaves more clock sinks below it over 82 ps at the slow corner. That is
sign-off's 60 ps at the typical corner times the smallest slow-to-typical
slew ratio of BUFx12 in the tables (1.41, SLVT; 1.46 LVT, 1.53 RVT), less
2 ps. The ECO also reports the clock pins over that bound.

b6 and c6 to Global Route
=========================

``make grt NUM_CORES=7`` for each revision, side by side, from 21:07 to
22:21 (b6, 1 h 14 min) and 22:36 (c6, 1 h 29 min). Both end with no
overflow:

=============================== ============ ============ ============
Figure                          b6 (base)    c6 (cond)    b4 (base,
                                                          old RTL)
=============================== ============ ============ ============
Utilization after the tree      52.28%       54.88%       not read
Port registers, tree hook       17.6 ps      37.3 ps      98.4 ps
Port registers before the hook  46.0 ps      67.7 ps      122.8 ps
Port registers after the hook   28.9 ps      22.5 ps      43.7 ps
Setup after the hook (flow)     +20.45 ps    +20.38 ps    +15.90 ps
Hold after the hook (flow)      +9.13 ps     +10.01 ps    +9.31 ps
Global-route overflow           0            0            0
Hook time                       6 min        6 min        38 min
SLVT share (``vt_share.py``)    18.45%       13.38%       not read
Port register to its pin        36.7 um      38.4 um      not read
=============================== ============ ============ ============

The base's tree no longer leaves the west-edge port registers late: the
tree hook's first round read 17.6 ps with no register over 25 ps, against
98.4 ps and 434 over 25 ps on b5. The cause of the change has not been
read; the RTL changed the netlist's names and order, and the tree builder
clusters the sinks afresh. ``make compare`` on b6 and c6's placed
databases passes (``r5_compare_floorplans.txt``): outline, 386 pins and
14 macros equal. The chain lengths after the tree are listed in the
integration notes.

b6 Route Start
==============

The first ``make route`` on b6 removed b6's tree result and started the
tree again::

    keep_dates: 47 inputs, 0 dates restored, 2 changed and dated now
    stale_stages: build/b6/results/asap7/braniewo_cmd/base/4_1_cts.odb is older than flow/port_clocks.tcl: removed

``flow/port_clocks.tcl`` had changed in the clone (commit 53a4c1c) after
b6's tree and before its global route. The tree hook calls none of what
changed (the new ``slow_sinks`` and the guard in ``swap_paths``, which only
the global-route hook and the ECO call), so the run was stopped, the removed
``4_1_cts.odb`` was restored from its copy ``4_cts.odb`` (ORFS writes the
one as a copy of the other), and the route was started again with
``STAGE_INPUTS=``. c6 is in the same state. A clean rebuild from commit
53a4c1c on runs the tree with the later file and gives the same tree.

b6: Route
=========

``make route REVISION=base NUM_CORES=12 WORK_HOME=build/b6 STAGE_INPUTS=``,
22:31 to 23:28, with jemalloc. The detailed route ended with no violation
after 56 min 7 s, at a peak of 46.0 GB by the router's report and 47.1 GB
resident (``/usr/bin/time``), of the machine's 48 GB::

    [INFO DRT-0199]   Number of violations = 42504.
    [INFO DRT-0267] cpu time = 02:46:14, elapsed time = 00:15:13, memory = 6589.39 (MB), peak = 45919.93 (MB)
    [INFO DRT-0199]   Number of violations = 6122.
    [INFO DRT-0199]   Number of violations = 3745.
    [INFO DRT-0199]   Number of violations = 99.
    [INFO DRT-0199]   Number of violations = 8.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:58:33, elapsed time = 00:56:07, memory = 5942.88 (MB), peak = 46015.38 (MB)

Passes 0 to 3 took 15 min 13 s, 21 min 52 s, 11 min 4 s and 5 min 14 s,
against 24 min 16 s, 29 min 11 s, 14 min 38 s and 7 min 27 s on b4. Wire
length 1,648,516 um, 1,743,443 vias. No DRT-1231 was raised. Nothing else
ran beside the router in passes 0 and 1, whose batches took the machine's
used memory to 46.5 GB in the 30 s samples. ``signoff run --early`` on b6's
global placement (PARTIAL, 4 groups pass) and the floorplan check (PASS)
ran during pass 2.

b6e: Finish and ECO
===================

``make finish`` and ``make eco`` at 8 threads, 23:28 to 23:49. The final
report of the route reads setup +21.58 ps and hold -5.84 ps at the fast
corner, on ``u_core.g_engine[0].u_window.far_column[0][1124]``. The ECO's
repair (b6e) closed hold by 24 data-path swaps to RVT, made no clock-cell
swap and routed nothing::

    eco: 11 slew drivers swapped to SLVT
    eco: port registers up to 24.3 ps from the mean clock arrival, 0 over 50.0 ps
    eco: 24 hold swaps, 0 taken back for slew; 0 setup swaps
    eco: 14 clock pins over 82.0 ps at the slow corner
    eco: after swaps 0 slew pins over 316 ps (output ports over it: {lat_data[49]} {lat_data[18]} {lat_data[36]} {lat_data[24]} {lat_data[43]}), port registers up to 24.3 ps with 0 over 52.6 ps, setup met, hold met
    eco: every net keeps its wires, detailed route skipped

Its final report reads setup +21.58 ps and hold +0.96 ps in the flow's
constraints. The 14 clock pins over 82 ps at the slow corner were not
listed by name. The layout picture is ``b6e_final.png``.

b6e: Sign-off
=============

``signoff run signoff/braniewo_cmd.toml -D revision=base -D work=<clone>/build/b6
-j 12 --record`` from this repository (commit b28f968, whose RTL, bench and
sign-off files are those of the later commits), 23:53 to 00:32, gave
SIGNOFF PASS braniewo_cmd-base with 28 groups (``b6e_signoff.txt``). The
clock-pin slew at the typical corner reads 36.8 ps, against 90.8 ps on b4e::

    clocks slew/func/TT pass 36.773 ps (at most 60), u_core.u_dec0.d_frequency[7]$_DFF_P_/CLK; 0 of 22433 pins over
    clocks port_skew/func/SS/core_clk pass 0.024279 ns (at most 0.05555)
    slack setup/func/SS pass 0.021581 ns (at least 0)
    slack hold/func/FF pass 0.002256 ns (at least 0)

========================== ============ ============
Figure                     b6e          b4e (old
                                        RTL)
========================== ============ ============
Setup, SS                  +21.58 ps    +9.41 ps
Hold, FF                   +2.26 ps     +2.42 ps
Port registers, SS         24.3 ps      not kept
Clock-pin slew, TT         36.8 ps      90.8 ps
Signal slew, SS            299.4 ps     not kept
Static IR drop, VDD        0.56%        not run
Power (TT, workload)       71.19 mW     not run
========================== ============ ============

The ECO made no clock-cell swap on b6e, so the guard of 53a4c1c was not
exercised there, and the lower clock slew also follows from b6's tree,
whose port registers needed no swaps. The own checks pass on b6e
(``make own-checks``). b6e was built in a clone, not by one clean ``make
signoff``, and its tree was restored from its copy (above).

c6: Route
=========

The first ``make route REVISION=cond NUM_CORES=12 WORK_HOME=build/c6
STAGE_INPUTS=`` (2026-12-27, 01:21) was stopped by the kernel's
out-of-memory killer 15 min into the first pass, at 90% of its last batch::

    Completing 90% with 27883 violations.
    elapsed time = 00:13:14, memory = 37438.64 (MB).
    Out of memory: Killed process 29279 (openroad.bin) total-vm:60426700kB, anon-rss:48986028kB

The final drop's last batch needs about 1 GB more than the machine's 48 GB
(Design Review, C3). A 24 GB swap file was switched on by hand as a guard,
and the same command was started again at 02:04. It repeated the first
attempt's batches exactly and ended with no violation after 1 h 4 min of
detailed routing (1 h 7 min in all), at a peak of 47.6 GB by the router's
report and 48.8 GB resident, of which at most 0.4 GB went to swap::

    [INFO DRT-0199]   Number of violations = 48877.
    [INFO DRT-0267] cpu time = 03:12:15, elapsed time = 00:17:22, memory = 6017.33 (MB), peak = 47640.29 (MB)
    [INFO DRT-0199]   Number of violations = 7104.
    [INFO DRT-0199]   Number of violations = 4638.
    [INFO DRT-0199]   Number of violations = 180.
    [INFO DRT-0199]   Number of violations = 7.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:27:17, elapsed time = 01:04:06, memory = 8477.73 (MB), peak = 47645.20 (MB)

Passes 0 to 3 took 17 min 22 s, 23 min 58 s, 14 min 22 s and 6 min 16 s,
against 33 min 29 s, 40 min 59 s, 21 min 42 s and 9 min 15 s for c2e2's
full route. Wire length 1,819,095 um, 1,939,491 vias. No DRT-1231 was
raised. The views of b6e were built beside passes 2 to 7 (below).

c6e: Finish and ECO
===================

The final report of the route reads setup +4.61 ps, 16 ps less than at
global route, and one slew miss::

    _242121_/B1                           320.00  348.95  -28.95 (VIOLATED)

The ECO's swaps (``make eco``, 8 threads) took setup to +22.2 ps and hold
to +2.3 ps in the flow's timing, but left one pin over its 316 ps bound, so
the repair went on to its routing path::

    eco: 10 slew drivers swapped to SLVT
    eco: 2 hold swaps, 0 taken back for slew; 1 setup swaps
    eco: 12 clock pins over 82.0 ps at the slow corner
    eco: after swaps 1 slew pins over 316 ps (output ports over it: {lat_data[42]}), port registers up to 25.5 ps with 0 over 52.6 ps, setup met, hold met
    eco: u_core.g_engine\[1\].u_window.u_window_gate.u_icg moved from clknet_leaf_7_core_clk to clknet_leaf_8_core_clk
    eco: lat_data[42] driver output316 sized up to BUFx3_ASAP7_75t_SL
    [INFO RSZ-0038] Inserted 11 buffers in 16 nets.
    [INFO RSZ-0046] Found 233 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 247 hold buffers.
    eco: 259 cells changed, wires of 519 nets destroyed
    eco: wires of all 181770 routed signal nets destroyed

The repair's hold step, with its margin of 4 ps, found 233 endpoints under
it (worst -37.5 ps with the margin, on scan inputs of
``u_core.g_engine[0].u_window``), although the swaps had left hold met on
the extracted parasitics, and it inserted 247 hold buffers. Which of the
path's changes (the clock gate's move to the next leaf, the sink move, the
11 slew buffers) took those endpoints down has not been read. The
repair ended at +14.9 ps of setup and +4.0 ps of hold in its own timing.
The route of the whole design from the repair's guides started at 8
threads while a clean rebuild of the base was building its tree. Both were
stopped, the route 6 minutes in, because the router's memory leaves no room
for a second flow, and the route was started again alone at 12 threads
(03:32).


Views of b6e
============

``make views REVISION=base WORK_HOME=build/b6 NUM_CORES=4 STAGE_INPUTS=``
wrote the views of b6e in 10 min, and ``make views-check`` with b6e's
sign-off report compared them::

    PASS lef: 0 mismatches, 386 pins, 9 layers in use
    FAIL liberty/slow: 1514 mismatches, 1516 port arcs at slow, worst deviation 91.2 ps at output_early/lat_data[6]/rise (tolerance 3.0)
    FAIL liberty/fast: 1514 mismatches, 1516 port arcs at fast, worst deviation 50.7 ps at output_early/lat_data[18]/rise (tolerance 3.0)
    PASS setup/func/slow: worst setup slack 21.6 ps, sign-off 21.6 ps, off -0.0 ps (tolerance 2.0)
    PASS hold/func/fast: worst hold slack 2.3 ps, sign-off 2.3 ps, off 0.0 ps (tolerance 2.0)
    PASS setup/shift/slow: worst setup slack 606.9 ps, sign-off 606.9 ps, off -0.0 ps (tolerance 2.0)
    PASS hold/shift/fast: worst hold slack 2.3 ps, sign-off 2.3 ps, off 0.0 ps (tolerance 2.0)

The LEF and the netlists with their SPEF pass, and the Liberty models miss
flat timing as on the earlier databases (Integration Notes, Views).
``scripts/clock_ports.py`` on b6e's ECO database and SPEF gave the clock
figures of the integration notes (Clocks): the 475 port registers of
``core_clk`` within 9.8 ps of each other at slow and 9.5 ps at fast.

c6e: Route and Sign-Off
=======================

The route of the whole design ended with no violation after 1 h 4 min (12
threads, peak 45.9 GB by the router's report, up to 2.6 GB in swap while
another OpenROAD session ran beside it), and no DRT-1231 was raised::

    [INFO DRT-0199]   Number of violations = 48466.
    [INFO DRT-0199]   Number of violations = 6898.
    [INFO DRT-0199]   Number of violations = 4648.
    [INFO DRT-0199]   Number of violations = 140.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:11:29, elapsed time = 01:04:27, memory = 3598.68 (MB), peak = 45854.54 (MB)

Its final report read setup +19.58 ps and hold -3.38 ps on 11 endpoints.
A full sign-off run on c6e (``signoff run signoff/braniewo_cmd_cond.toml
-D revision=cond -D work=<clone>/build/c6 -j 12 --record``, 04:50 to 05:35)
gave SIGNOFF FAIL with 26 groups passed::

    FAIL  slack        34 of 36 items passed, 1336 s
    FAIL  rtl          4 of 6 items passed, 1560 s
            fail registers: 3652 of 25077 registers' next states differ from the RTL: u_core.u_array.g_bank[0].g_cluster[0].g_entry[0].entry_value[0], ...
            fail macros: 2 of 2954 macro inputs differ from the RTL: u_core.u_lb.u_lb3.u_mem/we_in, u_core.u_lb.u_lb2.u_mem/we_in
    SIGNOFF FAIL braniewo_cmd-cond (not signed off): 26 passed; failed: rtl, slack

The hold miss was -1.96 ps at the fast corner on 7 of 53,141 endpoints, all
``u_core.g_engine[0].u_window.write_data`` bits fed from ``current`` of the
same window. The rtl group failed again alone (``--only rtl``, its own
output folder), with the same counts and these notes::

    note: 321 registers of the RTL have no partner: u_core.u_dec1.gen_cond.u_cond.product[4][11], ...
    note: 149 registers of the final netlist have no partner: _298312_, _298313_, ...

The equivalence of the final netlist with the synthesized one passed
(equiv, 6 of 6), and the bench passed on both netlists (gatesim, 24 of 24).

c6e2: Second ECO Round
======================

The whole-design route had moved every wire after the repair, so the
repair's own timing no longer held. ``make eco2`` (commit 334e3ee on)
repeats the repair on the first round's routed database, with its
extraction. On c6e it made 11 hold swaps to RVT on the launching
``current`` registers and routed nothing::

    eco: hold u_core.g_engine[0].u_window.write_data[122]$_DFF_P_/D -2.0 ps, u_core.g_engine\[0\].u_window.current\[122\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    eco: 11 hold swaps, 0 taken back for slew; 0 setup swaps
    eco: 11 clock pins over 82.0 ps at the slow corner
    eco: after swaps 0 slew pins over 316 ps (output ports over it: none), port registers up to 32.5 ps with 0 over 52.6 ps, setup met, hold met
    eco: every net keeps its wires, detailed route skipped

Its final report reads setup +19.58 ps, no hold and no slew violation. The
layout picture is ``c6e2_final.png``.

c6e2: Sign-Off
==============

A full sign-off run on c6e2 (``-D variant=eco2 -j 12 --record``, 05:50 to
06:38) passed 26 groups and failed two (``c6e2_signoff.txt``)::

    FAIL  slack        34 of 36 items passed, 1248 s
            fail hold/func/FF: -0.001136 ns (at least 0), scan_in[10] to u_core.u_dec1.c_entries[391]$_DFF_P_/SI; 1 of 53141 endpoints miss, by 0.001136 ns in all
    FAIL  rtl          4 of 6 items passed, 1531 s
    SIGNOFF FAIL braniewo_cmd-cond (not signed off): 26 passed; failed: rtl, slack

The second round closed every hold miss of c6e but left one on an input
path. In its report sign-off counts the budget of ``scan_in[10]`` from
``u_core.u_dec0.c_entries[436]``, the register that it finds nearest the
mean clock arrival with the fast corner alone loaded. The ECO's repair times
the port from the reference pin of the flow's constraints, and its walk did
not list the path. The repair must time the port paths with each corner's
own reference pin, which has not been written.

Setup reads +19.58 ps, port registers within 32.5 ps of the mean (SS),
clock-pin slew 49.7 ps (TT), signal slew 302.0 ps (SS), static IR drop
0.53% on VDD and 0.54% on VSS, and 72.76 mW (TT, workload).

The rtl group was read in its own folder (``points.txt``, the scripts and
the Yosys logs). The synthesis log runs ``OPT_MEM_WIDEN``, and Yosys's
synth flow on ``rtl/cond_stage.sv`` alone prints::

    Widening base width of memory sum in module cond_stage by factor 4.
    Widening base width of memory product in module cond_stage by factor 4.

The eight-word arrays ``product`` and ``sum`` thus become two words of four,
and the netlist's ``product[1][0]`` holds the RTL's ``product[4][0]``. The
check pairs registers by name first, so it paired ``product[1]`` with the
wrong word, and once one behavioural match is refuted it makes none, which
leaves every register that only behaviour can pair without a partner (for
example the flop that synthesis merged from ``u_lb.odd_write`` and
``u_core.ro_wr``, named ``ro_wr`` in c6 and ``odd_write`` in b6). In a
Yosys harness with the flops renamed by that mapping, ``equiv_simple -seq
2`` proved 386 of 387 points of each conditioning stage, both ``we_in``
pins of u_lb2 and u_lb3, and 768 of the ``entry_value`` points before it
stopped; the requant and window cones were not decided there. A trial
``[[retimed]]`` entry for the two arrays still left 3,516 registers
unmatched, so it was not kept. Declaring the arrays packed keeps Yosys from
widening them, which is an RTL change for the next build. Both misses stand
in ``signoff/pending``; with the rows there, ``--only rtl`` reads OPEN.

``make own-checks`` passes on c6e2. ``make views`` and ``make
views-check`` on c6e2 (views from commit 8f3fbf0 on, with the early and late
Liberty models)::

    PASS lef: 0 mismatches, 386 pins, 9 layers in use
    PASS liberty/slow: 1516 port arcs at slow, worst deviation 0.6 ps at output_late/lat_data[36]/fall (tolerance 3.0)
    PASS liberty/fast: 1516 port arcs at fast, worst deviation 0.4 ps at output_late/lat_data[36]/fall (tolerance 3.0)
    PASS setup/func/slow: worst setup slack 19.6 ps, sign-off 19.6 ps, off -0.0 ps (tolerance 2.0)
    PASS hold/func/fast: worst hold slack -1.1 ps, sign-off -1.1 ps, off 0.0 ps (tolerance 2.0)

The views of b6e, rebuilt with the same models, pass every check (LEF,
Liberty within 0.6 ps at slow and 0.4 ps at fast, netlist in all four
sessions within 0.0 ps of sign-off). On b6e the second round (``make
eco2``) swapped nothing and routed nothing::

    eco: 0 slew drivers swapped to SLVT
    eco: 0 hold swaps, 0 taken back for slew; 0 setup swaps
    eco: every net keeps its wires, detailed route skipped

so b6e2 holds b6e's cells and wires. Sign-off was not run again on b6e2.
