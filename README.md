# Braniewo-CMD

Braniewo-CMD is one slice of a learned-image decoder: an autoregressive
context-model latent decoder in ASAP7 at 900 MHz. It reads the four-way
interleaved rANS bitstream of one image and its hyperprior features, computes
the entropy parameters of each position with a 48-lane INT8 context model
(masked 5x5 context layer and two 1x1 entropy-parameter layers), decodes 32
INT8 latents per position for two rows as a wavefront, and sends them out in
raster order. Configuration, weights and CDF tables load through an
asynchronous request/acknowledge register port. The block is flat
(`braniewo_cmd`), with 14 fakeram macros, and is not signed off yet.

The RTL of the base revision is frozen at commit c81729b. The outline was
fixed at freeze for 52% utilization: core 366.498 x 227.880 um, die
370.818 x 232.200 um (86,104 um2), from run P6t (derivation in doc/spec.rst,
Core Size). A later RTL change needs a reason from a report, a review or a
failing test.

![Routed run P7: standard-cell density in blue, macros in grey](runs/p7_routed.png)

## Targets and results

Each figure names the run that made it; the runs are described in
[runs/README.rst](runs/README.rst). Macro figures rest on the typical-only
fakeram views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 1.111 ns, WNS >= 0 | -14.9 ps on 2 endpoints (signoff) | P7 |
| Hold, fast corner | >= 0 | -42.1 ps on 77 endpoints (signoff) | P7 |
| Throughput | <= 48 cycles per position | 48.0 | bench `workload`, commit 48ce72f |
| Symbol-to-context loop | <= 40 cycles | 36 | bench `workload`, commit 48ce72f |
| MAC lanes | 40 to 56 | 48 | |
| Cells | about 50,000 placed; synthesized logic at most 150,000 | 160,907 after the tree (P6); 143,230 logic (P3) | P6, P3 `signoff --only size` |
| Utilization | 52% at RTL freeze, final drop at most 56% | 52.00% after the tree, 52.41% after global-route repair | P6 |
| Outline | 1.6 : 1 | core 366.498 x 227.880 um (1.608 : 1), die 86,104 um2 | P6t |
| SLVT share | at most 28% of cells | 16.99% | P6 |
| Port registers | next to their pins | worst 39.4 um (bound 40 um) | P6 |
| Signal routing | M1 to M7 | routed on M2 to M7, 0 router violations; signoff routing and drc pass | P7 |
| Static IR drop | at most 3% per rail | signoff ir PASS | P7 |
| Coverage | 90% lines and branches | 99.8% lines, 99.2% branches | commit c81729b |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL in both modes: slack, clocks and electrical miss (signoff/pending); 24 groups pass, drc and lvs among them; the scan ports' sdc miss was cleared later (`--only sdc`, commit 343049a) | P7, runs/p7_route_memory.rst |

The design is about three times the planned cell count; the cause and the area
work so far are in doc/spec.rst (Area) and doc/design_review.rst (F1). The
flat block of 164,317 cells routes only with the router under jemalloc, at a
peak of 45.6 GB of the machine's 48 GB (runs/p7_route_memory.rst). The block
is not signed off. Its misses stand in signoff/pending. The ECO stage (`make
eco`, run P8 in runs/p8_eco.rst) mends the clock leaves routed around the
line-buffer macros and repairs slew, setup and hold on the routed database.
Its repair step met setup (+9.4 ps) and hold (+10.0 ps) in the flow's own
timing before routing. Its route step stopped three times with DRT-1231 (a
pin without an access point) and has no routed database yet, so the sign-off
figures above are still those of P7. Until it routes, `make signoff` stops at
that step; `signoff run signoff/braniewo_cmd.toml -D work=build/base -D
variant=base` judges the database before the ECO. `make views` writes the
abstract LEF and a Liberty view for each corner (run once on P7, not checked
further).

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run signoff/braniewo_cmd.toml
--only lock,design,bench,mutants,coverage`, the flow through global placement,
`signoff run --early` on the placed database and the project's floorplan and
scan check (`scripts/check_floorplan.py`).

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
| `scripts/check_floorplan.py` | outline, macros, keep-outs, pin sides, routing layers, scan flops and chains |

Skew at the port registers is judged by the command itself (check `clocks`),
so no own script repeats it. Each own script was seen to fail on a bad input
(runs/README.rst). Other targets: `make model`, `make bench`, `make place`,
`make cts`, `make route`, `make finish`, `make eco` (clock leaf, slew and
timing repair on the routed database, then its detailed route and GDS, in the
ORFS variant `eco`), `make do-STAGE` (one ORFS stage again, for example
`make do-5_1_grt`), `make check`, `make utilization`, `make vt-share` and
`make picture`. Build results go to `build/`, which may be a link to a cache
folder. `WORK_HOME` chooses another build folder.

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
| `tests/cases/` | bench cases written by `model/make_cases.py` |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, port placement, clock tree, scan and ECO scripts |
| `scripts/` | own checks of netlists and databases, and the layout picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and pictures |
