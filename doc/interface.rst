==================================================
Braniewo-CMD Context-Model Latent Decoder Slice
==================================================

Interface
=========

.. sectnum::
   :depth: 2

.. contents::
   :depth: 1
   :local:


Ports
=====

The slice is seen through three streaming ports in the ``core_clk`` domain, a
register port in the ``reg_clk`` domain, two resets and the scan ports. The
bitstream and the hyperprior come in on the west edge, the latents leave on the
east edge, and the register port, scan, clocks and resets are on the north
edge. The top module ``braniewo_cmd`` has the parameters ``LANES`` (48) and
``COND`` (0 for the base revision, 1 for the final drop), which change no port.
Its ports are listed below.

=============== ==== ====== ========= =================================================
Port            Dir  Width  Clock     Function
=============== ==== ====== ========= =================================================
``core_clk``    in   1                Core clock, 1.111 ns
``core_rst_n``  in   1                Core reset, active low, asynchronous
``reg_clk``     in   1                Register-port clock, 10 ns, asynchronous
``reg_rst_n``   in   1                Register-port reset, active low, asynchronous
``bs_data``     in   64     core      Bitstream word
``bs_row``      in   1      core      Row substream of the word, 0 upper (even row),
                                      1 lower (odd row)
``bs_last``     in   1      core      Last word of a row's substream
``bs_first``    in   1      core      First word of an image (first word of row 0)
``bs_valid``    in   1      core      Word valid
``bs_ready``    out  1      core      Word taken
``hp_data``     in   128    core      Hyperprior features of one position
``hp_row``      in   1      core      0 upper-row position, 1 lower-row position
``hp_first``    in   1      core      First beat of an image (row 0, position 0)
``hp_valid``    in   1      core      Beat valid
``hp_ready``    out  1      core      Beat taken
``lat_data``    out  64     core      Eight latents of one position
``lat_first``   out  1      core      First beat of an image
``lat_valid``   out  1      core      Beat valid
``lat_ready``   in   1      core      Beat taken
``reg_req``     in   1      reg       Four-phase request
``reg_we``      in   1      reg       1 write, 0 read
``reg_addr``    in   12     reg       Dword address
``reg_wdata``   in   32     reg       Write data
``reg_ack``     out  1      reg       Four-phase acknowledge
``reg_rdata``   out  32     reg       Read data, valid while ``reg_ack`` is high
``scan_en``     in   1      both      Scan shift enable, test enable of the clock
                                      gates
``scan_in``     in   16               Chain inputs, chain 15 in the ``reg_clk``
                                      domain
``scan_out``    out  16               Chain outputs, 0 until scan is inserted
=============== ==== ====== ========= =================================================

Every port is registered next to its pin. Outputs, the ready outputs
included, come straight from a flop. Inputs go into a flop through at most a
load enable and a few gates. ``lat_ready`` is the one input with a wider
fanout, because it is the load enable of the latent output register and of
the beat counter behind it.


Handshakes
==========

Streaming Ports
---------------

A transfer happens on a rising edge of ``core_clk`` where valid and ready are
both high. Valid must not depend combinationally on ready. The slice keeps
``lat_valid``, ``lat_first`` and ``lat_data`` stable until the beat is taken.
The slice takes an input only on a transfer edge, so a source may withdraw a
word or beat that has not been taken. Ready is a flop output backed by a
two-entry input register, so a high ready always means that the transfer
completes.

The causes of backpressure on each port are given below. None of them loses
data, and a port holds off for as long as its cause lasts.

============= ==========================================================================
Port          The slice holds off when
============= ==========================================================================
``bs_``       the input register holds a word whose row FIFO is full, or holds a
              ``bs_first`` word while the slice is busy or while a register
              access executes in the core, or the core is in reset
``hp_``       the input register holds a beat whose row queue is full, or holds an
              ``hp_first`` beat while a hyperprior stream is open (`Image Start
              and End`_), or the core is in reset
``lat_``      the slice has no beat to send. When ``lat_ready`` is low the slice
              holds the beat, and decoding stalls once the line buffer or the reorder
              store would overwrite a position that has not been sent
============= ==========================================================================

Words and beats that the slice drops are taken with ready high and discarded.

Register Port
-------------

The register port uses a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable until ``reg_ack`` rises.
2. The slice raises ``reg_ack``, with ``reg_rdata`` valid for a read.
3. The host drops ``reg_req``, at the earliest in the cycle in which
   ``reg_ack`` rose.
