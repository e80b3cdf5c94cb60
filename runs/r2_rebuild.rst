=====================================================================
b2 and c2: Rebuild of Both Revisions, Port Registers at Global Route
=====================================================================

The build folder held no result of the earlier runs (r1, C1), so both
revisions were built again from synthesis on 2026-12-25, side by side: b2
(``REVISION=base``, ``NUM_CORES=8``) and c2 (``REVISION=cond``,
``NUM_CORES=6``), with the flow of commit 9447a33 and the new hook after
global routing, ``flow/hooks/global_route_post.tcl`` (commit 660221c; C15
in doc/design_review.rst). Thread counts are pinned per run, since a run
repeats exactly only at a fixed count.

Synthesis to the Tree
=====================

Stage times and peaks are the stage logs' own ``Elapsed time`` lines.

============================ ================ ================
Stage                        b2 (base)        c2 (cond)
============================ ================ ================
Synthesis (1_2_yosys)        4 min 15 s       4 min 36 s
Floorplan (2_1 to 2_4)       4 min 33 s       4 min 48 s
Global placement (3_3)       15 min 43 s      15 min 8 s
Resizing, detailed placement 10 min 9 s       11 min 43 s
Tree (4_1_cts)               17 min 11 s,     17 min 54 s,
                             3.7 GB           3.9 GB
Setup, hold after the tree   +20.58, +10.00   +20.93, +10.00
                             ps               ps
Hold buffers at the tree     6,628            6,337
Port registers after the     63.8 ps, 369     17.9 ps, none
tree hook (worst, over 25    over 25 ps       over 25 ps
ps, placement estimates)
============================ ================ ================

b2's tree hook left the port registers as r1's did (369 over 25 ps): the
base's tree is the same as r1's, and the cause of its late west-edge
branch is still open (runs/p10_rebuild.rst).

Global Route of c2
==================

The stock global route needed no overflow repair at the end (no overflow on
any layer; M2 at 51.8%, M3 44.5%, M4 39.9%). The repair with global-route
parasitics took 32 min for repair_timing, most of it hold (775 endpoints,
1,311 buffers). The hook then read the port registers and the clock wire::

    global_route_post: before the moves, port registers up to 56.6 ps from the mean, 6 over 30.0 ps
    route_clocks: slow clock wire 0.1794 ps/um + 0.000000 ps/um2 from 930 sinks, 9.0 ps at 50 um
    route_clocks: gate u_core.u_dec1.u_capture_gate.u_icg moved, its 7 port registers from 56.6 to 37.2 ps (estimate 36.5)
    route_clocks: round 1, port registers of core_clk up to 43.7 ps from the mean, 3 over 30.0 ps, 0 moves taken back, 3 moved
    route_clocks: round 2, port registers of core_clk up to 29.6 ps from the mean, 0 over 30.0 ps, 0 moves taken back, 0 moved
    global_route_post: after repair, port registers up to 29.6 ps from the mean, 0 over 30.0 ps
    worst slack max 22.00
    worst slack min 10.01
    tns max 0.00

The hook took 595 s and the whole stage 63 min 30 s at a peak of 6.8 GB.
Its ``5_1_grt.odb`` was then removed by the next ``make`` (the hook had
been edited while the stage ran, after the stage had read it; see below),
so the stage ran again in a clone at commit 660221c, at the same thread
count, in 62 min 17 s: every figure above repeated exactly (56.6 ps and 6
over 30 ps before the moves, 29.6 ps after repair, +22.00 and +10.01 ps).
The detailed route of c2 started from it at 20:50 in that clone (12
threads, jemalloc); its figures are not part of this record.
On r1 the port registers moved by at most 12.9 ps from the global route to
the extracted route, so c2's port registers should reach sign-off within
about 43 ps of the mean (55.6 ps allowed); this is a forecast, not a
measurement.

Global Route of b2
==================

