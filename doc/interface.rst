..
   ----------------------------------------------------------------------------
   interface.rst  Ports, registers and behaviour of ohp_slice
   ----------------------------------------------------------------------------

=====================================
Ponteland-OHP slice interface
=====================================

The slice ``ohp_slice`` inserts ODU overhead into a stream of 1,024-bit flits
for up to ``NUM_ODU`` ODUs (512 in this implementation). It sources the BIP-8,
BEI/BIAE and STAT fields of PM and TCM1 to TCM6, the APS/PCC bytes and the GCC1
and GCC2 channels, and passes every other byte through unchanged. This document
specifies what is seen at the ports and registers, fully enough to verify the
slice from it. Byte and bit numbering of the frame follows ITU-T G.709, clause 15
(frame structure and overhead), where bit 1 of a byte is its most significant
bit and is transmitted first.

1 Ports
=======

The ports are listed in the table below. Every output is driven by a register;
``msg_in_ready`` and ``cfg_ack`` are also forced low by the reset of their
domain from its assertion (section 2). Every input is sampled by a register
with no logic ahead of it.

.. table:: Top-level ports

   ======================  =====  ======  =========  ============================================
   Port                    Width  Dir     Clock      Function
   ======================  =====  ======  =========  ============================================
   core_clk                1      in                 datapath and store clock, 1.0 GHz
   msg_clk                 1      in                 message port clock, 500 MHz
   cfg_clk                 1      in                 register port clock, 100 MHz
   core_rst_n              1      in      async      core domain reset, active low
   msg_rst_n               1      in      async      message domain reset, active low
   cfg_rst_n               1      in      async      register domain reset, active low
   flit_in_valid           1      in      core_clk   flit present
   flit_in_data            1024   in      core_clk   flit bytes, byte 0 in [1023:1016]
   flit_in_odu             9      in      core_clk   ODU number
   flit_in_row             2      in      core_clk   frame row minus one
   flit_in_row_start       1      in      core_clk   first flit of a row
   flit_in_frame_start     1      in      core_clk   first flit of row 1
   flit_out_valid          1      out     core_clk   flit present
   flit_out_data           1024   out     core_clk   flit bytes with overhead inserted
   flit_out_odu            9      out     core_clk   copy of the input sideband
   flit_out_row            2      out     core_clk   copy of the input sideband
   flit_out_row_start      1      out     core_clk   copy of the input sideband
   flit_out_frame_start    1      out     core_clk   copy of the input sideband
   msg_in_valid            1      in      msg_clk    message present
   msg_in_ready            1      out     msg_clk    message can be accepted
   msg_in_data             64     in      msg_clk    message
   cfg_req                 1      in      cfg_clk    access request
   cfg_write               1      in      cfg_clk    1 for a write
   cfg_addr                16     in      cfg_clk    register address
   cfg_wdata               32     in      cfg_clk    write data
   cfg_ack                 1      out     cfg_clk    access done
   cfg_rdata               32     out     cfg_clk    read data, valid while cfg_ack is high
   scan_en                 1      in      scan_clk   scan shift enable, 0 in operation
   scan_mode               1      in      static     test mode, 0 in operation
   scan_in                 16     in      scan_clk   scan chain inputs
   scan_out                16     out     scan_clk   scan chain outputs
   ======================  =====  ======  =========  ============================================

The three clocks are asynchronous to each other. In scan shift, one scan clock
drives all three clock ports. ``scan_out`` carries the last flip-flop of each
chain and has no meaning in operation.

2 Resets
========

Each domain has its own reset. A reset is asserted asynchronously and released
through a two-stage synchronizer. A reset of one domain alone has the effects
below, and the other domains keep running.

2.1 Core reset and clear sweep
------------------------------

While ``core_rst_n`` is low, every core-side register except the FIFO read
pointers is cleared, ``flit_out_valid`` is low from the first core_clk edge
after the assertion, and flits are dropped. Flits already inside the pipeline
are lost. The output data and sideband keep their last values.

After the release, the slice writes zero into every word of the 17 core-side
macros (context, BIP, APS/PCC table and GCC queues) in 256 cycles. This clear
sweep is part of the core reset. Its timing is given in core_clk rising edges
counted from the release. Edge E1 is the first rising edge after
``core_rst_n`` rises, with the rise at least 100 ps away from any edge.