4. The slice drops ``reg_ack`` at the 2nd ``reg_clk`` rising edge after
   ``reg_req`` falls.

The next request may start only once ``reg_ack`` is low. The time from request
to acknowledge is not fixed, because the request crosses into the core and the
acknowledge crosses back, and a host waits for ``reg_ack``. ``reg_rdata`` of a
write is not specified.


Registers
=========

Register Map
------------

Addresses are 12-bit dword addresses and data is 32 bits. The map is given
below. Unused field bits read 0 and ignore writes.

================ ============= ========= ============ ==========================================
Address          Name          Access    Reset        Fields
================ ============= ========= ============ ==========================================
0x000            ID            RO        0x42434D44   Identifier
0x001            STATUS        RO, W1C   0x00000000   See `STATUS`_
0x002            IMAGE         RW        0x00020100   [8:0] width W, [26:16] height H
0x003            SHIFTS        RW        0x00000000   [4:0] ctx_shift, [12:8] l1_shift,
                                                      [20:16] mean_shift, [28:24] scale_shift
0x004            MEAN_MULT     RW        0x00000000   [15:0] mean multiplier, unsigned
0x005            COND_CTRL     RW        0x00000000   [0] enable, [12:8] cond_mean_shift,
                                                      [20:16] cond_scale_shift, see `COND_CTRL`_
0x008            LOOP_MAX      RO, WC    0x00000000   [15:0] longest loop in core cycles
0x009            POSITIONS     RO        0x00000000   [31:0] positions decoded
0x040 to 0x07E   THR[0..62]    RW        0x00000000   [15:0] scale threshold t, signed
0x400 to 0x7FF   WEIGHT        RW        kept         Weight words, see `Table Access`_
0x800 to 0xBFF   CDF0          RW        kept         CDF table of the upper rows
0xC00 to 0xFFF   CDF1          RW        kept         CDF table of the lower rows
others                                                Read 0, writes ignored, no error
================ ============= ========= ============ ==========================================

IMAGE takes W from 1 to 256, where 0 and values above 256 act as 256, and H
from 1 to 1024, where 0 and values above 1024 act as 1024. A read returns the
bits as written. The reset values of ``core_rst_n`` apply to every register
except the tables, whose macro contents are kept.

LOOP_MAX holds the longest time seen, in core cycles, from the last symbol of
a position to the first symbol of the next position in the same row, over both
rows. It saturates at 0xFFFF. Any write to LOOP_MAX clears it (WC). It counts
elapsed time, so stalls caused by the ports add to it. POSITIONS counts the
positions whose 32 symbols have been decoded, in both rows, and wraps at
2^32. Writes to POSITIONS are ignored. Both are cleared by the core reset.

STATUS
------

The STATUS bits are given below. The error bits are sticky and are cleared by
writing 1. Writes to the busy bit are ignored.

===== ================== ======================================================
Bit   Name               Set when
===== ================== ======================================================
0     busy               (RO) from the taken ``bs_first`` word until the
                         image ends (see `Image Start and End`_)
8     err_sync_upper     an upper row ends with a state other than 0x10000,
                         needs a unit after its ``bs_last`` word, or ends on a
                         word without ``bs_last``
9     err_sync_lower     the same for a lower row
10    err_access         a table or configuration register is accessed while
                         busy (see `Access While Busy`_)
11    err_stall          the stall detector abandons the image (see
                         `Abandoned Image`_)
===== ================== ======================================================

COND_CTRL
---------

COND_CTRL controls the conditioning of the final drop. On ``COND = 0`` it reads
0 and ignores writes. On ``COND = 1`` its fields are as given below, and the
function is given in the specification (Braniewo-CMD Specification, Final
Drop).

======= ==================== =====================================================
Bits    Name                 Function
======= ==================== =====================================================
0       enable               Conditioning enable
12:8    cond_mean_shift      Rounding right shift of the mean sums, 0 to 31
20:16   cond_scale_shift     Rounding right shift of the scale sums, 0 to 31
======= ==================== =====================================================

The fields in force when ``bs_first`` is taken hold for the whole image,
because a write while busy is refused (`Access While Busy`_). The core reset
clears them.

Table Access
------------