The first global route of b2 ran the hook before the fixes of commit
660221c. Its stock part matched r1's (port registers up to 122.8 ps from the
mean, 348 over 30 ps), and it stopped in the hook's repair::

    route_clocks: 37 leafs moved, 22 kept
    route_clocks: round 3, port registers of core_clk up to 70.8 ps from the mean, 255 over 30.0 ps, 0 moves taken back, 0 moved
    [ERROR EST-0104] inconsistent parasitics state

Its stock database (``5_1_grt_stock.odb``) was kept, and the causes were
found on it with scratch sessions that load it, route it globally again
with the flow's settings and run the hook or a single step. Those sessions
route from scratch rather than incrementally, so their port registers
start at 102.9 ps from the mean (352 over 30 ps), not 122.8 ps.

EST-0104
--------

One clock-pin move of one register, then repair_timing, reproduced the
stop each time: with the moved net routed again incrementally, with the
whole design routed again, and with the move made through OpenSTA's
``disconnect_pin`` and ``connect_pin``. Without a move, or after
re-reading the constraints alone, the repair ran. It also ran after the
move when the parasitics were estimated from placement first and then from
the global route again, which the hook now does before its repair.

Leaf Buffers and Empty Nets
---------------------------

The trials of the hook on b2's stock global route are given below (before
the repair, which stopped on EST-0104 in the first three).

=============================== ============ =========== ==================
Trial                           Worst (ps)   Over 30 ps  Notes
=============================== ============ =========== ==================
Gates, leaf buffers (4 a net),  56.3         193         2 empty leaf
registers                                                buffers removed
                                                         after the rounds
Gates, registers                65.3, then   146, then   9 empty leaf
                                47.2         149         buffers removed
                                                         after the rounds
Gates, leaf buffers (1 a net,   60.4, then   250, then   3 removed
trunk nets only), registers     49.4         250
Commit 660221c: gates,          69.0, after  144, after  setup +22.94 ps,
registers, no move takes a      repair 68.8  repair 142  hold +8.86 ps after
net's last sink                                          repair
Gates, registers, empty leaf    61.4, after  148, after  10 removed in the
buffers removed in each round   repair 61.3  repair 148  rounds; setup
(commit 4294428)                                         +22.94 ps, hold
                                                         +8.86 ps after
                                                         repair
Gates, leaf buffers (1 a net,   59.5         250         3 removed in the
trunk nets only), registers,                             rounds
empty leaf buffers removed
=============================== ============ =========== ==================

Moving a leaf buffer's input to another tree net brought many late groups
in (``clkbuf_leaf_78``: 55.5 to 14.1 ps), but others came out 25 to 40 ps
later than estimated and were taken back, and the kept ones left more
registers over 30 ps. When every register had left a leaf, its buffer drove
an empty net, which the global router leaves unrouted. The second and
third trials read 47.2 and 49.4 ps once those buffers were removed, but
that reading was taken before the parasitics were estimated again, and it
did not hold: the same removal inside the rounds, followed by a fresh
estimate, read 61.4 ps with 148 registers over 30 ps (fifth trial, below).
Commit 660221c forbade the last sink's move instead, and the west-edge
leaves each kept one late register (``clkbuf_leaf_59`` to ``_80``, 46.6 to
60.3 ps). Commit 4294428 lets the last register leave and removes the emptied leaf
buffer with its net after each round's take-backs, then reads the
arrivals again. After its repair, by ``scripts/port_clock_table.tcl``
(``PORT_STAGE=5_1_grt``) on the trial's database, 144 port registers stood
over 30 ps, 21 over 40 ps, 13 over 50 ps and 10 over 55.6 ps, all of the
last on three late leaves::

    clknet_leaf_81_core_clk_regs  1 register  +61.3 ps  u_core.g_engine[0].u_window.current[86], 45 um from its driver
    clknet_leaf_77_core_clk_regs  8 registers +56.5 ps  u_frontend.u_input.entry0[27] ..., x = 2 um
    clknet_leaf_78_core_clk_regs  4 registers +55.7 ps  u_frontend.u_input.entry0[32] ..., x = 3 um
    clknet_leaf_73_core_clk_regs  4 registers +49.5 ps  u_frontend.u_input.entry1[43] ..., x = 5 um

