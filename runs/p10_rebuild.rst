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

ECO on the Routed Database
==========================

The final report of P10 was stopped by the end of its session after it had
written ``6_final.odb`` and ``6_final.spef``, and the ECO (commit ea78dc2,
``make`` of the ECO variant's GDS with ``WORK_HOME=build/p10``) started from
those. Its repair step read the SPEF at both corners, at 8 threads, and
took 8 minutes.

Before any change, by sign-off's measure (midway arrival, each corner, in
the flow's session with the extracted SPEF), 141 port registers stood more
than 40 ps from the mean and 7 more than 55.6 ps; the worst was
``u_core.g_engine[0].u_window.current[220]``, 90.8 ps late. All 200 flops
of ``u_core.u_dec1``'s stage clock gate arrived 57 to 76 ps early, four of
them port registers. Setup was -2.9 ps on one endpoint and hold -6.0 ps.
Three output ports were over the 316 ps bound, worst ``lat_data[37]`` at
326.2 ps from an SLVT ``BUFx2``::

    eco: 12 slew drivers swapped to SLVT
    eco: port registers up to 90.8 ps from the mean clock arrival, 141 over 40.0 ps
    eco: 3 clock sinks moved
    port_clocks: round 1, port registers of core_clk up to 86.0 ps from the mean, 67 over 40.0 ps, 67 moved
    port_clocks: round 2, port registers of core_clk up to 79.3 ps from the mean, 4 over 40.0 ps, 0 moved
    port_clocks: gate u_core.u_dec1.u_stage_gate.u_icg moved from clknet_leaf_11_core_clk to clknet_4_14_0_core_clk_regs, its port registers from 79.3 to about 7.0 ps
    eco: 67 port registers and 1 clock gates moved; port registers up to 39.2 ps from the mean, 0 over 40.0 ps
    eco: 3 output drivers sized up
    eco: 302 cells changed, wires of 632 nets destroyed

The leaf move for sinks behind a macro (C9) moved one flop and the clock
gates of both window engines, each of which clocks 2,560 flops, to a leaf
on their side of the macro. The later of the stage clock shifted the hold
of the scan inputs of its flops (worst -36.8 ps), and the hold repair added
285 buffers. After the repair the flow read setup +17.7 ps and hold
+10.0 ps, with no slew violator.

A first attempt of the repair stopped with a crash (signal 11) inside
``repair_timing -sequence vt_swap``, in the global router's callback of
``swapMaster``, because the database's global routes were not loaded. Setup
is now repaired only on the routing path.

The ECO's detailed route (``flow/eco_route.tcl``, 12 threads, jemalloc)
then rerouted the 632 nets. Its first pass took 31 min 52 s, over the whole
die as in a full route, and its resident memory rose to 41 to 46 GB once
every 8 minutes through all its passes (46.6 GB at most, by a sample every
30 s)::

    [INFO DRT-0199]   Number of violations = 2197.
    Metal Spacing      364    681      0     34      0     11      0      5      0      5      0
    [INFO DRT-0267] cpu time = 05:54:36, elapsed time = 00:31:52, memory = 7820.03 (MB), peak = 45958.16 (MB)

The second pass left 1,057, and the third stopped on a pin without an
access point, on a net that the repair had not changed::

    [ERROR DRT-1231] Pin u_regs.gen_gather\[0\].dword\[13\]$_DFF_P_/D does not have access point

The second try, with that net unrouted as well, repeated the first two
passes (2,197 and 1,056) and stopped the same way on
``u_regs.gen_thr[3].threshold[4]/SI``, after 1 h 9 min and 1 h 23 min. A
third try was stopped, since it could not end with a final report and
sign-off inside the session. M1 carries no signal route here (M2 to M7),
so the 364 spacing violations on M1 (155 in the full route's first pass)
lie between cell pins. The flow's stages pad each cell by one site before
they legalize; the ECO's legalization did not, so its 302 new and resized
cells could abut their neighbours. The ECO now pads as the flow does
(commit of this record).

The repair was run again with the padding (4 threads; the same moves,
302 cells changed, total displacement 190.3 um against 153.1 um) and its
route started again at 12 threads. The first pass ended with 2,233
violations, and 364 of them again spacing on M1, in 45 min 12 s while other
jobs shared the machine, at a peak of 46.6 GB::

    [INFO DRT-0199]   Number of violations = 2233.
    Metal Spacing      364    687      0     39      0     15      0      5      0      5      0

The padding therefore did not cause or cure the M1 violations, and the
cause of DRT-1231 is not found. The route was stopped after its first
pass, since it could not end inside the session. The padding stays,
because it matches every other legalization of the flow.

Sign-off of the Routed Database, Timing Groups
==============================================

``signoff run signoff/braniewo_cmd.toml -D work=build/p10 -D variant=base
--only clocks,electrical,slack`` (12 cores, own output folder) judged P10's
``6_final.odb`` before the ECO::

    FAIL  electrical   13 of 14 items passed, 1575 s
            fail pending/slew/*: nothing fails under the pending row braniewo_cmd:electrical:slew/*: remove the row
    FAIL  slack        33 of 36 items passed, 1580 s
            fail setup/func/SS: -0.002919 ns (at least 0), u_core.u_array.staged_slot[4]$_DFF_P_/QN to u_core.u_array.operand[2][3]$_DFF_P_/D; 1 of 47930 endpoints miss, by 0.002919 ns in all
            fail hold/func/FF: -0.006028 ns (at least 0), u_core.u_dec0.b_channel[3]$_DFF_P_/QN to u_core.u_dec0.c_channel[3]$_DFF_P_/D; 18 of 47925 endpoints miss, by 0.05624 ns in all

Every slew, capacitance and port-buffer item passed, so the pending row for
signal slew was removed; the flow's reading of ``lat_data[37]`` at
326.2 ps against a 316 ps bound was not a sign-off miss. Setup (-2.9 ps)
and hold (-6.0 ps) equal the flow's figures on the same database to
0.1 ps, and stand in signoff/pending until the ECO's database is judged.
The clocks group ended after 2,735 s::

    FAIL  clocks       13 of 17 items passed, 2735 s
            fail pending/slew/*: nothing fails under the pending row braniewo_cmd:clocks:slew/*: remove the row
            fail port_skew/func/SS/core_clk: 0.090755 ns (at most 0.05555), u_core.g_engine[0].u_window.current[220]$_DFFE_PP_/CLK at 0.583, mean 0.4923; 7 of 507 port registers over
            fail port_skew/func/TT/core_clk: 0.074732 ns (at most 0.05555), ...; 1 of 507 port registers over
            fail port_skew/func/FF/core_clk: 0.065248 ns (at most 0.05555), ...; 1 of 507 port registers over

Sign-off's port skew at SS (90.8 ps, 7 over) is the figure that
``flow/port_clocks.tcl`` read on the same database in the ECO's session
(90.8 ps, 7 over 55.6 ps), so the ECO measures what sign-off measures. The
clock-pin slew passed (C9), so its pending row was removed.

The Tree Hook with Sign-off's Measure
=====================================

The tree hook of commit ea78dc2 (``flow/port_clocks.tcl``: midway latency
at each corner, gate moves) ran on the same copy of P10's placement
(``4_1_cts`` only, 8 threads, 1,631 s, 3.7 GB). It printed::

    port_clocks: round 1, port registers of core_clk up to 71.1 ps from the mean, 136 over 25.0 ps, 136 moved
    port_clocks: round 2, port registers of core_clk up to 52.8 ps from the mean, 91 over 25.0 ps, 1 moved
    cts_post: 5531 hold buffers, 234 of them in front of 2940 macro inputs
    worst slack max 20.29

On the database it wrote, a session with the slow corner alone (the same
procedures, placement parasitics with the clock wires on M5) read 5 port
registers over 55.6 ps, worst 76.3 ps: three flops below the stage clock
gate of ``u_core.u_dec1`` (62 to 74 ps early) and
``u_core.g_engine[0].u_window.current[220]`` (76.3 ps late), as after the
earlier hook. The hook's own session, with both corners loaded, did not see
these registers over 25 ps, so it moved neither them nor the gate. The
ECO's session, with both corners and the extracted SPEF, saw them (the
same 141 and 90.8 ps as the single-corner session). Why the hook's
placement estimates differ has not been found; the ECO's repair, at 40 ps,
is the step that fixes these registers.

============================== ============ ============== ==================
Trial                          Over 55.6 ps Worst (ps)     Setup, hold buffers
============================== ============ ============== ==================
Midway measure and gate moves  5            +76.3, -73.7   +20.29 ps, 5,531
(commit ea78dc2)
============================== ============ ============== ==================

Views of the Final Database
===========================

``flow/views.tcl`` and ``flow/views_sdc.tcl`` were run on P10's
``6_final.odb`` (the routed database before the ECO), one corner a session
at 4 threads: 4 to 6 min a corner. The LEF check
(``scripts/check_view_lef.py``) passed: 0 mismatches, 386 pins, 9 layers.
The Liberty check (``scripts/check_view_liberty.tcl``, flat session then
model session at each corner) failed as on P9, on 1,514 of 1,516 port arcs
within 3 ps::

    FAIL liberty/slow: 1514 mismatches, 1516 port arcs at slow, worst deviation 94.9 ps at output_early/lat_first/rise (tolerance 3.0)
    FAIL liberty/fast: 1514 mismatches, 1516 port arcs at fast, worst deviation 52.2 ps at output_early/lat_data[14]/rise (tolerance 3.0)

The input hold arcs are 32 to 33 ps optimistic at slow (for example
``bs_data[0]``: flat -335.8 ps, model -302.7 ps), which is the size of the
5% derates that ``write_timing_model`` leaves out (listed in
doc/integration.rst). The netlist check needs a sign-off report of the
same database, which does not exist, so it was not run.

ECO by Flavour Swaps (P10s)
===========================

The routed ECO of P10e could not end (DRT-1231), and any detailed route on
this die takes over half an hour for its first pass alone. P10's misses
were small: 7 port registers over 55.6 ps, setup -2.9 ps on one endpoint
and hold -6.0 ps on 18. A flavour twin (RVT, LVT, SLVT) keeps the footprint
and pins of its cell, so a swap keeps every wire. ``flow/eco_repair.tcl``
therefore now closes all three by swaps before it reaches its routing path
(procedures ``swap_paths`` and ``excess`` in ``flow/port_clocks.tcl``,
``setup_swaps`` and ``hold_swaps`` in the ECO):

* Port registers: each register over 50 ps takes the next faster (late
  register) or slower (early register) flavour on the cells of its clock
  path, nearest first. A swap stays only if the summed distance of all port
  registers beyond 50 ps falls by 0.5 ps, measured again with fresh means,
  since a swap high in the tree moves the mean and other port registers.
  The database leaves without the router when no port register is over
  52.6 ps, 3 ps inside sign-off's bar.
* Setup: the worst path takes the next faster flavour, slowest stage first.
* Hold: each endpoint under 0 ps takes the next slower flavour on a driver
  of its path (launch register included), else on the four cells of the
  launch clock path nearest to the register, else the next faster flavour
  on the four nearest cells of the capture clock path. A swap stays if the
  endpoint gains 0.3 ps, the total negative hold slack does not grow, setup
  stays at its floor and, for a clock cell, the port registers' excess does
  not grow.

The repair ran on P10's ``6_1_fill.odb`` with the final report's SPEF at
both corners (``make build/p10/results/asap7/braniewo_cmd/eco/5_eco_repair.odb
WORK_HOME=build/p10 NUM_CORES=8``, 28 min)::

    eco: 12 slew drivers swapped to SLVT
    eco: port registers up to 90.8 ps from the mean clock arrival, 68 over 50.0 ps
    eco: 17 clock path cells swapped; port registers up to 51.1 ps, 1 over 50.0 ps
    eco: 39 hold swaps, 0 taken back for slew; 2 setup swaps
    worst slack max 8.5
    worst slack min 0.0
    eco: after swaps 0 slew pins over 316 ps (output ports over it: {lat_data[37]} {lat_data[45]} {lat_data[56]}), port registers up to 51.0 ps with 0 over 52.6 ps, setup met, hold met

70 cells changed flavour; none was added, resized or moved, and no wire
changed, so the detailed router did not run. The clock swaps:

* ``u_core.g_engine[0].u_window.current[220]`` (90.8 ps late): its leaf,
  its two branch buffers, and then the trunk of the register tree
  (``clkbuf_1_0_*``, ``clkbuf_0``, ``clkbuf_regs_0`` and the four
  ``delaybuf_55..58``) to SLVT. The register sits below a branch buffer
  that drives 65.7 fF of wire (103.5 ps on the next stage at SS), which
  the trunk swaps do not remove; they move the whole register tree about
  20 ps earlier against the macro tree, which holds the stage clock gates.
  The same move brought the late latent output registers and the early
  flops of ``u_dec1``'s stage gate toward the mean.
* ``u_dec1``'s stage tree (62 to 74 ps early): four leaves and two branch
  buffers to RVT.

The earlier trunk swaps cost hold where the register tree launches into
``u_dec0``'s gated stage (``c_channel[3]`` went from -6.0 to -11.6 ps). The
hold swaps met it with 34 launch registers to RVT and 5 launch clock
buffers to RVT. Two earlier forms of the procedures were stopped: without
the summed-excess rule the greedy walk went up the trunk for a 1 ps gain
and pushed 63 other port registers over 50 ps; without launch clock cells
the hold repair left -4.3 ps. Two tries crashed (signal 11) on timing paths
read after a later timing query; paths are now read at once.

The hold figure of 0.0 ps is at the target itself, with no margin for the
0.1 ps by which the flow's and sign-off's timing have differed. The three
output ports over 316 ps in the flow's own reading (their slew at the end
of the wire with the SDC's 10 fF load, which sign-off does not judge; its
Liberty-pin slew passed on P10) are left; the routing path would size
their drivers up.

The detailed route step (``flow/eco_route.tcl``) found every net routed
and skipped the router; the final report and the GDS followed
(``make build/p10/results/asap7/braniewo_cmd/eco/6_final.gds
WORK_HOME=build/p10 NUM_CORES=12``, 22:12 to 22:48, of which the final
report about 30 min).

Sign-off of the ECO's Database (P10s)
=====================================

``signoff run signoff/braniewo_cmd.toml -D work=build/p10 -j 8 --only
clocks,electrical,slack`` (own output folder) judged the ECO's
``6_final.odb``::

    PASS  electrical   13 of 13 items passed, 1760 s
    FAIL  slack        36 of 38 items passed, 1766 s
            fail pending/setup/func/SS: nothing fails under the pending row braniewo_cmd:slack:setup/func/SS: remove the row
            fail pending/hold/*: nothing fails under the pending row braniewo_cmd:slack:hold/*: remove the row
    FAIL  clocks       16 of 17 items passed, 2864 s
            fail pending/port_skew/*: nothing fails under the pending row braniewo_cmd:clocks:port_skew/*: remove the row
    figures: period_ns=1.111 setup_slack_ns=0.015054 hold_slack_ns=8e-06

Every timing, port-skew and electrical item passes; the three failures are
the pending rows that nothing fails under any more, and the rows are
removed:

============================ ============================ ============================
Item                         P10 (before the ECO)         P10s (after the swaps)
============================ ============================ ============================
Setup, func, SS              -2.9 ps (1 endpoint)         +15.1 ps
Hold, func and shift, FF     -6.0 ps (18 endpoints)       +0.008 ps
Hold, SS and TT              +11.9, +0.5 ps               +13.0, +5.3 ps
Port skew, core_clk, SS      90.8 ps (7 over 55.6 ps)     46.3 ps (0 over)
Port skew, core_clk, TT      74.7 ps (1 over)             48.3 ps (0 over)
Port skew, core_clk, FF      65.2 ps (1 over)             51.0 ps (0 over)
Signal slew, SS              319.8 ps (limit 320 ps)      300.9 ps
Clock-pin slew, TT           41.0 ps (limit 60 ps)        41.0 ps
============================ ============================ ============================

The worst hold at FF, 0.008 ps, is the macro write enable
``u_core.u_array.weight_write_high`` into ``u_w1``; it passes by less than
the 0.1 ps by which flow and sign-off have differed, with no margin left.
The flow's own reading of port skew (51.0 ps at FF) equals sign-off's.

The figures that the record check compares were taken from a run of the
groups size, placement, power, exceptions, constrained and routing on
P10's routed database before the swaps (``--only`` with its own output
folder, 5,879 s), since swaps keep every footprint and wire: 153,029 cells
after synthesis, 22,734 um2 of cells, 1,653,538 um of wire, 70.74 mW,
96,094 timed endpoints, routing 5 of 5 items passed. The power of the
swapped database was not measured. ``runs/signoff.csv`` holds these
figures with the P10s slack.

Views of the ECO's Database (P10s)
==================================

The commands of ``make views`` (``flow/views.tcl`` a corner a session, then
``flow/views_sdc.tcl`` a mode a session, 4 threads) were run on the ECO's
``6_final.odb`` (22:50 to 23:13, 23 min), and ``make views-check
WORK_HOME=build/p10 SIGNOFF_REPORT=build/signoff/p10s_timing/report.json
NUM_CORES=8`` checked them (23:22 to 23:45), with exit 1::

    PASS lef: 0 mismatches, 386 pins, 9 layers in use
    FAIL liberty/slow: 1514 mismatches, 1516 port arcs at slow, worst deviation 93.3 ps at output_early/lat_first/rise (tolerance 3.0)
    FAIL liberty/fast: 1514 mismatches, 1516 port arcs at fast, worst deviation 51.6 ps at output_early/lat_data[14]/rise (tolerance 3.0)
    PASS setup/func/slow: worst setup slack 15.5 ps, sign-off 15.1 ps, off 0.4 ps (tolerance 2.0)
    PASS hold/func/fast: worst hold slack 0.0 ps, sign-off 0.0 ps, off 0.0 ps (tolerance 2.0)
    PASS setup/shift/slow: worst setup slack 698.4 ps, sign-off 698.4 ps, off -0.0 ps (tolerance 2.0)
    PASS hold/shift/fast: worst hold slack 0.0 ps, sign-off 0.0 ps, off 0.0 ps (tolerance 2.0)

The netlist with each corner's SPEF repeats sign-off's slack; the Liberty
models miss as on P9 and P10 (the derates that ``write_timing_model``
leaves out). ``scripts/clock_ports.py`` on the same database (slow and
fast, 6 min each) gave the insertion delays now in doc/integration.rst:
the latent registers 40.2 ps after the mean at slow (67.6 ps on P9). The
placement picture of the ECO's database is ``p10s_final.png`` (``make
picture``).

Hold Swaps with a Margin (P10t, not kept)
=========================================

Hold at FF passed sign-off on P10s by 0.008 ps, because the swaps stop at
the target of 0 ps. A trial aimed the hold swaps at +2 ps while calling the
router only below 0 ps: ``flow/eco_repair.tcl`` with ``hold_swaps`` given
2 ps, run on links to P10's routed database in a scratch work folder
(``make .../eco/5_eco_repair.odb``, 4 threads, 01:45 to 02:21). The port
and setup swaps came out as in P10s (17 clock-path cells, 2 setup swaps),
but the hold swaps ended worse::

    eco: 52 hold swaps, 0 taken back for slew; 2 setup swaps
    worst slack min -3.5
    eco: after swaps 0 slew pins over 316 ps (...), setup met, hold open
    eco: 508 cells changed, wires of 1025 nets destroyed

With the higher aim each endpoint keeps taking swaps until it is 2 ps
clear. The two logs part at the sixth swap, a clock buffer of the launch
path taken for an endpoint already at +1.3 ps; further clock-buffer swaps
for endpoints between 0 and 2 ps followed, 52 swaps were kept against 39
in P10s, and hold stayed at -3.5 ps, so the script took its routing path.
Clock-path swaps for one endpoint move the edges of many others, which
the walk does not weigh beyond the total negative slack. The change was not kept; the hold margin of P10s stays a
listed weakness, and a margin needs another way than a higher aim for the
same walk.

A second trial (P10u, same scratch set-up, 3 threads, 03:07 to 03:36, beside
C1's detailed route) kept the first walk at 0 ps and then ran it again
aimed at +2 ps with data-path drivers only, no clock cells. The first 39
swaps came out identical to P10s; the second walk added 19 slower launch
flops and data drivers::

    eco: 58 hold swaps, 0 taken back for slew; 2 setup swaps
    worst slack max 8.5
    worst slack min 0.3
    eco: after swaps ... port registers up to 51.0 ps with 0 over 52.6 ps, setup met, hold met

The flow's hold at FF rose from 0.0 to +0.3 ps, with setup unchanged; the
remaining endpoints had no slower flavour left on their data path. This
form is kept in ``flow/eco_repair.tcl``. P10u's database was not carried
to a final report or judged by sign-off; P10s stays the signed-off
database.

Own Checks of the ECO's Database (P10s)
=======================================

``make own-checks WORK_HOME=build/p10`` (commit 827320e, 01:04 to 01:24)
ended with exit 2 on one miss:

============================ =============================================
Script                       Result on P10s
============================ =============================================
``scan_shift.py``            PASS, 16 chains, 1,595-bit pattern
``reset_xcheck.py``          PASS on the synthesized and the final netlist
``port_registers.py``        FAIL: ``u_skew.u_input.entry1[3]`` at 40.3 um
                             from ``hp_valid`` (bound 40 um)
``utilization.py``           PASS, 52.27% after the tree
``vt_share.py``              PASS, SLVT 16.34% of 166,390 cells
``check_floorplan.py``       PASS, 22,411 scan flops on 16 chains
============================ =============================================

The register stood at 38.8 um after global placement and at 40.3 um from
the legalization of ``3_place`` on, so P10 misses the bound as well; C1
read 39.7 um on its placement. ``hp_valid`` sits at the top of the
hyperprior pin group, 31.4 um long, and reaches the registers of every
``hp_data`` bit, which ``flow/port_placement.py`` put at their own pins
with the deepest rows about 6.5 um from the core edge. The script now
places the registers farthest from any port that reaches them first,
nearest the edge, and lets each take the row within six rows of its pin
that brings that port nearest (commit edc65ec). On P10's placement
snapshot (``port_placement_input.odb``) the worst distance fell from
38.8 to 34.6 um before legalization, bitstream from 22.9 to 19.5 um and
latent from 19.4 to 17.8 um. No database built with it has been routed.

Full Sign-off of the ECO's Database (P10s)
==========================================

``signoff run signoff/braniewo_cmd.toml -D revision=base -D work=build/p10
-j 12`` (own output folder), started at commit 827320e, judged the ECO's
``6_final.odb`` and ``6_final.gds`` from 01:00 to 02:57 (1 h 57 min; its
largest process held 16.2 GB)::

    SIGNOFF PASS braniewo_cmd-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed, in both modes: slack (setup +15.1 ps at SS, hold
+0.008 ps at FF, +5.3 ps at TT, +13.0 ps at SS), clocks (port skew 51.0 ps
at most), electrical, routing (0 router violations), drc, lvs, ir (0.68%
drop), gatesim (22 of 22), power (70.76 mW, now measured on the swapped
database; 70.74 mW before the swaps), and record (18 of 18 figures within
their tolerance of ``runs/signoff.csv``). The group lines and figures are
in ``p10s_signoff.txt``. The two commits that landed during the run changed
flow scripts, the Makefile and documents, none of which the command reads
for a database it is given.

This signs off the database of P10s, which the flow of commit 36cab5a
built up to the route and the ECO of commit 6f78042 finished. It is not
``make signoff`` from a clean checkout: the current flow differs from
36cab5a in the tree hook (``flow/port_clocks.tcl``, C8) and now in the
port placement (C11), and the own port-register check fails on P10s by
0.3 um (above). The hold margin at FF is 0.008 ps.

Detailed Route of C1
====================

C1's global-routed database (the flow of commit 36cab5a, as P10) was
routed by ``make route REVISION=cond WORK_HOME=build/c1 NUM_CORES=12
STAGE_INPUTS=`` from 02:58 to 06:01, under jemalloc, after the full
sign-off run of P10s. ``STAGE_INPUTS=`` keeps the tree and global route
that the flow of 36cab5a made; the current tree hook would redo them.
The ECO trial P10u (03:07 to 03:36, 3 threads) ran beside the first pass
and r1's global route (from 04:58, 12 threads) beside the third pass on,
so the pass times below carry their share of the cores::

    [INFO DRT-0199]   Number of violations = 48742.
    eolKeepOut           0      0  16983      0    991      0   1335      0    198      0     30      0      3
    [INFO DRT-0267] cpu time = 09:13:23, elapsed time = 00:49:19, memory = 4282.06 (MB), peak = 46801.34 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 3:00:30[h:]min:sec. CPU time: user 111802.36 sys 3092.73 (1060%). Peak memory: 48070824KB.

========================== ================ ================
Figure                     P10 (base)       C1 (cond)
========================== ================ ================
Violations after pass 0    42,364           48,742
End-of-line keep-outs, M2  14,214           16,983
Pass 0, pass 1             55 min 46 s,     49 min 19 s,
                           47 min 50 s      61 min 55 s
Violations after pass 1, 2 5,757, 3,584     7,033, 4,536
Passes to 0 violations     5                17 (1 left from
                                            the 8th to the
                                            16th)
Wall time                  2 h 39 min 30 s  3 h 0 min 30 s
Peak memory (router, log)  44.10, 45.16 GB  46.94, 48.07 GB
                           (pass 1, stage)  (pass 1, stage)
Wire after the route       1,657,920 um     1,818,077 um
                           (after pass 0)
Vias                       1,772,033        1,897,581
                           (after pass 0)
========================== ================ ================

The final drop routed clean in the base's outline, with 10% more wire
than the base and the router's peak 1.8 GB higher: 48,070,824 KB by the
stage log (45.8 GiB of the machine's 47 GiB). The swap file held at most
1.2 GB meanwhile.

The final report and GDS (``make finish REVISION=cond WORK_HOME=build/c1
NUM_CORES=12 STAGE_INPUTS=``, 06:01 to 06:35; 6_report 28 min 40 s at
6.8 GB) wrote ``6_final.odb``, ``6_final.spef`` and ``6_final.gds``. In
the flow's own final report (one SPEF read for both corners)::

    worst slack max -0.37
    setup violation count 1
    hold violation count 33           (worst -12.67 ps at FF, current[221] to write_data[221] of u_window in engine 1)
    max slew violation count 1        (_240295_/B, 336.42 ps against 320 ps)

These are the misses for C1's ECO on its routed database, which has not
run, nor has sign-off of C1.
The placement picture of C1's final database is ``c1_final.png``
(``make picture``): standard-cell density in blue, the 14 macros in grey.

Clean Rebuild of the Base (r1), Started
=======================================

A clean clone of the repository (commit edc65ec, then a5cd603) rebuilds
the base at 12 threads in its own folder. Synthesis to I/O placement ran
at 827320e, whose content for those stages is the same, and global
placement on ran at edc65ec. After global placement the port registers
read 34.6 um at worst (hyperprior), 19.5 (bitstream), 17.8 (latent) and
4.5 um (register port). The tree (24 min, 3.8 GB) printed::

    port_clocks: round 1, port registers of core_clk up to 98.4 ps from the mean, 434 over 25.0 ps, 208 moved
    port_clocks: round 2, port registers of core_clk up to 63.9 ps from the mean, 375 over 25.0 ps, 40 moved
    port_clocks: round 3, port registers of core_clk up to 63.8 ps from the mean, 369 over 25.0 ps, 0 moved
    port_clocks: 369 port registers below core_clk have no clock gate to move
    cts_post: 6628 hold buffers, 308 of them in front of 2940 macro inputs
    worst slack max 20.58
    worst slack min 10.00

Against the same hook on P10's placement (136 over 25 ps, 71.1 ps at
worst in its first round, 5,531 hold buffers), the spread port registers
start further from the mean and take 1,097 more hold buffers. Why the
tree places them later has not been found.

Its global route (``make grt`` in the clone at commit eb3878c, which
changed no stage before the ECO; 04:58 to 06:18 beside C1's detailed
route) ended with no overflow and setup +20.46 ps in 1 h 19 min at a peak
of 5.75 GB: 555 s of global route, 1,428 s of ``repair_design`` and
2,104 s of ``repair_timing``. Usage was M2 49.26%, M3 40.66%, M4 37.87%,
M5 20.50%, M6 26.48% and M7 3.73% (P10: 49.38, 40.53, 37.58, 20.57, 26.43
and 3.59%), 1,979,623 um of global wire. The hold repair printed +10.0 ps
at its end (1,253 hold buffers, 677 endpoints found), but the stage
report's worst hold path reads -21.62 ps at FF, from
``u_core.g_engine[1].u_window.write_data[60]`` into the macro
``u_core.u_lb.u_lb2.u_mem``, where P10's same report read +4.73 ps; the
cause has not been read. The detailed route, the ECO and sign-off of r1
have not run.

ECO of C1
=========

The ECO ran on C1's routed database with the flow of commit 3e49496 (the
hold walk of c562397, aimed at +2 ps on data-path drivers after the first
walk): ``make build/c1/results/asap7/braniewo_cmd/eco/6_final.gds
REVISION=cond WORK_HOME=build/c1 NUM_CORES=4 STAGE_INPUTS=``, beside r1's
detailed route at 12 threads.

The first try stopped with signal 11 after the port-register report, in
jemalloc's ``free`` called from OpenSTA's ``FilterExpr::lex`` (stack read
with gdb on the hung process). The repair had inherited ``LD_PRELOAD`` of
jemalloc from the ECO route target, whose prerequisite it is. The Makefile
now gives the setting to the router's targets alone (``private``, commit
e19b78f), and the repair ran again without jemalloc to its end. One crash
and one clean run do not show whether jemalloc or a heap fault that the C
library's allocator tolerates is the cause.

The repair (07:49 to 07:57, 6_final.spef read at each corner)::

    worst slack max -0.4
    worst slack min -11.6
    eco: 13 slew drivers swapped to SLVT
    eco: port registers up to 56.8 ps from the mean clock arrival, 3 over 50.0 ps
    eco: 5 clock path cells swapped; port registers up to 49.2 ps, 0 over 50.0 ps
    eco: 18 hold swaps, 0 taken back for slew; 1 setup swaps
    worst slack max 13.0
    worst slack min 2.1
    eco: after swaps 0 slew pins over 316 ps (output ports over it: {lat_data[52]} {lat_data[39]} {lat_data[50]}), port registers up to 49.2 ps with 0 over 52.6 ps, setup met, hold met
    eco: every net keeps its wires, detailed route skipped

37 cells changed flavour and none was added or moved: 13 slew drivers, the
5 clock cells of the late port registers ``write_data[121..122]`` of engine
1's window and ``u_dec1``'s ``c_entries[3]`` (leaves and branches to SLVT),
1 setup driver and 18 hold cells (launch registers to RVT, one launch leaf
buffer). The worst hold endpoint, ``write_data[115]`` of engine 1's window,
went from -8.0 ps to +2.1 ps at the end. The final report and GDS took
24 min (6_report at 6.5 GB); the flow's report, which reads one SPEF for
both corners, gives setup +13.0 ps and one hold endpoint at -0.56 ps
(``u_regs`` threshold into ``u_pq``, FF).

Own checks of C1's ECO database (``make own-checks REVISION=cond
WORK_HOME=build/c1``, 08:24 to 08:38, beside r1's route) all passed:
16 chains shifted (15 of 1,653 to 1,675 flops on ``core_clk``, 81 on
``reg_clk``, 25,007 scan flops), both four-state reset runs, port
registers at most 39.7 um from their pins (hyperprior, ``hp_valid``;
C1 was placed with the port placement of 36cab5a, before C11),
utilization 54.95% after the tree (55.26% on the final database by the
floorplan check), SLVT 14.04% of 181,702 cells, and the
floorplan and chain check.

Views of C1 (``make views REVISION=cond WORK_HOME=build/c1 NUM_CORES=4
STAGE_INPUTS=``, 08:24 to 08:49, one corner and one mode a session) wrote
the GDS, LEF, the slow and fast Liberty models and SPEF, both netlists and
both modes' SDC into ``build/c1/views``. The LEF check
(``scripts/check_view_lef.py``, 12:14) passed: 0 mismatches, 386 pins, 9
layers in use. The netlist check needs C1's sign-off report, which the
stopped run did not write (below). The Liberty check (flat session, then
model session, at each corner; 12:17 to 12:35 at 2 threads) failed as on
the base, for the derates that ``write_timing_model`` leaves out::

    FAIL liberty/slow: 1515 mismatches, 1516 port arcs at slow, worst deviation 93.1 ps at output_early/lat_data[45]/rise (tolerance 3.0)
    FAIL liberty/fast: 1512 mismatches, 1516 port arcs at fast, worst deviation 52.2 ps at output_early/lat_data[45]/rise (tolerance 3.0)

Sign-off of C1, Stopped in its Last Group
=========================================

``signoff run signoff/braniewo_cmd_cond.toml -D revision=cond -D
work=build/c1 -j 8 --out build/signoff/c1_full`` ran on C1's ECO database
from 09:15, beside the third to fifth passes of r1's detailed route, r1's
final report and r1's ECO repair. Every group that ended passed
(``c1_signoff_killed.txt``), among them:

* slack, 36 of 36: setup +13.0 ps at SS and hold +2.1 ps at FF in
  ``func`` (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``);
  in ``shift``, hold +2.1 ps at FF;
* clocks, 16 of 16 (port-register skew, clock-pin slew); electrical, 13
  of 13;
* lvs 7 of 7, drc 3 of 3, ir 2 of 2, power 4 of 4;
* bench 16 of 16, gatesim 24 of 24, mutants 2 of 2, coverage, equiv and
  rtl.

At 11:53, in its routing group (the last long group; it took 2,036 s on
P10s), the kernel's out-of-memory killer ended the run: r1's ECO route had
started at 11:43 and its first pass was rising towards 44 GB, and the
sign-off run, at 12.4 GB, had been given ``oom_score_adj`` 1000 so that
the route would be the one to survive. The routing, goals and record
groups were not judged, no report.json was written, and there is no
verdict. The route was held (SIGSTOP) for a minute at 11:55 and let go
when the kill was found; the sign-off run was not started again, since a full run
takes about 2 h 20 min at 8 threads and the ECO route of r1 needs the
machine's memory until it ends.

Detailed Route of r1
====================

r1 went on in its clone (pulled to commit eb3878c, then e19b78f during
the route; neither changes a stage before the ECO) with ``make signoff
NUM_CORES=12 SIGNOFF_ARGS="-j 12"``, which found the global route up to
date (``stale_stages: 6 stages, 0 removed``) and started the detailed
route at 07:42. C1's ECO, own checks and views ran beside its first two
passes, and C1's full sign-off (``-j 8``) from its third pass on::

    [INFO DRT-0199]   Number of violations = 42537.
    [INFO DRT-0267] cpu time = 07:07:49, elapsed time = 00:38:16, memory = 3387.25 (MB), peak = 43711.94 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 2:43:39[h:]min:sec. CPU time: user 91438.23 sys 2652.70 (958%). Peak memory: 45274328KB.

========================== ================ ================
Figure                     P10              r1
========================== ================ ================
Violations after pass 0    42,364           42,537
End-of-line keep-outs, M2  14,214           14,316
Pass times, 0 to 4         55 min 46 s,     38 min 16 s,
                           47 min 50 s,     52 min 59 s,
                           35 min 9 s,      43 min 19 s,
                           12 min 53 s,     20 min 54 s,
                           3 min 11 s       3 min 26 s
Violations after pass 1,   5,757, 3,584,    5,852, 3,692,
2 and 3                    111              107
Passes to 0 violations     5                5
Wall time                  2 h 39 min 30 s  2 h 43 min 39 s
Peak memory (router, log)  44.10, 45.16 GB  44.21, 45.27 GB
Wire after the route       1,657,920 um     1,661,525 um
Vias                       1,772,033        1,741,887
========================== ================ ================

The clean rebuild routes as P10 did, in the same time and memory; the
third and fourth passes ran beside C1's sign-off.

Final Report and ECO of r1
==========================

The final report and GDS (10:26 to 11:05; 6_report 32 min at 6.4 GB)
read, with one SPEF for both corners::

    worst slack max -4.74
    setup violation count 1
    hold violation count 5            (worst -13.27 ps at FF, write_data[60] of engine 1's window into u_lb2's macro)
    max slew violation count 0

The hold miss into ``u_lb2`` is the one that the global-route report had
shown at -21.62 ps: the macro's clock arrives through 104.8 ps of wire
(C14 in doc/design_review.rst). The ECO repair (11:05 to 11:43, with the
Makefile of e19b78f, so without jemalloc) printed::

    worst slack max -4.7
    worst slack min -10.0
    eco: 9 slew drivers swapped to SLVT
    eco: port registers up to 114.3 ps from the mean clock arrival, 87 over 50.0 ps
    eco: 22 clock path cells swapped; port registers up to 62.6 ps, 11 over 50.0 ps
    eco: 24 hold swaps, 0 taken back for slew; 0 setup swaps
    worst slack max 9.7
    worst slack min 0.4
    eco: after swaps 0 slew pins over 316 ps (output ports over it: {lat_data[49]} {lat_data[57]}), port registers up to 62.6 ps with 10 over 52.6 ps, setup met, hold met
    eco: 5 clock sinks moved
    port_clocks: round 1, port registers of core_clk up to 73.1 ps from the mean, 53 over 50.0 ps, 53 moved
    port_clocks: round 2, port registers of core_clk up to 56.7 ps from the mean, 3 over 50.0 ps, 0 moved
    eco: 53 port registers and 1 clock gates moved; port registers up to 46.8 ps from the mean, 0 over 50.0 ps
    eco: 2 output drivers sized up
    [INFO RSZ-0046] Found 373 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 363 hold buffers.
    worst slack max 9.8
    worst slack min 10.0
    eco: 377 cells changed, wires of 787 nets destroyed

The port registers are the miss that the swaps could not close: 114.3 ps
at worst and 87 over 50 ps on the routed database, against 90.8 ps and 68
in P10. The tree of r1 had left 369 port registers over 25 ps (P10's
placement, 136; `Clean Rebuild of the Base (r1), Started`_), and the
route widened it. The ECO therefore took its routing path: 53 port
registers moved to other leaf nets, the clock gate of ``u_dec1``'s stage
moved, and the moves cost 363 hold buffers. That is an ECO of 377 cells
and 787 nets, not the small stage of tens of cells that C5 asks for; the
cause is in the tree of r1, whose port registers start further from the
mean than P10's did, and it has not been found.

The ECO's detailed route (``flow/eco_route.tcl``, 12 threads, under
jemalloc) started at 11:43 on the whole die, as on P10e::

    [INFO DRT-0199]   Number of violations = 2082.
    [INFO DRT-0267] cpu time = ..., elapsed time = 00:40:46, memory = 2555.84 (MB), peak = 43996.98 (MB)
    [INFO DRT-0199]   Number of violations = 1072.
    [INFO DRT-0267] cpu time = ..., elapsed time = 00:38:02, memory = 6047.75 (MB), peak = 44005.57 (MB)
    [ERROR DRT-1231] Pin u_regs.gen_thr\[28\].threshold\[6\]$_DFF_P_/D does not have access point

Its first pass reached 44.0 GB, as much as a full route (C3), and in its
third pass, at 70% and 1 h 30 min in, it stopped on DRT-1231, as P10e did
twice. The Makefile's loop destroyed that one net's wires and started the
route again at 13:13; that second attempt was stopped at 13:27, in its
first pass, so that the session would end between runs. The ECO's
routed database of r1 does not exist, and r1 has not reached sign-off.

``scripts/port_clock_table.tcl`` (one line a port register after the
tree: distance from the mean by sign-off's measure, place and clock
driver) was run on the ``4_cts.odb`` of P10 and of r1, with placement
parasitics. Of 508 port registers of ``core_clk``, 148 stand over 25 ps
in P10 and 363 in r1. The groups that differ are the west-edge inputs:

=========================== ===================== =====================
Registers                   P10: mean, over 25 ps r1: mean, over 25 ps
=========================== ===================== =====================
``u_frontend.u_input``      +13.6 ps, 0 of 138    +23.2 ps, 110 of 138
(bitstream)
``u_skew.u_input``          +17.4 ps, 61 of 264   +18.6 ps, 205 of 264
(hyperprior)
``u_out.lat_data``          +45.7 ps, 64 of 64    +7.4 ps, 24 of 64
=========================== ===================== =====================

The bitstream registers sat 2.3 um on average from the driver of their
clock net in P10 (11 leaf nets) and 13.6 um in r1 (21 nets, some on the
trunk's ``delaynet_29`` about 38 um away, where the hook's rehang put
them). With the port placement of C11 the input registers take rows up to
six rows from their pins, nearest the edge first, so they spread over more
leaves and the tree's west-edge leaves reach them later; the hook's rehang,
within 60 um at 0.5 ps a micron, then moved them onto trunk nets rather
than near the mean. This reading has not been tested by a run.

Not Run
=======

``make signoff`` from a clean checkout has not run to its end: r1's ECO
route stopped on DRT-1231 in its third pass, its second attempt was
stopped (`Final Report and ECO of r1`_), and its sign-off has not run. C1 has no sign-off verdict: its full run was stopped by the kernel in
its routing group, and the routing, goals and record groups of C1 have
not been judged. Of C1's view checks the LEF check passes, the Liberty
check fails for the derates, and the netlist check has not run.
