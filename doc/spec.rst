==================================================
Braniewo-CMD Context-Model Latent Decoder Slice
==================================================

Specification
=============

.. sectnum::
   :depth: 2

.. contents::
   :depth: 1
   :local:


Design
======

Braniewo-CMD is one slice of the latent decoder in a learned-image decoder
accelerator. It reads the rANS bitstream of one image and its hyperprior
features, decodes INT8 latents of 32 channels per position, and drives them in
raster order to the synthesis network. The entropy parameters of each position
come from a context model that runs on the slice, so every decoded position
feeds the parameters of the next one. The chip carries 16 identical slices.

Two rows are decoded together as a wavefront. The upper row (even row number)
runs three positions ahead of the lower row (odd row number), and both rows
share one MAC array in alternate cycles. Rows are taken in pairs, and the next
pair's upper row starts while the lower row of the current pair finishes.
The block is flat, named ``braniewo_cmd``, in ASAP7 at 900 MHz. Two revisions
build from the same RTL through the top parameter ``COND``: the base revision
(``COND = 0``) and the final drop (``COND = 1``), which adds channel-group
conditioning.

The main figures of the base revision are listed below. Figures of the placed
and routed database are kept with their runs in ``runs/``.

=========================== ========================= ============================
Figure                      Target                    Measured
=========================== ========================= ============================
Core clock                  1.111 ns (900 MHz)        WNS +0.36 ps after global
                                                      route (P6)
Register-port clock         10 ns, asynchronous       met after global route (P6)
MAC lanes (``LANES``)       48                        48
Throughput                  48 cycles per position    48.0 (``workload`` run)
Symbol-to-context loop      at most 40 cycles         36 (``workload`` run)
Image size                  up to 256 x 1024          by design
Standard cells, synthesized about 50,000 placed       168,430 (first synthesis),
                                                      150,448 (P4)
Standard-cell area          about 7,500 um2           21,552 um2 (first synthesis)
Flops                                                 23,987 (first synthesis)
SRAM macros                 14                        14
Utilization, base           52%                       52.00% after the tree (P6)
Utilization, final drop     at most 56%               55.00% after the tree (c7)
=========================== ========================= ============================

The first synthesis of the full RTL gave 3.4 times the planned cell count, of
which 30,236 cells are buffers, inverters and ties. A cut of about 10% in
standard-cell area followed (`Area`_), and the outline was sized from the
synthesized netlist (`Core Size`_). The cell count stays far above the plan.

``LANES`` is the sizing parameter and takes 48 or 40 (6 or 5 clusters of
8 lanes). It stays at 48. At 40 lanes one cluster of the MAC array goes, which
is well under a tenth of the standard-cell area, and the count does not come
near the plan, because the excess lies in the context windows, the
accumulators, the requantization and the decoders, which do not scale with
the lane count. Throughput at 40 lanes would fall to 58 cycles per position.
A lane count of 56 is excluded, because 288 cluster-cycles need 42 slots of 7
clusters, the spare weight bytes can not carry the requantization fields, and
the 84-cycle row period leaves the final drop no margin.


Entropy Model
=============

The network, the quantizer and the rANS format below are bit-exact. The
reference model (``model/ref.py``) implements them, and the testbench compares
every latent with it.

Network
-------

Latents are y[r][x][c], INT8, with rows r = 0 to H-1, positions x = 0 to W-1
and channels c = 0 to 31. A tap outside the image (r < 0, x < 0 or x >= W)
reads 0. The network of one position has the three layers below.

================================ ============================= ======== ======== ======
Layer                            Inputs                        Outputs  Terms    MACs
================================ ============================= ======== ======== ======
Context, masked 5x5, 8 groups    4 channels of the group at    16       48       768
                                 12 causal taps
Entropy parameters 1, 1x1        16 features, 16 hyperprior    16       32       512
Entropy parameters 2, 1x1        16 hidden                     64       16       1,024
Total                                                                            2,304
================================ ============================= ======== ======== ======

Every term count is a multiple of 8, and the work of a position is cut into
chunks of 8 terms of one output: 96 context chunks, 64 layer-1 chunks and 128
layer-2 chunks, which is 288 chunks.

The twelve taps of position (r, x) are numbered k = 0 to 11:

- k = 0 to 4: row r-2 at x-2 to x+2,
- k = 5 to 9: row r-1 at x-2 to x+2,
- k = 10: row r at x-2, and k = 11: row r at x-1.

Context output j (0 to 15) belongs to group g = j >> 1, which covers channels
4g to 4g+3. Its 48 terms form chunks n = 0 to 5. Term t (0 to 7) of chunk n
uses tap k = 2n + (t >> 2) and channel 4g + (t & 3). Chunks 0 to 4 read the
rows above and chunk 5 reads the same row. ::

   ctx_sum[j] = bias_ctx[j] + sum(n, t) wc[j][n][t] * y[tap][channel]
   feat[j]    = requant(ctx_sum[j], mult_ctx[j], ctx_shift)

Layer 1 takes the vector v = [feat0 .. feat15, hp0 .. hp15], where hp are the
INT8 hyperprior features of the position. Output o (0 to 15) has chunks 0 to 3,
and term t of chunk n uses v[8n + t]. ::

   l1_sum[o] = bias_l1[o] + sum(n, t) wl1[o][n][t] * v[8n + t]
   hid[o]    = requant(l1_sum[o], mult_l1[o], l1_shift)

Layer 2 output o (0 to 63) is the mean of channel o >> 1 when o is even and
its scale when o is odd. It has chunks 0 and 1, term t of chunk n uses
hid[8n + t], and it has no bias and no requantization. ::

   l2_sum[o] = sum(n, t) wl2[o][n][t] * hid[8n + t]

Weights are signed INT8. Biases are signed 16-bit values, sign-extended.
Sums are INT32 and wrap modulo 2^32.

Requantization
--------------

The requantization of layers 0 and 1 multiplies the signed 32-bit sum s by the
unsigned 16-bit multiplier m to an exact 48-bit product, rounds it by the
layer's shift and clamps it to 0 to 127, which includes the ReLU. ::

   p = s * m
   q = (p + 2^(sh-1)) >>> sh     when sh > 0
   q = p                         when sh = 0
   requant(s, m, sh) = clamp(q, 0, 127)

Parameter Quantizer
-------------------

Channel c takes its mean from l2_sum[2c] and its scale from l2_sum[2c+1]. The
offset uses the product with MEAN_MULT and the rounding of requantization.
The CDF row is the number of scale thresholds that the clamped scale reaches. ::

   offset[c]  = clamp((l2_sum[2c] * MEAN_MULT + rnd) >>> mean_shift, -128, 127)
                with rnd = 2^(mean_shift-1) when mean_shift > 0, else 0
   v          = clamp(l2_sum[2c+1] >>> scale_shift, -32768, 32767)
   cdf_row[c] = number of t in 0..62 with v >= THR[t]          (0 to 63)

rANS Format
-----------