The weight store and both CDF tables are written through one 256-bit gather
register that is shared by the three tables. A write of dword d stores the data
in gather lane d & 7. A write with d & 7 = 7 then writes the whole gather
register into the half of the addressed word that d[3] selects. A host
therefore writes the eight dwords of a half in order, ending with the last. A
lane keeps the last dword written to it by any table write, and the gather
register has no reset, so every half is written with all eight dwords. A read
returns the addressed dword of the stored word, and it never reads the gather
register.

The layout of the tables is given below.

========= =============== ================ =====================================================
Region    Word            Dword d          Contents
========= =============== ================ =====================================================
WEIGHT    addr[9:4]       addr[3:0]        Bits 32d+31:32d of the 512-bit weight word. Dwords 0
                                           to 7 are W0 and 8 to 15 are W1
CDF0      addr[9:4], row  addr[3:0]        Entries 2d (bits 15:0) and 2d+1 (bits 31:16) of the
                                           CDF row. Dwords 0 to 7 are macro A (entries 0 to 15),
                                           8 to 15 macro B
CDF1      addr[9:4], row  addr[3:0]        The same for the lower rows' table
========= =============== ================ =====================================================

The weight word layout and the meaning of the CDF entries are given in the
specification (Braniewo-CMD Specification, Weight Word Map and rANS Format).

On ``COND = 1`` the slice copies weight words 48 to 51, which hold the
conditioning weights, into a register bank at every image start. A write to
them while idle therefore applies from the next image, and a read returns the
word in the macro.

Access While Busy
-----------------

While the slice is busy, an access to WEIGHT, CDF0, CDF1, IMAGE, SHIFTS,
MEAN_MULT, COND_CTRL or THR is acknowledged at once without effect. A read
returns 0, a write changes nothing (the gather register included), and
err_access is set. ID, STATUS, LOOP_MAX, POSITIONS and the unused addresses
(0x006, 0x007, 0x00A to 0x03F, 0x07F to 0x3FF) behave as at any other time,
and they never set err_access. The configuration of an image is therefore the
one in force when its ``bs_first`` word is taken. A ``bs_first`` word waits
while a register access executes in the core, so an access that the core has
begun always completes before the image starts.


Streams
=======

Bitstream Words
---------------

A bitstream word carries four 16-bit units, consumed low unit first: bits
15:0, 31:16, 47:32 and 63:48. The first 8 units of a row substream are the
four initial states (state j = unit 2j | unit 2j+1 << 16), so a row substream
has at least 2 words. ``bs_last`` marks the last word of each row substream.
``bs_first`` marks the first word of an image, which is the first word of row
0 and must carry ``bs_row`` = 0.

Each word belongs to the position in which its first unit is consumed, and the
two initial-state words belong to position 0 of their row. The words of a row
are sent in substream order, and the rows' words are interleaved position by
position in the decoding order below.

Hyperprior Beats
----------------

A hyperprior beat carries the 16 INT8 features of one position, feature i in
``hp_data[8i+7:8i]``. One beat is sent per position, tagged with ``hp_row``,
in the decoding order below, and ``hp_first`` marks the beat of row 0,
position 0.

Latent Beats
------------

Each position is sent as 4 beats. Beat b carries channels 8b to 8b+7, with the
latent of channel 8b+i in ``lat_data[8i+7:8i]`` as a signed INT8. Rows leave in
raster order r = 0 to H-1 and positions x = 0 to W-1, and ``lat_first`` marks
beat 0 of row 0, position 0. An image is always sent in full, W x H x 4 beats,
even when an error is set.

Decoding Order
--------------

Rows are taken in pairs, row 2p as the upper row and row 2p+1 as the lower
row. An odd H has a last pair with no lower row. An upper position of the
image is numbered u = p x W + x and a lower position l = p x W + x. Upper
position u has the order key 2u, and lower position l has the key
2(l + 3) + 1, which places the lower row three positions behind the upper row.

For W >= 10 all positions of the image are sent in ascending key order, across
pair boundaries. For W < 10 each pair is sorted alone and the pairs follow one
another, so the next pair starts only after the lower row of the current pair.
Examples of the order are given below, with U and L for upper and lower
positions by x and a prime for the next pair.

=========== =================================================================
Width       Order
=========== =================================================================
W >= 10     U0 U1 U2 U3 L0 U4 L1 ... U(W-1) L(W-4) U'0 L(W-3) U'1 L(W-2)
            U'2 L(W-1) U'3 L'0 U'4 L'1 ...
