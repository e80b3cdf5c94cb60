==================================================================
Final Drop Laid Out Again with Packed Registers; ECO Reference Pin
==================================================================

Runs of 2026-12-27, second session. The final drop's database c6e2 failed
two sign-off groups (runs/r5_repaired_rtl.rst): rtl, because synthesis had
widened two register arrays of ``cond_stage``, and hold at one scan input,
because the ECO timed the port budgets from another reference pin than
sign-off. Both causes were mended, the base's ECO was run again on b6, and
the final drop was laid out again from synthesis as run c7. The base ran in
a clone at commit 0fbb595. c7 started in a clone at commit 2432c50, which
took commit 0fbb595 during its floorplan; the commits between change only
the ECO and view scripts.

Packed Conditioning Registers
=============================

``rtl/cond_stage.sv`` declares ``product`` and ``sum`` as packed arrays
(``logic [TERMS-1:0][12:0]`` and ``logic [TERMS-1:0][15:0]``) from commit
2432c50 on, so that Yosys keeps one flop per bit under the RTL's own name.
The synthesized netlist of c7 names the flops ``product[0]`` to
``product[103]`` and ``sum[0]`` to ``sum[127]`` in each conditioning
stage, where c6 had ``product[0][0]`` to ``product[1][51]``. Synthesis gave
166,886 cells (41,611.75 um2) against c6's 166,616 (41,571.73 um2). The
base does not build ``cond_stage`` (``COND = 0``): its canonical RTL holds
no such module, so its synthesis, layout and ECO were not redone.

