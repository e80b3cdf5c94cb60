==================================================
Braniewo-CMD Context-Model Latent Decoder Slice
==================================================

Integration Notes
=================

.. sectnum::

.. contents::
   :depth: 1
   :local:


Block
=====

``braniewo_cmd`` is one slice of the latent decoder of a learned-image decoder
accelerator, and the chip places it 16 times. It reads the rANS bitstream and
the hyperprior features of one image on the west edge, decodes 32 INT8
latents per position with an on-slice context model, and sends them in raster
order to the synthesis network on the east edge. Configuration, weights and
CDF tables load through an asynchronous register port on the north edge. The
block is a flat ASAP7 hard block with 14 fakeram macros, clocked by
``core_clk`` at 900 MHz and ``reg_clk`` at 100 MHz, in the modes ``func`` and
``shift``. Run b7 of the base revision has 173,309 cells after global
routing, 22,433 of them flops.

Both revisions below share one outline, one pin placement and one macro
placement, because the floorplan script places macros and pins by name from
the same tables. ``make compare`` (``scripts/compare_floorplans.py``) found the
placed databases of runs b7 (base) and c8 (``cond``), both from the RTL of
commit cbc8d6e, equal in outline, all 386 pins and all 14 macros
(runs/r7_compare_placed.txt), and so are the delivered databases b7e2 and
c8e2 (runs/r7_compare_final.txt).

============ =========== ==================================================
Revision     ``COND``    State
============ =========== ==================================================
``base``     0           RTL of commit cbc8d6e. SIGNOFF PASS on the second
                         ECO database b7e2 (runs/b7e2_signoff.txt)
``cond``     1           Final drop with channel-group conditioning, RTL of
                         commit cbc8d6e. SIGNOFF FAIL on the second ECO
                         database c8e2, in clocks alone: clock-pin slew
                         84.1 ps at the typical corner on 87 pins against
                         60 ps (runs/c8e2_signoff.txt)
============ =========== ==================================================

Both databases were built in clones of this repository by the flow of
commit 721af99, and not yet by one clean ``make signoff``. The flow has
since read the clock-pin slew at the typical corner in the hook after
global routing and in the ECO rounds; its runs b8 and c9 have reached
global routing only (runs/r8_clock_slew_guard.rst).

The databases of the earlier RTL passed sign-off and are not delivered:
b6e2 (base, RTL of commit af4b4ec) and c7e2 (``cond``, RTL of commit
2432c50), which hang on a wide image whose lower row is cut
(Braniewo-CMD Design Review, F13), and before them P10s and c2e2, which
also lack the repairs of F8 to F12.


Outline
=======

The outline is fixed and is the same for both revisions. Its figures are
listed below (``flow/config.mk``).

=================== ==========================================================
Item                Value
=================== ==========================================================
Die                 370.818 x 232.200 um (86,104 um2), origin at the lower left
Core                2.160 to 368.658 um by 2.160 to 230.040 um
                    (366.498 x 227.880 um, 844 rows of 0.270 um)
Macros              14, every one flush with the north or south core edge
Utilization, base   51.96% after the tree in run b7
Utilization, cond   54.90% after the tree in run c8, at most 56% allowed
=================== ==========================================================

Signals route on M2 to M7 inside the block, and M8 and M9 carry its supply
straps (`Power`_). The abstract LEF obstructs M1 to M9 over the whole
outline, so no chip signal can cross the block.


Pins
====

Pins are grouped by interface on three edges, and the south edge has none.
Each group is listed below with the range of its pin centres, as read from
the ECO's database of run b6e, whose pins equal those of b7e2. Within a group the ports run in name order from
the low coordinate, buses in bit order, and each north group begins with its
clock and its reset.

====================================== ===== ===== ===== ===================== ======================
Group                                  Edge  Layer Pins  Pin centres (um)      Neighbour
====================================== ===== ===== ===== ===================== ======================
``hp_``                                West  M4    132   y 73.500 to 104.940   Hyperprior source,
                                                                               abutting