W = 5       U0 U1 U2 U3 L0 U4 L1 L2 L3 L4, then the next pair
W = 4       U0 U1 U2 U3 L0 L1 L2 L3, then the next pair
W = 1       U0 L0, then the next pair
=========== =================================================================

The slice steers each word by ``bs_row`` and each beat by ``hp_row``, and it
needs only the order within each row to decode. The interleaving between the
rows is what keeps a legal stream free of deadlock at the given FIFO and queue
depths. A stream with another interleaving can stall, and the stall detector
can then abandon its image.

Image Start and End
-------------------

The slice is idle after reset. Taking a ``bs_first`` word makes it busy and
starts the image with the configuration then in force. The image ends, and
the slice is idle again, once its last latent beat has been taken and both
decoders have made the end-of-row check of their last rows. A decoder that
still waits for a word of its last row therefore keeps the slice busy after
the last beat, and the check and its sync error do not depend on when the
output finishes. A ``bs_first`` word that arrives while busy waits in the
input register until the image has ended. While idle, words without
``bs_first`` are dropped. Words left in the FIFOs when an image ends are
discarded.

The slice holds the hyperprior stream of one image at a time. Hyperprior
beats are dropped up to one with ``hp_first`` after a core reset and after the
end of each image. An ``hp_first`` beat is taken whenever no stream is open,
while idle or busy, and it opens the stream of the image that is decoded next.
That is the running image if it has no stream yet, and otherwise the image of
the next ``bs_first`` word. The beats of an open stream are stored, even before
its ``bs_first`` word arrives. The stream stays open until the end of the image
that uses it, and a second ``hp_first`` beat waits in the input register until
then, also while the slice is idle. The end of an image empties both queues
and closes the stream, so surplus beats never reach the next image.

Every image is therefore decoded with its own hyperprior in any order between
the two ports, provided that both ports carry the same images in the same
order. A hyperprior stream whose image never starts is used by the next image
that does, and only the core reset removes it.


Errors
======

Sync Errors
-----------

A sync error sets err_sync_upper or err_sync_lower and the image carries on.
The conditions and the handling of the rest of the row are given in the
specification (Braniewo-CMD Specification, rANS Format). The latents of a row
after the point of a sync loss are not specified. In an abandoned image a row
still sets its sync error when its states are not 0x10000 at the row end,
while the checks of ``bs_last`` and of units after it are dropped.

Abandoned Image
---------------

The stall detector counts the cycles in which either of the following
holds:

- the input register holds a word of the running image for row r, row r's
  FIFO is full, the other row's decoder is starved, and row r is stuck,
- the input register holds a ``bs_first`` word while the slice is busy, and
  either decoder is starved.

A decoder is starved when it waits for a unit or a word of one of the image's
rows and its FIFO is empty. This covers the initial states of a row, a
renormalization, also one after the last symbol of a row, and the words that
a row drops after it has ended on a word without ``bs_last``. A decoder is no
longer starved once it has made the end-of-row check of its last row. Row r
is stuck while the other row's engine has no line buffer write pending and row
r's engine waits on the other row, either for a column of the other row that
has not been written, or for its own hyperprior beat while the hyperprior
input register holds a beat of the other row whose queue is full. It is also
stuck once its decoder has made the end-of-row check of its last row.

The count restarts in the first cycle in which neither case holds. The
starved and stuck conditions reach the detector through a register, one
cycle after they arise, which leaves the limit of 64 counted cycles
unchanged. When the count reaches 64, err_stall is set and the image is
abandoned. Both decoders then take zero units without waiting, the image
completes and all its beats are sent, its hyperprior beats are still taken to
the end of the image, and the front end drops words up to the next
``bs_first``. The latents of an abandoned image are not specified after the
damage.

On a legal stream the first case never holds, because the words that a stuck
row has ahead of the starved row's next word never fill its FIFO
(Braniewo-CMD Specification, Decoders). The second case never holds either,
because every word of an image precedes the next image's ``bs_first`` word,
so no decoder still waits for one when it arrives. Output backpressure, a
slow hyperprior source and a slow bitstream therefore never trip the detector
on a legal stream, however long they last. A missing hyperprior beat can not
be told from a slow source, so the slice waits for it.

A stream that stops within a row leaves the decoder waiting, also when only
the word with the row's final renormalization units is missing. The image
does not end while the decoder waits. When the next image's ``bs_first`` word
reaches the input register, the second case above holds, and the image is
abandoned after 64 cycles. The other row can instead come to wait on the
stopped row, for a column or for its own hyperprior beat behind the stopped
row's full queue, while its words fill its FIFO and the input register. The
first case then holds and the image is abandoned in the same way, whether or
not a next image follows. Otherwise, without a following ``bs_first`` word,
the slice waits for the missing words, and only the core reset ends the
image.


