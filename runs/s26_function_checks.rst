s26: sign-off's function checks with the cases for two one-line faults
======================================================================

Run s26 is ``signoff run signoff/ohp_slice.toml --only
lock,design,bench,coverage,mutants --out build/signoff/s26 -j 8`` on the RTL
and testbench of commit ``6dd5f4a``, which adds two testbench cases to the
``msg_reset`` and ``gcc`` runs (``doc/verification.rst``, sections 4 and 7).
The RTL is that of run f21. No layout stage was run. Excerpt of its summary
(signoff 1.6d):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 31 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 192 s
   figures: bench_flits_per_cycle=1 bench_latency_cycles=8

Figures of its report: 100% lines and 99.3% branches, mutants 90.0% of the
main draw of 30 and 85.0% of the 20 control mutants, 11.551 s of RTL
simulation for the twelve runs. Its six survivors are those of
``doc/verification.rst``, section 7. The ``STATS`` lines of the new case
in ``msg_reset`` and its seed-3 run read
``message held over a message reset: 2 tries, 7 checks, 0 failed``.

Copies of the RTL with each of the two faults were built from the same
testbench and put through the twelve runs at 512 contexts:

.. table:: Copies with the faults

   ========================  ======================================  ==============================
   Fault                     Runs that fail                          Other runs
   ========================  ======================================  ==============================
   ``msg_port.sv:57``        ``msg_reset`` (9 mismatches, 2 bench    pass
                             errors), ``msg_reset`` seed 3 (16, 2)
   ``hdlc_framer.sv:275``    ``gcc`` (2 mismatches, 1 bench error)   pass
   ========================  ======================================  ==============================

``make bench`` and ``make bench-384`` on commit ``6dd5f4a`` pass all twelve
runs.