``bs_``                                West  M4    69    y 105.180 to 121.500  Bitstream parser,
                                                                               across the slice row
``lat_``                               East  M4    67    y 89.580 to 105.420   Synthesis network
``reg_clk``, ``reg_rst_n``, ``reg_``   North M5    81    x 123.852 to 139.212  Register host
``core_clk``, ``core_rst_n``,          North M5    35    x 283.548 to 290.076  Clock and reset
``scan_``                                                                      distribution, scan
====================================== ===== ===== ===== ===================== ======================

West and east pins are 0.192 x 0.024 um at a pitch of 0.240 um, centred on
the band between the south macros and the north macros. North pins are
0.024 x 0.192 um at a pitch of 0.192 um, and each north group sits in one of
the two widest gaps between the north macros. The 384 signal pins are placed
by ``flow/floorplan.py``, and the exact shapes are those of the abstract LEF.
Every output comes straight from a flop, and every input reaches a flop
through at most a load enable and a few gates. ``lat_ready`` is the only
input with a wide fanout, because it enables the latent output register.
The ports themselves are specified in the interface (Braniewo-CMD Interface,
Ports).


Port Timing
===========

Every budget counts from the mean clock arrival at the block's registers,
which the constraints name through the register whose arrival is nearest
that mean (``at_mean_arrival``). The outside of the block may use the delay
listed below, in both modes. The inside figure is what the block keeps, the
period less the outside delay and 33 ps of setup uncertainty, given for
``func`` except for the scan ports in ``shift``. Every input is driven by
BUFx4_ASAP7_75t_L and every output drives 10 fF. Minimum input and output
delays are 0 ps, so the block also meets hold against a neighbour with no
delay of its own.

=================== ========= ========= ============ ===========
Ports               Clock     Mode      Outside      Inside
=================== ========= ========= ============ ===========
``bs_`` in and out  core_clk  both      555 ps       523 ps
``hp_`` in and out  core_clk  both      445 ps       633 ps
``lat_`` in and out core_clk  both      500 ps       578 ps
``reg_`` in and out reg_clk   both      4.000 ns     5.967 ns
``scan_`` in and    core_clk, ``func``  400 ps       678 ps
out                 reg_clk
``scan_`` in and    core_clk, ``shift`` 4.000 ns     5.967 ns
out                 reg_clk
=================== ========= ========= ============ ===========

Chains 0 to 14 are timed on ``core_clk`` and chain 15 on ``reg_clk``. In
``func`` the scan ports carry no data because ``scan_en`` is held low, and
their 400 ps budget only keeps every port constrained. The raw resets are
bounded to one period of their own clock from the pin, without clock latency
and without a hold check. The register port crosses into the core through a
four-phase handshake with synchronizers, and the crossings are bounded to
one ``core_clk`` period.

The budgets are set in ``flow/sdc/braniewo_cmd.sdc`` and held against the
specification's values by the sign-off configuration
(``signoff/braniewo_cmd.limits.toml``). Sign-off times every mode at the slow
and fast corners with extracted parasitics and 5% derates on cells and nets
(10% on the macros, whose views are typical-only).


Clocks
======

The clocks are asynchronous to each other, and both enter on the north edge.
They are listed below.

============ =================================== ============ ============
Clock        Domain                              ``func``     ``shift``
============ =================================== ============ ============
``core_clk`` Everything but the register port    1.111 ns     10 ns
``reg_clk``  Register port and scan chain 15     10 ns        10 ns
============ =================================== ============ ============

Setup uncertainty is 33 ps and hold uncertainty 8 ps on both clocks in both
modes. Every latency below starts at the clock pin, which is driven as every
other input (BUFx4_ASAP7_75t_L).