No tree net within 60 um of the west edge arrives early enough for them.
The ECO's clock-path flavour swaps (C5, P10s) closed 7 registers over
55.6 ps on P10; whether they close these has not been run. The cause is
the base's tree: c2 left no port register over 25 ps at the tree, b2 369.

b2 in the Flow with the Hook of Commit 660221c
----------------------------------------------

The second global route of b2 (8 threads, 57 min 1 s, 6.4 GB) ran the hook
of commit 660221c. The flow's incremental route starts further out than the
scratch sessions' fresh route, and the hook ended worse than in its trial::

    global_route_post: before the moves, port registers up to 122.8 ps from the mean, 348 over 30.0 ps
    route_clocks: slow clock wire 0.2154 ps/um + 0.000669 ps/um2 from 1901 sinks, 12.4 ps at 50 um
    route_clocks: round 4, port registers of core_clk up to 71.3 ps from the mean, 218 over 30.0 ps, 0 moves taken back, 0 moved
    route_clocks: 316 moves kept, 0 taken back after the last round
    global_route_post: after repair, port registers up to 72.4 ps from the mean, 218 over 30.0 ps
    worst slack max 21.64
    worst slack min 9.31
    tns max 0.00

The hook took 813 s. Its repair added 246 hold buffers for 131 endpoints,
most of them scan inputs of moved window registers, and left hold at
+9.31 ps, inside the 10 ps margin but met.

The hook was edited (commit 4294428) while this stage ran, after the stage
had read it. The next ``make grt`` took the stage's result, which was newer
than the edit, as up to date: ``scripts/keep_dates.py`` had recorded the
edited content with the edit's date. It now dates a changed input when it
finds the change (commit 95e36cb), and b2's ``5_1_grt.odb`` was removed by
hand to run the stage again with the hook of commit 4294428.

b2 in the Flow with the Hook of Commit 4294428
----------------------------------------------

The third global route of b2 (8 threads, 69 min 0 s, 5.3 GB) ran the hook
of commit 4294428. It removed 8 emptied leaf buffers in its rounds and
ended no better than the hook of 660221c in the flow::

    route_clocks: round 3, port registers of core_clk up to 72.7 ps from the mean, 228 over 30.0 ps, 0 moves taken back, 0 moved
    global_route_post: after repair, port registers up to 73.7 ps from the mean, 228 over 30.0 ps
    worst slack max 24.93
    worst slack min 9.31
    tns max 0.00

``scripts/port_clock_table.tcl`` (``PORT_STAGE=5_1_grt``) on its database
read 226 port registers over 30 ps, 19 over 40 ps and 17 over 55.6 ps, all
of the last on four late leaves at the west edge::

    clknet_leaf_81_core_clk_regs  1 register  +73.7 ps  u_core.g_engine[0].u_window.current[86]
    clknet_leaf_79_core_clk_regs  2 registers +70.0 ps  u_frontend.u_input.entry0[43] ...
    clknet_leaf_77_core_clk_regs  9 registers +68.7 ps  u_frontend.u_input.entry0[27] ...
    clknet_leaf_78_core_clk_regs  5 registers +67.8 ps  u_frontend.u_input.entry0[32] ...

