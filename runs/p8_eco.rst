==========================================
P8: ECO on the Routed Database of P7
==========================================

P8 is the first run of the ECO stage (``make eco``) on the routed P7
database (frozen RTL c81729b). It has two steps, each saving a database.
``flow/eco_repair.tcl`` reads the final SPEF of P7 for both corners, mends
the clock leaves, repairs slew, setup and hold, legalizes only the new and
resized cells and unroutes the nets that changed. ``flow/eco_route.tcl``
routes and fills the result. The ECO's own timing before repair equalled the
P7 sign-off figures (-14.9 ps setup, -42.1 ps hold).

Clock leaves
============

P7's hold, clock slew and port skew misses sat on one leaf of the engine-1
shift clock (``clknet_leaf_5_u_core.g_engine[1].u_window.shift_clk``). Its
buffer stands at x = 90 um in the channel between line buffers 2 and 3, and
its four flops stand in the two neighbouring channels, so its route runs
south around both macros (34.2 fF of wire, 205 ps of slew at TT). The tree
builder clusters sinks by distance only. The repair step now moves every
sequential sink whose straight path from its leaf crosses a macro for more
than 5 um to the nearest leaf of the same clock whose path crosses none. In
P8 it moved 12 sinks: the four flops of that leaf, six other flops and the
clock gate of the engine-1 shift clock. Two sinks (an SRAM clock pin and a
clock gate of decoder 0) had no such leaf and stayed.

Repair
======

The repair step reported::

    [INFO RSZ-0034] Found 201 slew violations.
    [INFO RSZ-0038] Inserted 167 buffers in 201 nets.
    final |  0 |  2 |  0 |  0 |  0 | +0.0% |  9.437 | ... u_regs.gen_thr\[24\].u_cg.u_icg/ENA
    [INFO RSZ-0046] Found 436 endpoints with hold violations.
    final |  0 | 414 |  0 | +0.1% | 10.002 |  0.000 | u_regs.gen_gather[1].dword[11]$_DFF_P_/SI
    worst slack max 9.4
    worst slack min 10.0
    eco: 596 cells changed, 4102 neighbours, wires of 8806 nets destroyed

These slacks are the flow's, at the slow and fast corners with the extracted
parasitics of P7 and placement estimates on the changed nets, before the
detailed route.

After the repair, 21 load pins stayed over the 320 ps slew limit in the
ECO's own report (worst 365.5 ps). The second ``repair_design``, run after
hold repair, found 40 slew violations and changed no cell. The pins hang on
long nets that run around the line-buffer macros (for example ``net17918``,
36.6 fF of wire from a BUFx3 at x = 119 um to loads at x = 63 um), whose
slew comes from the wire's resistance.

Detailed route
==============

The first route attempts stopped with DRT-1231 on pins of nets that the ECO
had not unrouted, each time on the SE pin of a scan flop::

    [ERROR DRT-1231] Pin u_core.u_requant.row_carry\[5\]\[34\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_core.g_engine\[1\].u_window.near_column\[0\]\[217\]$_DFF_P_/SE does not have access point

The first pin's net had kept its wires, so its flop was not beside a
changed cell in the sense of the repair step (its own row or the rows above
and below, within 0.5 um). A likely cause, not confirmed, is that the router
chooses the access points of a whole run of abutting cells together, so that
a changed cell reaches further along the row. The make rule runs the route step again with the
named pins' nets unrouted as well, up to six times. An attempt costs about
40 minutes when it stops near the end of the first pass.
