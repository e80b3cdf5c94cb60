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
outline, and both revisions were laid out again from it. The base's ECO
database b6e passes a full sign-off run (SIGNOFF PASS braniewo_cmd-base,
runs/b6e_signoff.txt), and the second ECO round changed nothing on it. The final drop's database c6e2
passes every sign-off group but two, a hold miss of 1.14 ps on one scan
input path and the match of the netlist against the RTL, which stand in
`signoff/pending`.
Both were built in a clone, not yet by one clean `make signoff`, so the
block is not signed off. The databases that passed sign-off before, P10s
(base) and c2e2 (final drop), hold the RTL before the repairs and are not
delivered.

![Run b6e, the base's routed ECO database: standard-cell density in blue, macros in grey](runs/b6e_final.png)

## Targets and results

Each figure names the run that made it; the runs are described in
[runs/README.rst](runs/README.rst). Figures of the repaired RTL (af4b4ec)
come from the sign-off runs of b6e and c6e2 and from the bench; those
marked "before the repairs" come from the signed-off databases of the
earlier RTL. Macro figures rest on the typical-only fakeram views and are
estimates.

| Target | Specification | Repaired RTL, base (b6e) | Repaired RTL, final drop (c6e2) | Before the repairs |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 1.111 ns, WNS >= 0 | +21.58 ps | +19.58 ps | +15.1 ps (P10s), +13.4 ps (c2e2) |
| Hold, fast corner | >= 0 | +2.26 ps | -1.14 ps on 1 of 53,141 endpoints (`scan_in[10]`), pending | +0.008 ps (P10s), +3.1 ps (c2e2) |
| Throughput | <= 48 cycles per position | 48.0 (`workload`) | 48.0 (`condworkload`) | 48.0, 48.0 |
| Symbol-to-context loop | <= 40 cycles | 36 | 36 | 36, 36 |
| MAC lanes | 40 to 56 | 48 | 48 | 48 |
| Cells | planned 160,000 placed (size bar 240,000) | synthesized 153,209 | synthesized 166,616 | 165,805 (c2e2) |
| Utilization | 52% at freeze, final drop at most 56% | 52.28% after the tree (b6) | 54.88% after the tree (c6) | 52.27% (P10), 54.89% (c2) |
| Outline, pins, macros | 1.6 : 1, die at most 86,104 um2, both revisions alike | 1.608 : 1, 86,104 um2 | equal to the base in outline, 386 pins and 14 macros (`make compare` on b6 and c6, runs/r5_compare_floorplans.txt; b6e and c6e final databases, runs/r5_compare_final.txt) | P10 and C1, b2 and c2 equal |
| Port registers at the mean clock arrival | within 55.6 ps (sign-off) | 24.3 ps | 32.5 ps | 51.0 ps (P10s), 39.1 ps (c2e2) |
| Port registers next to their pins | 40 um (the project's bound) | 36.7 um (`make own-checks`) | 38.4 um (`make own-checks`) | 40.3 um (P10s, over), 38.0 um (c2e2) |
| SLVT share | at most 28% of cells | 18.45% | 13.36% | 16.87% (P9), 14.05% (c2e2) |
| Clock-pin slew, typical corner | at most 60 ps (sign-off) | 36.8 ps | 49.7 ps | 90.8 ps (b4e, failed) |
| Signal routing | M1 to M7 | 0 router violations, signoff routing PASS | 0 router violations, signoff routing PASS | signoff routing PASS (P10s, c2e2) |
| Static IR drop | at most 3% per rail | 0.56% | 0.54% | signoff ir PASS (P10s, c2e2) |
| Power, typical corner, workload | not specified | 71.19 mW | 72.76 mW | 71.99 mW (c2e2) |
| Coverage | 90% lines and branches | PASS | PASS | PASS |
| Mutants | bars of the lock (85% and 70%) | 27 of 30, 20 of 20 | 26 of 30, 20 of 20 | 27 of 30 and 20 of 20, 26 of 30 and 20 of 20 |
| Views | LEF, Liberty, netlist, SPEF match the database (`make views-check`) | all pass; Liberty within 0.6 ps of flat timing | all pass; Liberty within 0.6 ps of flat timing | Liberty failed by up to 93.9 ps |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS braniewo_cmd-base (28 groups, runs/b6e_signoff.txt) | SIGNOFF FAIL braniewo_cmd-cond, 26 groups pass; hold and rtl pending (runs/c6e2_signoff.txt) | SIGNOFF PASS (P10s, c2e2) |

## Open items

- The final drop's database c6e2 misses two sign-off checks, listed in
  `signoff/pending`. Hold at the fast corner misses by 1.14 ps on one scan
  input path (`scan_in[10]`), because sign-off counts the port budget from
  the register that it finds nearest the mean clock arrival at the fast
  corner alone, while the ECO's repair times ports from the flow's
  reference pin. The rtl check finds 3,652 registers whose next states do
  not match the RTL, although the final netlist is proved equal to the
  synthesized one and the bench passes on both netlists; its cause has not
  been found (runs/r5_repaired_rtl.rst).
- Neither revision has yet been built by one clean `make signoff`, which
  now includes the second ECO round (`make eco2`). One revision takes about
  5 to 7 hours here, and the detailed router of the final drop needs
  48.8 GB, so the two revisions route one after the other
  (doc/design_review.rst, C3).
- The slower clock-cell swaps that made the base's old database b4e fail
  the clock-pin slew check are now taken back when they leave clock sinks
  over 82 ps at the slow corner. Neither ECO of b6e and c6e2 made such a
  swap, so that guard has not yet acted on a routed database.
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
