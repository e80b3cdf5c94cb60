==============================================================
Stall Detector and the Hyperprior Queues; Both Revisions Again
==============================================================

Runs of 2026-12-27, third session. A wide image whose lower row was cut hung
the slice until a core reset (Braniewo-CMD Design Review, F13). The RTL was
mended at commit cbc8d6e, the bench gained the cases ``rowcut``, ``paircut``
and ``hpmissing``, and both revisions were laid out again from synthesis as
runs b7 (base) and c8 (final drop).

Cause
=====

With W = 186, H = 2 and row 1 cut after its first word, without
``bs_last``, decoder 1 starved in LOAD and the lower engine never popped its
hyperprior queue. The beats arrive in decoding order, so SK1 held 128 lower
beats once row 0 had reached position 133, and the input register of
``skew_buffer`` then held a lower beat that could not be pushed. The upper
engine waited for its own beat, which the stuck condition did not count,
because it covered only a wait for a column of the other row. Row 0's words
filled FIFO 0, the next image's ``bs_first`` word never reached the input
register, and the count stayed at 0.

Fix
===

``skew_buffer`` reports a beat of row r held at its input by a full queue r
(``hp_blocked``), and ``slot_sequencer`` reports that its engine waits in a
slot for its own beat (``hp_wait``). ``decode_core`` registers::

    row_stuck[0] <= ((other_wait[0] | (hp_wait[0] & hp_blocked[1])) & write_idle[1]) | rows_done[0];

and the same for row 1. The specification (Decoders) gives the bound that
keeps a legal stream from tripping the detector through the new term: with
the other row's queue full, row r stands at least 129 positions ahead of it,
so every word that the other decoder can need lies ahead of row r's waiting
words and has been delivered.

Bench
=====

The table below gives the new runs on the RTL before and after the fix
(``signoff run --only bench``, base).

=============================== ======================== ========================
Run                             RTL of 3eaf6cf           RTL of cbc8d6e
=============================== ======================== ========================
``truncated,rowcut,paircut``    FAIL, watchdog in        PASS
                                ``rowcut`` images 0 to 2
                                at cycle 1,316,954
``paircut`` alone               FAIL, watchdog at cycle  PASS
                                1,523,622
every other run                 PASS                     PASS, 48.0 cycles per
                                                         position, loop 36
=============================== ======================== ========================

The first mutant run on the mended RTL left a new survivor, ``~beat_first``
stuck at 1 in ``hp_blocked``, which counts the next image's ``hp_first``
beat as a held beat of the other row. The case ``hpmissing`` catches it: a
lower row without hyperprior beats must wait for the core reset while that
beat waits behind the full upper queue. With the mutant written into a copy
of the RTL, the run read STATUS 0x00000801 where 0x00000001 was expected.

The first draft of ``hpmissing`` cut row 0 after column 19. Its lower words
ahead of the cut did not fit FIFO 1, so they held back upper words, the
upper decoder starved behind them and the upper queue filled with upper
beats. The detector then abandoned the image, as the stuck condition gives,
and STATUS read 0x00000801 with the correct RTL as well. The case was redrawn
with the cut before column 8, whose lower words fit FIFO 1.

With all three cases, ``--only lock,design,bench,mutants,coverage`` passes
on both revisions at commit f59e3dc: 16 of 16 bench items each, mutants 27
of 30 and 20 of 20 (base) and 26 of 30 and 20 of 20 (final drop), with only
the survivors that the specification lists (Verification), lines 100% and
branches 99.7% (base) and 99.5% (final drop).

Layout
======

b7 and c8 ran in clones at commit cbc8d6e, side by side up to global
routing at 7 threads each, and routed one after the other at the Makefile's
12 threads. The commits after cbc8d6e change only the bench, the model
tests and documents, so the flow read the same RTL and scripts as HEAD. No
stage stopped with signal 11 this time. The figures below are the flow's
own (slow-corner setup, fast-corner hold) unless marked as sign-off's.

