==========================================
P9: Clean Rebuild with the Closure Fixes
==========================================

P9 rebuilt the frozen RTL (commit c81729b) from synthesis with the flow of
commit 38bb909, at 12 threads (``NUM_CORES = 12``). It carries every fix of
the closure findings C1, C2, C4 and C6 (Design Review, Closure of the Base)
in one run:

- the pinless gaps beside the macros are closed (macros flush with the
  west and east core edges, line-buffer pairs back to back at 2.16 um);
- ``PLACE_DENSITY`` 0.55 with one site of padding in global and detailed
  placement, in place of 0.60 without padding;
- 20 ps of setup margin at the tree and at global route, and slew and
  capacitance repaired 20% and 10% inside the library limits;
- the scan ports' functional budget in the main constraints.

Synthesis gave the frozen netlist again (150,448 cells). The stages from the
floorplan to global routing took 2 h 29 min at a peak of 5.6 GB.

Placement
=========

Global placement ran 1,462 s. With padding the cells took 48% of the free
area, so the placer spread them over nearly all of it::

    [INFO GPL-1004] Minimum Feasible Density        0.4800 (cell_area / free_area)
    [INFO GPL-1014] Final placement area: 27432.78 (+4.27%)

The logic now reaches the area beside the skew-buffer and weight pairs, and
no cell stands between the line buffers. After the placement repair the
worst setup path (-22.9 ps, TNS -182 ps) ran from ``lat_ready`` through the
output register's enable to ``u_out.lat_data[46]``, which the tree's repair
then met.

Clock tree
==========

The tree step took 1,064 s. Before repair the flow read -109.2 ps of setup
and -95.3 ps of hold. Repair met both with margin::

    final |  0 |   18 |    2 | ... |  20.152 |  0.0 |  0.0 |  0 | u_core.u_dec0.state[2][15]$_DFFE_PP_/D
    final |  0 | 5733 |  0 | +1.0% | 10.006 | 0.000 | u_skew.u_input.entry0[88]$_DFFE_PP_/D
    cts_post: 5733 hold buffers, 318 of them in front of 2940 macro inputs

Utilization after the tree was 52.05% (``scripts/utilization.py``), and SLVT
held 16.87% of 162,074 cells. Five sinks lie more than 5 um behind a macro
on the straight line from their leaf buffer (worst 33.9 um), against 12 that
the P8 ECO had to move.

Global route
============

Global routing needed 12 extra iterations and then had no overflow. Usage
was 28.0% over M2 to M7 and 42.2% on M2, for 1,984,926 um of wire (P6:
1,897,329 um). The repair with routed parasitics took 55 minutes, most of it
in repair_design (1,280 s) and hold repair (1,954 s)::

    final |  0 |   66 |   13 | ... |  20.966 |  0.0 |  0.0 |  0 | u_regs.gen_thr[46].u_cg.u_icg/ENA
    final |  0 | 1124 |  0 | +0.2% | 10.009 | 0.000 | u_core.u_array...entry_value[17]$_DFF_P_/SI

No pin was over the slew limit after it (worst slack to the 320 ps limit
64.5 ps), and the antenna check found no violation.

Detailed route
==============

The router ran at 12 threads under jemalloc from 00:24. Its first two
passes took 56 and 55 minutes. The first-pass violations, 8.6% fewer than
in P7, lie mostly on M2 (35,230 of 52,809, of which 17,916 are end-of-line
keep-outs)::

    [INFO DRT-0199]   Number of violations = 52809.
    eolKeepOut           0      0  17916      0   1774      0   1346  ...
    [INFO DRT-0267] cpu time = 10:21:01, elapsed time = 00:55:59, memory = 4066.30 (MB), peak = 45650.23 (MB)
    [INFO DRT-0199]   Number of violations = 8113.

The resident memory, sampled every 30 s, rose and fell four times in the
first pass, once for each batch of workers. The samples are given below.

========================= ============== ============== ==============
Batch of the first pass   Peak (GB)      At its end     Progress
========================= ============== ============== ==============
1                         32.5           6.9 GB         20%
2                         38.3           7.3 GB         40%
3                         42.0           13.8 GB        70%
4                         46.5           8.2 GB         100%
========================= ============== ============== ==============

