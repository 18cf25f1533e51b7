..
   ----------------------------------------------------------------------------
   verification.rst  Testbench, reference model and runs of ohp_slice
   ----------------------------------------------------------------------------

=====================================
Ponteland-OHP slice verification
=====================================

The slice is verified at its ports by one self-checking testbench, ``ohp_tb``
(``tb/ohp_tb.sv``), against a reference model written from the interface
document alone (``tb/ohp_model.sv``). The testbench instantiates ``ohp_slice``
as ``dut`` with its default parameters, drives all three clocks, resets, flits,
messages and register accesses, and compares every output flit with the model,
byte for byte and with its sideband. The same runs serve RTL, gate-level and
mutant simulation.

1 Reference model
=================

The model is a package of classes and functions, untimed and evaluated one flit
at a time. The table below lists its parts.

.. table:: Model parts

   ==================  ============================================================
   Part                Content
   ==================  ============================================================
   ``ohp_model``       flit processing (sideband and ODU range, BIP-8 ``acc``,
                       ``prev`` and ``bip_ins``, level fields and BEI clear,
                       APS/PCC with phase valid), messages, register map, counters,
                       clear sweep and message reset
   ``gcc_channel``     two-slot queue with written and consumed toggles, discard
                       flag, append rules and the framer, one bit per step exactly
                       as the interface document defines it
   ``hdlc_receiver``   flag search, abort, zero removal and FCS check of one channel
   ``ohp_scoreboard``  the model with the timing freedoms of section 3
   ==================  ============================================================

Every run first checks the model on its own and stops with ``BENCH FAIL`` if
any of these fails: the FCS of the string "123456789" is 0x906E, frames of
random and all-ones bytes sent through the framer in six-byte and two-byte
slots decode to what was sent, a stream with one bit inverted is rejected, an
underrun sends an abort and the slots that follow are discarded up to the frame
end, and the BIP-8 inserted in frame 2 equals the exclusive OR of columns 15 to
3,824 of frame 0 taken byte by byte.

2 Checks
========

Each check below fails the run. A run passes when its last line is
``BENCH PASS``.

.. table:: Checks made in every run

   ===============================  =====================================================
   Check                            Rule
   ===============================  =====================================================
   output flit                      data and sideband equal the model; bytes outside the
                                    overhead fields equal the input
   latency                          8 cycles from the sampling edge to the launching
                                    edge, the same for every flit
   flit order and loss              every flit sampled outside the reset appears once,
                                    in order; none appears without an input
   output hold                      data and sideband keep their values while
                                    ``flit_out_valid`` is low
   core reset                       flits dropped up to E2, passed unchanged from E3 to
                                    E3+255, processed from E3+256; no ``cfg_ack`` rise
                                    from the assertion to the end of the sweep
   message port                     ``msg_in_ready`` low from the reset assertion, and
                                    low at the first two edges after the release. The
                                    handshake is sampled 20 ps before each rising
                                    msg_clk edge
   register port                    ``cfg_ack`` rises only with ``cfg_req`` high, stays
                                    high until ``cfg_req`` falls, is low in reset;
                                    ``cfg_rdata`` is stable while ``cfg_ack`` is high
                                    and 0 for a write
   register reads                   value allowed by the model (section 3)
   GCC receivers                    no frame with a good FCS unless the host sent that
                                    frame and has not had it delivered before
   watchdog                         the run ends within 2 ms of simulated time
   ===============================  =====================================================

Every run prints ``FIGURE latency_cycles``. The workload run also prints
``FIGURE flits_per_cycle``, the output flits per cycle over the window in which
the input carries a flit in every cycle.

3 Allowed outcomes
==================

Where the interface document leaves an outcome free, the scoreboard keeps every
allowed state as a candidate, drops a candidate as soon as an output or a
register read contradicts it, and fails only when none is left. Messages are
applied in the order of their FIFO, one channel or one APS entry at a time. The
freedoms and the bounds that end them are listed below.