The insertion delay at each register is its clock arrival at the CK pin,
midway between the early and the late arrival (5% derates). Its mean over
all registers is the reference of the port budgets. The port registers are
the flops that ``scripts/port_registers.py`` finds behind each signal port,
with the clock, reset and scan ports left out. The figures below were
measured by ``scripts/clock_ports.py`` in ``func`` mode on the delivered
database b7e2 (base), with the final report's SPEF, extracted by
OpenRCX with the platform's rules. ASAP7 has a single set of extraction
rules, so the slow and fast corners differ only in their cell Liberty.

========== ====== ================ ======= ======== ======== ======== ========
Clock      Corner Registers        Count   Min (ps) Mean     Max (ps) Skew
                                                    (ps)              (ps)
========== ====== ================ ======= ======== ======== ======== ========
core_clk   slow   port             475     464.4    497.8    511.0    46.6
core_clk   slow   all              22,341  423.1    496.6    554.9    131.7
core_clk   fast   port             475     296.9    313.3    323.8    26.9
core_clk   fast   all              22,341  266.4    313.5    365.2    98.8
reg_clk    slow   port             79      67.3     68.7     70.0     2.7
reg_clk    slow   all              92      67.3     68.6     70.0     2.7
reg_clk    fast   port             79      39.9     41.1     42.5     2.6
reg_clk    fast   all              92      39.9     41.1     42.5     2.7
========== ====== ================ ======= ======== ======== ======== ========

The port registers of ``core_clk`` are split by interface below, with the
largest distance of a register from the mean of all registers.

============== ======= ============ ============ ============ ============
Interface      Count   Mean, slow   Offset, slow Mean, fast   Offset, fast
                       (ps)         (ps)         (ps)         (ps)
============== ======= ============ ============ ============ ============
Bitstream      137     499.2        6.2          312.1        4.6
Hyperprior     263     498.2        32.3         314.5        16.5
Latent         75      494.2        7.2          311.1        8.6
============== ======= ============ ============ ============ ============

The script's set of port registers (475) is narrower than sign-off's, which
counts every register on a path from or to a port, scan ports included.
Sign-off's worst port register on b7e2 stands 37.2 ps from the mean at the
slow corner, against 55.6 ps allowed.

Resets
======

Each reset is asynchronous at the pin, active low and synchronized inside the
block by three flops in its own domain. Both resets may be asserted and
released at any time, alone or together and in either order, and neither
needs the other. Both clocks must run while a reset is low, because the
synchronizers and the reset tree count their cycles. The minimum low times
are listed below.

================ ========== ==============================================
Pin              Min. low   Clears
================ ========== ==============================================
``core_rst_n``   20 ns      Core, configuration registers and the
                            streaming ports
``reg_rst_n``    60 ns      Register-port side, ``reg_ack`` falls
================ ========== ==============================================

Macro contents are kept through either reset. After a core reset the slice
drops bitstream words up to ``bs_first`` and hyperprior beats up to
``hp_first``, and the synthesis network restarts its image at ``lat_first``,
so the neighbours need not be reset with the slice. Decoding continues
through a register-port reset. Both resets are held inactive in ``shift``.
What the ports show around each reset is given in the interface
(Braniewo-CMD Interface, Resets).


Scan
====

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Shift
runs at 100 MHz on both clocks with ``scan_en`` high, which is also the test
enable of every clock gate. Every flop except the 14 synchronizer stages is a
scan flop. ASAP7 scan flops drive only an inverted output, so every link of
a chain inverts. Macro contents are not kept through a shift, so the tables
must be loaded again after it. The chain lengths below were counted after
the clock tree of runs b6 (base) and c6 (``cond``) by
``scripts/check_floorplan.py --chains``.