The peak equals P7's (45.6 GB) although the placement and the violation
count changed, so it follows the routed content of a batch, about a
quarter of the die (Design Review, C3). A 16 GB swap file was switched on
by hand as a guard, and at most 0.9 GB of it was used, at the fourth peak.
The M2 share of the violations points to the next fix: a larger global-route
adjustment on M2 than the platform's 0.25 on every layer, so that fewer
wires take M2. It was not tried in P9.

The route ended after 3 h 1 min with one violation, an M2 spacing of 13 nm
between a wire of ``u_core.u_dec1.cdf_data_b[141]`` and the pin edge of
``u_core.u_dec1.u_cdb.u_mem``, which 57 stubborn-tile passes did not clear.
The counts by pass were as follows::

    [INFO DRT-0199]   Number of violations = 52809.
    [INFO DRT-0199]   Number of violations = 8113.
    [INFO DRT-0199]   Number of violations = 5996.
    [INFO DRT-0199]   Number of violations = 231.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 2.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0198] Complete detail routing.

Finish and Sign-Off
===================

The final report took 1,768 s at 6.5 GB. Its own timing on the extracted
parasitics read +14.1 ps of setup and +2.1 ps of hold, with one pin over the
slew limit (``_220778_/B1``, 326.36 ps).

The ECO of the flow commit (38bb909) moved 5 clock sinks and added 90
slew and 14 hold buffers, and its detailed route then reached 24.0 GB by the
router's own count and 42.5 GB resident at 10% of the first iteration, as
much as the full first pass. The machine had 0 GB free and 1.7 GB in swap,
so the route was stopped (Design Review, C3).

Sign-off then ran on the routed database without the ECO (variant ``base``,
with its own output folder, 2 h 26 min). Its verdict was SIGNOFF FAIL, with
23 checks passed. The results are given below.

============== ==================================================================
Check          Result
============== ==================================================================
slack          Setup +14.05 ps, hold +2.07 ps. Fails only because the pending
               rows for setup and hold match nothing
clocks         Port skew 78.0 ps at SS on 78 of 507 port registers (55.6 ps
               allowed), 62.4 ps at TT on 2; clock-pin slew 68.8 ps at TT on
               ``u_core.u_dec1.c_entries[273]`` (60 ps allowed)
electrical     2 pins over 320 ps at SS, 326.4 and 324.0 ps
routing        Not judged. The tile of one run was killed by the kernel
               (exit -9) when the route of P10 filled the memory, since the
               sign-off processes had been marked first to go
record         Figures differ from the P7 row of ``runs/signoff.csv``
ir, drc, grid  Passed (drc on 183 of the 912 windows that the tool draws)
gatesim, equiv Passed
============== ==================================================================

The port-register miss is new in P9. With the logic spread by C2, the
registers of the skew-buffer inputs (west) and the latent outputs (east)
stand on the two branches of the free-running tree that reach the south
corners, which arrive 60 to 78 ps after the mean, while the gated leaves of
the CDF decoders arrive up to 70 ps early. The tree option
``-balance_levels`` changed nothing (the database was identical). The fix
in the tree hook is described in runs/p10_rebuild.rst.

The ECO was then rewritten to swap drivers to their SLVT twins first. On
the same database it swapped 7 drivers and left no pin over 316 ps, with
setup and hold met, so it wrote its result without a detailed route. That
result has not been through the final report or sign-off.

The summary of P9 is given below.

============================== ============== ==============
Figure                         P7             P9
============================== ============== ==============
Setup WNS at global route      +0.36 ps (P6)  +20.97 ps
Hold WNS at global route       -47.5 ps (P6)  +10.0 ps
Hold buffers (tree, grt)       5,134, 2,860   5,733, 1,124
Global-route overflow          0              0
Router violations, pass 0      57,803         52,809
Router violations, last        0              1
Router peak memory             45.6 GB        45.65 GB
Sign-off setup, hold           -14.9, -42.1   +14.05, +2.07 ps
Sign-off failing classes       5              3 (port skew, clock
                                              slew, signal slew)
Detailed route, wall time      2 h 11 min     3 h 1 min
                               (8 threads)    (12 threads)
Utilization after the tree     52.00%         52.05%
============================== ============== ==============

.. image:: p9_placement.png