.. table:: Core reset release

   ==================  ==============================================================
   Edges               Effect
   ==================  ==============================================================
   up to E2            flits sampled are dropped
   E3 to E3+255        clear sweep. Flits sampled are passed through unchanged, at
                       the normal latency, and change no state
   E3+256 onwards      flits sampled are processed
   ==================  ==============================================================

Flits sampled during the sweep are not counted in ``BAD_SIDEBAND`` or
``ODU_RANGE``. From the assertion of ``core_rst_n`` to the end of the sweep no
register access is acknowledged and no message is taken from the FIFOs. A
message that the core side was applying when the core reset came is lost, which
leaves the same stores as applying it, since the sweep clears them. A register
access requested in that time, or not yet acknowledged when the core reset is
asserted, is held and completed after the sweep, with its write in effect.
Messages accepted before or during the core reset stay in the FIFOs and are
applied after the sweep. The counters are cleared, and bit 0 of the status
register reads 1 once the sweep has ended.

2.2 Message reset
-----------------

``msg_rst_n`` clears the message input register and both FIFOs, on their write
side directly and on their read side through a synchronized copy of the reset.
``msg_in_ready`` is low from the assertion of ``msg_rst_n`` and rises no earlier
than the second msg_clk edge after the release. A message that the core side has
already taken from a FIFO is applied.

A message reset can remove part of a GCC frame that the host saw accepted. So
that no frame is closed with a good FCS after losing a part, the discard flag of
every GCC channel is set while the synchronized reset is active in the core
domain (section 8.3). Only a frame-start message clears it.

2.3 Register reset
------------------

``cfg_rst_n`` clears the register port handshake, and ``cfg_ack`` is low from
its assertion. A core-side access already in flight completes, and its
acknowledge is discarded. A request that is present after the release (including
one raised in the first cfg_clk cycle after it) is carried out once the core
side has finished the discarded access.

2.4 Scan mode
-------------

While ``scan_mode`` is high, every macro's chip and write enables are held low,
so that shifting cannot write the stores. Every clock gate passes the clock while
``scan_en`` is high. ``scan_mode`` is static in operation. Leaving test mode
must be followed by a core reset and a message reset, because a message taken
in test mode is not written into its FIFO and the BIP store's row image is not
refreshed while the macros are held.

3 Flit interface
================

3.1 Format
----------

A flit carries 128 bytes of one ODU. A frame row of 3,824 bytes arrives as 30
flits, and every row starts a new flit. Flit *k* of a row (k = 0 to 29) carries
columns 128k+1 to 128k+128, so column *c* of a row-start flit is byte c-1. The
last flit of a row carries 112 bytes followed by 16 padding bytes, which are zero
and enter the BIP-8 as zeros. Byte *b* of a flit is
``flit_in_data[1023-8b -: 8]``.

The input is a valid-only stream with no backpressure. It may carry a flit on
every core_clk cycle, and flits of different ODUs may be interleaved in any order.
Flits of one ODU arrive in frame order, and the row starts of one ODU are at least
30 cycles apart.

3.2 Latency and pass-through
----------------------------

Every flit sampled with ``flit_in_valid`` high outside a core reset appears at
the output exactly ``LATENCY`` cycles later, with its sideband unchanged and in
the same order. ``LATENCY`` is 8 cycles in this implementation and never more
than 12. While ``flit_out_valid`` is low, the output data and sideband keep their
last values.

A flit is processed when it is sampled outside the core reset and the clear
sweep, its sideband is well formed and its ODU number is below ``NUM_ODU``. Only
processed flits change state or receive overhead. Only bytes 0 to 13 of a
row-start flit can change. Every other flit, and every byte not listed in section
4, leaves exactly as it came in.

The sideband is well formed when ``flit_in_frame_start`` equals
``flit_in_row_start`` and ``flit_in_row`` = 0 together. A flit with a malformed
sideband is passed through and counted in ``BAD_SIDEBAND``. A well formed flit
with an ODU number at or above ``NUM_ODU`` is passed through and counted in
``ODU_RANGE``.

4 Overhead fields
=================

The overhead lane is bytes 0 to 13 of a row-start flit (columns 1 to 14). The
table below gives each field of it, by row and byte, and whether the slice
sources it.

