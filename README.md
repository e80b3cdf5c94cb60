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
revisions was repaired after the freeze in the same outline: at commit
af4b4ec (register crossing across resets, hyperprior stream start, stall
detector under output stalls, image end; doc/design_review.rst, F8 to F12),
at commit 2432c50 (packed conditioning registers, final drop only) and at
commit cbc8d6e (a row that waits for its hyperprior beat behind the other
row's full queue counts as stuck, so a wide image whose lower row is cut is
abandoned instead of hanging the slice; F13). Both revisions were laid out
again from synthesis with the RTL of cbc8d6e, as runs b7 (base) and c8
(final drop), and each took two ECO rounds of flavour swaps without new
routing. The delivered databases are b7e2 and c8e2. The base's b7e2 passes a full sign-off run (SIGNOFF PASS
braniewo_cmd-base, runs/b7e2_signoff.txt). The final drop's c8e2 passes
every group but clocks: 87 clock pins read up to 84.1 ps of slew at the
typical corner against 60 ps (SIGNOFF FAIL braniewo_cmd-cond,
runs/c8e2_signoff.txt), and the miss stands in `signoff/pending`.
Neither was built by one clean `make signoff`, so the block is not signed
off. Both were built by the flow of commit 721af99. The flow has since
read the clock-pin slew at the typical corner, where sign-off bounds it, in
the hook after global routing and in the ECO rounds; with it, both
revisions were laid out again up to global routing (runs b8 and c9,
runs/r8_clock_slew_guard.rst), and neither has yet been routed through the
ECO rounds and signed off. The databases of the earlier RTL (b6e2 and c7e2, and before them P10s
and c2e2) passed sign-off and are not delivered.