.. table:: Timing freedoms

   ===============================  =====================================================
   Case                             Accepted outcomes
   ===============================  =====================================================
   LEVEL write and a flit of that   a row-start flit sampled from ``cfg_req`` rising to
   ODU                              ``cfg_ack`` rising sees the old or the new value, and
                                    a BEI clear applies to the value it saw; later
                                    flits see the new value
   APS write and a row-4 flit       the old or a newer value of the same entry, never
                                    an older one; a flit sampled more than 1 us after
                                    acceptance (or after the sweep end) sees the new
                                    value
   GCC append and a row-4 flit      the flit sees the queue with any number of the
                                    channel's waiting messages appended, in order; a
                                    message accepted more than 3 us earlier (or before
                                    the sweep end) is appended
   core reset and waiting messages  each message taken before the reset is lost with
                                    the stores; the rest are applied after the sweep. A
                                    message with no core_clk edge between its
                                    acceptance and the reset is still in its FIFO
   message reset                    each waiting message was taken and applied (before
                                    or after the discard flag is set) or discarded; a
                                    message with no core_clk edge before the reset is
                                    discarded; every discard flag is set
   register reset                   a write in flight is carried out or lost; the next
                                    access resolves which
   register reads                   the state at any point from ``cfg_req`` rising to
                                    ``cfg_ack`` rising, including the state before a
                                    row-start flit sampled up to 12 cycles earlier;
                                    counters lie between those two points. A read held
                                    over a core reset sees the state from the assertion
                                    on
   ===============================  =====================================================

4 Runs
======

Besides the review findings R1 to R7 and R10, five directed cases are covered.
They are listed in the table below.

.. table:: Directed cases

   ======  ===================================================================
   Case    Requirement
   ======  ===================================================================
   1       a BEI count written once is sent in exactly one frame
   2       a message reset that discards a queued part of a GCC frame never
           lets that frame close with a good FCS
   3       a LEVEL write and a GCC append on the same ODU both take effect
   5       after a core reset between row 1 and row 4 of an ODU, its APS/PCC
           bytes pass until a row-1 flit has been processed
   6       after a message is dropped for lack of a free slot, the next
           frame-start message is processed normally, also when the dropped
           message ends a frame
   ======  ===================================================================

The runs are selected by ``+test=NAME`` and ``+seed=N``, with ``+period_ns``
giving the core_clk period. The message clock runs at 2.0 ns and the register
clock at 10 ns, each changed by up to 0.2% according to the seed so that the
three clock phases sweep past each other. The table below lists the runs, the
review findings (R) and plan cases that each covers, and the wall time of each
run on RTL (Verilator, one thread) in sign-off run s26.

.. table:: Runs

   ======================  ===========================================================  ===============  ======
   Run                     Stimulus and checks                                          Covers           Time
   ======================  ===========================================================  ===============  ======
   ``workload``            one flit per cycle over every ODU for three frames each,     R3, R5, R10      1.4 s
                           round robin with runs of back-to-back flits of one ODU
                           (ODUs 4 and 5 share a BIP row), one level of every ODU
                           enabled with random STAT and BEI, APS writes and GCC frames
                           during traffic; throughput and activity for power
   ``core_reset``          core reset in mid-traffic just after a message edge with     R3, R6, R7,      0.9 s
                           the message port busy; a register read raised inside the     case 5
                           reset; malformed flits in the sweep; a second reset with a
                           LEVEL write and a GCC frame in the first cycle after the
                           release, read back and received; ODUs whose row 4 comes
                           before row 1 after the reset pass their APS/PCC bytes;
                           then the ``core_reset_access`` case
   ``msg_reset``           message reset that discards the queued third part of a       R7, case 2,      0.9 s
                           four-part frame; the fourth part sent after it is dropped    case 6
                           and the frame aborts; a message offered through the reset
                           is taken after it; discard flags read back; a frame start
                           then clears the flag; a second reset with the port busy;
                           then the ``msg_reset_edge`` case; then a type-0 message
                           and a whole GCC frame in one message, each offered
                           through a message reset asserted 0.2 ns after an edge
                           with ``msg_in_ready`` high, with the port idle before:
                           each must be taken after the release, ``MSG_TYPE0``
                           must rise by one for the first and not for the second,
                           and the frame must be received once
   ``cfg_reset``           register reset with a write in flight, a read in flight      reset rules      0.2 s
                           and the port idle, each followed by an access raised in
                           the first cycle after the release; then the
                           ``cfg_reset_ack`` case
   ``gcc``                 all-ones frames over many ODU frames on GCC1 and GCC2 of     R1, R2, R4,      0.7 s
                           interleaved ODUs; two 2-byte frames back to back; a queue    case 6
                           filled to 12 bytes; a burst that overflows a queue; a
                           pause that empties a queue inside a frame; short frames
                           back to back; a stray continuation; an underrun abort
                           that moves the flags of an idle GCC1 by one bit, then a
                           slot-1 frame whose first byte starts at bit 15 of a
                           row-4 flit; a whole frame, and then the last part of a
                           frame, that find no free slot, each followed by a frame
                           start that is received whole; then two aborts handed
                           from one framer stage to the next (below), with
                           ``GCC_ABORT`` read before and after them
   ``levels``              a BEI of 1 to 7 sent in exactly one frame, BEI/BIAE 9 to     case 1, case 3,  1.1 s
                           15 in every frame, disabled levels passed, LEVEL writes      scan mode
                           and GCC appends on one ODU at once, LEVEL writes against
                           flits of the same ODU; ``scan_mode`` raised in traffic
                           with a LEVEL write and the flits of one ODU across its
                           fall, then the BIP-8 of the other ODUs of that BIP row;
                           register map (ID, STATUS, unmapped and read-only
                           addresses, level 7, bits above 7)
   ``aps``                 all eight levels of eight ODUs, repeated writes to one       APS rules        0.7 s
                           entry, writes against row-4 flits, the 1 us bound
   ``sideband``            malformed sideband flits of every kind, type 0 messages,     counters         0.5 s
                           GCC messages with a count of 0 or 7, counters read in
                           traffic and at rest
   ``mixed`` seed 1 and 2  random mix of all of the above with gaps in the flit and     all              1.2 s,
                           message streams                                                               1.9 s
   ``core_reset`` seed 2   as ``core_reset`` with other clock phases                    R6, R7           1.2 s
   ``msg_reset`` seed 3    as ``msg_reset`` with the message clock at exactly 2.0 ns    case 2           0.8 s
   ======================  ===========================================================  ===============  ======