Two hook versions and five trials have not brought these leaves in: every
tree net within reach of the west edge arrives late. A trace of b2's tree
(``4_cts.odb``, driver by driver from each leaf buffer to the clock port)
shows why. Leaves 77, 78 and 79 hang on ``clknet_7_10__leaf_core_clk_regs``
(15 leaf buffers on one ``BUFx12``, ``clkbuf_7_10__f``) and leaf 81 on
``clknet_7_11__leaf_core_clk_regs`` (16). Both are at the end of the branch
that runs farthest from the register tree's root. That branch is root
(x 185 um) to 150, 115, 92, 78, 47, 29 and 12 um, and then the leaves at
x 3 to 6 um. A central leaf (``clkbuf_leaf_300``) has as many levels, but
its fan-out buffer drives 8 leaf buffers and its branch stays within 65 um
of the root. A scratch trial on b2's ``4_cts.odb`` split each of the two
nets, moving the northern half of its leaf buffers (8 of 15, 8 of 16) to a
new ``BUFx12`` on the same parent net, then legalized. By placement
estimates (platform clock RC, as in ``scripts/port_clock_table.tcl`` at
4_cts), the 116 port registers below those leaves went from at most
44.2 ps to 39.3 ps from the mean. The worst port register of the design,
89.1 ps, and the count over 25 ps (363) stayed as they were. The split
alone is therefore worth about 5 ps. At global route these leaves stand
about 25 ps later than the tree's estimate, and that difference has not
been explained. The remedy lies in the base's tree, which has not been
changed; changing it redoes the tree stage of the base. The base has not
been routed in this rebuild.

Open
====

* Base: 17 port registers over 55.6 ps at global route (b2); the tree's
  west-edge branch is the cause. Not routed, not signed off.
* Final drop: c2's detailed route (12 threads, jemalloc, from 20:50)
  ended clean after 12 passes, in 1 h 34 min 19 s by its stage log, at a
  peak of 46.1 GB by the router's report (47.2 GB resident by the stage
  log). The machine's used memory reached 48.3 GB with b2's global route
  beside the first pass, and 4.4 GB went to swap. The final report
  (``6_report``, 761 s) read setup -15.85 ps (TNS -24.0 ps). The ECO then
  measured the port registers on the extracted database at 37.9 ps at worst
  (none over 50 ps). That is 8.3 ps later than at global route, inside r1's
  range of -12.9 to +12.5 ps. The ECO's swaps met setup and hold (3 setup
  and 28 hold swaps, 12 slow drivers to SLVT), but 23 pins stayed over the
  316 ps slew bound, two of them the outputs ``lat_data[39]`` and
  ``[50]``. The ECO therefore took its routing path: 14 clock sinks moved
  off leaves routed around macros (C9; both window gates and three gates of
  the conditioning bank among them), two output drivers sized up, 394
  cells changed and the wires of 807 nets destroyed. Its detailed route
  (``make eco``'s loop, 12 threads) stopped 10 min into its first pass, at
  50% with 1,134 violations and 36.8 GB, on a scan-enable pin. Whether the
  repair had changed that pin's net was not checked. The loop's second
  attempt, with that net unrouted too, stopped the same way at 90% of its
  first pass (1,797 violations), again on a scan-enable pin. The third
  attempt was running when this record was written. Sign-off has not run::

      [ERROR DRT-1231] Pin u_core.u_dec0.state\[2\]\[11\]$_DFFE_PP_/SE does not have access point
      [ERROR DRT-1231] Pin u_core.g_engine\[1\].u_window.near_column\[0\]\[633\]$_DFF_P_/SE does not have access point

  The route of c2 itself, before the ECO::

      [INFO DRT-0199]   Number of violations = 49224.
      [INFO DRT-0267] cpu time = 04:55:14, elapsed time = 00:27:07, memory = 3521.93 (MB), peak = 44291.72 (MB)
      [INFO DRT-0199]   Number of violations = 7003.
      [INFO DRT-0267] cpu time = 06:39:33, elapsed time = 00:36:15, memory = 3872.96 (MB), peak = 46062.46 (MB)
      [INFO DRT-0199]   Number of violations = 4756.
      [INFO DRT-0199]   Number of violations = 149.
      [INFO DRT-0199]   Number of violations = 0.
* The candidate search of ``route_clocks::rehang`` repeats that of
  ``port_clocks::rehang`` (``flow/port_clocks.tcl``) with another wire
  model. Sharing it changes a tree-stage input and redoes the tree of both
  revisions, so it waits for the next change to the tree.