======================== ================== ==================
Figure                   b7 (base)          c8 (final drop)
======================== ================== ==================
Synthesized cells        150,369            166,567
Cells after global route 173,309            191,699
Utilization after tree   51.96%             54.90%
Setup at global route    +23.72 ps          +20.37 ps
Hold at global route     +8.70 ps           +1.80 ps
Overflow at global route 0                  0
Detailed route           58 min, 45.8 GB,   56 min, 48.1 GB,
                         0 violations       0 violations
Setup after route        +19.75 ps          -11.24 ps
Hold after route         -5.05 ps           -12.10 ps
First ECO round          13 slew, 9 hold    12 hold, 4 setup
                         swaps              swaps
Second ECO round         no change          1 hold swap
Detailed route in ECOs   none               none
======================== ================== ==================

Every ECO swap kept the cell's place and wires, so neither revision was
routed again. The first round of c8 mended the setup miss after routing
with four swaps on the worst path. Its final report, with both corners
loaded, read setup +8.69 ps and hold -0.96 ps, where the round's own walk
at the fast corner alone had read hold +2.0 ps. Sign-off times one corner a
session, and its figures below decide.
``make compare`` found b7 and c8 equal in outline, 386 pins and 14
macros, both placed and delivered (runs/r7_compare_placed.txt,
runs/r7_compare_final.txt), and b7e2 equal to b6e2 as well.

Sign-off
========

Both runs used the configurations of this repository with the work folder
of the clone, ``-D variant=eco2 --record``. The figures are listed below.

=========================== ================== ==================
Figure                      b7e2               c8e2
=========================== ================== ==================
Verdict                     SIGNOFF PASS,      SIGNOFF FAIL,
                            28 groups          27 groups pass
Setup, slow                 +19.75 ps          +8.69 ps
Hold, fast                  +2.08 ps           +1.99 ps
Port register skew, slow    37.2 ps            30.9 ps
Clock-pin slew, typical     59.9 ps            84.1 ps, FAIL
Signal slew, slow           303.9 ps           302.5 ps
Static IR drop              0.78%              0.52%
Power, typical, workload    71.25 mW           72.70 mW
Own checks                  PASS, port         PASS, port
                            registers 35.0 um, registers 39.5 um,
                            SLVT 19.47%        SLVT 12.94%
=========================== ================== ==================

The clock-pin slew of b7e2 passes by 0.1 ps, at the clock pin of
``u_skew.u_input.entry0[36]``. The ECO's guard looks at clock sinks over
82 ps at the slow corner, not at the typical corner that sign-off reads, so
the margin there is not held by the flow. ``make views`` and ``make views-check`` pass on both: the LEF (386
pins), the Liberty models within 0.5 and 0.4 ps (b7e2) and 0.6 and 0.4 ps
(c8e2) of flat timing, and the netlist with each corner's SPEF within
0.0 ps of sign-off.

c8e2 fails sign-off's clocks group alone::

    FAIL  clocks       14 of 16 items passed, 2381 s
            fail slew/func/TT: 84.145 ps (at most 60), u_frontend.u_input.entry0[59]$_DFFE_PP_/CLK; 87 of 25029 pins over

The worst pin hangs on ``clknet_7_2__leaf_core_clk_regs``, whose BUFx12 at
x 2.5 um, y 73.4 um drives 23 port registers of the west edge spread from
y 72.4 to 122.6 um, a wire of about 50 um. The hook after global routing
moves port registers between tree nets to bring them near the mean arrival
(98 moves on c8), and nothing bounds the span of the net that receives them.
The ECO's guard counts clock pins over 82 ps at the slow corner (42 on c8e)
and takes back only its own slower clock cells, so it left the miss. The
row stands in ``signoff/pending``. A fix must split or buffer that leaf, or
bound the span in the hook, and then be judged by the clocks group again.

Neither database was built by one clean ``make signoff``.