.. table:: Overhead lane

   ======  ========  ===================  ============================================
   Row     Bytes     Field                Action
   ======  ========  ===================  ============================================
   1       0 to 5    FAS                  passed
   1       6         MFAS                 passed, bits 6 to 8 stored as the phase
   1       7 to 13   OTU overhead         passed
   2       0 to 3    RES, PM&TCM          passed
   2       4 to 6    TCM6                 level field (section 5)
   2       7 to 9    TCM5                 level field
   2       10 to 12  TCM4                 level field
   2       13        FTFL                 passed
   3       0 to 2    TCM3                 level field
   3       3 to 5    TCM2                 level field
   3       6 to 8    TCM1                 level field
   3       9 to 11   PM                   level field
   3       12, 13    EXP                  passed
   4       0, 1      GCC1                 sourced (section 7)
   4       2, 3      GCC2                 sourced
   4       4 to 7    APS/PCC              sourced (section 6)
   4       8 to 13   RES                  passed
   ======  ========  ===================  ============================================

Bytes 14 and 15 of a row-start flit (columns 15 and 16) belong to the OPU and
are passed.

5 PM and TCM
============

5.1 Level fields
----------------

Each of the seven levels (0 = PM, 1 to 6 = TCM1 to TCM6) has a three-byte field.
Its first byte is the TTI byte and is passed. When the level is enabled for the
ODU, the second byte is replaced by the ODU's inserted BIP-8 (``bip_ins``), and
the third byte has bits 1 to 4 replaced by the level's BEI/BIAE value and bits 6
to 8 by its STAT value, while bit 5 (BDI) is passed. When the level is disabled,
the field is passed.

.. table:: Third byte of a level field

   ==========  ===========  ====================
   Bits        flit bits    Content
   ==========  ===========  ====================
   1 to 4      [7:4]        BEI/BIAE, sourced
   5           [3]          BDI, passed
   6 to 8      [2:0]        STAT, sourced
   ==========  ===========  ====================

5.2 BIP-8
---------

The BIP-8 of a frame is the exclusive OR of every OPU byte of its four rows
(columns 15 to 3,824, so every byte of every flit except bytes 0 to 13 of the
row-start flits, padding included). The BIP-8 over frame *i* is inserted into
frame *i+2*. Each ODU keeps three values: the accumulator ``acc``, the previous
frame's BIP-8 ``prev`` and the inserted value ``bip_ins``. For each processed
flit, with *x* the exclusive OR of its OPU bytes:

- at a row-start flit of row 1: ``bip_ins`` takes ``prev``, ``prev`` takes
  ``acc``, and ``acc`` takes *x*;
- at any other flit: ``acc`` takes ``acc`` XOR *x*.

The level fields of rows 2 and 3 carry ``bip_ins``. All three values are zero
after the clear sweep.

5.3 Status values and BEI
-------------------------

The host writes each level's enable, STAT and BEI/BIAE value through the
register port (section 9). BEI reports the errors of one received frame, so a BEI
count is sent once: when a level field is inserted with a BEI/BIAE value of 1 to
8, the slice sets that value to 0 for the following frames. Any other value (0,
BIAE 1011 and the values 9, 10 and 12 to 15) is sent in every frame until the
host changes it. STAT and the enable are never changed by the slice. A LEVEL
write replaces all three fields, so the host changes STAT or the enable when LEVEL
reads a BEI/BIAE value other than 1 to 8, and writes that value back with them.

A LEVEL write takes at most 1.43 us (section 9.1), and the next request can rise
30 ns after ``cfg_ack`` rises, so the host can make one LEVEL write every 1.46 us.
A level that reports BEI in every frame needs one write per frame. In the frame
periods of ITU-T G.709, Table 7-4, this allows 67 such levels per ODU0 frame
period, 33 per ODU1, 8 per ODU2 and 2 per ODU3. An ODU4 frame (1.168 us) is
shorter than one write, so a new BEI count in every ODU4 frame cannot be
guaranteed.

6 APS/PCC
=========

The APS/PCC bytes of row 4 (bytes 4 to 7) carry one of eight 32-bit values
of the ODU, chosen by MFAS bits 6 to 8 of the same frame (0 for the ODU path,
1 to 6 for TCM1 to TCM6, 7 for the server layer). Value bits [31:24] go into
byte 4 and bits [7:0] into byte 7.

