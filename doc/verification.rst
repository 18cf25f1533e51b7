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
   message port                     ``msg_in_ready`` low from the second edge after the
                                    reset assertion, and low at the first two edges
                                    after the release
   register port                    ``cfg_ack`` rises only with ``cfg_req`` high, stays
                                    high until ``cfg_req`` falls, is low in reset;
                                    ``cfg_rdata`` is stable while ``cfg_ack`` is high
                                    and 0 for a write
   register reads                   value allowed by the model (section 3)
   GCC receivers                    no frame with a good FCS unless the host sent that
                                    frame and has not had it delivered before
   scan                             ``scan_out`` is 0 in operation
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
                                    message accepted more than 2 us earlier is appended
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
                                    counters lie between those two points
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
           frame-start message is processed normally
   ======  ===================================================================

The runs are selected by ``+test=NAME`` and ``+seed=N``, with ``+period_ns``
giving the core_clk period. The message clock runs at 2.0 ns and the register
clock at 10 ns, each changed by up to 0.2% according to the seed so that the
three clock phases sweep past each other. The table below lists the runs, the
review findings (R) and plan cases that each covers, and the wall time of each
run on RTL (Verilator, one thread, on a shared machine).

.. table:: Runs

   ======================  ===========================================================  ===============  ======
   Run                     Stimulus and checks                                          Covers           Time
   ======================  ===========================================================  ===============  ======
   ``workload``            one flit per cycle over every ODU for three frames each,     R3, R5, R10      2.1 s
                           round robin with runs of back-to-back flits of one ODU
                           (ODUs 4 and 5 share a BIP row), one level of every ODU
                           enabled with random STAT and BEI, APS writes and GCC frames
                           during traffic; throughput and activity for power
   ``core_reset``          core reset in mid-traffic just after a message edge with     R3, R6, R7,      1.3 s
                           the message port busy; a register read raised inside the     case 5
                           reset; malformed flits in the sweep; a second reset with a
                           LEVEL write and a GCC frame in the first cycle after the
                           release, read back and received; ODUs whose row 4 comes
                           before row 1 after the reset pass their APS/PCC bytes
   ``msg_reset``           message reset that discards the queued third part of a       R7, case 2,      1.0 s
                           four-part frame; the fourth part sent after it is dropped    case 6
                           and the frame aborts; a message offered through the reset
                           is taken after it; discard flags read back; a frame start
                           then clears the flag; a second reset with the port busy
   ``cfg_reset``           register reset with a write in flight, a read in flight      reset rules      0.5 s
                           and the port idle, each followed by an access raised in
                           the first cycle after the release
   ``gcc``                 all-ones frames over many ODU frames on GCC1 and GCC2 of     R1, R2, R4,      1.4 s
                           interleaved ODUs; two 2-byte frames back to back; a queue    case 6
                           filled to 12 bytes; a burst that overflows a queue; a
                           pause that empties a queue inside a frame; short frames
                           back to back; a stray continuation
   ``levels``              a BEI of 1 to 7 sent in exactly one frame, BEI/BIAE 9 to     case 1, case 3   1.1 s
                           15 in every frame, disabled levels passed, LEVEL writes
                           and GCC appends on one ODU at once, LEVEL writes against
                           flits of the same ODU, register map (ID, STATUS,
                           unmapped and read-only addresses, level 7, bits above 7)
   ``aps``                 all eight levels of eight ODUs, repeated writes to one       APS rules        0.9 s
                           entry, writes against row-4 flits, the 1 us bound
   ``sideband``            malformed sideband flits of every kind, type 0 messages,     counters         0.5 s
                           GCC messages with a count of 0 or 7, counters read in
                           traffic and at rest
   ``mixed`` seed 1 and 2  random mix of all of the above with gaps in the flit and     all              0.7 s,
                           message streams                                                               2.9 s
   ``core_reset`` seed 2   as ``core_reset`` with other clock phases                    R6, R7           1.6 s
   ``msg_reset`` seed 3    as ``msg_reset`` with the message clock at exactly 2.0 ns    case 2           1.1 s
   ======================  ===========================================================  ===============  ======

The twelve runs take 15 to 19 s together on RTL. A run ends with a quiet phase
in which flits and messages stop for 2.5 us and every counter, STATUS and the
queues in use are read and compared.

5 Interpretations
=================

The interface document was read as follows where its text allows more than one
reading. These are choices of the testbench, and a design that differs on them
fails the runs.

- Flits sampled in the clear sweep "change no state", so a malformed flit in the
  sweep is not counted in ``BAD_SIDEBAND``.
- "A message accepted at the edge at which the reset is asserted" is taken as a
  handshake at the first msg_clk edge after the assertion. That message is
  discarded, and ``msg_in_ready`` must be low from the next edge on.
- The framer state "zero after the clear sweep" is FLAG with ``bitpos`` 0, so an
  idle channel sends 0x7E from its first bit.
- Register bits that the map does not list read as 0.
- The 1 us bound on APS writes counts from the end of the clear sweep for a
  message that waited in its FIFO through a core reset.
- The interface document gives no bound for GCC appends. The testbench takes
  every GCC message as appended 2 us after its acceptance or after the end of
  the clear sweep, whichever is later.

6 Limitations
=============

The runs leave the following unchecked.

- ``NUM_ODU`` is read from ID and every run works at 384 and 512, but only the
  default of 512 is simulated, because the testbench may not override the
  parameter. At 512 no ODU number is out of range, so ``ODU_RANGE`` and
  messages with a bad ODU are not exercised.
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
- A core reset while a register access is in flight is not run, because the
  interface document does not give its outcome.
- Scan shift and ``scan_mode`` are left at 0.
