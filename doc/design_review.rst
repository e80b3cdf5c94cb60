==================================================
Braniewo-CMD Context-Model Latent Decoder Slice
==================================================

Design Review
=============

.. sectnum::

Findings
========

The architecture plan was reviewed against the requirements before design
work. Rows R1 to R12 come from the first review and rows S1 to S6 from a second
review of the fixed plan. Each case was worked through the plan's own figures,
and the plan was then changed. No requirement was eased. Rows F1 to F13 are
faults that the RTL, the testbench, synthesis and placement found later, each
with the run that showed it. The "Covered by"
column names the testbench run (``+test=NAME``), the cycle model test or the
flow run that shows the case. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 36 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Final drop. The chain from the last symbol of group g-1 to the first
       symbol of group g took at least 7 cycles (product 1, quantizer 2, CDF
       read 2, compare 2), so a row needed 7 x (3 + 7) + 4 + 36 = 110 of its 96
       cycles.
     - High
     - Scale corrections are in CDF-row units and are added after the
       quantizer, in front of the CDF address. Mean corrections only move the
       latent. The comparators work in the read cycle, so the chain takes 3
       cycles. Its dependency chain is 81 of 96 cycles, and with layer 2 spread
       the last symbol still reaches the next period at cycle 95. The base is
       built with the same split CDF path.
     - Cycle model, drop row time at 40 and 48 lanes. Bench runs of the
       ``COND = 1`` build (``condworkload``: 48.0 cycles per position, loop
       36)
   * - R2
     - The loop budget left out the requantization of layer 2, so the loop was
       36 cycles and not 33, with 4 cycles of margin.
     - Medium
     - Layer-2 sums go straight to the parameter quantizer. Same-row work and
       layer-1 work of groups 0 to 6 issue as those groups decode, so only
       group 7's work follows the last symbol. The chain is 35 cycles with
       the row alternation and the RTL's pipeline depths counted. Layer 2 of
       a position is spread over slots 10 to 40, because the measured loop is
       the row period less the decode span, which gives 36 cycles.
     - Cycle model loop test. ``workload`` (``FIGURE loop_cycles``)
   * - R3
     - The last three positions of a row, held back for the in-place line
       buffer write, were to be written when the row reached x+3, which never
       happens. The next pair read stale context and lost sync, and the last
       row of an image never completed.
     - High
     - The context window keeps five columns of each row above and loads every
       column once before it is overwritten, so the write delay is gone and a
       position is written as soon as it completes.
     - ``shapes``, ``narrow``
   * - R4
     - The requantization parameters had no read cycle. The array reads W0 and
       W1 in every cycle, and three slots carried 384 spare bits against 592
       needed at 48 lanes.
     - High
     - The bias of an output rides in the slot of its first chunk and its
       multiplier in the slot of its last chunk, with the per-layer shifts in
       registers. The plan's 6 x 32 bits a word did not fit, because 48 lanes
       leave 16 spare bytes and not 24. One 16-bit field per cluster (12 bytes)
       fits, because no chunk is both first and last.
     - ``requant``. Weight-map test of the cycle model
   * - R5
     - At 56 lanes, 288 cluster-cycles need 42 slots and not the stated 41,
       the spare bytes can not carry requantization, and the final drop has no
       margin in an 84-cycle row.
     - Medium
     - ``LANES`` is 40 or 48. Throughput is ceil(288 / clusters), 58 or 48
       cycles per position. Only the last partial slot at 40 lanes may idle.
     - Cycle model at 40 and 48 lanes. ``workload``
   * - R6
     - The 52% outline, measured on the synthesized netlist, left the final
       drop at 56.1% to 59.0% after scan and repair growth, because macros are
       74% of the used area.
     - High
     - Utilization is cells, taps and macros over the core, measured by one
       script on the base's placed, scanned and repaired database and by the
       same script on the drop.
     - ``scripts/utilization.py`` on the placed base, run record at RTL freeze
   * - R7
     - The 2,940 macro inputs each need up to five buffers for 50 ps of hold,
       up to 14,700 cells that neither the cell estimate nor the channels held,
       and the lane rule compared a synthesized count with a placed target.
     - Medium
     - Macro clock pins leave the macro tree before clock tree synthesis and
       join the register tree after it, at the net nearest to 60 ps ahead of
       the mean register arrival. Channels leave room for about one buffer an
       input. ``LANES`` is chosen from the synthesized count plus the growth
       that the first placement and tree show.
     - Runs P5 (682 hold buffers at the macro inputs with the macros on leaf
       nets) and P6 (370 with the lead)
   * - R8
     - Sign-off adds a set macro power to the Liberty's 2.55 mW a macro, so the
       planned settings judged 52.5 mW of macro power against 14 mW, and gave
       the weight and skew macros the CDF figure.
     - Medium
     - No extra macro power is set. Each macro is judged at its Liberty
       figure, which is above both 1.5 and 0.8 mW.
     - Sign-off IR check
   * - R9
     - With one input for both rows, a stream sent row by row fills the upper
       FIFO while the lower row waits for its initial states, and the slice
       hangs or decodes one row at a time.
     - High
     - Words are sent position by position in decoding order (upper x+3, then
       lower x). Every dependency between the rows then points to an earlier
       position, so a legal stream can not deadlock at 16 words a FIFO.
     - ``worst``, ``workload``
   * - R10
     - A register write to the weights or a CDF table during decoding either
       waits for an idle cycle that never comes or silently corrupts a slot.
     - High
     - The tables are reached only while idle. During decoding an access is
       acknowledged at once without effect, a read returns 0, and err_access
       is set.
     - ``regaccess``
   * - R11
     - A truncated row or a core reset alone in mid-image shifted every later
       row of the same parity by a word, with nothing to resynchronize or
       report it.
     - Medium
     - ``bs_last`` and ``bs_first`` are added. A row must end at a ``bs_last``
       word with all states at 0x10000, else a sync error is set, and after a
       core reset the front end drops words up to ``bs_first``. The hyperprior
       and latent streams got markers of their own (S2).
     - ``truncated``, ``resets``
   * - R12
     - Registered handshake outputs stayed high until the next clock edge, so
       a transfer could complete in the first cycle of a reset.
     - Medium
     - The plan gated the outputs asynchronously. That gate is replaced by
       synchronous assertion (S4): the port flops are cleared by the
       synchronized reset at the same edge as the logic behind them.
     - ``resets``
   * - S1
     - A circular skew buffer with hyperprior in raster order frees space only
       behind the upper row's read pointer. At W = 256 and one beat per 48
       cycles, the lower row waits for about 250 beats at every pair start,
       and a pair takes about 36,600 cycles, 71 per position.
     - High
     - The hyperprior is sent in decoding order with an ``hp_row`` tag, into
       one queue per row (SK0, SK1), each read in arrival order.
     - ``hpslow``
   * - S2
     - After a core reset alone in mid-image, the rest of image A's
       hyperprior is stored as the start of image B, and the offset stays for
       every later image. The latent receiver can not tell B's first beat from
       A's continuation either.
     - High
     - ``hp_row``, ``hp_first`` and ``lat_first`` are in the base pin list.
       After a core reset, beats are dropped up to ``hp_first``, and the
       receiver restarts its image at ``lat_first``.
     - ``resets``, ``truncated``
   * - S3
     - A flipped bit makes a decoder take more words per position than were
       sent. Its next words lie behind the other row's words, whose FIFO fills
       while that row waits for the starved row's latents. Lost sync is seen
       only at a row end, so the slice hangs without an error.
     - High
     - A stall detector sets err_stall after 64 cycles of one row's full FIFO
       blocking the input while the other decoder is starved, and abandons the
       image with zero units. The plan held the count off while the latent
       port refused a beat. The RTL counts a decoder as starved only while
       its engine has a position open instead (F2).
     - ``damaged``, ``worst``
   * - S4
     - An asynchronous reset assertion gated ``bs_ready``, ``hp_ready`` and
       ``lat_valid`` at any time relative to ``core_clk``, inside the setup
       window of the neighbours' flops, which could leave a parser in an
       illegal state. Neither timing analysis nor RTL simulation shows it.
     - High
     - Assertion and release are both synchronized by ``reset_sync``, the
       port flops are cleared by the synchronized reset, and no output is
       gated asynchronously. The minimum low times grow to 20 ns for the core
       reset and 60 ns for the register-port reset.
     - ``resets``
   * - S5
     - With two beats gathered per skew buffer word, the last beat of an image
       with an odd number of positions (15 x 15) stays in the gather register,
       and the slice hangs without the last latents.
     - High
     - Each row queue reads the half-filled gather word through a bypass, so
       a lone last beat is used without a second one.
     - ``odd``
   * - S6
     - With the three-position write delay, the next pair's upper row at
       width 6 reads lower columns that are not written yet. At width 4 up to
       10 + 8 = 18 upper words precede a lower word that the upper row waits
       for, against 17 places, and a legal stream deadlocks.
     - High
     - The five-column window removes the write delay (R3). For W < 10 the
       pairs are taken one after the other, in the stream order and in the
       engines.
     - ``narrow`` (widths 1 to 10)

   * - F1
     - Size. The first synthesis of the full RTL gave 168,430 cells (30,236
       buffers, inverters and ties), 23,987 flops and 21,552 um2 of standard
       cells, 3.4 times the planned 50,000 cells and 2.9 times the planned
       7,500 um2. At the planned 296 x 185 um, macros and synthesized cells
       alone fill 77% of the core.
     - High
     - Area cut of about 10% (layer-2 lanes sorted by kind, accumulators
       shared by lifetime and clock-gated, carry-save requantization), which
       took the hierarchical estimate from 19,265 to 17,275 um2. The outline
       is sized from the synthesized netlist at 52% (374.92 x 234.36 um).
       ``LANES`` stays 48, because 40 lanes remove well under a tenth of the
       cell area. After the cut the synthesized netlist has about 151,600 cells,
       143,230 of them logic, within the sign-off size bar of 150,000 logic
       cells (1.5 times the specification's 100,000) by 4.5%. Still open
       against the plan of 50,000 placed cells.
     - Runs P1 to P3 and signoff size (``runs/``)
   * - F2
     - The stall detector tripped on a legal stream. A decoder that had
       finished its row counted as starved while it waited for the initial
       states of its next row, whose words lay behind a full FIFO of the
       other row that output backpressure held back. ``worst`` failed with
       wrong latents from the first renormalization on.
     - High
     - A decoder counts as starved only while its engine has a position
       open. A ``bs_first`` word waiting behind a starved decoder also
       counts, so a stream that stops within an image is abandoned once the
       next image arrives. The rule was later replaced by those of F8 and
       F11.
     - ``worst``, ``hpslow``, ``damaged``
   * - F3
     - The FIFO argument of the plan counted at most 8 words a position.
       Position 0 of a row carries up to 10 (2 state words and 8). At W = 4
       with pairs chained, the next pair's upper positions 0 and 1 alone
       carry up to 10 + 8 = 18 words ahead of a lower word that the upper row
       waits for, against the 16 + 1 places of the FIFO and the input
       register.
     - Medium
     - The argument is restated by stream order, which needs no word count
       for W >= 7, and pairs run one after the other for W < 10. A decoder
       loads the initial states of a row as soon as the row opens, so the
       state words never hold FIFO space while its engine waits.
     - ``narrow``, ``shapes``, ``worst``
   * - F4
     - The requantization wrote its results through a variable part-select
       that Yosys and Verilator read differently. On the RTL as Yosys reads
       it the first latent of ``workload`` was wrong, so the netlist would
       not match the simulated RTL.
     - High
     - Every result byte has its own register with a decoded load.
     - Mutant check, run with no mutant on (all 11 runs pass)
   * - F5
     - The latent port's ``lat_ready`` fed the 19-bit counters of sent
       positions, which gave -244.6 ps at the slow corner in the first
       placement and kept the input from being registered at its pin.
     - Medium
     - The counts follow the output handshake by one cycle.
     - Placement runs of the current RTL (``runs/``)
   * - F6
     - An abandoned image suppressed the sync errors of its rows, so
       ``damaged`` reported err_stall alone while the reference model
       reported the lost rows as well.
     - Low
     - A row of an abandoned image still sets its sync error when its
       states are not 0x10000 at the row end.
     - ``damaged``
   * - F7
     - Three mutants survive: bit 6 of the far-column index stuck at 0 in
       the ``far_ready`` compare of the upper engine's ``context_window``,
       the lane-2 valid inverted in the channel-7 term of the lower
       decoder's parameter store, and bit 3 of cluster 4's index stuck at 0
       in the load of lower-row feature 15 in ``requant``. In functional mode,
       after a core reset of the minimum length, each changed term equals
       the original in every cycle, for any stream, register access or
       later reset.
     - Low
     - None, because no test can catch them. The upper engine's near wait
       implies its far wait, lane 2 carries only channels 1 and 2, and
       context output 15 always ends on cluster 5. The arguments are given
       in the specification (Braniewo-CMD Specification, Verification). The
       RTL is frozen, so the terms stay.
     - Mutant check, 27 of 30 and 20 of 20 caught
   * - F8
     - The stall detector abandoned a legal image under a long output stall.
       With W = 31, H = 4, 8 words a position and ``lat_ready`` low for 3,000
       cycles from row 0, position 20, row 3's engine could not write over
       row 1, which had not left. Row 3's words filled the lower FIFO, a lower
       word at the input register blocked row 2's words, and row 2's decoder
       starved with an open position, so the count reached 64.
     - High
     - A full FIFO counts only while its row is stuck on the starved row,
       which a wait imposed by a port never causes. The rule replaces the
       open-position rule of F2 (Braniewo-CMD Specification, Decoders).
     - ``outstall``
   * - F9
     - The register crossing lost a request across a reset. A write pending
       at a core reset was acknowledged and then cleared by the reset, and a
       read returned the value from before it. A write cut by both resets
       took effect once the core left its reset ahead of the register side.
     - High
     - The register side sees the core reset through its own synchronizer,
       withdraws the request and sends it again after the reset. The core
       takes a request only once it has seen it low after its own reset.
     - ``resets``, ``regcore``, ``regboth``
   * - F10
     - An image's hyperprior was discarded when the next image's
       ``hp_first`` beat was taken while idle before the image started. Two
       12 x 2 images with their hyperprior sent ahead of the bitstream
       decoded wrong and then hung.
     - High
     - An ``hp_first`` beat waits while a stream is open, busy or idle, so
       each image decodes with its own hyperprior.
     - ``hporder``
   * - F11
     - An image ended at its last latent beat, before the decoders had made
       the end-of-row checks. A row whose last word (final renormalization
       units only) was lost set no error, and a late row-end word without
       ``bs_last`` set no sync error.
     - Medium
     - An image ends once its last beat has been taken and both decoders
       have checked the end of their last rows. A decoder waiting for its
       final units counts as starved.
     - ``rowend``
   * - F12
     - The testbench's ``resets`` run accepted a lost write and a write that
       survived both resets, because SHIFTS reading 0 passed and every read
       across a reset targeted ID.
     - Medium
     - The run judges each request by its outcome at the port, reads back a
       pending write, reads IMAGE across a core reset and checks every
       configuration register after both resets.
     - ``resets``
   * - F13
     - A wide image whose lower row was cut hung the slice until a core
       reset. With W = 186, H = 2 and row 1 cut after its first word, the
       lower decoder starved in LOAD, SK1 filled with 128 lower beats, and a
       lower beat at the hyperprior input register held back the upper row's
       beats. The upper row waited for its beat, which did not count as
       stuck, so its words filled FIFO 0, the next image's ``bs_first`` word
       never reached the input register and the count stayed at 0.
     - High
     - Row r also counts as stuck while its engine waits for its own
       hyperprior beat behind a beat of the other row at a full queue, and
       the other engine has no write pending. A legal stream never leaves
       the other decoder starved then (Braniewo-CMD Specification,
       Decoders).
     - ``rowcut``, ``paircut``, ``hpmissing``

Open Points
===========

The size (F1) is open against the plan. The cell count of the current RTL
after placement, and whether the final drop fits 56% of the outline, are
taken from the runs in ``runs/``. The outline is fixed only at RTL freeze.
R1 and R6 to R8 are covered only once the ``COND = 1`` build, the clock tree
and the sign-off IR check have run. Every other row is covered by a bench run
that passes on the RTL.

Final Drop
==========

The specification of the final drop (``COND = 1``) was reviewed in the same
way before its RTL. The cases were worked through the sections Final Drop,
Row Time of the Final Drop and Weight Word Map of the specification and the
register map of the interface, with the decoder stages of the base RTL and
the cycle model. Rows D1 to D7 are the faults found. The "Covered by" column
names the model test or bench run that the ``COND = 1`` build must add. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 36 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The three steps of the chain do not match the decoder stages. Counted
       from the edge at which the last symbol of group g-1 leaves, the
       product, the add and clamp, the read with the compare and the select
       take 4 cycles, and 5 when the address stays in its register as every
       other macro input does. The cycle model applies 3. The base text also
       drives the CDF address from the quantizer, while the RTL loads the
       decoder's own address register at issue.
     - Medium
     - The chain is stated in decoder stages. The products of the last symbol
       are formed in its stage C, and the add and clamp drive the address
       pins in place of the address register. That path is the one macro
       input without a flop and has 1,111 - 33 - 55 - 60 = 963 ps from clock
       to pin after uncertainty, derated setup and the macro clock lead. The
       chain limit is stated with it (see the table below).
       The address stays in its register like every other macro input
       instead, so the chain is 5 cycles. The cycle model applies 5 and still
       gives 48 cycles per position.
     - Cycle model drop test at the RTL's chain and at 5 and 6 cycles.
       ``workload`` on ``COND = 1`` with conditioning on
   * - D2
     - The scale correction has no scaling, width or rounding, and no shift
       field exists. Four INT8 weights times symbols of 0 to 31 span -15,872
       to 15,748 rows. A 6-bit add takes row 63 plus 1 to row 0 and
       row 0 minus 1 to row 63, which swaps the narrowest and widest CDF rows
       and loses sync. The reference model has no conditioning, so no bench
       run can show either error.
     - High
     - The inputs are the residuals d = s - 16 (-16 to 15), so a sum spans
       -8,128 to 8,192. Each correction is rounded as in requantization by
       its own shift, held in new COND_CTRL fields, and the row is
       clamp(cdf_row + scorr, 0, 63) on exact sums. At a shift of 4 a sum of
       -8 gives 0 (and not -1) and -24 gives -1. The reference model
       implements the stage.
     - ``condlimits`` (to be added) with base rows 0 and 63, corrections of
       -1, +1 and both extremes, and ties at a shift of 4
   * - D3
     - The order of the mean correction and the latent clamp is not given.
       At offset 127 and symbol 31 a correction of -20 gives 122 with one
       clamp and 107 with the clamp first. At offset 127 and symbol 0 a
       correction of +20 gives 127, or 111 when it is clamped into the
       offset. A correction of +900 wraps the 10-bit latent sum of the base
       to 18.
     - High
     - latent = clamp(s - 16 + offset + mcorr, -128, 127) with one clamp on
       the exact sum. That latent is also the one that the line buffer
       keeps as context.
     - ``condlimits`` with the three cases above
   * - D4
     - The byte order of the 224 weights is left to the RTL, so the
       reference model, the case generator and the bench can not be written
       first. A host that swaps mean and scale, or input and output, decodes
       wrong latents from group 1 of the first position on.
     - High
     - Group g fills one 256-bit half, word 48 + ((g-1) >> 1), W0 for odd g.
       Dword 2m + k of the half holds the weights of channel 4g + m (k = 0
       mean, 1 scale), with the weight of input symbol 4(g-1) + i in byte i.
       W1 of word 51 (0x738 to 0x73F) is unused and reads back as written.
     - ``condweights`` (to be added) with distinct weights in every byte,
       readback of 0x700 to 0x73F and an image checked against the model
   * - D5
     - The copy "when decoding starts" has no cycle. Words 48 to 51 take 4
       reads of W0 and W1, whose port every slot uses, and the bank after a
       core reset is not given. A bank loaded by the register write would be
       cleared by the core reset while the macro keeps the weights, so a read
       shows weights that the next image does not use.
     - Medium
     - The bank is loaded from the macro at every image start, before slot 0
       of the first position, which delays the start by at most 5 cycles. It
       is not visible at the register port. A read returns the macro word,
       and a write follows the table rules, so it is refused during an image
       and applies from the next image when idle.
       In the cycle model the first slot issues at edge 9 with or without
       the copy, so the copy adds no cycle.
     - ``condcopy`` (to be added) with new weights between images, a refused
       write, a commit of word 51 that meets ``bs_first`` (either outcome),
       and a core reset in mid-image followed by an image on kept weights
   * - D6
     - The function with COND_CTRL bit 0 clear is not given, nor whether
       words 48 to 51 must then be written. A base stream on ``COND = 1`` with
       those words never written copies unknown weights into the bank. The
       ``regaccess`` run expects COND_CTRL to read 0, which holds only for
       ``COND = 0``.
     - Low
     - With bit 0 clear every correction is 0, the latents and STATUS equal
       those of the base for the same input, and words 48 to 51 need not be
       written. The enable in force when ``bs_first`` is taken holds for the
       image, and a core reset clears it.
     - Base runs on ``COND = 1`` with conditioning off and words 48 to 51
       unwritten. ``condctrl`` (to be added) with the enable set, cleared and
       set on three images, written during an image and read after a core
       reset in mid-image
   * - D7
     - A renormalization stall discards decoder stages A and B and issues
       those channels again. When channel 4g+1 is replayed after channel 4g
       has left stage C, the sums of group g+1 already hold the term of 4g
       while 4g+1 still needs the corrections of group g, so one set of sums
       gives it a wrong row. The specification does not say when a term is
       added.
     - Medium
     - A term is added to the sums of the next group once, when its symbol
       leaves stage C. The corrections of group g are held in registers of
       their own until channel 4g+3 leaves stage C, and a replayed channel
       uses them.
     - ``worst`` on ``COND = 1`` with conditioning on. ``condstall`` (to be
       added), with every symbol renormalizing and the bitstream held back
       before each unit in turn

In the cycle model the row period holds up to a chain of 5 cycles at 48
lanes and 7 at 40 lanes. Its figures by chain length are given below. The loop
stays at 35 to 36 cycles (37 to 38 at 40 lanes) at every length, because
group 0 of a position is not conditioned.

============== ==================== ============== ==================== ==============
Chain (cycles) Cycles per position  Row time       Cycles per position  Row time
               at 48 lanes          at 48 lanes    at 40 lanes          at 40 lanes
============== ==================== ============== ==================== ==============
3 to 5         48.0                 95 of 96       58.0                 115 of 116
6              51.0                 102 of 96      58.0                 115 of 116
7              55.0                 109 of 96      58.0                 115 of 116
8              58.0                 116 of 96      61.0                 122 of 116
============== ==================== ============== ==================== ==============

Several cases hold as specified. At 48 lanes with a 3-cycle chain the first
symbol of each group comes one cycle late and the next symbol catches up, so
the last symbol stays at cycle 93 and the loop at 36 cycles. A write to
words 48 to 51 or to COND_CTRL during an image is refused with err_access,
and a read returns 0, so the enable and the weights are fixed for the whole
image. A core reset clears COND_CTRL with the other configuration registers
and keeps words 48 to 51 in the macro.

The timing and area of the stage were not estimated beyond the budget in D1,
because no ``COND = 1`` netlist exists. The stall case of D7 was worked
through the decoder RTL and not simulated.

Closure of the Base
===================

The routed P7 database and the ECO of P8 were read again before the rebuild
of run P9. Each finding below names its fix and the run or check that shows
it. P9 is a clean rebuild from synthesis on the frozen RTL, with every fix
that the findings justify in one run.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 36 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The 10 um gaps between the two west line-buffer pairs and between
       each band's outer macros and the core edge carried no pins but were
       open to placement. A column of logic stood 85 um deep between the
       line buffers, and the hold, port-skew and clock-slew misses of P7 sat
       on a clock leaf routed around them.
     - High
     - Macros stand flush with the west and east core edges, and the two
       line-buffer pairs stand back to back 2.16 um apart, twice the row
       halo, so that no row lies in a pinless gap. ``check_floorplan.py``
       fails on any standard cell other than a tap on the rows of a pinless
       gap under 30 um.
     - P9 (item passes); the same item fails on a global placement of the
       P7 floorplan (P9r, 2,214 cells in 5 gaps)
   * - C2
     - ``PLACE_DENSITY`` 0.60 packed the standard cells, about 35% of the
       free core, into one blob, with empty area beside the skew-buffer and
       weight pairs. The router's first pass left 57,803 violations in P7.
     - Medium
     - ``PLACE_DENSITY`` 0.55 with one site of padding on each side in
       global and detailed placement, so that the cells with padding take
       90% of the free area and abutting cells keep room for pin access.
       No placement region was set, because the worst paths after the tree
       were the output registers at their pins, not a macro pair.
     - P9: placement, global route and first router pass (runs/p9_rebuild.rst)
   * - C3
     - The router peaked at 45.6 GB in P7, so the base and the final drop
       cannot route side by side, and a release rebuild of both revisions
       needs two routes one after the other.
     - High
     - See the text below the table.
     - P9 route (runs/p9_rebuild.rst); c6 route, stopped at 49.0 GB, routed
       with swap (runs/r5_repaired_rtl.rst)
   * - C4
     - P6 closed setup at +0.36 ps at global route, and sign-off read
       -14.9 ps after the route. The flow repaired slew only to the library
       limit with placement estimates, and 186 pins were over the sign-off
       bar (320 ps at SS) in P7.
     - High
     - 20 ps of setup margin (``SETUP_SLACK_MARGIN``) at the tree and at
       global route, and slew and capacitance repaired 20% and 10% inside
       the library limits (``SLEW_MARGIN``, ``CAP_MARGIN``), at placement,
       after the tree and with global-route parasitics.
     - P9: +20.97 ps setup at global route, no slew violator (worst slack to
       the 320 ps limit 64.5 ps)
   * - C5
     - The ECO of P8 unrouted the nets of 596 changed cells and their 4,102
       neighbours (8,806 nets) and stopped three times with DRT-1231.
     - Medium
     - The ECO first swaps slow drivers and failing paths to their SLVT
       twins, which keep footprint and pins, so that no wire changes and
       the detailed router does not run. Only a pin still over 316 ps or a
       failing path leads to buffering, and then only the nets of new,
       resized or moved cells are unrouted.
     - P9 (runs/p9_rebuild.rst): 7 drivers swapped, no pin over 316 ps,
       setup and hold met, no detailed route. P10 (runs/p10_rebuild.rst):
       the port-register moves of C8 need the router, which rerouted 632
       nets over the whole die at up to 46.6 GB and stopped twice on
       DRT-1231 in its third pass, after 1 h 9 min and 1 h 23 min. The
       ECO's legalization now pads its cells by one site as the flow
       does, which left the first pass unchanged (2,233 violations, 364 of
       them spacing on M1 against 155 in the full route); the cause of
       DRT-1231 is open. P10s (runs/p10_rebuild.rst): the port registers,
       setup and hold are now also repaired by flavour swaps on clock and
       data paths (70 cells, none added or moved), so the router did not
       run, and sign-off's clocks, electrical and slack groups pass on the
       result; the full run in both modes gives SIGNOFF PASS
       (runs/p10s_signoff.txt). C1e: 37 swaps, no route, every sign-off group
       that ended passes. r1e: the swaps left 10 port registers over
       52.6 ps (62.6 ps at worst), so the ECO moved 53 port registers and
       added 363 hold buffers, 377 cells and 787 nets, which is not the
       small stage this finding asks for, and whose route stopped on
       DRT-1231 in its third pass; r1's tree left its port
       registers further from the mean than P10's did, for a cause not
       yet found (runs/p10_rebuild.rst). c2e2 (runs/r3_eco_and_swaps.rst):
       clock sinks behind macros now move only over 87 ps of slow-corner
       slew (none did; sign-off passed clock slew before the ECO) and the
       routing path repairs hold to 4 ps: 49 cells changed and 98 nets
       unrouted, against 394 and 807 in c2's first ECO. Its incremental
       route still stopped on DRT-1231 four times, on seven scan-flop pins
       of nets it had not unrouted, each pin with a single access point;
       the first two stops were on the same pins and at the same points as
       the first ECO's. Cause open. ``make eco`` now routes the whole
       design again from the repair's guides after such a stop (commit
       8bc1b36). That route of c2e2 (runs/r4_c2_signoff.rst) ended with
       no violation after 1 h 49 min at 12 threads (peak 47.4 GB by the
       router), with no DRT-1231, and its database passed a full sign-off
       run (SIGNOFF PASS braniewo_cmd-cond, setup +13.4 ps, hold +3.1 ps).
       The ECO is then small in cells (49) but not in routing: the whole
       die is routed again, which is what this finding asked to avoid.
       Since the incremental route stopped on DRT-1231 in every attempt,
       ``make eco`` now routes the whole design at once when the repair
       has destroyed wires (``ECO_ROUTE=incremental`` keeps the try), which
       saves the 12 min to 1 h 23 min that each stop cost. The DRT-1231
       cause stays open
   * - C6
     - The scan ports' functional budget stood in a second SDC only to
       avoid a rebuild from synthesis.
     - Low
     - The 400 ps budget is in ``flow/sdc/braniewo_cmd.sdc`` for the
       functional and flow modes, and the second SDC is removed.
     - P9 (rebuilt from synthesis); sign-off sdc
   * - C7
     - The surviving mutants were described as unreachable by legal input.
     - Low
     - Each survivor was traced to its inputs, illegal streams and register
       accesses included. None can change an output in functional mode, for
       the reasons given in the specification (Verification). They stay
       listed, now three with the ``requant`` survivor of the frozen RTL.
     - Mutant check, 27 of 30 and 20 of 20
   * - C8
     - Sign-off of P9 found 78 of 507 port registers up to 78.0 ps from the
       mean clock arrival at SS (55.6 ps allowed). The skew-buffer inputs
       (west) and the latent outputs (east) stand on the two branches of
       the free-running tree that reach the south corners, which arrive 60
       to 78 ps late, while gated leaves of the CDF decoders arrive up to
       70 ps early.
     - High
     - ``flow/port_clocks.tcl`` measures each port register as sign-off
       does: the latency midway between early and late at each corner, with
       the macros left out of the mean. After the tree (25 ps) and again in
       the ECO on the routed database (40 ps), each port register over the
       bound moves, in up to three rounds on fresh arrivals, to the net of
       its own tree (same clock gate or the port) that brings it nearest to
       the mean within 60 um, at most 8 to a net and each register once. A
       clock gate whose whole tree is early or late moves on its parent tree
       instead: the stage clock gate of ``u_core.u_dec1`` arrived 57 to 76 ps
       early over all 200 of its flops in P10. ``-balance_levels`` was tried
       first and gave an identical database.
     - P10 ECO repair (runs/p10_rebuild.rst): 141 port registers over
       40 ps (worst 90.8 ps) to none (worst 39.2 ps) in the flow's timing
       with the extracted SPEF; not routed, not judged by sign-off. The
       hook on P10's placement left 5 over 55.6 ps (worst 76.3 ps), which
       its own two-corner session did not see; open. P10s: flavour swaps
       on 17 clock-path cells (the register tree's trunk and three
       branch buffers above ``current[220]`` to SLVT, six buffers of
       ``u_dec1``'s stage tree to RVT) brought every port register within
       51.0 ps; sign-off passes port skew at SS, TT and FF (46.3, 48.3 and
       51.0 ps). The cause of ``current[220]``'s lateness, a branch buffer
       driving 65.7 fF of wire, stays in the tree
   * - C9
     - One flop of ``u_core.u_dec1.c_entries`` sat on a leaf routed around a
       CDF macro, at 68.8 ps of clock-pin slew at TT (60 ps allowed).
     - Medium
     - The ECO's leaf move for sinks behind a macro, which runs only on its
       routing path. Not yet moved to the tree hook.
     - Sign-off on P10's routed database before its ECO: clock-pin slew
       passes (runs/p10_rebuild.rst)
   * - C10
     - Two pins were over the 320 ps slew limit at SS after the route (326.4
       and 324.0 ps), on nets that the global-route repair had met.
     - Low
     - The ECO's SLVT swaps (C5). An output buffer still over the bound
       is sized up, since repair_design leaves a port alone (P10:
       ``lat_data[37]`` at 326.2 ps from an SLVT ``BUFx2``).
     - Sign-off on P10's routed database before its ECO: electrical passes
       (``--only clocks,electrical,slack``, runs/p10_rebuild.rst)
   * - C11
     - The own port-register check failed on P10 and P10s:
       ``u_skew.u_input.entry1[3]`` stood 40.3 um from ``hp_valid`` (bound
       40 um). ``hp_valid`` sits at the top of the 31.4 um hyperprior pin
       group and reaches the registers of every ``hp_data`` bit, which were
       placed at their own pins up to about 6.5 um from the core edge;
       legalization added 1.5 um.
     - Low
     - ``flow/port_placement.py`` places the registers farthest from any
       port that reaches them first, nearest the edge, and lets each take
       the row within six rows of its pin that brings that port nearest.
       The pins stay where the frozen outline put them.
     - ``make own-checks`` on P10s (FAIL, runs/p10_rebuild.rst); r1's
       global placement: hyperprior worst 34.6 um (38.8 um in P10),
       bitstream 19.5, latent 17.8 um; not yet routed
   * - C12
     - A change to a project hook or script did not redo its stage: ORFS
       tracks the results a stage reads, not the scripts it sources, so a
       new ``flow/port_placement.py`` left ``3_3_place_gp`` as it was.
     - Medium
     - ``scripts/stale_stages.py`` removes a result older than a hook of
       its stage (``STAGE_INPUTS`` in the Makefile), after
       ``scripts/keep_dates.py`` has restored the dates of unchanged
       files, so ORFS redoes that stage and the later ones.
     - Seen to remove a stale result and to fail on a missing input and a
       malformed entry (runs/README.rst)
   * - C13
     - The ECO repair of C1 stopped with signal 11 inside jemalloc's
       ``free``, called from OpenSTA's filter parser. The repair had
       inherited ``LD_PRELOAD`` of jemalloc from the ECO route target,
       whose prerequisite it is, as a make target-specific setting.
     - Medium
     - The Makefile gives jemalloc to the router's targets alone
       (``private``). Whether jemalloc or a heap fault that the C
       library's allocator tolerates is the cause was not found.
     - The same repair ran to its end without jemalloc (C1,
       runs/p10_rebuild.rst); ``make -n`` shows ``LD_PRELOAD`` on the
       route step only
   * - C14
     - Macro clock pins are hung on register-tree nets by a cost of
       0.5 ps a micron (``flow/hooks/cts_post.tcl``), but the routed
       wire to a macro's clock pin runs mostly on M3 and M4: at global
       route r1 read 104.8 ps of wire from ``clkbuf_4_4_0`` to
       ``u_lb2``'s clock pin (about 110 um of guides, 237 ps of slew at
       FF), and P10 read 88.1 ps to ``u_ro1``. The line-buffer macros
       then need hold buffers on their write data: r1's global-route
       repair found 677 hold endpoints, worst -51.2 ps, on ``u_lb2``
       and ``u_lb3``.
     - Medium
     - Not fixed. A fix changes the tree hook (cost by the wire's own
       RC, or a clock rule on upper layers for those nets) and redoes
       the tree of both revisions. ``set_routing_layers -clock M4-M7``
       ahead of the global route left every guide unchanged on b2's tree
       (runs/r3_eco_and_swaps.rst), so a layer range is no such rule.
     - Stage reports of r1 and P10 at global route (runs/p10_rebuild.rst)
   * - C15
     - The tree hook sets the port registers on placement estimates of the
       clock wires. On r1 their distance from the mean clock arrival moved
       by -38.6 to +52.1 ps (standard deviation 8.6 ps) from those
       estimates to the global route's parasitics, and by only -12.9 to
       +12.5 ps (3.7 ps) from the global route's to the extracted route's.
       r1's routed database had 87 port registers over 50 ps (worst
       114.3 ps), more than the ECO's flavour swaps can close, so its ECO
       needed the router (C5).
     - High
     - ``flow/hooks/global_route_post.tcl`` sets the port registers again
       on the global route's parasitics: clock gates whose port registers
       are all early or late move to a parent-tree net, then each port
       register over 30 ps from the mean moves, in up to four rounds, to
       the tree net within 60 um that brings it nearest to the mean by a
       clock-wire delay fitted on the design's own sinks. Every round is
       measured after an incremental global route, and a move that gained
       less than 2 ps goes back. Timing is repaired after the moves.
     - c2 (cond, runs/r2_rebuild.rst): 56.6 ps and 6 over 30 ps before,
       29.6 ps and none over 30 ps after, setup +22.00 ps, hold
       +10.01 ps. b2 (base): the base's tree leaves 369 port registers
       over 25 ps against none for cond; in b2's flow the hook left 228
       over 30 ps and 17 over 55.6 ps (worst 73.7 ps), all of the last
       on four late west-edge leaves that no tree net within reach can
       bring in (trials on a fresh global route: 10 over 55.6 ps, worst
       61.3 ps). Open for the base: the cause is the tree's west-edge
       branch. A leaf buffer emptied by
       the moves is removed with its net. Moving leaf buffers as a whole
       was tried and not kept (runs/r2_rebuild.rst). After a clock-pin
       move the resizer stopped with EST-0104 on global-route parasitics
       until the parasitics were estimated from placement and then from
       the global route again. b3 and b4 (runs/r3_eco_and_swaps.rst): the
       hook then swaps late branches' clock buffers to faster flavours
       (``port_clocks::swap_paths``), measured on parasitics estimated
       again after each swap, since the timer read a swapped buffer's net
       without its wire (27.2 ps read, 58.6 ps after a new estimate).
       b4's global route: 43.7 ps worst, 5 over 40 ps, none over 50 ps
       (73.7 ps and 17 over 55.6 ps in b2); setup +15.90 ps, hold
       +9.31 ps; not yet routed

