# Braniewo-CMD

Braniewo-CMD is one slice of a learned-image decoder: an autoregressive
context-model latent decoder in ASAP7 at 900 MHz. It reads the four-way
interleaved rANS bitstream of one image and its hyperprior features, computes
the entropy parameters of each position with a 48-lane INT8 context model
(masked 5x5 context layer and two 1x1 entropy-parameter layers), decodes 32
INT8 latents per position for two rows as a wavefront, and sends them out in
raster order. Configuration, weights and CDF tables load through an
asynchronous request/acknowledge register port. The block is flat
(`braniewo_cmd`), with 14 fakeram macros. Two revisions build from one RTL:
the base (`COND = 0`) and the final drop with channel-group conditioning
(`COND = 1`).

The outline was fixed when the base RTL was frozen (commit c81729b) for 52%
utilization: core 366.498 x 227.880 um, die 370.818 x 232.200 um
(86,104 um2), from run P6t (doc/spec.rst, Core Size). The RTL of both
revisions was repaired after the freeze at commit af4b4ec (register
crossing across resets, hyperprior stream start, stall detector under
output stalls, image end; doc/design_review.rst, F8 to F12) in the same
outline. On that RTL the base's ECO database of run b6e passes a full
sign-off run (SIGNOFF PASS braniewo_cmd-base, runs/b6e_signoff.txt), built
in a clone and not yet by one clean `make signoff`. The final drop's layout
c6 has reached global routing and is not routed or signed off, so the
block is not signed off. The databases that passed sign-off before, P10s
(base) and c2e2 (final drop), hold the RTL before the repairs and are not
delivered.

![Run b6e, the base's routed ECO database: standard-cell density in blue, macros in grey](runs/b6e_final.png)

## Targets and results

Each figure names the run that made it; the runs are described in
[runs/README.rst](runs/README.rst). Figures of the repaired RTL (af4b4ec)
come from runs b6 and c6 and from the bench; those marked "before the
repairs" come from the signed-off databases of the earlier RTL. Macro
figures rest on the typical-only fakeram views and are estimates.

| Target | Specification | Repaired RTL | Before the repairs |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 1.111 ns, WNS >= 0 | base: sign-off +21.58 ps (b6e); final drop: flow's figure after global routing +20.38 ps (c6), not routed | sign-off +15.1 ps (P10s), +13.4 ps (c2e2) |
| Hold, fast corner | >= 0 | base: sign-off +2.26 ps (b6e); final drop: flow's figure after global routing +10.01 ps (c6) | sign-off +0.008 ps (P10s), +3.1 ps (c2e2) |
| Throughput | <= 48 cycles per position | 48.0 (base `workload`, final drop `condworkload`), sign-off bench at 385a524 | 48.0, 48.0 |
| Symbol-to-context loop | <= 40 cycles | 36, 36 | 36, 36 |
| MAC lanes | 40 to 56 | 48 | 48 |
| Cells | planned 160,000 placed (size bar 240,000) | synthesized 153,209 (b6), 166,616 (c6) | 165,805 (sign-off's count on c2e2) |
| Utilization | 52% at freeze, final drop at most 56% | 52.28% (b6), 54.88% (c6) after the tree, `scripts/utilization.py` | 52.27% (P10), 54.89% (c2) |
| Outline, pins, macros | 1.6 : 1, die at most 86,104 um2, both revisions alike | 1.608 : 1, 86,104 um2; b6 and c6 placed databases equal in outline, 386 pins and 14 macros (`make compare`, runs/r5_compare_floorplans.txt) | P10 and C1, b2 and c2 equal |
| Port registers at the mean clock arrival | within 55.6 ps (sign-off) | base: sign-off 24.3 ps (b6e); final drop: 22.5 ps, flow's figure after global routing (c6) | 51.0 ps (P10s), 39.1 ps (c2e2) |
| Port registers next to their pins | 40 um (the project's bound) | 36.7 um (b6e, `make own-checks`), 38.4 um (c6 after global routing) | 40.3 um (P10s, over), 38.0 um (c2e2) |
| SLVT share | at most 28% of cells | 18.45% (b6e), 13.38% (c6 after global routing) | 16.87% (P9), 14.05% (c2e2) |
| Signal routing | M1 to M7 | base: 0 router violations in 56 min at 12 threads, signoff routing PASS (b6e); final drop: global route without overflow (c6) | signoff routing PASS (P10s, c2e2) |
| Static IR drop | at most 3% per rail | base: 0.56% (b6e, signoff ir PASS); final drop: not run | signoff ir PASS (P10s, c2e2) |
| Coverage | 90% lines and branches | PASS on both revisions (385a524) | PASS |
| Mutants | bars of the lock (85% and 70%) | 27 of 30 and 20 of 20 (base), 26 of 30 and 20 of 20 (final drop), 385a524 | 27 of 30 and 20 of 20, 26 of 30 and 20 of 20 |
| Sign-off | SIGNOFF PASS | base: SIGNOFF PASS braniewo_cmd-base (b6e, 28 groups, runs/b6e_signoff.txt); final drop: not run | SIGNOFF PASS braniewo_cmd-base (P10s, runs/p10s_signoff.txt), braniewo_cmd-cond (c2e2, runs/c2e2_signoff.txt) |

## Open items

- The final drop of the repaired RTL (c6) must be routed, taken through
  the ECO and signed off, and both revisions built by one clean `make
  signoff` for the release.
  One revision takes about 5 to 7 hours here (1 h 15 min to 1 h 30 min to
  global route at 7 threads, 1 h 20 min to 1 h 50 min of detailed route,
  15 min of finish, 20 min to 2 h of ECO, 1 h 5 min of sign-off), and the
  detailed router peaks at 44 to 47 GB of the machine's 48 GB, so the two
  revisions route one after the other (doc/design_review.rst, C3).
- The base's last ECO database before the repairs (b4e) failed sign-off's
  clock-pin slew at the typical corner on 112 pins. Slower clock-cell swaps
  of the ECO's hold walk are the cause found by reasoning
  (runs/r5_repaired_rtl.rst). b6e passes with 36.8 ps, but its ECO made no
  clock-cell swap, so the guard against them (commit 53a4c1c) has not yet
  acted on a routed database.
- The Liberty views miss flat timing by up to 93.9 ps, because
  `write_timing_model` writes no derates and no separate early and late
  tables (doc/integration.rst, Views).
- The cause of the router's DRT-1231 stops on ECO routes (C5) is not known;
  `make eco` routes the whole design again when the repair destroys wires.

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
drivers, and launch and capture cells of hold paths, where a slower clock
cell that leaves more clock sinks over 82 ps at the slow corner is taken
back; only when swaps leave a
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