Sign-off takes at most twelve runs from a bench, and the three reset cases in
the table below therefore have no sign-off run of their own. Sign-off runs each
of them at the end of ``core_reset``, ``msg_reset`` or ``cfg_reset`` (seed
variants included), and each can also be run alone by its own name. Every check
of a case is counted, and the case prints its number of checks and failures on a
``STATS`` line.

.. table:: Reset cases

   ======================  ===========================================================  ======
   Run                     Stimulus and checks                                          Time
   ======================  ===========================================================  ======
   ``msg_reset_edge``      eight message resets, each asserted 0.30 to 0.97 ns before   0.1 s
                           the rising msg_clk edge at which an APS write is offered
                           with ``msg_in_ready`` high, and held for three cycles.
                           ``msg_in_ready`` must be low 50 ps after the assertion and
                           at that edge, where the write is neither taken nor
                           expected by the model. The write must be taken after the
                           release
   ``cfg_reset_ack``       six register resets, each asserted 0.3 to 4.6 ns after the   0.1 s
                           falling cfg_clk edge at which the host sees ``cfg_ack``
                           for a read of ID, with ``cfg_req`` still high. ``cfg_ack``
                           must be low 50 ps after the assertion and 50 ps before the
                           next rising edge, and a read of ID raised in the first
                           cycle after the release must return ID
   ``core_reset_access``   25 core resets of 40 ns in traffic, asserted 2 to 50 ns      0.4 s
                           after ``cfg_req`` rises in steps of 2 ns, in turn over a
                           LEVEL write of 0x95 to level 3 of ODU 210 onwards (ODUs
                           outside the traffic, whose BEI no flit clears) and over a
                           read of ID. No ``cfg_ack`` may rise from the assertion to
                           the end of the sweep, and STATUS bit 0 must read 1 after
                           it. A write held over the reset must read back as 0x95,
                           one acknowledged before it as 0, and a read must return
                           ID. Both outcomes must occur for both kinds of access. At
                           seeds 1 and 2, 2 writes and 1 read were acknowledged
                           before the reset
   ======================  ===========================================================  ======

The times of the twelve runs are those of the bench check of sign-off run s26
(lock, design, bench, coverage and mutants, eight jobs), the times that
Verilator reports for each run. Its twelve runs took 11.6 s together on RTL
for 1.33 ms of simulated time (31 s with the build). The times of the reset
cases are those of their own runs at 512 contexts, for 10, 8 and 21 us of
simulated time.
The scan-mode case adds 8 us of simulated time to ``levels``, and the GCC1
alignment case and the full-drop case of case 6 run beside the other ``gcc``
cases without lengthening the run. The case of the handed-on aborts runs after
them, and the run takes 110 us. A run ends with a quiet phase
in which flits and messages stop for 2.5 us and every counter, STATUS and the
queues in use are read and compared.

