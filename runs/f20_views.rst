f20: views that repeat byte for byte
=====================================

1. Run
------

Commit ``4de3f6c`` makes three outputs of the flow repeat byte for byte
from one run to the next on the same database:

- the finish stage clears the dates that the GDS stream writer stamps on
  the library and each cell (``flow/gds_dates.py``; zero, as KLayout writes
  them when its GDS writer leaves the timestamps out), changing no other
  byte;
- the views stage clears the SPEF header's ``*DATE``;
- the views stage sorts the SDC views' per-library-cell derate lines (the
  two SRAM masters' lines of ``constraints/derates.sdc``) by library cell,
  each cell's lines kept in the order written; ``write_sdc`` gave them in
  an order that changed from one session to the next.

Run f19 had found its GDS, SPEF and three SDC views with sums other than
release 1.1's and the same sizes (``runs/f19_rebuild.rst``, section 3).
Each script was seen to fail on a bad input: ``gds_dates.py`` on a GDS cut
short and on a file that is not GDS, the SDC sort on an SDC without a
library cell derate, the SPEF step on a header without ``*DATE`` (the
two procedures of ``flow/views.tcl`` run in ``tclsh`` on copies).

The run used a copy of run f19's build folder and a clone of ``4de3f6c``.
Against f19's commit ``ae44c26`` the flow differs in ``flow/finish.tcl``,
``flow/views.tcl``, ``flow/gds_dates.py``, ``flow/backend.mk`` (the
finish stage's new dependency and the ``derate-margin`` target) and
``scripts/derate_margin.tcl``; no input of a stage before the finish stage
changed, so ``make -t eco`` marked those stages as built. Then, with
``FLOW_THREADS=12``:

- ``make signoff``: the finish stage (61.5 s), the views, sign-off run s23,
  the own checks and the bench at 384 contexts, exit status 0 after 5,117
  s;
- ``make release`` (sign-off run s24), started while the own checks ran,
  exit status 0 after 2,334 s;
- ``make check-views`` on the views (733 s), exit status 0;
- once the release run had ended, ``touch build/flow/eco_hold.odb`` and
  ``make views``: the finish stage and all five view sessions again (828
  s), exit status 0, and the SHA-256 sums of the GDS and every view taken
  again.

2. Final database and GDS
-------------------------

The finish stage wrote a final database, DEF and netlist byte-identical to
run f19's. Its GDS equals f19's GDS with the 160 date records (the library
and 159 cells) cleared, which ``flow/gds_dates.py`` was also run on: 2,240
bytes differ from f19's file, all in those records, and the size is
unchanged (116,373,066 bytes).

3. Views
--------

Each of f20's views equals f19's once f19's SPEF dates are cleared and its
SDC views' library cell derate lines are sorted, so the dates and that
order were the only differences between the two runs' views. Against the
release 1.1 manifest (``doc/release_1.1_views.rst``, run f18):

.. code-block:: text

   equal sum:  ohp_slice.lef, ohp_slice.v, ohp_slice_SS.lib, ohp_slice_TT.lib,
               ohp_slice_FF.lib, ohp_slice_shift_SS.lib, ohp_slice_shift_FF.lib,
               ohp_slice_func_SS.sdc, ohp_slice_func_TT.sdc, ohp_slice_func_FF.sdc,
               ohp_slice_shift_FF.sdc
   other sum:  ohp_slice.gds (dates cleared, same size)
               ohp_slice_SS.spef, _TT.spef, _FF.spef (*DATE cleared, 104,039,208 bytes)
               ohp_slice_shift_SS.sdc (same size)

Four SDC views of release 1.1 had the derate lines in library cell order
already. The shift view at SS has release 1.1's size and another sum; f18's
file no longer exists, so the cause was not read in it. The three SPEF
files are now byte-identical to each other: the kit has one set of
extraction rules, used at every corner.

SHA-256 sums of f20's files (``sha256sum``):

.. code-block:: text

   dc9f7d2e42e6eb763c951b79f75557b61d4f42d9143071bbd016102a453be63d  final/ohp_slice.gds
   df6fc6459010dcc808f1fe9a6e440156e0a5ff91d5d7f2273b68774f95dcbf7b  views/ohp_slice.lef
   654168d7d25f656318023ef5e550b5811dd3575a89a6ca2a2a484c0ef53cd4cf  views/ohp_slice.v
   21ab7d63615b9a682a0a069471d9ff2f153abcbf4289eb6d0c87a2ac20ea1ac2  views/ohp_slice_FF.lib
   f9f9bea73cde6f9e7c66798b3885162eeb710cb73fd7d309a0feb14f14ef0208  views/ohp_slice_FF.spef
   3c808be23302b330a5c7cdf0e5df576254ef5d69d974e7e2211c7f7ecc95d22f  views/ohp_slice_SS.lib
   f9f9bea73cde6f9e7c66798b3885162eeb710cb73fd7d309a0feb14f14ef0208  views/ohp_slice_SS.spef
   64adba3ca7c0a1e11d1b8f0b955ef73ec96f6338c14ed17fda78522cbf86c563  views/ohp_slice_TT.lib
   f9f9bea73cde6f9e7c66798b3885162eeb710cb73fd7d309a0feb14f14ef0208  views/ohp_slice_TT.spef
   a5863d83d129400527dab85b14d0e97d2fbe639ab645d29e7d6eccca78eb5a2b  views/ohp_slice_func_FF.sdc
   c1a6083406ce5295a6dcb1fbb8e882350129872d0c94c924d4c408218dd49d88  views/ohp_slice_func_SS.sdc
   17737370ea2748ca0900e987234ea1c69127fd9e0daa17fa8efc1601aaa0cb69  views/ohp_slice_func_TT.sdc
   32778a52dd308fabd0bc99a7a7a879c2fc1681c54b987632e83b80d2da00c4da  views/ohp_slice_shift_FF.lib
   6b20ec907be04834bee8f12dc9d9d9b0b6c7c0b03996e9c6e96e7d4cb473bd5a  views/ohp_slice_shift_FF.sdc
   a868e562f34af6d4c8ecce6c0b0c396f543d24c27cf32b46787a07ec4272cd91  views/ohp_slice_shift_SS.lib
   80dbd4b391d96dcb455677f94b7d577270d6562bf4843262d50bffbd4fbcf8b5  views/ohp_slice_shift_SS.sdc

4. Sign-off runs s23 and s24
----------------------------

``signoff -j 12 --record`` (signoff 1.6d) on the final database ended
``SIGNOFF PASS ohp_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` in 2,319 s. Of the 1,323 values in its
``report.json``, 32 differ from those of f19's run s21: 25 check times,
the bench's simulation time (twice), four item texts that name the run's
log folder, and the GDS input's SHA-256 sum.
Every figure that the README quotes is s21's. The ``--record`` run left
``runs/signoff.csv`` unchanged.

``make release`` (run s24) repeated every check with the release bars and
ended in 2,334 s:

.. code-block:: text

   PASS  sdc          22 of 22 items passed, 2317 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ohp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the 1,376 values in its ``report.json``, 35 differ from those of f19's
release run s22: 28 check times, the bench's simulation time (twice), four
item texts that name the run's log folder, and the GDS input's sum.

``make check-views`` read every view back and passed: the GDS (161 cells,
one top cell) and the LEF abstract in KLayout, and in OpenSTA the netlist
with each SPEF, whose header now holds ``*DATE ""``, each SDC view with its
derate lines in library cell order, and the five timing models, each
model's port arcs within tolerance of the block's own timing:

.. code-block:: text

   check_views.py: GDS and LEF read back, every check passed
   check_views.tcl netlist func SS: passed     check_views.tcl model func SS: passed
   check_views.tcl netlist func TT: passed     check_views.tcl model func TT: passed
   check_views.tcl netlist func FF: passed     check_views.tcl model func FF: passed
   check_views.tcl netlist shift SS: passed    check_views.tcl model shift SS: passed
   check_views.tcl netlist shift FF: passed    check_views.tcl model shift FF: passed

5. Own checks
-------------

``make -k backend-checks`` and ``make bench-384``, run by ``make
signoff`` after sign-off, printed run f19's result lines
(``runs/f19_rebuild.rst``, section 5), compared line by line in the two
runs' logs: the clock check at SS, FF and TT (register skew 75.5 ps at SS
and 62.4 ps at FF, FIFO write join 93.0 ps at SS), hold buffers 7.70%
against the 10% limit, SLVT 8.66%, scan shift, X-propagation, the
abutment check on the GDS with its dates cleared (M5 nearest shapes 0.074
um against 0.072 um), and the bench's twelve runs at 384 contexts, each
passing with a latency of 8 cycles.

6. Result
---------

The second finish stage and views gave the same SHA-256 sum for the GDS
and for each of the 15 views as the first (section 3), so on one database
the GDS and the views now repeat byte for byte, as they repeat f19's but
for the dates and the derate order. The change touches no shape, delay or
constraint: sign-off's figures, the release bars and the own checks are
those of run f19, and the views' read-back passed. Release 1.1 stands as recorded in
its note; a release built from a later commit gives its GDS, SPEF files and
shift SDC view at SS other sums than that note's.
