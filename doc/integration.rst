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

``braniewo_cmd`` is a flat hard block in ASAP7 that is placed 16 times on the
chip, one slice per image stream. It contains 14 fakeram macros and, at its
first synthesis, 168,430 standard cells, far above the planned 50,000. The
outline below is sized from that netlist at 52% utilization. The base
revision and the final drop share the outline, the pins and the macro
placement, so one floorplan slot serves both. The outline is fixed only at
RTL freeze, which has not happened, so the figures here may still change
(Braniewo-CMD Specification, Core Size).

The outline is given below.

=============== ==================================================
Item            Value
=============== ==================================================
Die             379.242 x 238.680 um, origin at the lower left
Core            2.160 to 377.082 um by 2.160 to 236.520 um
                (374.922 x 234.360 um, 868 rows)
Planned outline 296 x 185 um core, set aside with the cell estimate
=============== ==================================================


Pins and Sides
==============

Pins are grouped by interface on three edges. The south edge has no pins.
The groups are listed below.

=================================== ====== ====== ====== ======================================
Group                               Edge   Layer  Pins   Neighbour
=================================== ====== ====== ====== ======================================
``hp_``                             West   M4     132    Hyperprior source, abutting
``bs_``                             West   M4     69     Bitstream parser, across the slice row
``lat_``                            East   M4     67     Synthesis network
``reg_clk``, ``reg_rst_n``,         North  M5     81     Register host, clock and reset
``reg_``
``core_clk``, ``core_rst_n``,       North  M5     35     Clock and reset distribution, scan
``scan_``                                                controller
Total                                             384
=================================== ====== ====== ====== ======================================

The west group runs from ``hp_`` (low y) to ``bs_``, and the east group holds
``lat_``. Side pins are 0.192 x 0.024 um at a pitch of 0.24 um, centred on the
band between the south macros (top at 49.0 um) and the north macros (bottom
at 152.5 um), with buses in bit order. North pins are 0.024 x 0.192 um at a
pitch of 0.192 um, and each north group is centred in one of the two widest
gaps between the north macros. The exact coordinates come from the floorplan
script (``flow/floorplan.py``) and are read from the LEF of the placed
database. Every output comes straight from a flop, and every input reaches a
flop through at most a load enable and a few gates (``lat_ready`` enables
the output register).


Clocks and Resets
=================

The clocks and resets are listed below. The resets may be asserted and
released at any time, alone or together, and are synchronized inside the block.
Macro contents are kept through either reset.

================ =========================== ============= ========= ==========
Pin              Function                    ``func``      ``shift`` Min. low
================ =========================== ============= ========= ==========
``core_clk``     Core clock                  1.111 ns      10 ns
``reg_clk``      Register-port clock,        10 ns         10 ns
                 asynchronous to the core
``core_rst_n``   Core reset, active low                              20 ns
``reg_rst_n``    Register-port reset, active                         60 ns
                 low
================ =========================== ============= ========= ==========

Setup uncertainty is 33 ps and hold uncertainty 8 ps on both clocks. The
resets are held inactive in shift mode. After a core reset the slice drops
bitstream words up to ``bs_first`` and hyperprior beats up to ``hp_first``,
and the synthesis network restarts its image at ``lat_first``, so the
neighbours need not be reset with the slice. Clock insertion delay and skew
will be kept in ``runs/`` from the first clock tree.


Port Timing
===========

Port budgets count from the mean clock arrival at the block's registers. The
outside of the block may use the delay listed below, and the block meets its
part of the cycle. Every input is timed as driven by BUFx4_ASAP7_75t_L, and
every output into 10 fF.

=============== ========== ============= =================== =================
Group           Clock      Outside delay Inside (setup)      Minimum (hold)
=============== ========== ============= =================== =================
``bs_`` in, out core_clk   555 ps        523 ps              0 ps
``hp_`` in, out core_clk   445 ps        633 ps              0 ps
``lat_`` in,    core_clk   500 ps        578 ps              0 ps
out
``reg_`` in,    reg_clk    4 ns          5.97 ns             0 ps
out
``scan_`` in,   both, in   4 ns          5.97 ns             0 ps
out             shift
``scan_`` in,   both, in   400 ps        678 ps (core_clk)   0 ps
out             func
=============== ========== ============= =================== =================

The inside figure is the period less the outside delay and the setup
uncertainty. In functional mode the scan ports carry no data, since
``scan_en`` is held low, but they keep a budget of 400 ps in
``flow/sdc/braniewo_cmd.sdc``, which the flow uses as well. The register port and the scan ports cross no clock at the pin,
because the four-phase handshake brings the request into the core through a
synchronizer and holds address and data stable until the acknowledge.


Supply
======

The supply pins are ``VDD`` and ``VSS``, on the M8 and M9 straps of the
block's grid (1.6 um wide at a pitch of 21.6 um). The chip grid connects to
them from above or on the same layers. Below them the grid runs on M1 and M2
rails, on M5 and M6 straps at a pitch of 5.4 um, and on short M7 straps that
join M6 to M8. Signals route on M2 to M7 only, so M8 and M9 over the block
are free for the chip grid where they do not carry the block's straps.

Static IR drop is limited to 3% per rail for the chip as a whole. The drops of
the block and of the chip grid add, so the chip's share is 3% less the
block's own drop, which will be kept in ``runs/`` from the first routed run. Each macro
is judged at its Liberty figure of 2.55 mW (estimate, typical-only view), or
35.7 mW for the 14 macros. The power of the block will be taken from the
workload run on the final netlist.


Scan
====

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 are in the ``core_clk`` domain and chain 15 is in the ``reg_clk`` domain.
``scan_en`` selects shift and is also the test enable of every clock gate.
Shift runs at 100 MHz on both clocks. After the floorplan every flop except
the synchronizer stages is replaced by the scan flop of the same strength and
flavour, with its scan enable on ``scan_en``. The chains are stitched by
location after placement (``flow/scan_stitch.tcl``), and
``scripts/scan_shift.py`` shifts a pattern through every chain of the final
netlist. ASAP7 scan flops have only an inverted output, so a chain may invert
its data.


Hand-Off Views
==============

Both revisions are to be delivered with the views below, built from a clean
checkout by ``make views`` into
``build/REVISION/results/asap7/braniewo_cmd/eco/``, the ORFS variant of the
routed-database ECO, with ``REVISION`` set to ``base`` or ``cond``. The
``cond`` revision has not been built.

=============== ============================ ===================================
View            File                         Contents
=============== ============================ ===================================
GDS             ``6_final.gds``              Layout, macros merged
LEF             ``braniewo_cmd.lef``         Abstract with pins and obstructions
Liberty         ``braniewo_cmd_CORNER.lib``  Timing model, one file per corner,
                                             each written in its own session
Netlist         ``6_final.v``                Final netlist with scan
SPEF            ``6_final.spef``             Extracted parasitics
SDC             ``6_final.sdc``              Constraints of the block
=============== ============================ ===================================

The timing model is written from constraints without a driving cell on the
clock port, so that the chip's own clock driver is not counted twice. The
macros' timing in every view rests on typical-only Liberty with a 10% derate,
and those figures are estimates. The views were built once, from the base
revision's run P7 before its ECO, and were not checked further.