Sign-off's rtl group was run alone on c7's tree database before routing
(``4_cts.odb`` given as the final database, ``-j 4``, 654 s). Every item
passed, and the only failure was the pending row, under which nothing
failed any more::

    FAIL  rtl          6 of 7 items passed, 654 s
            fail pending/*: nothing fails under the pending row braniewo_cmd-cond:rtl: remove the row

The bench, coverage and mutant groups pass on the final drop at 2432c50
(``--only lock,design,bench,mutants,coverage``, -j 2): 16 of 16 bench
items, coverage 3 of 3, mutants 2 of 2.

ECO Reference Pin
=================

Sign-off times one corner a session, so ``at_mean_arrival`` names a
register of its own at each corner, while the routed constraints keep the
pin that the tree stage found with both corners loaded. From commit 0fbb595
on, each ECO round first runs ``flow/eco_sdc.tcl``, which loads the routed
database at the fast corner alone, reads the project's constraints in the
functional mode, and gives the round's constraints the pin that sign-off
names there. Hold binds at the fast corner. Setup at the slow corner then
counts from the fast corner's pin, which sign-off does not do, so setup of
the port paths is judged by sign-off alone.

On b6 the round named the pins that sign-off had named at the fast corner
on b6e::

    eco_sdc: core_clk budgets from u_regs.gen_thr[50].threshold[7]$_DFF_P_/CLK (was u_core.u_fifo0.g_entry[11].entry_word[15]$_DFF_P_/CLK)
    eco_sdc: reg_clk budgets from u_regs.wdata_in[22]$_DFFE_PP_/CLK (was u_regs.wdata_in[25]$_DFFE_PP_/CLK)

The scan input path of ``scan_in[7]`` then read +0.5 ps in the first walk
where it had read -3.3 ps, and the round made the same 24 hold swaps and
11 slew swaps as before, in another order. The second round changed
nothing. The netlist and DEF of the new b6e2 equal those of b6e, and only
the GDS header's date differs. A full sign-off run on b6e2 gave SIGNOFF
PASS (``b6e2_signoff.txt``), and ``make views``, ``make views-check`` and
``make own-checks`` pass on it with the figures of b6e.

c7: Flow to Global Route
========================

c7 ran from synthesis at 12 threads. The tree stage stopped once with
signal 11 in the second round of the port register moves
(``port_clocks::rehang``), after three clock pins had moved. Started
again, with one uncommitted ``write_db`` before the moves to keep a
database for tracing, the stage ran through with the same moves::

    port_clocks: round 1, port registers of core_clk up to 44.1 ps from the mean, 3 over 25.0 ps, 3 moved
    Signal 11 received

The global route then stopped with signal 11 at the start of the hook after
it (``route_clocks::shift_gates``), 26 min in. It was run again at 7
threads, as c6 was, and ran through in 1 h 0 min. The stock part read the
same port registers in both attempts (46.1 ps from the mean, 9 over
30 ps). Neither stop was traced; both came at clock pin moves with 12
threads.

The tree stage inserted 6,319 hold buffers (c6: 5,298), and the global
route stage 1,428 and 131. After the hook, setup read +20.43 ps and hold
+10.01 ps on global-route parasitics, with the port registers up to
33.1 ps from the mean, and utilization after the tree was 55.00%
(``scripts/utilization.py``; c6 54.88%).

c7: Detailed Route
==================

``make finish`` routed c7 at 12 threads with jemalloc and the swap file of
C3 (doc/design_review.rst) switched on, in 1 h 12 min with 47.5 GB
resident at the peak. The first pass left 48,523 violations (c6: 48,877),
and the route ended with none::

    [INFO DRT-0199]   Number of violations = 48523.
    [INFO DRT-0267] cpu time = 03:52:09, elapsed time = 00:20:54, memory = 3497.91 (MB), peak = 45570.79 (MB)
    [INFO DRT-0199]   Number of violations = 0.

The final report read setup +3.13 ps, hold -12.05 ps and six pins over the
320 ps slew limit (worst ``place26517/A`` at 343.4 ps).

c7e: First ECO Round
====================

The round took the fast corner's pins (``u_core.u_dec1.gen_cond.u_cond.residual[1]``
for ``core_clk``, ``u_regs.reg_rdata[17]`` for ``reg_clk``) and then swapped
15 slew drivers, 74 hold cells and one setup cell. Hold stayed short by
0.2 ps, so the repair took its routing path::

    eco: 74 hold swaps, 0 taken back for slew; 1 setup swaps
    eco: after swaps 0 slew pins over 316 ps (output ports over it: {lat_data[41]} {lat_data[57]}), port registers up to 48.6 ps with 0 over 52.6 ps, setup met, hold open
    eco: 0 clock sinks moved
    eco: 2 output drivers sized up
    eco: 111 cells changed, wires of 220 nets destroyed

The repair added 26 slew buffers and 83 hold buffers. Among the hold swaps
were slower flavours on clock buffers of launch registers
(``clkbuf_leaf_255_core_clk_regs``, ``clkbuf_7_9__f_core_clk_regs``), which
the clock-pin slew guard let stand. The whole design was routed again from
the repair's guides in about 1 h 13 min, with 48,599 violations after the
first pass and none at the end (peak 46.7 GB). The final report read setup
+21.23 ps, hold +1.29 ps and no slew violation.

c7e2: Second ECO Round
======================

The second round named ``u_core.u_dec1.row_store[18][5]`` and
``u_regs.reg_rdata[7]`` at the fast corner, made two hold swaps to RVT on
launching ``current`` registers and routed nothing::

    eco: 2 hold swaps, 0 taken back for slew; 0 setup swaps
    eco: after swaps 0 slew pins over 316 ps (output ports over it: none), port registers up to 49.2 ps with 0 over 52.6 ps, setup met, hold met
    eco: every net keeps its wires, detailed route skipped

Its final report reads setup +21.12 ps and hold +1.79 ps. The layout picture
is ``c7e2_final.png``. ``make compare`` on the final databases of b6e2 and
c7e2 passes (``r6_compare_final.txt``).

c7e2: Sign-Off
==============

The rows of ``signoff/pending`` (rtl, and hold on c6e2) were removed before
the run, since a row under which nothing fails is itself a failure. A full
sign-off run on c7e2 (``-D variant=eco2 -j 12 --record``, 13:40 to 14:23)
passed all 28 groups (``c7e2_signoff.txt``)::

    PASS  slack        36 of 36 items passed, 1177 s
    PASS  clocks       16 of 16 items passed, 1638 s
    PASS  rtl          6 of 6 items passed, 1678 s
    SIGNOFF PASS braniewo_cmd-cond: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of c6e2 and c7e2 are listed below.

============================ ===================== =====================
Check                        c6e2                  c7e2
============================ ===================== =====================
Setup, slow                  +19.58 ps             +21.63 ps
Hold, fast                   -1.14 ps (1 endpoint) +2.51 ps
Port registers, slow         32.5 ps               49.2 ps
Clock-pin slew, typical      49.7 ps               47.5 ps
Signal slew, slow            302.0 ps              297.9 ps
Static IR drop (VDD, VSS)    0.53%, 0.54%          0.51%, 0.53%
Power, typical, workload     72.76 mW              72.44 mW
rtl                          3,652 registers fail  PASS
Mutants (all, control)       26 of 30, 20 of 20    27 of 30, 20 of 20
============================ ===================== =====================

The port registers stand 49.2 ps from the mean at the slow corner
(``u_core.g_engine[1].u_window.write_data[125]``), against 55.6 ps allowed,
the figure nearest its limit. The final drop's mutant group caught 27 of
30 where c6e2's run caught 26; the difference was not traced.

``make own-checks`` passes on c7e2 (16 chains shifted, no control output
unknown, port registers within 39.0 um of their pins, 55.00% after the
tree, SLVT 12.48%, floorplan and 16 chains of 25,015 scan flops).
``make views`` and ``make views-check`` pass on c7e2::

    PASS lef: 0 mismatches, 386 pins, 9 layers in use
    PASS liberty/slow: 1516 port arcs at slow, worst deviation 0.5 ps at output_late/lat_data[21]/fall (tolerance 3.0)
    PASS liberty/fast: 1516 port arcs at fast, worst deviation 0.4 ps at output_late/lat_data[10]/fall (tolerance 3.0)
    PASS hold/func/fast: worst hold slack 2.5 ps, sign-off 2.5 ps, off 0.0 ps (tolerance 2.0)

Not run: one clean ``make signoff`` of either revision. Both delivered
databases were built in clones, c7 with its global route at 7 threads after
the stop at 12 threads, so a rebuild at the Makefile's 12 threads may not
repeat them exactly.