========= ========= ============ ============
Chain     Clock     Flops, base  Flops, cond
========= ========= ============ ============
0         core_clk  1,490        1,662
1         core_clk  1,489        1,669
2         core_clk  1,494        1,656
3         core_clk  1,489        1,662
4         core_clk  1,489        1,673
5         core_clk  1,484        1,651
6         core_clk  1,492        1,661
7         core_clk  1,492        1,663
8         core_clk  1,492        1,666
9         core_clk  1,479        1,658
10        core_clk  1,494        1,662
11        core_clk  1,490        1,665
12        core_clk  1,485        1,661
13        core_clk  1,491        1,660
14        core_clk  1,486        1,663
15        reg_clk   83           83
All                 22,419       25,015
========= ========= ============ ============

A full load takes 1,494 shift cycles on the base and 1,673 on ``cond``.


Power
=====

The supply pins are ``VDD`` and ``VSS``. They are the block's M8 and M9
straps, 1.6 um wide at a pitch of 21.6 um, and the chip grid connects to
them on M9. Below them the grid runs on M1 and M2 rails, on M5 and M6
straps at a pitch of 5.4 um, and on short M7 straps that join M6 to M8.

Static IR drop is limited to 3% per rail for the chip as a whole. The drops
of the block and of the chip grid add, so the chip grid may use 3% less the
block's own drop. Sign-off judges the block's own drop at 3%, fed at its M9
pins, at the power of the workload run on the final netlist. Each macro is
counted at its Liberty power for that activity. Clocked in every cycle the
Liberty gives 2.55 mW per macro (an estimate from a typical-only view), which
is above the specification's 1.5 mW per CDF macro and 0.8 mW per other
macro, so no macro power is added. Sign-off's power analysis of b7e2
(typical corner, workload activity) gives 71.25 mW for the block, of which
the 14 macros take 36.57 mW, and static drops of 0.76% (5.32 mV) on VDD and
0.78% (5.48 mV) on VSS.


Known Misses
============

The sign-off figures of the two delivered databases are listed below
(runs/r7_stall_detector_hyperprior.rst).

=========================== ================== ================== ============== ============
Check                       Base (b7e2)        Cond (c8e2)        Limit          State
=========================== ================== ================== ============== ============
Setup, slow                 +19.75 ps          +8.69 ps          0              Pass
Hold, fast                  +2.08 ps           +1.99 ps           0              Pass
Port register skew          37.2 ps            30.9 ps           55.6 ps        Pass
Clock-pin slew, typical     59.9 ps            84.1 ps          60 ps          Miss, c8e2
Signal slew, slow           303.9 ps           302.5 ps          320 ps         Pass
Static IR drop              0.78%              0.52%             3%             Pass
Netlist against the RTL     match              match            match          Pass
Port register to its pin    35.0 um            39.5 um        40 um, project Pass
=========================== ================== ================== ============== ============

c8e2 misses the clock-pin slew at the typical corner on 87 pins, worst at
``u_frontend.u_input.entry0[59]``, whose leaf net carries 23 west-edge port
registers spread over 50 um of height. The miss stands in
``signoff/pending``, and every other sign-off group of c8e2 passes. b7e2
misses no check. Both were built in clones of this repository, not by one clean
``make signoff``, so the block is not signed off. The clock-pin slew of
b7e2 (59.9 ps at the typical corner, at
``u_skew.u_input.entry0[36]``) is the figure nearest its limit.

The output ports ``lat_data[42]``, ``lat_data[61]`` and ``lat_data[63]`` of
b7e2, and ``lat_data[40]``, ``lat_data[46]``, ``lat_data[48]``,
``lat_data[52]``, ``lat_data[54]`` and ``lat_data[59]`` of c8e2, read over
316 ps at the port, at the end of their wire with the SDC's 10 fF load, in
the flow's timing; sign-off judges the slew at Liberty pins only. All macro
figures rest on the typical-only fakeram views and are estimates.


Views
=====

Each revision is delivered as the views listed below. ``make views
REVISION=base`` or ``make views REVISION=cond`` builds them from a clean
checkout, through synthesis, the flow, the ECO and its detailed route, and
collects them under ``build/REVISION/views/``. Each corner and each mode is
written in an OpenROAD session of its own.

