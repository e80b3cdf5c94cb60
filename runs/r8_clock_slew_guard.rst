=====================================================
Clock-Pin Slew at the Typical Corner: b8 and c9
=====================================================

Runs of 2026-12-28, second session. The final drop's database c8e2 failed
sign-off's clocks group with 84.1 ps of clock-pin slew at the typical corner
on 87 pins, against 60 ps (runs/r7_stall_detector_hyperprior.rst). The flow
was mended at commits 460691c and 3312371, and both revisions were laid out
again from synthesis with the RTL of cbc8d6e, as runs b8 (base) and c9
(final drop). Neither reached the ECO rounds or sign-off in this session.

Cause
=====

The flow timed only the slow and fast corners. Every clock-slew guard read
the slow corner and stood in for the typical one by a ratio: 82 ps at the
slow corner for clock sinks below a cell that an ECO swap made slower, and
87 ps for the sinks that the ECO moves away from behind a macro. The ratio
holds for a buffer's own output slew (1.41 to 1.53 in the Liberty tables of
BUFx12), but not for a long wire, which adds nearly the same slew at both
corners. The hook after global routing moved port registers between tree
nets with no slew guard at all, and in c8 it loaded one west-edge leaf with
23 port registers over 50 um of height.

Mend
====

- ``flow/config.mk`` names the typical Liberty files (``TYP_LIB_FILES``),
  and the Makefile loads them as a third corner, ``typ``, in the sessions
  whose guards read clock slew: the global route (``make grt``, which
  builds the tree with two corners first) and the ECO repair of both rounds
  (``GUARD_CORNERS``). The ECO reads its SPEF for every loaded corner.
- ``flow/port_clocks.tcl`` reads a pin's slew at the typical corner
  (``typ_slew``, the larger of rise and fall), a net's worst sink
  (``net_slew``) and every clock pin over a bound (``clock_pins_over``). A
  session without the typical corner stops with an error instead of
  passing. ``slow_sinks``, the guard of slower clock-cell swaps in the hook
  and the ECO, now counts sinks over ``sink_slew_bound`` at the typical
  corner: 58 ps in the ECO, on extracted wires.
- The hook after global routing holds clock pins to 55 ps at the typical
  corner on the global route's estimates. A port register or clock gate
  moves to no net within 2 ps of that bound, and a round's moves onto a net
  that then has a sink over it go back, that net taking no more. Then each
  register still over the bound moves to the nearest net of its own tree
  (within 30 um, 3 ps or more inside the bound, at most four a net a round);
  a port register goes only where the wire model keeps it within 30 ps of
  the mean, or no farther than it was. Macro and clock-gate pins stay.
- The ECO swaps the driver of each clock pin over 58 ps at the typical
  corner to the next faster flavour, keeping a swap that takes the net's
  worst sink down by 0.3 ps or more, and its macro-crossing moves use the
  same bound in place of 87 ps at the slow corner.

Runs
====

b8 and c9 ran in clones at commit c68af71, up to global routing side by
side at 7 threads each. Synthesis, floorplan and placement took 36 minutes
each, the tree 16 minutes (b8) and 21 minutes (c9). The global-route stage
took 1 h 57 min on b8: the stock global route 640 s, the stock
repair_design 983 s and repair_timing 1,891 s with three corners loaded,
and the hook 2,679 s, of which its repair_timing took 1,146 s. On c9 it took
2 h 32 min, the hook 3,277 s. The hook printed:

======================================== =================== ===================
Hook after global routing                b8 (base)           c9 (final drop)
======================================== =================== ===================
Clock pins over 55 ps, typical, before   73, worst 213.4 ps  57, worst 207.1 ps
Port registers from the mean, before     49.5 ps, 37 over    92.5 ps, 231 over
                                         30 ps               30 ps
Port-register moves kept                 29                  57
Moves taken back for the slew bound      7 (1 net)           40 (5 nets)
Clock sinks moved for slew               39                  34 (3 taken back)
Clock pins over 55 ps, typical, after    33, worst 213.4 ps  18, worst 207.1 ps
Port registers from the mean, after      33.6 ps, 16 over    36.6 ps, 8 over
                                         30 ps               30 ps
Setup and hold after the hook's repair   +25.22 ps,          +20.37 ps,
                                         -3.92 ps            +2.15 ps
======================================== =================== ===================

The hook leaves macro and clock-gate pins in place. In a separate session
on b8's stock global route (``5_1_grt_stock.odb``) with placement
parasitics, the worst clock pins at the typical corner were fakeram clock
pins, up to 219.2 ps (``u_core.u_lb.u_lb0.u_mem/clk``), which the tree hook
clocks from tree nets up to 100 um away, and ``u_skew.u_input.entry0[36]``
read 75.9 ps; on b7e2, built the same way, sign-off read at most 59.9 ps,
at that same register. The estimates before routing therefore lie well
above the extracted figures for long clock wires, and the hook's bound of
55 ps is judged on numbers that are pessimistic there.

b8's detailed route then started at 12 threads: 42,938 violations after
the first pass and 5,766 after the first optimization pass. It was stopped
in the second optimization pass, at the end of the session.

Still open
==========

- b8 and c9 have not been routed through the ECO rounds, and neither has a
  sign-off run. c8e2 still fails clocks, and its row stands in
  ``signoff/pending``.
- How far the global route's estimate of clock-pin slew lies from the
  extracted figure has not been measured on one database.
- The global-route stage is slower with three corners; b7's stage times
  were not kept, so the cost of the third corner is not known.