![Run b7e2, the base's delivered database: standard-cell density in blue, macros in grey](runs/b7e2_final.png)

## Targets and results

Each figure names the run that made it; the runs are described in
[runs/README.rst](runs/README.rst). Figures of the delivered databases come
from the sign-off runs of b7e2 and c8e2 (RTL of cbc8d6e) and from the
bench; the last column gives those of the databases of the earlier RTL.
Macro figures rest on the typical-only fakeram views and are estimates.

| Target | Specification | Base (b7e2) | Final drop (c8e2) | Earlier RTL (b6e2, c7e2) |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 1.111 ns, WNS >= 0 | +19.75 ps | +8.69 ps | +21.58 ps, +21.63 ps |
| Hold, fast corner | >= 0 | +2.08 ps | +1.99 ps | +2.26 ps, +2.51 ps |
| Throughput | <= 48 cycles per position | 48.0 (`workload`) | 48.0 (`condworkload`) | 48.0, 48.0 |
| Symbol-to-context loop | <= 40 cycles | 36 | 36 | 36, 36 |
| MAC lanes | 40 to 56 | 48 | 48 | 48 |
| Cells | planned 160,000 placed (size bar 240,000) | synthesized 150,369 | synthesized 166,567 | 153,209, 166,886 |
| Utilization | 52% at freeze, final drop at most 56% | 51.96% after the tree (b7) | 54.90% after the tree (c8) | 52.28% (b6), 55.00% (c7) |
| Outline, pins, macros | 1.6 : 1, die at most 86,104 um2, both revisions alike | 1.608 : 1, 86,104 um2 | equal to the base in outline, 386 pins and 14 macros (`make compare` on b7 and c8, runs/r7_compare_placed.txt; b7e2 and c8e2, runs/r7_compare_final.txt) | b6 and c7 equal |
| Port registers at the mean clock arrival | within 55.6 ps (sign-off) | 37.2 ps | 30.9 ps | 24.3 ps, 49.2 ps |
| Port registers next to their pins | 40 um (the project's bound) | 35.0 um (`make own-checks`) | 39.5 um (`make own-checks`) | 36.7 um, 39.0 um |
| SLVT share | at most 28% of cells | 19.47% | 12.94% | 18.45%, 12.48% |
| Clock-pin slew, typical corner | at most 60 ps (sign-off) | 59.9 ps | 84.1 ps on 87 pins, FAIL (pending) | 36.8 ps, 47.5 ps |
| Signal routing | M1 to M7 | 0 router violations, signoff routing PASS | 0 router violations, signoff routing PASS | signoff routing PASS |
| Static IR drop | at most 3% per rail | 0.78% | 0.52% | 0.56%, 0.53% |
| Power, typical corner, workload | not specified | 71.25 mW | 72.70 mW | 71.19 mW, 72.44 mW |
| Coverage | 90% lines and branches | PASS, lines 100%, branches 99.7% | PASS, lines 100%, branches 99.5% | PASS |
| Mutants | bars of the lock (85% and 70%) | 27 of 30, 20 of 20 | 26 of 30, 20 of 20 | 27 of 30 and 20 of 20 each |
| Views | LEF, Liberty, netlist, SPEF match the database (`make views-check`) | all pass; Liberty within 0.5 ps of flat timing | all pass; Liberty within 0.6 ps of flat timing | all pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS braniewo_cmd-base (28 groups, runs/b7e2_signoff.txt) | SIGNOFF FAIL braniewo_cmd-cond, 27 groups pass, clocks fails (runs/c8e2_signoff.txt) | SIGNOFF PASS, both |

## Open items

- The clock-pin slew of c8e2 is over its limit: 84.1 ps at the typical
  corner on 87 clock pins, against 60 ps. The worst pins hang on one leaf
  net of the west edge, whose BUFx12 drives 23 port registers spread over
  50 um of height after the port-register moves of the hook after global
  routing. The flow that built it guarded clock slew only at the slow
  corner (82 ps), so it did not see the miss. The row stands in
  `signoff/pending` until a database of the current flow passes.
- The global route's estimates read clock-pin slew far above sign-off's
  extracted figures: up to 213.4 ps at the typical corner on fakeram clock
  pins of b8, where b7e2, clocked the same way, passed 60 ps. The hook's
  bound of 55 ps is judged on those estimates, and the gap has not been
  measured on one database (runs/r8_clock_slew_guard.rst).
- The clock-pin slew of b7e2 passes by 0.1 ps (59.9 ps at the typical
  corner).
- Neither revision has yet been built by one clean `make signoff`, which
  now includes the second ECO round (`make eco2`). One revision took about
  4 to 7 hours here before the global route loaded the typical corner,
  whose stage then took 1 h 57 min (b8) and 2 h 32 min (c9), and the detailed router of the final drop needs up to
  48.8 GB, so the two revisions route one after the other
  (doc/design_review.rst, C3). b7 and c8 ran up to global routing at 7
  threads side by side and routed at the Makefile's 12, so a rebuild at 12
  threads throughout may not repeat them exactly.
- The slower clock-cell swaps that made the base's old database b4e fail
  the clock-pin slew check are taken back when they leave more clock sinks
  over 58 ps at the typical corner. No ECO round of the current flow has
  run yet.
- The ECO rounds count every port budget from the reference pin that
  sign-off names at the fast corner, so the setup of port paths at the slow
  corner, which sign-off counts from another pin, is judged by sign-off
  alone.
- Two stages of c7 stopped once with signal 11 at 12 threads while clock
  pins were moved (the tree stage and the hook after global routing). Each
  ran through when started again, the global route at 7 threads. b7 and c8
  ran those stages at 7 threads without a stop. The cause is not known
  (runs/r6_packed_cond_registers.rst).
- The cause of the router's DRT-1231 stops on incremental ECO routes (C5)
  is not known; `make eco` routes the whole design again when the repair
  destroys wires.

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
database and its second round (`make eco2`), the whole sign-off in both
modes on the second round's database, and the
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
`make cts`, `make grt` (up to global routing; its session loads the
typical corner as well, and its hook keeps clock pins within 55 ps of slew
there: moves of port registers and clock gates that leave a net's sinks over
it go back, and sinks over it move to nearer nets of their tree),
`make route`, `make finish`,
`make eco` (port budgets counted from the reference pin that sign-off names
at the fast corner alone, `flow/eco_sdc.tcl`, then flavour swaps on the
routed database, which keep every cell's place and wires, with the typical
corner loaded: drivers of clock pins over 58 ps of slew at the typical
corner, clock-path cells of port registers more than 50 ps from
the mean clock arrival, drivers over the slew bound, the worst setup path's
drivers, and launch and capture cells of hold paths, where a slower clock
cell that leaves more clock sinks over 58 ps at the typical corner is taken
back; only when swaps leave a
miss, clock sinks beyond a macro whose clock slew is over 58 ps at the
typical corner and port registers moved to other tree nets, output buffers
sized up, and buffering, after which the whole design is routed again
from the repair's guides, or with `ECO_ROUTE=incremental` first the
router's incremental route; in the ORFS variant `eco`), `make eco2` (the
same repair again on the first round's routed database and extraction, in
the variant `eco2`, which is the database that is delivered and signed
off),
`make views` and `make views-check` (hand-off views in `build/REVISION/views`,
with early and late Liberty models at each corner, and their checks against
the database, flat timing and the sign-off report), `make equivalence`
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
The detailed route of the final drop reaches 48.8 GB resident, so a machine
of 48 GB needs swap space for it; run c6 used at most 2.6 GB of a 24 GB
swap file (doc/design_review.rst, C3).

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