The framer makes its 16 steps of a row-4 flit in four pipeline stages of four
steps (specification, sections 2.1 and 2.2), and a stage that inserts a zero
sends three of its own steps and hands the fourth to the next stage. The ``gcc``
case of the handed-on aborts adds ODU 7 to the traffic with both channels idle
since the clear sweep, so that their flags end at steps 7 and 15 of every row-4
flit. Each channel gets a frame-start slot of the three bytes FF 7F F8 without a
frame end, and GCC2 also a whole frame of four random bytes behind it. Row-4
flits are held back until 3.5 us after the last of the three messages is taken,
longer than the 3 us bound on appends. The data start at step 8 of the first
row-4 flit after that, and after three inserted zeros the last data bit goes out
at step 34 counted from step 0 of that flit (step 2 of the third flit's first
stage), with five ones before it; the stage then sends a fourth zero at step 35
and hands the NEXT step to the next stage. There GCC1 finds its queue empty (an
underrun) and GCC2 finds the frame-start slot. ``GCC_ABORT`` must rise by two,
the GCC2 frame must be received, and the scoreboard counts the aborts that come
at the first step of a group of four steps whose group before sent an inserted
zero: there must be two. With F0 in place of F8, the frame ends without the
fourth zero and that count fails the run (a trial on the RTL).

5 Interpretations
=================

The interface document was read as follows where its text allows more than one
reading. These are choices of the testbench, and a design that differs on them
fails the runs.

- Flits sampled in the clear sweep "change no state", so a malformed flit in the
  sweep is not counted in ``BAD_SIDEBAND``.
- The framer state "zero after the clear sweep" is FLAG with ``bitpos`` 0, so an
  idle channel sends 0x7E from its first bit.
- Section 2.4 is read as a rule on the stores. While ``scan_mode`` is high and
  ``scan_en`` low, an acknowledged LEVEL write has no effect, and a flit
  sampled in that time may leave the BIP-8 values of its own ODU undefined.
  Once ``scan_mode`` has fallen and the pipe has drained, every other value in
  the stores is what it was before. No message is offered or waiting in a FIFO
  while ``scan_mode`` is high, because a FIFO read with its enables held low
  returns no defined data.

6 Limitations
=============

The runs leave the following unchecked.

- ``NUM_ODU`` is read from ID. Sign-off simulates the default of 512, at
  which no ODU number is out of range, so ``ODU_RANGE`` and messages with a
  bad ODU are exercised only by ``make bench-384``, which builds the same
  bench with the context count set to 384 by the ``OHP_NUM_ODU`` define and
  runs all twelve runs (all pass). Those runs are not part of sign-off's
  mutant and coverage figures.
- A LEVEL write and a GCC append on the same ODU in the same cycle are made
  likely by repeating both at sweeping phases, but the port view cannot show
  that they met.
- After a reset, the choice between a message taken and one still waiting is
  made for each channel and APS entry on its own, so an outcome that breaks the
  FIFO order between two channels would be accepted.
- Around a message reset, row-4 row-start flits are held back for about 100 ns,
  because a message taken before the reset may be applied a few cycles after
  it.
- An APS write is checked only where a row-4 flit of its ODU reads that level.
  The table cannot be read through the register port.
- Scan shift is not run, ``scan_en`` stays low, and ``scan_mode`` is raised
  only once, in the ``levels`` run. A flit of another ODU of the same BIP row
  that follows the last flit sampled in scan mode in the very next cycle takes
  the row image built while the enables were low, and its ODU later inserts a
  wrong BIP-8. This was seen in a trial run on the RTL. The interface document
  holds ``scan_mode`` static in operation, so the run keeps a pause of 16
  cycles after that flit.

7 Mutant survivors
==================

The sign-off mutant check on the runs of section 4 leaves the six survivors
below. Each was judged against the interface document, and a copy of the RTL
with the same change was put through the twelve runs and passed them. The table
gives the change, its effect and the reason why no run can show it.

