==========================================
P1: First Synthesis and Placement
==========================================

The full-size RTL was synthesized and placed for the first time on a core sized
at 52% from the synthesized netlist, with scan flops swapped in and the macros
in the planned regions.

Synthesis gave far more logic than the plan::

    Number of cells:             168430
    Chip area for module '\braniewo_cmd': 41911.835560

This is 23,987 flops and 21,552 um2 of standard cells, against a plan of about
50,000 placed cells and 7,500 um2. At the planned 296 x 185 um, macros and
cells alone would fill 77% of the core, so the core was sized from the
netlist instead (374.92 x 234.36 um, 868 rows, 1.600 : 1).

Placement closed legally at 51.5% utilization with a slow-corner WNS of
-244.6 ps and TNS of -51.2 ns over 1,148 endpoints. Most failing paths were
ripple-carry chains of 30 to 40 cells (MAJx2) in the MAC array's adder trees
and the requantizer's products. An ABC delay target of 850 ps changed nothing.
The next run (P2) used ABC's area script, which maps for delay.

============================= ==========
Figure                        P1
============================= ==========
Cells after synthesis         168,430
Flops                         23,987
Standard-cell area (um2)      21,552
WNS (ps)                      -244.6
TNS (ns)                      -51.2
Failing endpoints             1,148
============================= ==========