================================ =============================================
View                             Contents
================================ =============================================
GDS                              Layout with the macros merged
Abstract LEF                     Outline, pins and obstructions
Liberty, early and late,         Timing models of each corner
slow and fast                    (``braniewo_cmd_CORNER_early.lib`` and
                                 ``braniewo_cmd_CORNER_late.lib``)
Netlist                          Final netlist without fill, decap and tap
                                 cells
Netlist with physical cells      Final netlist with every cell
SPEF, slow and fast              Extracted parasitics of each corner
SDC, ``func`` and ``shift``,     Constraints of each mode at each corner
slow and fast                    (``braniewo_cmd_MODE_CORNER.sdc``)
================================ =============================================

A Liberty cell holds one delay for each arc, so each corner has two timing
models. The late model carries the latest clock-to-output of each output and
the early model the earliest, and both carry the same setup and hold checks
at the inputs. Every figure already contains the sign-off derates of the
block (5% on cells and nets, 10% on the macros), so the top must not derate
the block's arcs again. The models are read as the minimum and maximum
library of their corner, in OpenSTA as shown below.

.. code-block:: tcl

   read_liberty -min braniewo_cmd_slow_early.lib
   read_liberty -max braniewo_cmd_slow_late.lib

The checks and clock-to-output delays count from the block's clock pins and
include its clock tree, so the block's clocks must be propagated at the top.
An output table is indexed by the total load on the pin, which is the pin's
own capacitance (the port wire inside the block) plus the load outside.

``write_timing_model`` ignores ``set_timing_derate`` and writes the late
clock-to-output alone. The views script therefore keeps its file only for the
pins, arcs and load points, and times every value again on the routed block
with the derates on. The output arcs are timed at each load point with the
parasitics read again, because OpenSTA kept the delays of the first load on
the annotated port nets when only the load changed.

The timing models are written without a driving cell on the inputs, so that
the chip's own drivers are not counted twice. The port budgets count from
the clock pin of the register nearest the mean clock arrival, which the
procedure ``at_mean_arrival`` of sign-off picks on the routed tree one corner at a time, so the pin
can differ between corners (on b6e, for ``core_clk``,
``u_core.g_engine[1].u_window.current[31]`` at slow and
``u_regs.gen_thr[50].threshold[7]`` at fast; on b7e2,
``u_out.mem_wdata[13]`` at fast). Each SDC names the pin of its own corner, so each corner must be
timed with its own file. ``make views-check`` compares every view as an
integrator uses it: the LEF's pins, size and obstructions against the final
database, each Liberty port arc, with the early and late models read as the
minimum and maximum library, against flat timing of the routed block at its
corner within 3 ps, and flat timing of the netlist with each corner's SPEF
against the sign-off report within 2 ps.

``make views`` and ``make views-check`` were run on b7e2 and c8e2, and their
results are listed below (runs/r7_stall_detector_hyperprior.rst). The first
views of b6e held one ``write_timing_model`` library for each corner, which
failed the Liberty check on 1,514 of 1,516 arcs, by up to 91.2 ps at slow
and 50.7 ps at fast (runs/r5_repaired_rtl.rst).

=========================== ============================ ============================
Check                       b7e2                         c8e2
=========================== ============================ ============================
LEF                         386 pins, 0 mismatches       386 pins, 0 mismatches
Liberty, slow               1,516 arcs, worst 0.5 ps     1,516 arcs, worst 0.6 ps
Liberty, fast               1,516 arcs, worst 0.4 ps     1,516 arcs, worst 0.4 ps
Netlist and SPEF, 4 modes   within 0.0 ps of sign-off    within 0.0 ps of sign-off
and corners
=========================== ============================ ============================

The detailed router peaks at about 46 GB for the base and 48.8 GB for the
final drop, so the two revisions are built one after the other.