Each row has its own substream of four interleaved 32-bit states. Channel c
of every position uses state c & 3, so each group of four channels uses each
state once. CDF row R holds the cumulative frequencies C[0] to C[31] as
unsigned 16-bit values, and C[32] is 65536. The upper rows use CDF table 0 and
the lower rows CDF table 1. A symbol is decoded from state x as follows. ::

   slot   = x & 0xFFFF
   s      = number of i in 1..31 with C[i] <= slot
   freq   = C[s+1] - C[s]                               (17 bits)
   x'     = (freq * (x >> 16) + slot - C[s]) mod 2^32
   if x' < 0x10000:  x' = (x' << 16) | next_unit()       (at most once)
   latent = clamp(s - 16 + offset[c], -128, 127)

Units are 16 bits, taken from the row's 64-bit words in order, low unit first
(bits 15:0, 31:16, 47:32, 63:48). The first 8 units of a row are its initial
states, with state j = unit(2j) | unit(2j+1) << 16. A row is decoded in the
order x = 0 to W-1 and, within a position, c = 0 to 31.

After the last symbol of a row the rest of the current word is discarded.
That word must carry ``bs_last`` and all four states must equal 0x10000, else
the row's sync error is set. A row that needs a unit after its ``bs_last``
word sets the sync error and takes zero units for the rest of the row. A row
that ends on a word without ``bs_last`` drops the following words of that row
up to and including its next ``bs_last`` word. After a decoder's last row of
the image, the image does not wait for that drop, and the words still to be
dropped are discarded with the image.

A CDF row must be non-decreasing, and every symbol that the encoder uses
must have a frequency of at least 1. The decoder compares C[1] to C[31] with
the slot and takes the symbol where the comparisons step from true to false,
which equals the count above only for a non-decreasing row. C[0] need not be
0. A slot below C[0] decodes as symbol 0, and slot - C[0] is then taken modulo
2^32 as in the formula. The decoder does not check the tables.

Reference Encoder
-----------------

The encoder in the reference model processes the symbols of a row in reverse
decoding order, with every state starting at 0x10000. For a symbol s on state
j it emits the unit x & 0xFFFF and shifts x right by 16 when x >= freq << 16,
and then sets x = ((x // freq) << 16) + (x % freq) + C[s]. The final states
are the initial states of the row. The emitted units, reversed, follow the 8
state units. The last word is padded with zero units and carries ``bs_last``.


Micro-Architecture
==================

Units
-----

The slice is built from the units below. The row engines, the array, the
quantizer and the decoders sit in ``decode_core``.

=================== ============================================== ================
Unit                Function                                       Macros
=================== ============================================== ================
``bs_frontend``     Input register, row steering, stall detector   none
``substream_fifo``  16 words of 64 bits per row, 16-bit reads      none
``skew_buffer``     Input register and one ``hp_queue`` per row    SK0, SK1
``line_buffer``     Two row slots of 256 positions x 256 bits      LB0 to LB3
``context_window``  Five-column tap window per row engine          none
``slot_sequencer``  Static slot program, row alternation           none
``mac_array``       6 clusters of 8 INT8 multipliers, adder trees, W0, W1
                    accumulators
``requant``         Requantization, feature and hidden registers   none
``param_quant``     Mean offset and scale-to-row mapping           none
``rans_decoder``    CDF compare, select, state update (2)          C0A to C1B
``out_reorder``     Raster-order output, 64-bit beats              RO0, RO1
``reg_port``        Register port, crossing, configuration         none
Wrappers            SRAM, clock gate, synchronizer, skid buffer
=================== ============================================== ================

Area
----

The first synthesis of the full RTL in the flow (ORFS, ASAP7, slow corner)
gave 168,430 cells and 23,987 flops in 21,552 um2 of standard cells, against a
plan of about 50,000 placed cells in 7,500 um2. The largest items are the two
context windows (about 6,500 flops), the MAC array with its accumulators, the
requantization and the two decoders.

The area was then cut by about 10% at unchanged function and throughput:

- Layer-2 results leave the array on a mean lane, a scale lane and a shared
  lane, so the parameter quantizer has two multipliers and two threshold
  banks instead of three of each. No slot carries three means or three
  scales.
- Context and layer-1 outputs whose accumulator lifetimes do not overlap
  share an accumulator, which leaves 5 per cluster and row, and every
  accumulator has its own clock gate.
- Requantization is a carry-save stage, an add and a shift and clamp stage.

The per-unit figures below come from a hierarchical Yosys synthesis with the
ASAP7 LVT library at the slow corner. This estimate is below the flow's
figure, and only the change between the two columns is meant.

====================== ============= ============ ============ ============
Instance               Flops before  Area before  Flops after  Area after
                                     (um2)                     (um2)
====================== ============= ============ ============ ============
``u_core.u_array``     5,098         5,351        4,725        4,798
``u_core.u_requant``   2,351         3,363        1,501        2,756
``u_core.u_pq``        856           2,074        598          1,397
``u_core.u_dec0``      1,570         1,496        1,570        1,412
``u_core.u_dec1``      1,571         1,477        1,571        1,424
Whole slice            23,998        19,265       22,389       17,275
====================== ============= ============ ============ ============

After the cut and the shared multiplier, run P4 placed 150,863 standard cells
(21,002 um2) at 48.07% utilization of the trial outline
(``runs/p4_shared_multiplier.rst``).

MAC Array and Slots
-------------------

The array has 6 clusters of 8 INT8 multipliers, each with an adder tree and
a bank of INT32 accumulators for each row. A bank holds 5 accumulators per
cluster, shared by outputs whose lifetimes do not overlap, and each
accumulator has its own clock gate. The array is shared by the two row engines in
strict alternation: even cycles serve the upper row and odd cycles the lower
row, from a free-running phase bit. In its cycle a row issues one slot of its
static 48-slot program, or a bubble when the next slot is not ready.

Slot s reads weight word s (W0 and W1 together, 512 bits). Cluster k takes
bytes 8k to 8k+7 as its weights, with term t in byte 8k+t, and bytes 48+2k and
49+2k (little endian) as a 16-bit field. The field holds the bias of the
cluster's output when the entry is flagged first and the multiplier when it is
flagged last. No entry is flagged both, because every context and layer-1
output has more than one chunk, and layer 2 uses neither.

A finished context or layer-1 sum goes to ``requant``, which needs 4 cycles
for the carry-save product, the add and the shift and clamp. A result is
therefore ready 9 cycles after the issue of the slot that finishes its sum,
in time for the operand register of a slot four slots later. A finished
layer-2 sum goes to the parameter quantizer on one of three lanes: lane 0
takes the first mean of a slot, lane 1 the first scale and lane 2 the one
left over. The quantizer builds the mean product on lanes 0 and 2 and
compares thresholds on lanes 1 and 2, with a latency of 4 cycles.

Slot Program
------------

The program has 48 slots of 6 entries. Each entry is empty or a chunk
(layer, output, chunk) with its flags, and it works either on the position
being decoded in the current period (P) or on the next one (P+1). The program
is generated by ``model/schedule.py``, which also writes the ROM
``rtl/slot_program.sv``. Within a row's period P:

- slot 0 carries the same-row chunks of context outputs 14 and 15 of P,
- slots 4 to 6 carry layer-1 chunk 1 (features 8 to 15) of P,
- from slot 10 on, the program carries layer 2 of P, the same-row chunks of
  P+1 for groups 0 to 6 (each after the group has decoded in P), and layer-1
  chunk 0 of P+1,
- every other entry is above-row context work or hyperprior layer-1 work of
  P+1.

Each slot has a wait condition, so a stall is always safe and the program
decides only throughput. The position stream continues across rows: the P+1
work of a row's last position is the next row's position 0 for that engine,
so no period is lost at a row start.

The table below gives the program at 48 lanes. An entry ``ctx 14/5`` is chunk
5 of context output 14, ``l1`` and ``l2`` are layers 1 and 2, a ``b`` marks a
first chunk (the field holds the bias), an ``m`` marks a last chunk (the field
holds the multiplier), ``+1`` marks work on P+1, and a dot is an empty entry.

.. include:: slot_program.rst

At 40 lanes the program has ceil(288 / 5) = 58 slots of 5 entries, with two
entries empty, and the row period is 116 cycles. Slot 0 keeps its place,
layer-1 chunk 1 takes slots 4 to 7, layer 2 moves to slots 11 to 50, and
weight words 0 to 57 hold the slots. The 40-lane program is a what-if and is not tabled here.

Row Engines and Line Buffer
---------------------------

Each row engine keeps a context window of five columns of 256 bits for each of
the two rows above, at x-2 to x+2 of the position whose P+1 work is running,
and the same-row latents of the two previous positions. At each period start
the window shifts by one column and loads the new column from the line buffer,
or zeros outside the image. An engine that decodes position x therefore loads
column x+3 of the row above.

Line buffer slot A (LB0 for channels 0 to 15, LB1 for 16 to 31) holds the even
rows and slot B (LB2, LB3) the odd rows. Each engine writes its finished
position into its slot at column x, and the lower engine also writes it into
the reorder store (RO0, RO1). Every column is read once into a window before
it is overwritten, so no write delay is needed and a row's last positions are
written as soon as they complete. The lower engine's load of upper column x+3
waits until the upper engine has written it. The next pair's upper engine
waits for the lower row's column, and for W < 10 for the whole lower row.

Decoders
--------

Each row has a ``rans_decoder`` with its ``substream_fifo`` (16 words of 64
bits, read in 16-bit units) and its CDF macro pair (C0A and C0B for the upper
row, C1A and C1B for the lower row). A decoder takes channels in order as
their offset and CDF row arrive, at most one symbol a cycle. At issue the CDF
row of the channel, from the decoder's row store or from the quantizer result
of the same cycle, is loaded into the decoder's own address register
(``cdf_address``), which drives both macros. The stages are listed below.

======== ==================================================================
Stage    Work
======== ==================================================================
Issue    Channel chosen, CDF row loaded into ``cdf_address``
A        Address on the macro pins, state fetch
B        Macro output compared with the slot in 32 comparators
C        Entry select, frequency and latent
D        Frequency times the high half of the state
E1       State sum and renormalization test
E2       Renormalization unit and state write
======== ==================================================================

A symbol leaves stage C 4 cycles after its last parameter, and ``sym_valid``
rises at that edge. A state is free for its next symbol once the previous one
has left stage D, 5 cycles after its issue, so the four states give at most 4
symbols in 5 cycles. A renormalization that waits for a unit holds stages C to
E2, and the channels in stages A and B are issued again once the unit
arrives. The final drop adds its scale correction in the issue cycle, in front
of ``cdf_address`` (`Conditioning Chain`_).

A decoder loads the initial states of a row as soon as the row opens, at
image start or at the end of its previous row, and does not wait for its
engine to open position 0. The two state words therefore never hold FIFO
space while the engine waits for the row above.

The stall detector in ``bs_frontend`` guards against a damaged substream. A
decoder that loses sync may take more words per position than were sent, so
its next words lie behind words of the other row, whose FIFO fills while that
row waits for the starved row's latents. The detector counts the cycles in
which either of the following holds:

- the head of the input register is a word of the running image for row r,
  row r's FIFO is full, the other row's decoder is starved, and row r is
  stuck,
- the head is a ``bs_first`` word of the next image while the slice is busy,
  and either decoder is starved.

A decoder counts as starved when it stalls for a unit with its FIFO empty, in
LOAD, in a renormalization (also one after the last symbol of a row) or in
DRAIN, until it has made the end-of-row check of its last row
(``rows_done``). Row r is stuck while the other engine has no write pending
and row r waits on the other row, either in its window load for a column of
the other row (``other_wait``) or in a slot for its own hyperprior beat
(``hp_wait``) while the hyperprior input register holds a beat of the other
row that the other row's full queue can not take (``hp_blocked``). Row r is
also stuck once its decoder has set ``rows_done``. The decoders register ``starved`` and
``decode_core`` registers ``row_stuck``, so the detector sees both one cycle
late. The count restarts at 0 in the first cycle in which neither case holds.
At 64 cycles the detector sets ``err_stall`` and abandons the image
(Braniewo-CMD Interface, Abandoned Image).

The stuck condition is what keeps a legal stream from tripping the detector,
whatever the ports do. Suppose that row r's engine is in the period of
position P and waits for column c = P + 3 of the other row, which the window
of P + 1 needs, and that the other decoder is starved for its word w. With no
write pending, column c has not been decoded or its period has not closed, so
w belongs to a position up to c, or it is a state word of the other decoder's
next row when c is the last column. In the decoding order the words of row r
ahead of w then belong to positions before P, or up to P in the second case.
For a lower row r this follows from the keys 2(x + 3) + 1 and 2c, and an
upper row of the next pair lies at least W - 6 positions further back. Row r
has taken every word of the positions before P except the one it is reading,
so at most the 8 words of P and that word are left, against the 17 places of
its FIFO and the head of the input register. For W < 10 the next pair's words
follow the whole lower row, and the first case holds only for the few cycles
between the last symbol of a narrow row and the close of its period, which
waits for no port. A pending write is left out because it waits for the
output, and it lets the other decoder run one position past column c and on
into the state words of its next row, behind up to 17 words of P and P + 1.
A decoder with ``rows_done`` takes no word, so its FIFO is empty on a legal
stream.

A wait for a hyperprior beat leads to the same bound with a wide margin.
Suppose that the other row's engine is at position q. Its queue holds 128
beats behind the head register, so beats q to q + 128 are queued and beat
q + 129 waits in the input register. Row r has taken every beat of its own
that precedes that beat in the decoding order. For a lower other row this
puts the upper row at position q + 133 or later, and an upper other row
can not be that far behind the lower row at all. The other decoder can be
starved only for a word of position q or q + 1, or for a state word of its
next row, which lies at most three positions after that row's start. Every
such word comes more than 120 positions before the words of row r that wait
in its FIFO, so a legal stream has delivered it and the other decoder is not
starved. When a decoder starves on a damaged or cut substream, its row stops
taking beats, its queue fills once the other row is 129 positions ahead, and
the other row then waits for its own beat behind the full queue and counts as
stuck. The ``rowcut`` and ``paircut`` cases cut a lower row of a 186-wide
image in the first and the second pair, with the next image following at
once, and check that the image is abandoned and the next one decodes. The second case needs a decoder that still waits for a word of the
image once the next image's first word has arrived, which a legal stream
never leaves.

The ports can only hold an engine in its period or keep a word away, so they
lengthen a stall but never make the first case hold. The ``outstall`` run
holds the output for 3,000 cycles at three points of dense images, one of
them with the hyperprior at one beat per 48 cycles and one in a narrow image
whose lower row ends with its writes held, and ``worst`` and ``hpslow`` add
random and slow ports. Surplus words of a finished row, which block the
other row for good, are abandoned through ``rows_done``.

Output Reorder
--------------

``out_reorder`` reads the upper row from line buffer slot A and the lower row
from the reorder store, in raster order, with 4 beats per position. A
position is written into a line buffer slot or the reorder store only after the
position it replaces has left the output port, and the engine stalls
otherwise. The counts of sent positions follow the output handshake by one
cycle, which keeps ``lat_ready`` off the counter carry chains. Output backpressure therefore
stalls decoding and loses no data.

``out_reorder`` also ends the image. It notes that the last beat has been
taken and raises ``image_done`` for one cycle once ``decode_core`` has dropped
``image_active`` as well, which happens when both engines are done and both
decoders have set ``rows_done``. ``image_done`` clears busy and empties the
hyperprior queues, and the front end pushes words into the FIFOs until
``image_active`` falls. A decoder that still waits for the final units of its
last row therefore keeps the image open after the last beat, so its
end-of-row check never depends on the output, and a following ``bs_first``
word can still make the detector abandon the image.


Schedule and Budgets
====================

Row Period and Throughput
-------------------------

A position needs 288 cluster-cycles, which is 48 slots at 6 clusters. Each row
issues a slot every second cycle, so a row completes a position in 48 x 2 = 96
cycles, and the two rows together complete one position every 48 cycles. The
array then performs 48 lanes x 48 cycles = 2,304 MACs per position, which is
the whole network, so no slot may idle in steady state. The figures for both
lane counts are given below.

================================ ============ ============
Figure                           48 lanes     40 lanes
================================ ============ ============
Clusters                         6            5
Slots per position               48           58
Idle entries per position        0            2
Row period (cycles)              96           116
Cycles per position              48           58
Loop limit (cycles)              40           40
Layer-2 slots                    10 to 40     11 to 50
Steady-state loop (cycles)       36           38
Last symbol to next slot 0       95 of 96     115 of 116
================================ ============ ============

For W >= 10 the position stream runs on across rows and pairs. For W < 10 the
pairs are taken one after the other (`Bitstream Order and FIFO Depth`_), and
the end of a row closes its period without work for the next position, so
each row of a narrow image costs one extra row period.

Symbol-to-Context Loop
----------------------

The loop runs from the last symbol of position P to the first symbol of
position P+1 in the same row. Its dependency chain is given below, from the
slot positions of the program and the pipeline depths of the RTL. Slot n of a
period issues 2n cycles after slot 0.

======================================================= ======== ==========
Step                                                    Cycles   Running
======================================================= ======== ==========
Symbol of channel 31 to the issue of slot 0             2        2
Slot 0 to slot 10 at one slot every 2 cycles            20       22
Slot 10, layer 2 of channel 0, issue to sum             5        27
Parameter quantizer                                     4        31
CDF read, comparators and select to the symbol          4        35
======================================================= ======== ==========

The steps in between fit the slot spacing. Slot 0 carries the same-row
chunks of context outputs 14 and 15, whose features are requantized 9 cycles
after its issue, in time for the operand register of slot 4. Slots 4 to 6
carry layer-1 chunk 1, and the hidden values of slot 6 are ready in time for
slot 10.

The chain takes 35 cycles against the limit of 40. The loop that the slice
measures (LOOP_MAX) is elapsed time, however. Slot 0 of P+1 can not issue
earlier than one row period after slot 0 of P, so in steady state the loop is
the row period less the decode span of a position, the time from its first
symbol to its last. The symbol of channel c comes 2 x s(c) + 13 cycles after
slot 0, where s(c) is the slot that completes the channel's layer-2 outputs.
With S slots in the program, the measured loop is therefore
2 x (S + s(0) - s(31)). A position whose layer 2 was packed into 22 slots
after slot 10 would decode in 42 cycles and measure a loop of 54, so the
program spreads layer 2 over the period. The row period bounds the spread
from the other side, because the last symbol must reach slot 0 of the next
period in time, which needs 2 x s(31) + 15 <= 2 x S.

At 48 lanes layer 2 runs from slot 10 to slot 40, about one channel a slot.
The symbols then come every 2 cycles from cycle 33 to cycle 93, the measured
loop is 2 x (48 + 10 - 40) = 36 cycles, and the last symbol reaches slot 0 of
the next period at cycle 95 of 96. At 40 lanes the spread runs from slot 11 to
slot 50 of 58, which gives a loop of 2 x (58 + 11 - 50) = 38 cycles and cycle
115 of 116. Stalls at the ports add to the measured loop, so the loop figure
is taken from a run with every port free. The cycle model
(``model/cycle_model.py``) checks these figures with the latencies of the RTL,
and the ``workload`` run measures 36 cycles.

Row Time of the Final Drop
--------------------------

In the final drop the first symbol of group g (1 to 7) comes no earlier than 5
cycles after the last symbol of group g-1 (`Conditioning Chain`_), and the
other three symbols of the group follow at one a cycle. A group therefore ends
at least 8 cycles after the group before it. At 48 lanes layer 2 delivers the
parameters of channel c (c >= 3) at cycle 2c + 27 after slot 0, so the base
decodes channel c at cycle 2c + 31, and the parameters of a group arrive every
8 cycles. The last symbol of group g-1 is at cycle 8g + 29, and the chain puts
the last symbol of group g at 8g + 37, which is where its parameters put it
as well. The last symbol of a position stays at cycle 93, slot 0 of the next
period is reached at cycle 95 of 96, and the loop stays at 36 cycles, because
group 0 is not conditioned. At 40 lanes the parameters of a group arrive every
10 cycles, so a chain of up to 7 cycles fits. A chain of 6 cycles at 48 lanes
would add one cycle to each group and give 51 cycles per position.

The cycle model gives the figures below for an image of 256 x 4 with the
chain at 5 cycles and the weight copy at image start.

=================================== ============== ==============
Figure                              48 lanes       40 lanes
=================================== ============== ==============
Cycles per position                 48.0           58.0
Steady-state loop (cycles)          36             38
Last symbol to next slot 0          95 of 96       115 of 116
Longest chain that keeps the period 5              7
First slot issue after image start  edge 9         edge 9
=================================== ============== ==============

Bitstream Order and FIFO Depth
------------------------------

The words of each row are sent position by position in the decoding order of
the interface (Braniewo-CMD Interface, Decoding Order). In that order every
dependency between the rows points to an earlier position. Within a pair the
lower row at x depends on upper position x+3, whose order key 2x+6 precedes
its own key 2x+7. Across pairs the upper row at next-pair position x depends
on lower position x+3, whose key is smaller by 2W - 13, which is positive for
W >= 7.

Suppose that decoder A waits for a word w of position p and its FIFO is
empty, while the input register holds a word of row B and B's FIFO is full.
Every B word ahead of w belongs to a B position with a smaller key than p,
and such a position depends only on A positions before p, which are done. A
word leaves the FIFO once its last unit is taken, which happens no later than
the first unit of the next word, so with two or more words queued B can free
a place by decoding positions that precede p. The argument needs no count of
words and holds at any FIFO depth of two or more, so a legal stream can not
deadlock for W >= 7.

A position consumes at most 32 units for its symbols, which start at most 8
words, and position 0 of a row adds the 2 words of initial states, so it
starts at most 10 words. Below 7 positions a dependency would point forward
in the order. At W = 4 the next pair's upper row can not decode its position
0 before lower position 3 is written, and the stream carries the next pair's
upper positions 0 to 2 ahead of that lower position. Positions 0 and 1
alone carry up to 10 + 8 = 18 words, and all three up to 26. The upper decoder can take only the 2 state words of position 0, so up
to 24 words wait for 16 places in the upper FIFO and the head of the input
register, the lower words can not pass, and the slice would deadlock.
Pairs are therefore taken one after the other for W < 10, in the
stream order and in the engines, so that no dependency points forward. The
threshold leaves three positions of margin above the order argument and costs
throughput only on rows of 7 to 9 positions.

Above the narrow-row threshold the FIFO depth sets throughput, not
correctness. A FIFO of 16 words holds position 0 of a row (10 words) and most
of position 1, or two positions of 8, so one row can take the words of its
next position while the other row still decodes.

Hyperprior Queues
-----------------

The hyperprior arrives in the same decoding order as the bitstream, one beat
per position, and ``skew_buffer`` keeps one queue per row (SK0 for the upper
row, SK1 for the lower row). Each queue holds 128 entries, two per 256-bit
macro word, with a bypass for the half-filled gather word so that a lone last
beat is read without waiting for a second one. Because each row consumes its
queue in arrival order, a source at the average rate of one beat per 48 cycles
keeps both rows supplied. The dependency argument of the bitstream holds for
the queues as well.

The queues hold the stream of one image. A flag is set when an ``hp_first``
beat is accepted and cleared by the end of the image, which also empties both
queues. While the flag is set, a further ``hp_first`` beat waits at the head of
the input register, and while it is clear, beats without ``hp_first`` are
dropped. A stream accepted while idle is therefore kept for the image of the
next ``bs_first`` word, and a second ``hp_first`` beat can not replace it.


Weight Word Map
===============

The weight store is 64 words of 512 bits (W0 holds bits 255:0 of a word and W1
bits 511:256). Its use at 48 lanes is shown below.

=============== =============== ===============================================
Words           Bytes           Contents
=============== =============== ===============================================
0 to 47         8k to 8k+7      Weights of cluster k in slot s, term t in byte
                                8k+t
0 to 47         48+2k, 49+2k    16-bit field of cluster k, little endian: bias
                                (first chunk) or multiplier (last chunk)
0 to 47         60 to 63        Unused
48 to 51        0 to 63         224 conditioning weights of the final drop,
                                W1 of word 51 unused
52 to 63        0 to 63         Unused
=============== =============== ===============================================

At 40 lanes words 0 to 57 hold the slots, with weights in bytes 0 to 39 and
the five fields in bytes 40 to 49, and the conditioning weights move to words
58 to 61. The per-layer shifts, the mean multiplier and the thresholds are
configuration registers.

The conditioning weights of group g (1 to 7) fill one 256-bit half of word
48 + ((g-1) >> 1), W0 for odd g and W1 for even g. Dword 2m + k of the half
holds the four weights of channel 4g + m, the mean weights for k = 0 and the
scale weights for k = 1. The weight of input symbol 4(g-1) + i is byte i
(bits 8i+7:8i) of the dword, as signed INT8. The dword is at register address
0x700 + 8(g-1) + 2m + k, directly above the last slot word (0x6F0 to 0x6FF).
The scale weight of input symbol 6 for channel 9 (g = 2, m = 1, i = 2), for
example, is byte 2 of dword 0x70B. At 40 lanes the addresses are
0x7A0 + 8(g-1) + 2m + k. The halves at 48 lanes are listed below.

======= ============== ==================== ============ ==============
Group   Word, half     Addresses            Channels     Input symbols
======= ============== ==================== ============ ==============
1       48, W0         0x700 to 0x707       4 to 7       0 to 3
2       48, W1         0x708 to 0x70F       8 to 11      4 to 7
3       49, W0         0x710 to 0x717       12 to 15     8 to 11
4       49, W1         0x718 to 0x71F       16 to 19     12 to 15
5       50, W0         0x720 to 0x727       20 to 23     16 to 19
6       50, W1         0x728 to 0x72F       24 to 27     20 to 23
7       51, W0         0x730 to 0x737       28 to 31     24 to 27
none    51, W1         0x738 to 0x73F       unused
======= ============== ==================== ============ ==============


Memories
========

All 14 macros are the ASAP7 platform's fakeram views. Their Liberty is
typical-only and their LEF and Liberty are abstract views, so every macro
figure below is an estimate, and every macro path is timed with a 10% derate.
The macros are listed below.

===== =============== ======================= ==================================== ==========
Name  Master          Instance                Role                                 Read width
===== =============== ======================= ==================================== ==========
LB0   fakeram_256x128 ``u_lb0``               Line buffer slot A, channels 0-15    128
LB1   fakeram_256x128 ``u_lb1``               Line buffer slot A, channels 16-31   128
LB2   fakeram_256x128 ``u_lb2``               Line buffer slot B, channels 0-15    128
LB3   fakeram_256x128 ``u_lb3``               Line buffer slot B, channels 16-31   128
RO0   fakeram_256x128 ``u_ro0``               Reorder store, channels 0-15         128
RO1   fakeram_256x128 ``u_ro1``               Reorder store, channels 16-31        128
SK0   fakeram7_64x256 ``u_sk0``               Hyperprior queue, upper row          256
SK1   fakeram7_64x256 ``u_sk1``               Hyperprior queue, lower row          256
W0    fakeram7_64x256 ``u_w0``                Weight words, bits 255:0             256
W1    fakeram7_64x256 ``u_w1``                Weight words, bits 511:256           256
C0A   fakeram7_64x256 ``u_dec0/u_cda``        CDF table 0, entries 0-15            256
C0B   fakeram7_64x256 ``u_dec0/u_cdb``        CDF table 0, entries 16-31           256
C1A   fakeram7_64x256 ``u_dec1/u_cda``        CDF table 1, entries 0-15            256
C1B   fakeram7_64x256 ``u_dec1/u_cdb``        CDF table 1, entries 16-31           256
===== =============== ======================= ==================================== ==========

The instance names are the last components of each macro's path, and the
macro inside each wrapper is ``u_mem``. The macros have no write mask, so every
write is a whole word. Read data (``rd_out``) is valid in the cycle after a
read with ``ce_in`` high and is unknown otherwise. Every macro input is driven
straight from a flop. The clock-to-output is 0.218 ns in the Liberty and
0.24 ns with the derate.

The weight store and the CDF tables are read in every cycle while an image is
decoded, so the register port reaches them only while the slice is idle.
Macro contents are kept through either reset.

The macro sizes and loads below come from the LEF and Liberty views.

=================== ============== ========== ======= ========== =================
Master              Size (um)      Area (um2) Count   Total      Power (estimate)
=================== ============== ========== ======= ========== =================
fakeram7_64x256     33.25 x 46.80  1,556.1    8       12,448.8   2.55 mW each
fakeram_256x128     16.72 x 84.00  1,404.5    6       8,426.9    2.55 mW each
Total                                                 20,875.7   35.7 mW
=================== ============== ========== ======= ========== =================

The power figure is the Liberty's 1.345 pJ on each clock edge at 900 MHz
plus 129 uW of leakage, for a macro clocked in every cycle. It is above the
requirement's 1.5 mW for a CDF macro and 0.8 mW for any other macro, so an IR
check at the Liberty figure covers the requirement and no extra macro power is
set.


Clocks, Resets and Modes
========================

Clocks
------

The slice has two clocks, listed below.

============= ======================== ============ ============
Clock         Domain                   ``func``     ``shift``
============= ======================== ============ ============
``core_clk``  Everything but the       1.111 ns     10 ns
              register port
``reg_clk``   Register port, chain 15  10 ns        10 ns
============= ======================== ============ ============

The clocks are asynchronous to each other. Setup uncertainty is 33 ps and hold
uncertainty 8 ps for both clocks in both modes. ``reg_clk`` may stop while no
register request is pending. Decoding does not need it. The register port crosses into
the core by a four-phase handshake. The request passes a two-flop
synchronizer (``sync_2ff``), and address and data stay stable until the
acknowledge returns, so they cross as qualified data.

Resets
------

Each reset is synchronized in its own domain by ``reset_sync``, three flops
without an asynchronous clear, because ASAP7 scan flops have none. Assertion
and release are therefore both synchronous, and all logic uses the
synchronized reset as a synchronous reset. The handshake output flops
(``bs_ready``, ``hp_ready``, ``lat_valid``, ``reg_ack``) are cleared by the
same synchronized reset as the logic behind them, and no output is gated
asynchronously. A port never completes a transfer while the logic behind it is
in reset. The one exception is the acknowledge of a register request that the
core completed just before its reset, which can't be held back (Braniewo-CMD
Interface, Reset at the Ports). The effect of each reset asserted alone is
given below.

================ ==============================================================
Reset            Effect
================ ==============================================================
``core_rst_n``   All core state returns to idle, including the sticky error
                 bits, LOOP_MAX, POSITIONS and the configuration registers,
                 which take their reset values. Macro contents are kept. The
                 front end then drops bitstream words up to one with
                 ``bs_first`` and hyperprior beats up to one with ``hp_first``.
                 A register request pending at assertion completes after the
                 reset ends. The register side sees the raw reset through a
                 two-flop synchronizer, withdraws a request that is not yet
                 acknowledged, and issues it again two ``reg_clk`` cycles after
                 it sees the release. The core takes a request only once it has
                 seen the request low after its own reset, so it never executes
                 a request issued before the reset.
``reg_rst_n``    The register-port side returns to idle and ``reg_ack`` falls.
                 A request that the reset cuts may or may not take effect in
                 the core, and the core side completes its half and returns to
                 idle. The next request is taken once the core's acknowledge
                 of the earlier one has fallen. Decoding continues.
================ ==============================================================

The register side acts on the release of ``core_rst_n`` at the 5th
``reg_clk`` rising edge after it, and on the assertion of ``reg_rst_n`` at the
5th edge after its fall. When both resets overlap, the register reset has
therefore taken effect before a withdrawn request could be issued again, so a
request cut by both resets never reaches the core after its reset.

The minimum low time of each reset covers the sampling of the asynchronous
input, the synchronizer and the reset tree of its own domain, and the other
side of the register handshake. The derivation is given below.

======================================= ================== ==================
Term                                    ``core_rst_n``     ``reg_rst_n``
======================================= ================== ==================
First sampling edge after assertion     1 x 1.111 ns       1 x 10 ns
Synchronizer stages                     3 x 1.111 ns       3 x 10 ns
Reset-tree register stages              2 x 1.111 ns       1 x 10 ns
One cycle of the other side                                1 x 10 ns
Own domain and handshake, sum           6.7 ns             60 ns
Register-side synchronizer              2 x 10 ns
Minimum low time                        20 ns              60 ns
======================================= ================== ==================

For ``reg_rst_n`` the terms add up, because the core sees the reset only
through the cleared request, and it is given one cycle to sample that
request. The register side samples ``core_rst_n`` through its own
two-flop synchronizer, in parallel with the core's path, and it must see the
reset at least once. A low time of two ``reg_clk`` periods leaves one sampling
edge at least half a period from either transition, so the larger path sets
the core reset's minimum at 20 ns. A withdrawn request is issued again no
earlier than 40 ns after ``core_rst_n`` rises, when the core has been out of
reset for at least 33 ns.

Modes
-----

The slice has two modes, listed below.

========= ==================================================================
Mode      Use
========= ==================================================================
``func``  Normal operation, ``scan_en`` low, clocks as above
``shift`` Scan shift at 100 MHz on both clocks, ``scan_en`` high, resets
          held inactive. Macro contents are not kept through a shift. Load
          the tables again after it
========= ==================================================================

``scan_en`` is also the test enable of every clock gate, so all gated
registers shift. There are 16 chains, with chain 15 in the ``reg_clk`` domain.
Every functional flop except the synchronizer stages is on a chain. SDFH
flops drive only QN, so every link inverts.


Floorplan and Clocking
======================

Core Size
---------

The outline is a rectangle of 1.6 : 1, wider than tall, so that data runs
from west to east. Utilization counts standard cells, taps and macros over
the core area, without fill or decap (``scripts/utilization.py``). The plan
assumed 7,500 um2 of cells, which gave a core of 296 x 185 um. The outline
was fixed when the base RTL was frozen at commit c81729b, for 52% on the
scanned and repaired database after the clock tree of that RTL (run P6t), as
derived below. The repairs of the register crossing, the hyperprior stream
start, the stall detector and the image end (commit af4b4ec), and the stuck
condition of the hyperprior queues (commit cbc8d6e), changed the RTL of both
revisions after the freeze and keep the outline.

================================= ============== ==================================
Item                              Value          Derivation
================================= ============== ==================================
Macro area                        20,875.7 um2   6 x 16.72 x 84.0 + 8 x 33.25 x 46.8
Standard cells                    22,207.3 um2   placed, scanned, clock tree and
                                                 repair buffers (P6t)
Taps                              345.6 um2      363.6 um2 on the first outline,
                                                 scaled to the core
Used area                         43,428.6 um2
Core area at 52%                  83,516 um2     43,428.6 / 0.52
Core height                       227.880 um     sqrt(83,516 / 1.6), 844 rows of
                                                 0.270 um
Core width                        366.498 um     83,516 / 227.88, 6,787 sites of
                                                 0.054 um
Die                               370.818 x      core and 2.16 um (eight rows) on
                                  232.200 um     each side
Die area                          86,104 um2
Macro share of the core           25.0%
================================= ============== ==================================

The row count is 4 modulo 8, which puts the M4 pins of the flipped north
macros on the M4 tracks. The final drop adds about 8% of cell area, so it
would use 20,875.7 + 345.6 + 1.08 x 22,207.3 = 45,205 um2, which is 54.1% of
the core and leaves 1.9 points below 56%. The first outline (core
374.922 x 234.360 um) was sized from the first synthesis and served runs P1
to P6t.

Macro Placement
---------------

Every macro is flush with the north or south core edge. The macro pins are
all on one edge (M4), and the macros stand in facing pairs with one of each
pair mirrored, so that the pin edges face each other across a channel. The
left macro of a pair faces east and the right macro west, and the north
macros are also flipped top to bottom. The regions are given below.

========= ================================ =============================== ===============================
Region    North band                       Central band                    South band
========= ================================ =============================== ===============================
West      LB0 and LB1, LB2 and LB3 as two  Bitstream input registers,      SK0 and SK1 facing the skew
          facing pairs around the context  FIFOs of the front end, context logic
          window                           window
Centre    C1A and C1B around decoder 1     MAC array, requantizer,         W0 and W1 facing the array
                                           sequencer
East      RO0 and RO1 around the reorder   Parameter quantizer between     C0A and C0B around decoder 0
          logic                            the decoders, output registers
========= ================================ =============================== ===============================

The orientations and channels are listed below. The outer macros of each
band stand flush with the west and east core edges, and neighbouring pairs
of a region stand back to back 2.16 um apart, twice the row halo, so that no
row lies in a gap that carries no pins. The centre region sits midway
between the west and east regions, and the gaps on either side of it are
open to logic.

====================== ============== ============== ============
Pair                   Band           Orientations   Channel
====================== ============== ============== ============
LB0, LB1 and LB2, LB3  north          R180, MX       12 um
C1A, C1B               north          R180, MX       16 um
RO0, RO1               north          R180, MX       12 um
SK0, SK1               south          MY, R0         12 um
W0, W1                 south          MY, R0         20 um
C0A, C0B               south          MY, R0         16 um
====================== ============== ============== ============

The CDF read path stays inside each decoder's pair, and the operand broadcast
stays between W0 and W1, so the two wide buses do not share a channel. The
parameter quantizer sits between the array and both decoders. The substream
FIFOs sit beside their decoders, and only the registered 64-bit word crosses
from the west edge. With the core at 227.88 um, the west and east regions
keep a central band of 227.88 - 84 - 46.8 = 97.1 um between the 84 um tall
line buffer or reorder macros and the 46.8 um tall south macros, and the
centre keeps 134.3 um. Each channel carries a soft placement blockage, which
keeps logic out during global placement and lets legalization and repair put
buffers there. The floorplan script (``flow/floorplan.py``) finds the macros
by query and places them from this table.

The macro inputs (8 x 264 + 6 x 138 = 2,940) need 50 ps of hold at every
corner. The channels leave room for about one hold buffer per input. The hold
buffer count of the first clock tree will be kept in ``runs/``.

Pins
----

Pins are placed by interface, as listed below. Ports and budgets are given in
the interface document (Braniewo-CMD Interface, Ports).

======== ==================================================== ======= =======
Edge     Groups                                               Layer   Pins
======== ==================================================== ======= =======
West     ``hp_`` (132), then ``bs_`` (69)                     M4      201
East     ``lat_``                                             M4      67
North    ``reg_clk``, ``reg_rst_n`` and ``reg_`` (81), and    M5      116
         ``core_clk``, ``core_rst_n`` and ``scan_`` (35)
South    none                                                         0
======== ==================================================== ======= =======

West and east pins run at a pitch of 0.24 um, centred between the top of the
south macros and the bottom of the north macros, so the 201 west pins take
48 um of the 97.1 um between them. North pins run at a pitch of 0.192 um,
and each of the two north groups takes one of the two widest gaps between
the north macros.

Power Grid
----------

The grid has M1 and M2 rails at the row pitch of 0.54 um, M5 straps
(0.12 um) and M6 straps (0.288 um) at a pitch of 5.4 um over the core, short
M7 straps at 21.6 um that join M6 to M8, and M8 and M9 straps (1.6 um) at
21.6 um that are the block's supply pins (``VDD``, ``VSS``). The fakeram
supply pins are M4 rails across each macro, which the M5 straps take down
through V4. Vias above M6 are set to a cut pitch by hand, because the stock
via arrays break the cut spacing of the deck. Signals route on M2 to M7,
inside the required M1 to M7. The static IR drop is at most 3% per rail,
judged with each macro at its Liberty power.

Clock Tree
----------

``core_clk`` and ``reg_clk`` enter on the north edge. The tree is built by
the stock tree builder with BUFx12 (LVT) buffers, and its wires are estimated
with the resistance of M5. Clock gates are ICG cells behind ``clock_gate``,
used on register banks that load rarely (configuration, thresholds,
context-window columns, gather registers) and on every accumulator.

The macro clock pins are taken off ``core_clk`` before the tree is built,
because the tree builder would give them a tree of their own. After the tree
each macro is joined to the net of the free-running tree whose arrival at the
slow corner is nearest to 60 ps ahead of the mean register arrival, counting
0.5 ps for each micron between the net's driver and the clock pin. The lead
gives the macro inputs most of their 50 ps of hold, and it adds to the read
paths, which are the longest paths of the core.

The scan chains are stitched on the built tree (``flow/scan_stitch.tcl``).
Flops of one clock leaf follow each other, so that only one link in about ten
joins two leaves and carries their skew. The ``core_clk`` flops are cut into
15 strips of equal count at leaf boundaries, from west to east. Each chain
runs down the west half of its strip and up the east half, so that both its
ends lie at the north edge, where the scan ports are. Port buffers are added
on the scan ports, which the flow's port buffering skips while they are
unused.

The constraints are read again after the tree, so that port budgets count
from the mean clock arrival, and setup and hold are then repaired with a hold
margin of 10 ps. Latency, skew and the hold buffer counts are kept in
``runs/``.

Port Registers
--------------

Every port register is placed next to its pin. After global placement the
flow moves each register that drives an output, and each register that an
input reaches within four logic levels, to the core edge at its pin, in rows
from the edge inward (``flow/port_placement.py``). A valid input reaches
the registers of its whole bus, whose pins span up to 31.4 um of the edge
(the hyperprior group), so the registers farthest from any port that
reaches them are placed first, nearest the edge, and each takes the row
within six rows of its own pin that brings that farthest port nearest.
Legalization and repair follow. ``scripts/port_registers.py`` holds every port to 40 um between pin
and register on the final database.

Threshold Voltage
-----------------

LVT is the main flavour (flops and clock tree). Synthesis and repair may use
SLVT and RVT, and SLVT is held to at most 28% of the cells. Synthesis maps
with ABC's area script, which maps the carry chains of the array and the
requantization for delay and met 1,111 ps on the unplaced netlist for 2.6%
more cell area. The placed design of run P4 has 17.51% SLVT cells.


Final Drop
==========

The final drop is the ``COND = 1`` build of the same RTL and keeps the outline,
pins and macro placement of the base. It adds the conditioning stage, the
shift fields of COND_CTRL and the weight bank, and no pins or macros. The
plan's figure of about 54,000 cells rested on the planned base, and against
the synthesized base its 8% is about 13,500 cells. The synthesized netlists
have 166,567 cells for ``COND = 1`` and 150,369 for ``COND = 0`` (RTL of
commit cbc8d6e, runs c8 and b7). Its row time is derived in
`Row Time of the Final Drop`_.

Conditioning
------------

The four symbols of group g-1 at a position give 8 corrections of group g
through 32 MACs, for g = 1 to 7, which is 224 INT8 weights. Group 0 is not
corrected. For channel c = 4g + m (m = 0 to 3), with the decoded symbols s
(0 to 31), the mean weights wm and scale weights ws of the channel
(`Weight Word Map`_) and the shifts of COND_CTRL, the corrections are as
follows. ::

   d[i]       = s[4(g-1) + i] - 16                               i = 0 to 3
   msum[c]    = sum(i) wm[c][i] * d[i]
   ssum[c]    = sum(i) ws[c][i] * d[i]
   mcorr[c]   = (msum[c] + rnd) >>> cond_mean_shift
   scorr[c]   = (ssum[c] + rnd) >>> cond_scale_shift
                with rnd = 2^(shift-1) when the shift is above 0, else 0
   cdf_row'   = clamp(cdf_row[c] + scorr[c], 0, 63)
   latent     = clamp(s[c] - 16 + offset[c] + mcorr[c], -128, 127)

The sums are exact, and each result is clamped once, on the exact sum. The
decoder uses cdf_row' in place of cdf_row[c], and the mean correction moves
only the latent. The latent is also the value that the line buffer keeps as
context. At a shift of 4 a sum of -8 gives 0, -24 gives -1 and 24 gives 2.
Row 63 with a correction of +1 stays 63, and row 0 with -1 stays 0. At offset
127 symbol 31 with a mean correction of -20 gives 122, symbol 0 with +20 gives
127, and symbol 31 with +900 gives 127.

With COND_CTRL bit 0 clear every correction is 0, so the latents and STATUS
equal those of the base revision for the same input, and words 48 to 51 need
not be written. The enable and the shifts are fields of COND_CTRL
(Braniewo-CMD Interface, COND_CTRL).

The ranges below follow from INT8 weights and residuals of -16 to 15, and the
widths give the exact results.

=============================== ==================== =====================
Value                           Range                Width (signed)
=============================== ==================== =====================
Residual d                      -16 to 15            5 bits
Product w x d                   -2,032 to 2,048      13 bits
msum, ssum                      -8,128 to 8,192      15 bits
Sum plus rnd, shift up to 15    -8,128 to 24,576     16 bits
mcorr, saturated                -512 to 511          10 bits
scorr, saturated                -64 to 63            7 bits
Latent sum                      -656 to 653          11 bits
Row sum                         -64 to 126           8 bits
=============================== ==================== =====================

A shift above 15 may be taken as 15, because every sum in range then rounds
to 0. mcorr may be saturated to -512 to 511 and scorr to -64 to 63, because
the clamp that follows gives the same result for every offset, symbol and
row. The residual is the symbol with bit 4 inverted.

Conditioning Chain
------------------

The scale corrections of group g are on the decoding chain. A symbol's
products are formed in the cycle after it leaves stage C and added to the
sums of the next group in the cycle after that, so the last symbol of group
g-1 adds one product to the terms of the first three. ``cdf_address`` stays a
register, as every other macro input does. The entropy-parameter path is
already critical, and a late adder on the pins would also carry the hold
buffers that the macros need for 50 ps of hold at every corner. The chain
then takes the 5 cycles below, counted from the cycle in which the last
symbol of group g-1 is in stage C.

====== ============== ===========================================================
Cycle  Stage          Work
====== ============== ===========================================================
0      C of 4g-1      Symbol of channel 4g-1 selected, residual registered
1                     Eight products of the residual, registered
2      Issue of 4g    Sums completed, rounded and saturated. Row plus scorr
                      clamped and loaded into ``cdf_address``, mcorr registered
3      A of 4g        Address on the macro pins
4      B of 4g        Comparators
5      C of 4g        Symbol of channel 4g, latent with mcorr
====== ============== ===========================================================

Channels 4g+1 to 4g+3 add their held scale correction in their own issue
cycles, so the add and clamp sit between the quantizer result and
``cdf_address`` for every conditioned channel, which lengthens that path of
the base.

Each symbol adds its terms to the sums once, after it leaves stage C, and a
symbol that a renormalization stall holds in stage C adds nothing until it
leaves. The corrections of group g are kept in registers of their own from
cycle 2 until channel 4g+3 leaves stage C, and a channel that is issued again
after a stall uses them. The sums are cleared for the next group in cycle 2,
and the terms of group 7 are not used.

Weight Bank
-----------

The weights are copied from words 48 to 51 into a bank of 224 bytes (1,792
flops) at every image start, whether or not conditioning is enabled. The copy
reads the four words through the W0 and W1 port in the four cycles after
``image_start``, and the last word is in the bank at the fifth edge.
Slot 0 of the first position issues no earlier than the next cycle. In the
cycle model the window of the first position is ready later than that, and
slot 0 issues at edge 9 with or without the copy, so the copy adds no cycle.
It can add at most 5 cycles to an image.

The macro keeps the weights through either reset, and the bank takes them
again at the next image start. The bank is not visible at the register port,
where words 48 to 51 follow the table rules (Braniewo-CMD Interface, Table
Access).


Verification
============

The testbench (``tb/braniewo_cmd_tb.sv``) is written from this specification
and the interface, and it checks every latent beat and the final STATUS
against the reference model. Its stimulus and expected responses are written
by ``model/make_cases.py`` into ``tests/cases/``, whose format (with the
``regs.hex`` image boundary, op 3, and the beat mask ``lat_mask.hex``) is
described in the test cases document (Test cases, Files). Its runs are listed
below.

=============== ===================================================================
Run             Contents
=============== ===================================================================
``workload``    W = 256, H = 4 with every port free, prints
                ``FIGURE cycles_per_position`` and ``FIGURE loop_cycles``
``shapes``      Back-to-back images of 256 x 3, 17 x 4 and 12 x 5
``narrow``      Widths 1 to 10 at H = 3, back to back
``worst``       Every symbol renormalizes, long and random backpressure on every
                port
``requant``     Large and negative biases, large multipliers, shifts at both
                ends, and an image at unit gain that exposes product errors
``regaccess``   Every register region read and written during decoding
``truncated``   A row substream cut early, then a core reset of minimum length
                in mid-image and a clean image
``damaged``     A flipped bit that starves the upper decoder until the stall
                detector abandons the image, then a clean image
``odd``         15 x 15, an odd number of hyperprior beats, output held until
                both inputs stop
``resets``      Each reset alone and both together at minimum length, from a
                random start, in mid-traffic and at every register clock
                offset of a transfer, with an access in the first cycle after
                each reset
``regcore``     A write or a read with ``core_rst_n`` falling 24 to 60 ns after
                ``reg_req``, in steps of half a core cycle
``regboth``     Both resets across one request at a grid of offsets, the host
                dropping ``reg_req`` early or late in the register reset
``hpslow``      Hyperprior at one beat per 48 cycles
``hporder``     Hyperprior sent one image ahead of the bitstream, and the
                ``hp_first`` beats of two images waiting behind a running one
``outstall``    Output held for 3,000 cycles in dense images, with a slow hyperprior
                in one, surplus words of a finished row and an output stall while a
                finished row drops words
``rowend``      A row end word without ``bs_last`` after and before the last beat,
                and rows whose word of final renormalization units is lost
``rowcut``      A lower row of 186-wide images cut after its first word and
                after column 40, the next image following at once
``paircut``     The lower row of the second pair cut after its first word
``hpmissing``   No lower hyperprior beat, with the next image's ``hp_first``
                beat behind a full upper queue, so the slice waits until a core
                reset, then a clean image
=============== ===================================================================

The final drop has its own sign-off configuration
(``signoff/braniewo_cmd_cond.toml``). A testbench may not override the
parameters of the top, so its design file passes the define
``BRANIEWO_CMD_COND=1`` to the RTL and the testbench, and the top must take the
default of ``COND`` from it. The cases of the drop are written by
``model/make_cond_cases.py``. A run may take several cases in turn, each from
both resets. A bench has at most twelve runs, so the base takes ``resets``,
``regcore`` and ``regboth`` in one run, ``hporder``, ``outstall`` and
``rowend`` in another and ``truncated``, ``rowcut``, ``paircut`` and
``hpmissing`` in a third, and the drop takes the runs of the base two to five
to a run. They run there with
conditioning off and words 48 to 51 unwritten. The runs of the drop are listed
below.

================================ ======================================================
Run                              Contents
================================ ======================================================
``condworkload``                 ``workload`` with conditioning on, prints the same
                                 figures
``condlimits``                   Rounding ties at a shift of 4, rows 0 and 63 moved
                                 by one and two, offsets of 127 and -128 with mean
                                 corrections of -20, +20 and beyond the latent range,
                                 weights of -128 and 127 in every byte at shifts of 0
                                 and at 31 and 13
``condweights``                  A different weight in every byte of words 48 to 51,
                                 read back, and an image that a swapped byte order
                                 would decode differently
``condcopy``                     New weights between images, a half of word 48
                                 written during an image, the commit of word 51
                                 offered with the first word (either outcome), a
                                 core reset in mid-image and an image on the kept
                                 weights
``condctrl``                     COND_CTRL on, off with both shifts set and on again,
                                 written during an image, read after a core reset in
                                 mid-image and left at its reset value for the next
                                 image
``condstall``                    Every symbol but a few renormalizes, the bitstream
                                 arrives one word at a time, and the other ports
                                 pause at random
``workload,hpslow,rowend``,      The runs of the base revision, two or three to a
``shapes,narrow``,               run
``worst,odd``,
``requant,regaccess,hporder``,
``truncated,damaged,outstall``,
``resets,regcore,regboth``
================================ ======================================================

``cycles_per_position`` is taken at the output port, as the cycles from the
first beat of a position early in the image to the last beat of a position
late in the image, divided by the positions in between. ``loop_cycles`` is
LOOP_MAX read after the workload, and the run fails unless it equals the
steady-state loop at 48 lanes (`Symbol-to-Context Loop`_), because with every
port free no position waits longer. The cycle model checks, for 48 and 40 lanes,
that no slot idles in steady state except the last partial slot at 40 lanes,
the throughput, the loop and the final drop's row time, and that the weight
map fits 64 words.

The results on the RTL of the base revision are given below.

================================= ============== =============================
Check                             Target         Result
================================= ============== =============================
Bench runs                        12 pass        12 of 12 pass
Cycles per position               at most 48.0   48.0 (``hpslow`` 48.0)
Symbol-to-context loop            at most 40     36
Mutants, all modules              26 of 30       27 of 30
Mutants, control logic            14 of 20       20 of 20
Coverage (lines, branches)        90%, 90%       pass
Gate-level simulation             pass           pass on the synthesized netlist
                                                 and the P5 database after the
                                                 tree (22 items)
Placed setup, slow corner         WNS >= -56 ps  +16.4 ps (P4)
Setup after global route          WNS >= 0       +0.36 ps (P6, flow's figure)
================================= ============== =============================

Three mutants survive the check of the base, and a fourth, in the weight bank,
that of the final drop (26 of 30 and 20 of 20 there). In the ``func`` mode each
changes a term that equals the original in every cycle after a core reset of
the minimum length, whatever the streams, the register accesses and the later
resets, so no test can catch it. The reasons rest on the slot program and on
the waits of the row engines, which no input changes. The design is not
changed to remove a mutant, so the terms stay, and they are listed below.

================== ============================ ====================================================
Unit               Change                       Why no input reaches it
================== ============================ ====================================================
``context_window`` Upper engine, bit 6 of       The upper engine's far and near indexes are equal,
                   ``far_index`` stuck at 0 in  both being the load index less W. For W >= 10 the
                   the ``far_ready`` compare    near wait passes only once the lower engine has
                                                written that position of row r-1. The lower engine
                                                decoded it from a window that held column x+2 of row
                                                r-2 (or the row's last column), and that load waited
                                                for the upper engine's write. For W < 10 the near
                                                wait covers the whole lower row, which waited for
                                                the whole upper row. The far compare is therefore
                                                true whenever the near one is, and a smaller far
                                                index changes no read request
``rans_decoder``   Lower row, lane-2 valid      Lane 2 of the quantizer carries only the mean of
                   inverted in the channel-7    channel 1 (slot 10) and the scale of channel 2 (slot
                   term of the parameter store  11). On an invalid lane the array sends channel 0,
                                                because it ORs the indexes under each lane's pick
                                                mask, and a reset of the minimum length clears the
                                                array's valid flags and empties the quantizer's
                                                pipeline. The channel-7 term is false in both
                                                designs
``requant``        Bit 3 of cluster 4's index   The slot program pins context output 15 to cluster
                   stuck at 0 in the load of    5, so cluster 4 never ends a context sum with index
                   lower-row feature 15         15, and the mutated compare can never equal 15. The
                                                term is false in both designs
``cond_bank``      ``copy_read | pins_valid``   Cycle 0 is the cycle of ``image_start``. The change
                   stuck at 0 in ``copy_hold``  drops the hold in cycles 0 and 1 and keeps it in
                   (final drop only)            cycles 2 to 5, and neither engine can issue in
                                                cycles 0 and 1. ``image_start`` needs busy low, and
                                                busy falls only at a core reset, which leaves both
                                                engines idle (``done``), or at the end of an image,
                                                which waits for both engines to be done. An idle
                                                engine issues nothing. The ``image_start`` edge
                                                clears ``window_ready``, so in cycle 1 each engine
                                                waits for the window of its first position. Its five
                                                columns are read from cycle 2 on, one a cycle, and
                                                each arrives two cycles after its read, so slot 0
                                                issues in cycle 9 at the earliest (cycle 9 or 10 in
                                                every image of the twelve runs of the drop).
                                                ``copy_read`` and the macro address are unchanged,
                                                so table accesses to words 48 to 51 meet the copy as
                                                before
================== ============================ ====================================================

The reference model implements the conditioning of the final drop behind its
``cond`` flag, which is off by default, and the encoder writes conditioned
streams with it. The ``COND = 1`` build passes its twelve bench runs and the
coverage and mutant checks of ``signoff/braniewo_cmd_cond.toml``. The RTL
of commit cbc8d6e was laid out in the base's outline in run c8 and taken
through two ECO rounds (c8e2). A full sign-off run on c8e2 passes every
group but clocks, whose clock-pin slew at the typical corner is over its
limit on 87 pins (``runs/c8e2_signoff.txt``); run c9 lays it out again
with the flow that guards that slew at the typical corner, and has reached
global routing (``runs/r8_clock_slew_guard.rst``). The RTL of commit 2432c50
passed a full sign-off run on c7e2 (``runs/c7e2_signoff.txt``), and the RTL
before the repairs of commit af4b4ec on c2e2 (``runs/c2e2_signoff.txt``).