The phase is taken from byte 6 (MFAS) of each processed row-start flit of row 1,
bits [2:0]. A row-1 flit that is not processed leaves the stored phase, so row 4
of that frame carries the value of the earlier phase. The phase of an ODU is
valid once such a flit has been processed after the clear sweep. Until then row 4
of that ODU passes its APS/PCC bytes, so that a core reset between row 1 and row
4 never sends a value in another level's frame.

The host writes the table by APS messages (section 8). Every value is zero after
the clear sweep. A write takes effect for a row-4 flit whose table read comes
after it, and a row-4 flit that reads the table between the two steps of a write
gets the old value. The host sees no acknowledge for an APS write. Once the
message has been accepted, the first row-4 flit of that ODU sampled more than 1 us
later carries the new value. For a message accepted before a clear sweep ends, the
1 us counts from the end of the sweep.

7 GCC channels
==============

7.1 Queues
----------

Each ODU has two GCC channels, GCC1 (channel 0) and GCC2 (channel 1), each with
a queue of two message slots. A slot holds up to six payload bytes, their count, a
frame-start flag and a frame-end flag. The slots are used in turn, so a queue
holds up to 12 bytes. The host fills them by GCC messages (section 8) and reads
the free slots of each queue through the register port. All queues are empty
after the clear sweep.

7.2 Framer
----------

Each channel sends 16 bits in every frame of its ODU, in the row-4 row-start
flit: GCC1 in bytes 0 and 1, GCC2 in bytes 2 and 3. The first bit sent is bit 1
(flit bit [7]) of byte 0 or byte 2. The framer is defined below as a state
machine that makes one bit per step and takes 16 steps for each processed row-4
flit. Its state is zero after the clear sweep.

The framer sends HDLC frames: a flag (0x7E) before and after each frame, the
payload bytes, and a 16-bit FCS. Each byte goes out least significant bit first.
The FCS is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1, bit-reversed, with
the register preset to 0xFFFF and inverted at the end (the HDLC FCS). After five
ones in a row in the payload or the FCS, a zero is inserted. A frame that the
framer cannot finish is aborted with seven ones.

.. table:: Framer state of one channel

   ============  =====  ========================================================
   Field         Bits   Content
   ============  =====  ========================================================
   state         3      FLAG, DISCARD, DATA, NEXT, FCS, ABORT, ABORT_D
   bitpos        3      bit of the current byte
   ones          3      ones sent in a row in the payload and FCS, 0 to 5
   crc           16     CRC register
   index         3      next byte of the head slot, or FCS byte
   consumed      2      consumed toggle of each slot
   ============  =====  ========================================================

The head slot is slot (consumed[0] XOR consumed[1]). A slot is full while its
written toggle differs from its consumed toggle. Consuming a slot inverts its
consumed toggle. Each step does the following, in this order:

1. In DATA, NEXT or FCS with ``ones`` = 5: send 0, set ``ones`` to 0, and end the
   step.
2. FLAG or DISCARD: send bit ``bitpos`` of 0x7E and increment ``bitpos``. When it
   wraps to 0, examine the head slot once:

   - empty: nothing;
   - frame start: enter DATA with ``crc`` = 0xFFFF, ``index`` = 0 and
     ``ones`` = 0 (the slot stays the head);
   - continuation, in FLAG: consume it and count ``GCC_SLOT_DISCARD``;
   - continuation, in DISCARD: consume it and count ``GCC_SLOT_DISCARD``, and
     if it has the frame-end flag enter FLAG.

3. ABORT or ABORT_D: send 1 and increment ``bitpos``. When it reaches 7, set it
   to 0 and enter FLAG (from ABORT) or DISCARD (from ABORT_D).
4. NEXT: if the head slot is empty, the queue has run empty inside a frame: count
   ``GCC_ABORT``, enter ABORT_D, send 1 and set ``bitpos`` to 1. If the head slot
   has the frame-start flag, count ``GCC_ABORT``, enter ABORT, send 1 and set
   ``bitpos`` to 1. Otherwise enter DATA with ``index`` = 0 and continue with
   step 5 in the same step.
