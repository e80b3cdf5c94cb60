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

The route step ran three times at 8 threads, and each attempt stopped with
DRT-1231 on a pin of a net that the repair step had left routed::

    [ERROR DRT-1231] Pin u_core.u_requant.row_carry\[5\]\[34\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_core.g_engine\[1\].u_window.near_column\[0\]\[217\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_core.u_array.g_bank\[1\].g_cluster\[2\].g_entry\[0\].entry_value\[13\]$_DFF_P_/D does not have access point

The make rule ran the step again each time with the named pins' nets
unrouted as well. The table below lists the attempts.

======= ============================== ============================ ============
Attempt Reached                        Violations                   Stopped at
======= ============================== ============================ ============
1       first pass, 10%                0                            about 15 min
1 again first pass, 80 to 90%          22,798 at 80%                44 min
2       second pass (iteration 2), 10% 32,077 after the first pass, 1 h 43 min
                                       3,047 after the second
======= ============================== ============================ ============

The first "attempt 1" ran before the rule kept the pin names with their
escaped brackets, so its pin was entered by hand into the list that the rule
writes (``5_eco_reroute_pins.txt``). A third attempt was stopped at 19:36 UTC
on purpose, since it could not end within the session.

The first pass of attempt 2 took 42 minutes and peaked at 45.7 GB, as much
as the whole route of P7 (35 minutes and 45.6 GB). Unrouting 8,806 nets
therefore saves no time or memory on this block. The first pin's net had kept
its wires, so its flop was not beside a changed cell in the sense of the
repair step (its own row or the rows above and below, within 0.5 um), and the
third stop came in the second pass, on a D pin. The cause of the lost access
points is not known.

Not done and next
=================

* P8 has no routed database, so sign-off has not judged it, and the pending
  rows keep P7's figures.
* The ECO's route step should unroute every signal net and route from the
  kept guides, as the first route did without DRT-1231. It costs about as
  much as the partial route above.
* The 21 slew misses on nets around the line-buffer macros need buffers
  placed along their routes, or placement that keeps their loads in one
  channel.
