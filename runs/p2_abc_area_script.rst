==========================================
P2: ABC Area Script
==========================================

``ABC_AREA = 1`` selects ABC's area script, which maps for delay on this
platform. On the unplaced netlist it took the worst slack from -125 ps to
0 for 2.6% more cell area and 22.6% SLVT cells.

After placement the carry chains were gone from the worst paths::

    tns max -1749.08
    wns max -133.20
    core_clk period_min = 1244.20 fmax = 803.73

Of the 22 failing endpoints, 19 ran from the ``lat_ready`` pin through the
19-bit sent-position counters of the output reorder (-133 ps). The other three
ran from the bitstream FIFO into the upper decoder (-16 ps). The counters now
count from a registered accept, one cycle after the handshake, which the
write-permission check of the line buffer tolerates (commit 1fc2a2b).

============================= ========== ==========
Figure                        P1         P2
============================= ========== ==========
Cells after synthesis         168,430    179,214
WNS (ps)                      -244.6     -133.2
TNS (ns)                      -51.2      -1.75
Failing endpoints             1,148      22
SLVT share of cells           not read   18.2%
============================= ========== ==========