.. table:: Mutant survivors

   ==========================  ==============================================  ==============================================
   Mutant                      Change and effect                               Why no run can
   ==========================  ==============================================  ==============================================
   ``clock_gate.sv:17``        The test enable of one clock gate of S2 (pipe   None can. The interface document (2.4) gives
                               bits 128 to 255, part of flit bytes 97 to       ``scan_en`` a meaning only in scan shift,
                               113) is at 0. While ``scan_en`` is low the      whose chains exist only in the netlist, and
                               gate works as before. While it is high, the     ``scan_out`` is 0 in the RTL. Raising
                               segment loads only behind a valid flit, so      ``scan_mode`` alone leaves the gate as it
                               the output data differs in cycles in which      is. The output with ``scan_en`` high and
                               ``flit_out_valid`` is low. ``scan_mode`` does   ``flit_out_valid`` low is not defined (see
                               not reach the clock gates.                      below), and sign-off holds ``scan_en`` at 0.
   ``sram_1r1w_128x64.sv:24``  The GCC FIFO macro is read while ``scan_mode``  None can. The interface document (2.4) holds
                               is high (writes stay blocked). A message taken  the enables low and defines no read data, so
                               from the FIFO in scan mode then arrives as the  any outcome of such a read is allowed, the
                               stored word instead of as undefined data.       stored word included. The core and message
                                                                               resets that must follow test mode clear the
                                                                               stores, counters and FIFOs. The runs offer
                                                                               no message in scan mode (section 5), and the
                                                                               copy made no GCC FIFO read with
                                                                               ``scan_mode`` high in the twelve runs.
   ``gcc_framer.sv:242``       Bit 63 of the append engine's job slot is       None can. Bit 63 is a reserved bit of a slot,
                               inverted in every cycle. It is written into     and no port or register shows it.
                               the GCC queue word, but the framers and the
                               append engine read only bits 0 to 54 of a
                               slot.
   ``context_store.sv:155``    The interlock compare for stage 2 is at 0, so   None can. The interface document allows a
                               an append engine context read can see the       drop as full while the framer frees a slot
                               consumed toggles from before a row-start flit   (8.3) and either order of an append and a
                               of that ODU is written back. The engine then    flit (10), and the same outcomes arise when
                               drops a message on a queue that the flit is     the read comes in the cycle before the
                               emptying, or takes the slot that it would take  flit's S0. A GCC_QUEUE read then gives a
                               after the flit. The flit has read the queue     snapshot from before the flit. The copy made
                               word before the append writes it.               seven such reads in the runs, all for
                                                                               GCC_QUEUE reads and one of them beside a
                                                                               row-4 flit.
   ``context_store.sv:163``    A LEVEL write also reads the word that it       None can. The extra read has no consumer, and
                               writes. Its data reaches the shared read        the write is unchanged.
                               register in a cycle in which no datapath,
                               LEVEL or append engine read is outstanding.
   ``cfg_port.sv:82``          ``launch`` no longer waits for the acknowledge  None can. The core side copies the held access
                               to fall. While ``cfg_ack`` is high, a host      only while the synchronized request is high,
                               that still holds ``cfg_req`` after the core     and each rise of the request reloads it at the
                               side has gone idle reloads the held access      same edge, so a value loaded with ``cfg_ack``
                               (write flag, address and data) from the port    high is replaced before it is read. A trial
                               registers. The request register is unchanged,   run of 400 us at each of three seeds drove the
                               because its if-chain already serves             copy and the RTL with random core and register
                               ``acknowledge`` first.                          resets, and with the host holding ``cfg_req``
                                                                               up to 200 ns after ``cfg_ack`` and changing
                                                                               the access after it, which the interface
                                                                               document allows (9.1). The copy loaded other
                                                                               values about 5,000 times in each, and
                                                                               ``cfg_ack``, ``cfg_rdata``, ``msg_in_ready``
                                                                               and ``flit_out_valid`` equalled the RTL's at
                                                                               every core_clk edge.
   ==========================  ==============================================  ==============================================

The mutant check reads the RTL without its assertions, so the copies of the two
``context_store.sv`` mutants were built without them. With the assertions in,
the interlock assertion of ``context_store.sv`` stops three runs of the first
copy, and the read and write collision assertion of ``sram_1r1w_128x64.sv``
stops ten runs of the second.

The ``clock_gate.sv`` copy and the RTL were also driven outside the bench by a
trial run of about 220 cycles in each of the four combinations of
``scan_mode`` and ``scan_en``, with a flit in about one cycle of three and random
data on the idle inputs. The outputs of the two were equal in every cycle with
``scan_en`` low, ``scan_mode`` high included, and in every cycle with a valid
flit. With ``scan_en`` high they differed in 307 of the 315 cycles in which
``flit_out_valid`` was low. The RTL's own output then differed from the last
valid flit in 306 cycles, since every gate passes the clock. Section 3.2 holds
the output only in operation, where ``scan_en`` is 0, so no check can expect
one value there.