5. DATA: send bit ``bitpos`` of byte ``index`` of the head slot, update ``crc``
   with it (``crc`` = (``crc`` >> 1) XOR (0x8408 if the old ``crc`` bit 0 differs
   from the bit)), set ``ones`` to ``ones`` + 1 for a one or 0 for a zero, and
   increment ``bitpos``. When it wraps to 0, increment ``index``. When ``index``
   then equals the slot's count, consume the slot, set ``index`` to 0, and enter
   FCS if the slot has the frame-end flag, else NEXT.
6. FCS: if ``index`` = 2, enter FLAG with ``bitpos``, ``index`` and ``ones`` set to
   0, and continue with step 2 in the same step. Otherwise send the inverse of
   ``crc`` bit 0, shift ``crc`` right by one, update ``ones`` as in step 5, and
   increment ``bitpos``. When it wraps to 0, increment ``index``.

The state code 7 is not used and behaves as FLAG. A DATA state with an empty
head slot cannot arise, because DATA is entered only with a full head slot and
leaves it through FCS or NEXT when the slot is consumed.

A frame therefore opens only after a whole flag, and a frame-start slot that
reaches the head inside a frame aborts that frame and opens its own after the
abort and one flag. After an underrun the framer discards slots up to the next
frame end or frame start. The GCC state of the context is written back for the
next frame of the ODU.

8 Message port
==============

8.1 Handshake
-------------

A message is accepted at a rising msg_clk edge at which ``msg_in_valid`` and
``msg_in_ready`` are both high. ``msg_in_ready`` is high while the message domain
is out of reset and both FIFOs can take a message. It may fall at any time, and
``msg_in_valid`` need not wait for it.

8.2 Format
----------

Each message is one 64-bit beat. Bits [63:62] give its type, as the table below
shows.

.. table:: Message types

   ====  ===================  ====================================================
   Type  Name                 Content
   ====  ===================  ====================================================
   0     none                 dropped and counted in ``MSG_TYPE0``
   1     APS write            [61:53] ODU, [52:50] level, [31:0] value
   2     GCC continuation     [61:53] ODU, [52] channel, [51] frame end,
                              [50:48] count, [47:0] bytes
   3     GCC frame start      as type 2
   ====  ===================  ====================================================

The bytes of a GCC message are sent in order from [47:40] onwards, and only the
first *count* are used. Bits not listed are reserved and ignored. A message whose
ODU is at or above ``NUM_ODU``, or a GCC message with a count of 0 or 7, is dropped
and counted in ``MSG_BAD``.

8.3 Queues and order
--------------------

Type 1 messages go through the APS FIFO and types 0, 2 and 3 through the GCC
FIFO, each 128 messages deep. Each FIFO is applied in its order. The order between
an APS write and a GCC message is free.

A GCC message is appended to the tail slot of its queue in one write. The tail is
the head slot if it is empty, else the other slot if that is empty. Each channel
has a discard flag, with these rules:

- A message that finds no free slot is dropped, counted in ``GCC_FULL_DROP``, and
  sets the discard flag.
- While the flag is set, a continuation message is dropped and counted in
  ``GCC_DISCARD``, whether or not its queue has room.
