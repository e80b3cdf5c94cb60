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
chip, one slice per image stream. It contains about 50,000 standard cells and
14 fakeram macros in a rectangle of about 296 um x 185 um (1.6 : 1). The base
revision and the final drop share the outline, the pins and the macro
placement, so one floorplan slot serves both. The outline is fixed at RTL
freeze, and the figures here are plans until then (Braniewo-CMD
Specification, Floorplan and Clocking).


Pins and Sides
==============

Pins are grouped by interface on three edges. The south edge has no pins.
The groups are listed below.

=============== ========= ====== ================================================
Group           Edge      Pins   Neighbour
=============== ========= ====== ================================================
``bs_``         West      69     Bitstream parser, across the slice row
``hp_``         West      132    Hyperprior source, abutting
``lat_``        East      67     Synthesis network
``reg_``        North     79     Register host
``scan_``       North     33     Scan controller
Clocks, resets  North     4      Clock and reset distribution
Total                     384
=============== ========= ====== ================================================

The order of the pins along each edge is set by the floorplan script and is to
be read from the LEF of the first placed database. Every port is registered
next to its pin, with no logic between the pin and its flop.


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
are to be measured at the first clock tree.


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
=============== ========== ============= =================== =================

The inside figure is the period less the outside delay and the setup
uncertainty. The register port and the scan ports cross no clock at the pin,
because the four-phase handshake brings the request into the core through a
synchronizer and holds address and data stable until the acknowledge.


Supply
======

The supply pins are ``VDD`` and ``VSS``, on the M8 and M9 straps of the
block's grid. The chip grid connects to them from above or on the same
layers. Below them the grid runs on M5 and M6 over the core and on M1 rails,
and signals route on M1 to M7 only, so M8 and M9 over the block are free for
the chip grid where they do not carry the block's straps.

Static IR drop is limited to 3% per rail for the chip as a whole. The drops of
the block and of the chip grid add, so the chip's share is 3% less the
block's own drop, which is to be measured at the first routed run. Each macro
is judged at its Liberty figure of 2.55 mW (estimate, typical-only view), or
35.7 mW for the 14 macros. The power of the block is to be measured from the
workload run on the final netlist.


Scan
====

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 are in the ``core_clk`` domain and chain 15 is in the ``reg_clk`` domain.
``scan_en`` selects shift and is also the test enable of every clock gate.
Shift runs at 100 MHz on both clocks. The chains are stitched by location after
placement, and every functional flop except the synchronizer stages is on a
chain. The RTL ties ``scan_out`` to 0 until scan insertion. ASAP7 scan flops
have only an inverted output, so a chain may invert its data. The length and
polarity of each chain are to be measured at the first scan insertion.


Hand-Off Views
==============

Both revisions are delivered with the views below. They are built by
``make handoff REVISION=base`` and ``make handoff REVISION=cond`` from a clean
checkout, in ``build/REVISION/results/asap7/braniewo_cmd/base/``.

=============== ============================ ===================================
View            File                         Contents
=============== ============================ ===================================
GDS             ``6_final.gds``              Layout, macros merged
LEF             ``braniewo_cmd.lef``         Abstract with pins and obstructions
Liberty         ``braniewo_cmd.lib``         Timing model, one file per corner,
                                             each written in its own session
Netlist         ``6_final.v``                Final netlist with scan
SPEF            ``6_final.spef``             Extracted parasitics
SDC             ``6_final.sdc``              Constraints of the block
=============== ============================ ===================================

The timing model is written from constraints without a driving cell on the
clock port, so that the chip's own clock driver is not counted twice. The
macros' timing in every view rests on typical-only Liberty with a 10% derate,
and those figures are estimates. No view has been built yet.