The router runs the workers of its first pass (C3) in batches and keeps
each worker's routed nets until the whole batch ends. In P9 the resident
memory rose and fell four times in the first pass, falling to 7 to 14 GB at
the end of each batch, with peaks of 32.5, 38.3, 42.0 and 46.5 GB. Four
batches match the 2 x 2 positions of a worker in the grid, so each batch
holds the routed content of about a quarter of the die. It did not
follow the placement: the spread placement of P9, with 8.6% fewer
first-pass violations (52,809 against 57,803), peaked as high as the packed
placement of P7 (45.65 GB by the router's own report against 45.6 GB). P6
had shown that it does not follow the thread count either. The aim of about
22 GB a route was not reached. What remains is to make the batches smaller
than a quarter of the die, for which the router offers no setting: its
single-step mode (``detailed_route -single_step_dr`` and ``drt::step_dr``)
can run the first pass with smaller workers, which has not been tried.
Until a route fits beside another, the two revisions route one after the
other.

The first ECO of P9 settled the cause. Its detailed route, with about 110
changed cells on a fully routed die, reached 24.0 GB by the router's own
count and 42.5 GB resident at 10% of its first iteration, as much as the
full first pass with 52,809 violations, and it was stopped before the
machine ran out of memory. The router's memory therefore follows the area
and the layers that a batch covers, not the amount of routing in it. A
batch of smaller workers still covers a quarter of the die, so the
single-step mode is not expected to help, and it was not tried. The aim of
about 22 GB cannot be reached with this router. The two revisions route one
after the other, and the ECO keeps out of the router wherever a flavour swap
is enough (C5). c2e2's full ECO route (runs/r4_c2_signoff.rst), sampled
every 30 s, rose to 31.6 to 45.9 GB within each batch of its first two passes
and fell to 8 to 14 GB between batches; its third and fourth passes stayed
under 25 GB, so a second route or a sign-off run could share the machine
only after about 75 minutes. The route of the final drop's repaired RTL
(c6) was stopped by the kernel at 49.0 GB resident in the last batch of its
first pass. With a 24 GB swap file it routed in 1 h 4 min, and at most
0.4 GB went to swap (runs/r5_repaired_rtl.rst), so a machine of 48 GB needs
swap for a route of the final drop.
