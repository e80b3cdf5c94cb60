==========================================
P4: Shared Carry-Save Multiplier
==========================================

P4 placed the RTL of commit c81729b, in which the three copies of the 17-row
compressor tree (requantization, parameter quantizer, decoder state multiply)
became instances of one ``carry_save_multiplier`` module. The function is
unchanged (bench 11 of 11, mutants pass), but synthesis now keeps each tree as
its own netlist cone, and the placed design meets setup at the slow corner
without any post-placement repair::

    tns max 0.00
    worst slack max 16.39
    core_clk period_min = 1094.61 fmax = 913.57

============================= ========== ========== ==========
Figure                        P3         P3r        P4
============================= ========== ========== ==========
Cells after synthesis         151,645    151,645    150,448
Placed standard cells         151,623    151,645    150,863
Standard-cell area (um2)      21,066     21,066     21,002
Utilization                   48.15%     48.15%     48.07%
SLVT share of cells           19.99%     19.99%     17.51%
WNS, slow corner (ps)         -59.6      +25.3      +16.4
TNS, slow corner (ns)         -0.095     0          0
Hold, fast corner (ps)        -10.3      +0.05      -6.2
Global-placement overflow     2.4%       2.4%       2.8%
============================= ========== ========== ==========

The worst setup path now runs from the lower FIFO's read pointer to the
decoder's load counter (+16.4 ps). The only hold miss is at a macro input at
the fast corner with ideal clocks (-6.2 ps), which the repair after the clock
tree fixes with hold buffers, as in P3r. Congestion is as in P3 (mean demand
10%, 99th percentile 37%, peak 77% of the M2 to M7 tracks).

A ``make cts`` run was started on P4 with the stock clock-tree step. Its hold
repair met the input ports of the hyperprior and bitstream interfaces at
-692 ps, because the port budgets still count from the ideal clock after the
tree is built: the SDC is not yet read again after clock tree synthesis with
``clock_tree_built`` set, and the macro clock pins are not yet taken off the
macro tree. The run had inserted 7,398 hold buffers after 6 minutes and was
stopped. These two steps come before the next clock-tree run.

.. image:: p4_placement.png

.. image:: p4_congestion.png