Resets
======

Reset at the Ports
------------------

Each reset is synchronized in its own domain, and the port flops are cleared
by the synchronized reset, at the same edge as the logic behind them. The
effect of each reset, its minimum low time and the derivation are given in the
specification (Braniewo-CMD Specification, Resets). What the ports show is
given below.

============================ ====================================================================
Event                        Outcome at the ports
============================ ====================================================================
``core_rst_n`` falls         Transfers on the ``bs_``, ``hp_`` and ``lat_`` ports may complete
                             up to the 6th ``core_clk`` rising edge after the fall. From then
                             until ``core_rst_n`` rises, ``bs_ready``, ``hp_ready`` and
                             ``lat_valid`` are low. ``reg_ack`` may still rise at the first two
                             ``reg_clk`` rising edges after the fall. From the 3rd edge it does
                             not rise until the core reset has ended
``core_rst_n`` rises         ``bs_ready`` and ``hp_ready`` rise at the 6th ``core_clk`` rising
                             edge after the rise. The front end drops words up to a
                             ``bs_first`` word and beats up to an ``hp_first`` beat. The latent
                             receiver restarts its image at ``lat_first``. The register port
                             passes requests to the core again from the 5th ``reg_clk`` rising
                             edge after the rise
``reg_rst_n`` falls          ``reg_ack`` may still rise up to the 5th ``reg_clk`` rising edge
                             after the fall. From then until ``reg_rst_n`` rises it is low
``reg_rst_n`` rises          The next request is taken once the core's acknowledge of any
                             earlier one has fallen. A request that is high when the reset ends
                             is taken as a new request
============================ ====================================================================

The register side sees ``core_rst_n`` through a two-flop synchronizer in the
``reg_clk`` domain, so an acknowledge at the first two ``reg_clk`` edges after
the fall cannot be held back. It belongs to a request that the core executed
before the reset, so a write to a configuration register is cleared by the
reset and a read returns the value from before it.

Cut and Colliding Requests
--------------------------

Where two requests meet on one register, table or port, the outcome is given
below. Where the order is free, either outcome may occur, and no other.

========================================= ================================================================
Case                                      Outcome
========================================= ================================================================
Register request pending when             The request completes after the core reset ends. A write takes
``core_rst_n`` is asserted (``reg_req``   effect after the reset, and a read returns the value after the
high, and ``reg_ack`` not risen by the    reset
2nd ``reg_clk`` rising edge after the
fall)
Register request cut by ``reg_rst_n``     Order free: the write takes effect or not. The core completes
                                          its half and returns to idle
Register request cut by both resets       Order free for a table write. Configuration registers take
(both resets low together while           their reset values in either case
``reg_req`` is high and ``reg_ack`` has
not risen, in either order)
Register access in the first cycle        Taken and completed normally, once the synchronizers have
after a reset ends                        released the port
Bitstream word or hyperprior beat in the  Taken once ``bs_ready`` or ``hp_ready`` rises, then dropped
first cycle after the core reset ends     unless it carries ``bs_first`` or ``hp_first``
Configuration or table write that meets   Order free: the write takes effect and the image uses it, or it
a ``bs_first`` word                       is refused with err_access and the image uses the earlier value.
                                          Once the core has begun the access, the word waits for it
Error event in the cycle of a W1C write   The bit stays set
to its STATUS bit
Loop measurement in the cycle of a write  Order free: LOOP_MAX reads 0 or the new measurement afterwards
to LOOP_MAX
Read of STATUS, LOOP_MAX or POSITIONS     Returns the value before or after the update, never a mix of
while it changes                          the two
Table writes to different words           The gather lanes are shared, so each lane holds the last dword
interleaved                               written to it, and a commit writes whatever the lanes hold
Read of a half whose gather writes have   Returns the stored word, without the pending lanes
not been committed
``bs_first`` word while busy              Waits in the input register until the image ends
``hp_first`` beat while no hyperprior     Taken, busy or idle, and opens the stream of the image that is
stream is open                            decoded next
``hp_first`` beat while a hyperprior      Waits in the input register until the image that uses the stream
stream is open, busy or idle              ends
========================================= ================================================================