- A frame-start message clears the flag and is processed normally.
- The frame-end bit plays no part in the flag: a dropped message that ends a
  frame (a whole frame in one message, or a frame's last part) leaves the flag
  set, and the discard still ends at the channel's next frame-start message, so
  the next frame that finds room is sent.
- The flag is set on every channel by a message reset (section 2.2), and cleared
  by the core reset. A message reset still active in the core domain when the
  core reset ends leaves every flag set, as does one during the clear sweep. A
  frame-start message taken from the FIFO before or during the message reset
  does not clear the flag that the reset sets.

A message of type 0 is counted in ``MSG_TYPE0`` whatever its other bits. The
append engine reads the consumed toggles when it takes a message, so a message
can be dropped as full while the framer frees a slot in the same few cycles. A
``GCC_QUEUE`` read is served ahead of waiting messages, so it need not show
messages accepted before it. Every GCC message is appended within 3 us of its
acceptance, or of the end of the clear sweep if that is later, whatever the flits
and register accesses. A ``GCC_QUEUE`` read requested after that, and a row-4
flit sampled after it, see the queue after the append.

A frame that loses a part therefore always ends in an abort: the framer runs
empty where the part is missing, or a frame-start slot arrives inside the frame.

9 Register port
===============

9.1 Handshake
-------------

The register port is a four-phase handshake on cfg_clk. ``cfg_req`` rises with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and they stay stable until
``cfg_ack`` rises. ``cfg_ack`` rises when the access is done, with ``cfg_rdata``
valid for a read (0 for a write). The host then lowers ``cfg_req``, and the slice
lowers ``cfg_ack``. A new request may rise in the cycle after ``cfg_ack`` falls.

Outside the resets and with the clocks of section 1, ``cfg_ack`` rises at most
1.43 us after ``cfg_req`` rises, whatever the flits and messages. An access to a
store waits while row-start flits use it, and a LEVEL write, which also waits for
the context write-backs, is the slowest.

A write to a read-only or unmapped address is acknowledged and has no effect, and
a read of an unmapped address returns 0.

9.2 Register map
----------------

Each address holds one 32-bit register. The map is given in the table below.

.. table:: Register map

   ===============  ================  ====  ===============================================
   Address          Name              Type  Content
   ===============  ================  ====  ===============================================
   0x0000           ID                RO    [31:16] 0x4F48, [15:12] 1, [11:0] NUM_ODU
   0x0001           STATUS            RO    [0] clear sweep ended
   0x0010           BAD_SIDEBAND      RO    flits with a malformed sideband
   0x0011           ODU_RANGE         RO    flits with ODU at or above NUM_ODU
   0x0012           MSG_TYPE0         RO    type 0 messages
   0x0013           MSG_BAD           RO    messages with a bad ODU or count
   0x0014           GCC_FULL_DROP     RO    GCC messages that found no free slot
   0x0015           GCC_DISCARD       RO    GCC messages dropped by a discard flag
   0x0016           GCC_ABORT         RO    GCC frames aborted
   0x0017           GCC_SLOT_DISCARD  RO    GCC slots discarded by a framer
   0x1000 + 8n + l  LEVEL             RW    ODU n, level l: [7] enable, [6:4] STAT,
                                            [3:0] BEI/BIAE
   0x2000 + 2n + c  GCC_QUEUE         RO    ODU n, channel c: [1:0] free slots,
                                            [8] discard flag
   ===============  ================  ====  ===============================================

Bits not listed read 0. Counters are 32 bits wide, wrap, and are cleared by the
core reset. A counter can increase by more than one in a cycle. Level 7 of
``LEVEL`` is reserved, and an ODU at or above ``NUM_ODU`` is unmapped. Bits of a
``LEVEL`` write above bit 7 are ignored.

A ``LEVEL`` write is in effect for every row-start flit sampled after ``cfg_ack``
rises. A flit sampled between ``cfg_req`` rising and ``cfg_ack`` rising may see
the old or the new value. A ``GCC_QUEUE`` read is a snapshot of the queue.

10 Shared resources
===================

Requests meet on each store, and the outcome is fixed in every case. Rules that
the host can see are listed below.

.. table:: Outcome where requests meet

   ==============================  ==========================================================
   Requests                        Outcome
   ==============================  ==========================================================
   LEVEL write and a flit of the   the write waits while that ODU's flit is between its
   same ODU                        context read and write-back, so a BEI clear never undoes
                                   a newer host value and never survives one
   LEVEL write and a GCC append    both complete, and neither changes the other's fields
   on the same ODU
   Two LEVEL writes                applied in order of acknowledge
   APS write and a row-4 flit      old or new value, never a mix (section 6)
   GCC append and a row-4 flit     the flit sees the queue before or after the append,
                                   never a mix, and the append never uses a slot that the
                                   framer still has to send
   GCC append and a full queue     the message is dropped and counted (section 8.3)
   Message and core reset          the message waits in its FIFO (section 2.1)
   ==============================  ==========================================================

11 Parameters
=============

``NUM_ODU`` sets the number of ODU contexts. It can be 384 or 512 (the 9-bit ODU
number can't name more than 512), and the macro counts follow it: NUM_ODU/64
context macros, NUM_ODU/128 APS macros, 2 x ceil(NUM_ODU/256) GCC macros, one BIP
macro and two FIFO macros, which gives 19 macros at 512 and 16 at 384.
