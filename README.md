# Braniewo-CMD

Braniewo-CMD is one slice of a learned-image decoder: an autoregressive
context-model latent decoder in ASAP7 at 900 MHz. It reads the four-way
interleaved rANS bitstream of one image and its hyperprior features, computes
the entropy parameters of each position with a 48-lane INT8 context model
(masked 5x5 context layer and two 1x1 entropy-parameter layers), decodes 32
INT8 latents per position for two rows as a wavefront, and sends them out in
raster order. Configuration, weights and CDF tables load through an
asynchronous request/acknowledge register port. The block is flat
(`braniewo_cmd`), with 14 fakeram macros. The base's routed database of
run P10s passes sign-off (SIGNOFF PASS braniewo_cmd-base), and so does the
final drop's ECO database of run c2e2 (SIGNOFF PASS braniewo_cmd-cond);
neither has yet come from one clean `make signoff`.

The base revision's RTL was frozen at commit c81729b. The final drop
(`COND = 1`, runs/d1_final_drop_rtl.rst) has since been added under `COND`.
The `COND = 0` build of the current RTL is not the frozen netlist (153,043
cells against 150,448), but `make equivalence` proves the two equivalent
with flops, clock gates and macros cut. The outline was fixed at freeze for
52% utilization: core 366.498 x 227.880 um, die 370.818 x 232.200 um
(86,104 um2), from run P6t (derivation in doc/spec.rst, Core Size).

![Run P9 after global routing: standard-cell density in blue, macros in grey](runs/p9_placement.png)

## Targets and results

