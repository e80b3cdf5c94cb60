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

Not Run
=======

The final report, the ECO, the GDS and sign-off were not run on P9, so it
has no sign-off verdict, and the pending
rows keep the sign-off figures of P7. Hold at the typical corner was not
read. The next base run starts from synthesis again, because the RTL now
carries the final drop (D1), whose ``COND = 0`` netlist is equivalent to
the frozen one but not identical.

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
Detailed route, wall time      2 h 11 min     3 h 1 min
                               (8 threads)    (12 threads)
Utilization after the tree     52.00%         52.05%
============================== ============== ==============

.. image:: p9_placement.png
