==========================================
P3: Area Cut and Post-Placement Repair
==========================================

P3 placed the RTL after the area cut of commit 3ba2e3f (layer-2 lanes sorted
by kind, accumulators shared and clock-gated, carry-save requantization) and
the sent-counter fix of commit 1fc2a2b, on the unchanged P1 outline, with
``make place NUM_CORES=8``. Synthesis took 2 min 21 s and global placement
13 min 9 s.

============================= ========== ==========
Figure                        P2         P3
============================= ========== ==========
Cells after synthesis         179,214    151,645
Logic cells (signoff size)    not run    143,230
Flops                         24,029     22,423
Standard-cell area (um2)      21,673     21,066
Utilization                   51.47%     48.15%
SLVT share of cells           18.2%      19.99%
WNS at 3_place (ps)           -133.2     -59.6
TNS at 3_place (ns)           -1.75      -0.095
============================= ========== ==========

The two remaining setup misses end in the lower decoder's symbol register::

    Startpoint: u_core.u_dec1.u_cdb.u_mem
    Endpoint: u_core.u_dec1.c_onehot[15]$_DFF_P_
      239.80  rd_out[7] (fakeram7_64x256)
      ...     NOR2x1 OR4x1 INVx1 AND3x1 INVx1 AOI21x1 OR3x1 AO21x1 AND3x1
    -59.59   slack (VIOLATED)

The path is the split CDF read of the plan: the macro's 240 ps clock-to-output
(with the 10% derate), one 16-bit comparison against the slot and the step to
the one-hot symbol. It is two logic operations deep in the RTL. The area
script mapped it onto x1 cells of 100 to 250 ps slew, which the placement
stage does not resize. The flow's post-placement repair step
(``make place-repair``, ORFS ``place_repair_timing``) resized two cells and
met setup, then fixed the fast-corner hold misses at the SK macro inputs with
22 buffers::

    Iter | Removed | Resized | Inserted | ... |   WNS    | Worst
      0* |       0 |       0 |        0 | ... |  -59.588 | u_core.u_dec1.c_onehot[15]$_DFF_P_/D
   final |       0 |       2 |        0 | ... |   28.758 | u_core.u_array.operand[2][3]$_DFF_P_/D
    worst slack max 25.31
    core_clk period_min = 1085.69 fmax = 921.08

The placed design is therefore 3.6 ps outside the 5% (56 ps) bound before any
resizing, and meets the period after two cells are resized. The RTL was left
as it is, because the path has no depth to remove without adding a cycle to the
symbol-to-context loop.

Congestion is estimated from the nets' bounding boxes over the M2 to M7 track
capacity (``runs/p3_congestion.png``): mean demand 10%, 99th percentile 39%,
peak 71%, with the hot spots at the pin edges of the lower-row CDF pair (north
centre) and between the weight pair and the upper-row CDF pair (south). The
global placer's own estimate was 2.4% of tiles overflowed. No global route was
run on P3.

Not run on P3: clock tree, routing, scan stitching, sign-off timing with
extracted parasitics.

.. image:: p3_placement.png

.. image:: p3_congestion.png