Each figure names the run that made it; the runs are described in
[runs/README.rst](runs/README.rst). Macro figures rest on the typical-only
fakeram views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 1.111 ns, WNS >= 0 | base: +15.1 ps (signoff timing groups on the ECO's database, P10s, commit 6f78042); final drop: +13.4 ps (full sign-off run on c2e2's ECO database, SIGNOFF PASS, flow of 660221c with the ECO of 8bc1b36) | P10s; c2e2 |
| Hold, fast corner | >= 0 | base: +0.008 ps (signoff timing groups on the ECO's database, P10s, commit 6f78042; no margin left); final drop: +3.1 ps (full sign-off run, c2e2) | P10s; c2e2 |
| Throughput | <= 48 cycles per position | 48.0 (base), 48.0 (final drop, `condworkload`) | bench, commits 48ce72f and 140d058 |
| Symbol-to-context loop | <= 40 cycles | 36 (base), 36 (final drop) | bench, commits 48ce72f and 140d058 |
| MAC lanes | 40 to 56 | 48 | |
| Cells | planned 160,000 placed (size bar 240,000) | 162,074 after the tree (P9); synthesized 150,448 (frozen), 153,043 (`COND = 0` of the current RTL), 165,805 (`COND = 1`, sign-off's count on c2e2) | P9, P10, c2e2 |
| Utilization | 52% at RTL freeze, final drop at most 56% | 52.27% after the tree (base); 54.89% after the tree (final drop, `scripts/utilization.py`) | P10, c2 |
| Outline | 1.6 : 1, die at most 86,104 um2 | core 366.498 x 227.880 um (1.608 : 1), die 86,104 um2; both revisions equal in outline, 386 pins and 14 macros (`make compare`, P10 against C1 and b2 against c2) | P6t; P10, C1; b2, c2 |
| SLVT share | at most 28% of cells | 16.87% (base); 14.05% (final drop) | P9; c2e2 |
| Port registers | next to their pins | base: 40.3 um on P10 and P10s, over the project's 40 um bound (`make own-checks` fails); 34.6 um after global placement with the current port placement (r1); final drop: 38.0 um (`make own-checks`, c2e2) | P10s; r1; c2e2 |
| Signal routing | M1 to M7 | routed on M2 to M7 with 0 router violations: base (P10, signoff routing PASS on P10s; r1 in 2 h 44 min), final drop (c2e2's full ECO route, 1 h 49 min at 12 threads, signoff routing PASS) | P10s; r1; c2e2 |
| Static IR drop | at most 3% per rail | signoff ir PASS | P9 |
| Coverage | 90% lines and branches | pass on both revisions (`signoff --only coverage`) | commit 140d058 |
| Mutants | bars of the lock | 27 of 30 and 20 of 20 (base), 26 of 30 and 20 of 20 (final drop) | commit 140d058 |
| Sign-off | SIGNOFF PASS | base: SIGNOFF PASS braniewo_cmd-base on the ECO's database, full run in both modes (29 groups, runs/p10s_signoff.txt), not yet from a clean checkout; final drop: SIGNOFF PASS braniewo_cmd-cond on c2e2's ECO database, full run in both modes (27 groups, runs/c2e2_signoff.txt), not yet from a clean checkout | P10s (run at commit 827320e); c2e2 |

A full sign-off run gave SIGNOFF PASS braniewo_cmd-base on the ECO's
database of run P10s, with signoff/pending empty. What is still open for
the base: hold at FF passes by 0.008 ps; the own port-register check fails
on P10s by 0.3 um (fixed in the port placement, not yet routed, C11); and
P10s was built by the flow of commit 36cab5a up to the route, so `make
signoff` from a clean checkout, which now runs the later tree hook and port
placement, has not run to its end: the clean rebuild r1 routed clean in
2 h 44 min, but its tree left the port registers further from the mean
clock arrival than P10's (114.3 ps at worst after the route), so its ECO
took the routing path with 377 changed cells; that route reached 44 GB
and stopped on DRT-1231 in its third pass, as P10e's did, and r1's
sign-off has not run. The last full run before, on P9, missed port-register skew,
clock-pin slew and signal slew (doc/design_review.rst, C8 to C10).

Both revisions were rebuilt from synthesis in runs b2 and c2
(runs/r2_rebuild.rst), with a new hook after global routing that sets the
port registers again on the global route's parasitics (doc/design_review.rst,
C15). The final drop (c2) ends its global route with no port register over
30 ps from the mean (worst 29.6 ps), setup +22.00 ps and hold +10.01 ps,
and its detailed route ended clean from there in 1 h 34 min at 12 threads
(46.1 GB peak). The base's tree leaves far more
port registers late than the final drop's (369 against none over 25 ps);
after the hook, b2's global route leaves 17 over sign-off's 55.6 ps (worst
73.7 ps) on four late west-edge leaves, which no nearby tree net can
bring in; the cause is the tree's west-edge branch. Neither revision has
been routed to the end or signed off in this rebuild.

Runs of 2026-12-26 (runs/r3_eco_and_swaps.rst): on c2's routed database,
sign-off's clocks group passed before any ECO, and its slack and electrical
groups missed setup by 15.8 ps, hold by 10.1 ps and the slew limit on 22
pins (worst 332.7 ps). The ECO (c2e2, commit c3cc53d) no longer moves clock
sinks that the clock-slew limit does not call for, and changed 49 cells and
unrouted 98 nets, against 394 and 807 before. Its incremental route still
stopped on DRT-1231 in four attempts, on seven scan-flop pins whose nets it
had not touched, so `make eco` now routes the whole design again from the
repair's guides after such a stop (commit 8bc1b36). That route of c2 was
started and had not ended when these runs were recorded; c2 has not been
signed off. For the base, the global-route hook now swaps late branches'
clock buffers to faster flavours, each trial measured on parasitics
estimated again (b4, commit a4e1dc1). b4's global route ends with no port
register over 50 ps from the mean (worst 43.7 ps, 5 over 40 ps, against
73.7 ps and 17 over sign-off's 55.6 ps in b2), setup +15.90 ps, hold
+9.31 ps and no overflow; it has not been routed.

Runs of 2026-12-26, second session (runs/r4_c2_signoff.rst): c2e2's full
ECO route ended with no violation after 1 h 49 min at 12 threads (peak
47.4 GB, no DRT-1231), and a full sign-off run on its database gave
SIGNOFF PASS braniewo_cmd-cond (setup +13.4 ps, hold +3.1 ps, port
registers within 39.1 ps of the mean; runs/c2e2_signoff.txt). The own
checks pass on it once the floorplan check's chain tracer follows the
ECO's hold buffers (commit d27e644). The netlist view check found the
hand-off SDC of the shift mode 4 ps off sign-off at the fast corner, since
its port budgets named another reference pin than sign-off's; the SDC
views are now written once a mode and corner, the shift file with the
functional file's pins, and the check passes in all four sessions (commit
c79c26e). The Liberty views still miss by up to 93.9 ps. `make eco` now
routes the whole design at once when its repair destroys wires, since the
incremental route stopped on DRT-1231 in every attempt (commit ad6e1c6).
The base's route from b4's global route ended with no violation after
1 h 17 min at 12 threads (peak 44.5 GB); its final report reads setup
-7.4 ps and hold -2.1 ps. Its ECO (b4e) closed these by 12 flavour swaps
without a route, and sign-off's slack and electrical groups pass on it
(setup +9.4 ps, hold +2.4 ps), while its clocks group fails the clock-pin
slew limit at the typical corner on 112 pins (worst 90.8 ps against
60 ps, a port register of the skew buffer); the base is not signed off.

The final drop: the ECO closed C1's misses by 37 flavour swaps without a
route (setup +13.0 ps, hold +2.1 ps), the own checks pass, and its views
are built. Its full sign-off run passed the 28 groups that ended
(bench, gatesim, lvs, drc, ir, power, clocks, electrical, slack and the
rest) and was then stopped by the kernel for memory in its routing group,
beside r1's ECO route; routing, goals and record are not yet judged, so
that run gave no verdict for `braniewo_cmd-cond` (c2e2's run since gave SIGNOFF PASS, above). The release of both
revisions from one clean `make signoff` has not been made: one revision
takes about 9 hours on this machine (below).

Run P10 (runs/p10_rebuild.rst) rebuilds the base from the current RTL with
a larger global-route adjustment on M2 and M3, which cut the router's
first-pass violations by 20%. Its detailed route ended with no violation
after 2 h 39 min. On its routed database sign-off's timing groups found
setup -2.9 ps, hold -6.0 ps and 7 port registers up to 90.8 ps from the
mean clock arrival, and no slew miss. The ECO's routing repair (P10e) could
not be routed: its detailed route stopped twice on DRT-1231 (a pin without
an access point) in its third pass. The ECO now closes these misses by
flavour swaps first, which keep every wire (P10s): 17 clock-path cells for
the port registers, 2 for setup and 39 for hold, 70 cells with the slew
swaps, none added or moved. Sign-off's clocks, electrical and slack groups
pass every item on that database: setup +15.1 ps, hold +0.008 ps at FF,
port registers within 51.0 ps. The hold margin is nil, and the
lateness of `current[220]`'s branch (a buffer driving 65.7 fF of wire)
is balanced by moving the register tree's trunk, not removed. The final
drop (C1) has been placed and routed in the same outline, pins and macros
at 54.95% utilization; its detailed route ended with no violation after
3 h 0 min at a peak of 48.1 GB (its ECO and sign-off are above).

The flat block routes only with the router under jemalloc (the Makefile
gives it to the router's targets alone, since the ECO repair stopped with
signal 11 inside jemalloc on C1, C13), at a peak of 43.6
to 46.5 GB of the machine's 48 GB. The peak follows the area of a quarter of
the die, not the routing work: an ECO route of about 110 cells reached the
same memory (C3). The two revisions therefore route one after the other,
and the ECO (`make eco`) first swaps flavours on data and clock paths and
calls the router only when swaps cannot close a miss; such a route covers
the whole die, and took over an hour on P10. A full `make signoff` takes about
9 hours a revision on this machine (P9: 2 h 25 min to global route, 3 h 1 min
of detailed route, 30 min of final report and 2 h 26 min of sign-off), so
the release rebuild of both revisions does not fit one session. A full
sign-off run does not fit beside a detailed route either: C1's run, whose
main process held 12.4 GB, was stopped by the kernel when r1's ECO route
climbed in its first pass.

The hand-off views of the base were last built from the ECO's database of
P10s, which passes sign-off. Their LEF check passes, and
the netlist with each corner's SPEF repeats sign-off's setup and hold
within 0.4 ps. The Liberty check fails, because `write_timing_model`
leaves the 5% derates out of the model, which is then up to 93.3 ps
optimistic at the slow corner against flat timing (runs/p10_rebuild.rst).

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` for the base (`signoff/braniewo_cmd.toml`)
and for the final drop (`signoff/braniewo_cmd_cond.toml`), the flow of the
base through global placement, `signoff run --early` on the placed database
and the project's floorplan and scan check (`scripts/check_floorplan.py`).
`REVISION=cond` selects the final drop for the flow and sign-off targets.

`make signoff` runs the flow from synthesis to GDS, the ECO on the routed
database, the whole sign-off in both modes on the ECO's database, and the
project's own checks (`make own-checks`), which cover what the command does
not measure:

| Script | Checks |
|---|---|
| `scripts/scan_shift.py` | traces the 16 chains in the final netlist and shifts a random pattern through all of them (Verilator) |
| `scripts/reset_xcheck.py` | four-state simulation (Icarus): no control output is unknown after both resets, on the synthesized and the final netlist |
| `scripts/port_registers.py` | every port register within 40 um of its pin |
| `scripts/utilization.py` | utilization after the clock tree, at most 56% |
| `scripts/vt_share.py` | SLVT at most 28% of the cells |
| `scripts/check_floorplan.py` | outline, macros, keep-outs, no logic on the rows of a pinless macro gap, pin sides, routing layers, scan flops and chains |

Skew at the port registers is judged by the command itself (check `clocks`),
so no own script repeats it. Each own script was seen to fail on a bad input
(runs/README.rst). Other targets: `make model`, `make bench`, `make place`,
`make cts`, `make grt` (up to global routing), `make route`, `make finish`,
`make eco` (flavour swaps on the routed database, which keep every cell's
place and wires: clock-path cells of port registers more than 50 ps from
the mean clock arrival, drivers over the slew bound, the worst setup path's
drivers, and launch and capture cells of hold paths; only when swaps leave a
miss, clock sinks beyond a macro whose clock slew is over 87 ps at the
slow corner and port registers moved to other tree nets, output buffers
sized up, and buffering, after which the whole design is routed again
from the repair's guides, or with `ECO_ROUTE=incremental` first the
router's incremental route; in the ORFS variant `eco`),
`make views` and `make views-check` (hand-off views in `build/REVISION/views`
and their checks against the database, flat timing and the sign-off report), `make equivalence`
(the `COND = 0` netlist against the frozen one, `scripts/cond_equivalence.py`),
`make compare` (outline, pins and macros of the two revisions' placed
databases, `scripts/compare_floorplans.py`), `scripts/clock_ports.py` (clock
insertion delay and skew at the port registers), `scripts/port_clock_table.tcl`
(each port register's clock arrival, place and clock driver after the tree,
run through the flow's `run` target; usage in its header), `make do-STAGE` (one ORFS stage again, for example
`make do-5_1_grt`), `make check`, `make utilization`, `make vt-share` and
`make picture`. Build results go to `build/`, which may be a link to a cache
folder. `WORK_HOME` chooses another build folder. A stage is redone when
the content of what it reads changes: `scripts/keep_dates.py` gives
unchanged inputs their recorded dates, and `scripts/stale_stages.py`
removes a result older than a project hook or script that its stage
sources (the table `STAGE_INPUTS` in the Makefile), which ORFS does not
track. `STAGE_INPUTS=` on the command line turns that removal off, for a
database kept from an earlier flow.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, and
Python 3 with NumPy and pytest (pytest is installed from PyPI by `.ci/run`).
`make route`, `make finish`, `make eco` and `make signoff` also need Debian's
libjemalloc2, which the detailed router runs with (runs/p7_route_memory.rst).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `slot_program.sv` is generated by `model/schedule.py` |
| `tb/` | top-level testbench, the macro and clock-gate simulation models, and the gate-level benches of the own checks (`tb/gate/`) |
| `model/` | bit-exact reference model, encoder, case generator, slot program and cycle model, with their tests |
| `tests/cases/` | bench cases written by `model/make_cases.py` (base) and `model/make_cond_cases.py` (final drop, `cond*`) |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, port placement, clock tree, scan and ECO scripts |
| `scripts/` | own checks of netlists and databases, and the layout picture |
| `signoff/` | sign-off configurations of the base and the final drop, and the specification's locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and pictures |