Four faults that passed every run are caught by cases added for them: two
survivors of an earlier mutant check, and two one-line faults outside sign-off's
draw that passed every run of commit ``df836ad``. For each, a copy of the RTL
with the fault was put through the twelve runs. They are listed in the table
below.

.. table:: Earlier survivors caught by added cases

   ==========================  ==============================================  ==============================================
   Mutant                      Change and effect                               Caught by
   ==========================  ==============================================  ==============================================
   ``bip_store.sv:112``        Every BIP write rewrites the other three        ``levels``. The flits of ODU 20 cross the fall
                               quarters of its row with the row as read.       of ``scan_mode``, and ODUs 21 to 23 then
                               They differ from the stored values only when    insert a wrong BIP-8. The hand-made mutant
                               the read was made with the enables held low     fails this run with 38 mismatches.
                               and the write after ``scan_mode`` fell.
   ``hdlc_framer.sv:353``      In GCC1 framer stage 2, window bit 2 of slot 1  ``gcc``. An underrun abort moves the flags of
                               is at 1 when the stage starts at bit position   ODU NUM_ODU-1 GCC1 by one bit. A two-byte
                               5 of an even byte, so bit 6 of that byte is     frame without zero insertion and a slot-1
                               sent as 1. This needs a slot-1 frame whose      frame behind it follow, and the scoreboard
                               first byte starts at bit 15 of a row-4 flit,    confirms that the alignment was reached. The
                               which flags alone never give.                   hand-made mutant fails this run.
   ``msg_port.sv:57``          ``message_taken`` keeps its value in a message  ``msg_reset`` and its seed-3 run. A type-0
                               reset instead of clearing. After a reset        message and a whole GCC frame are each
                               asserted just after an edge with                offered through a reset asserted 0.2 ns after
                               ``msg_in_ready`` high, a message offered        an edge with ``msg_in_ready`` high.
                               through the reset is written into its FIFO at   ``MSG_TYPE0`` rises by two, and the frame is
                               the first edge after the release, where         received twice. The copy fails ``msg_reset``
                               ``msg_in_ready`` is low, and again when it is   with 9 mismatches and 2 bench errors, and
                               taken. An APS write held over the reset, as in  its seed-3 run with 16 and 2; the other ten
                               ``msg_reset_edge``, is written twice with the   runs pass.
                               same value, which no output shows.
   ``hdlc_framer.sv:275``      A framer stage that inserts a zero hands its    ``gcc``. Two aborts handed on in this way,
                               fourth step to the next stage, and the fault    one an underrun and one at a frame-start
                               also counts that step's abort and slot discard  slot (section 4). ``GCC_ABORT`` rises by
                               in the stage that hands it on. An abort in a    four for them. The copy fails ``gcc`` with 2
                               handed-on NEXT step is counted twice in         mismatches and 1 bench error; the other
                               ``GCC_ABORT``. The slot discard term cannot     eleven runs pass.
                               differ: a slot discard comes at bit 7 of a
                               flag, at least seven steps after the last step
                               in DATA, NEXT or FCS, the only states in which
                               a zero is inserted, and a handed-on step comes
                               at most four steps after its stage's zero.
   ==========================  ==============================================  ==============================================

The last mutant check, sign-off run s26 (``signoff run signoff/ohp_slice.toml
--only lock,design,bench,coverage,mutants``) on the runs of section 4 with the
reset cases and the two cases above, catches 27 of the 30 mutants of its main
draw and 17 of the 20 control mutants, where sign-off asks for 26 and 14. Its draw has one mutant at
``bip_store.sv:112`` and two at ``hdlc_framer.sv:353``, all caught. Its survivors are the six of the
first table.

Copies of the RTL with one reset gate of the port outputs removed were also put
through ``core_reset``, ``msg_reset``, ``cfg_reset`` and the three reset cases.
Without the ``msg_reset`` term of ``msg_in_ready``, ``msg_reset_edge`` and
``msg_reset`` fail. Without the ``cfg_reset`` term of ``cfg_ack``,
``cfg_reset_ack`` and ``cfg_reset`` fail. Without the ``cfg_core_reset`` term of
the acknowledge, or with ``u_cfg_core_reset`` tied inactive,
``core_reset_access`` and ``core_reset`` fail. Without the ``cfg_core_reset``
term of the ``cfg_rdata`` load all six pass, because ``cfg_rdata`` then changes
only while ``cfg_ack`` is low, where the interface document (9.1) gives it no
value.
