Surviving mutants of release 1.2
================================

Sign-off's mutants check passed at both levels in release 1.2's clean run,
but eight drawn mutants survived every bench run: top 7, 90, 92 and 99, and
partition 6, 12, 18 and 90. None of them changes what the engine shows at
its ports under inputs that the interface allows, so no test can kill
them. Each is shown equal to the design by a proof of the changed RTL
against the original, and they stay listed as survivors with those proofs.
The bench is unchanged.

How each was examined
---------------------

Each mutant was first run by hand. A copy of ``rtl/`` under
``build/mutants/rtl-NAME`` carries the one change, on the named instance
only (a renamed copy of the module for that instance), and the twelve runs
of ``designs/sfe_top.json`` were run on it in the four-state simulator with
``BENCH_RTL`` pointing at the copy. All twelve runs passed on all eight
copies, as they did in sign-off. For partition 18, a second copy that also
leaves ``sel_last`` and ``sel_tag`` out of the reset passed as well.

The RTL around each change then showed why no run could see it, and the
proofs in ``tests/mutants`` (``python3 tests/mutants/prove.py``, described
in that folder's README) confirm it. Each proof joins both versions into
one netlist, resets them, starts them from the same state and requires
equal outputs and equal registers in every later cycle, by k-induction in
SymbiYosys on Yices, or on ABC's PDR for part-pipeline. The macros are cut
out and give both versions the same arbitrary word at each read, and each
clock gate becomes the enable of its registers. Every case also shows its
events reachable under its assumptions, so that no proof is won by
assuming everything away.

Mutants and proofs
------------------

========  ====================================  ==================================================  ==============================
mutant    change                                why no run sees it                                  proof (cases)
========  ====================================  ==================================================  ==============================
top 7     ``macro_ce`` of summary memory 1      The extra accesses are reads, which change no       ``top-7`` on ``sfe_zone``
          reads ``1`` in place of ``ce``        word, and the zone uses the macro's output only in
          outside BIST, so the memory reads in  the cycle after its own read or a BIST read.
          every idle cycle
top 90    ``lane_used[4]`` of ``u_part1``       Rows advance by 8 from 0 and the last cycle starts  ``top-90`` on ``sfe_part``
          stuck at 1                            at row 504, so at 8 lanes every cycle has 8 values
                                                and every lane is in use.
top 99    ``lane_used[6]`` stuck at 1 where     As for top 90.                                      ``top-99`` on ``sfe_part``
          position 38 of ``u_part0`` reads it
top 92    ``read_fresh`` of ``u_part3`` loads   The unpacker then copies ``newest`` into            ``top-92`` with
          1 outside reset                       ``previous`` and follows the buffer of the read     ``top-92-lemma``,
                                                stage in every cycle. A cycle with values always    ``part-pipeline`` and
                                                reads its own page's buffer, and a cycle that       ``part-packer``
                                                spans two words is always the one that reads the
                                                second, so the values do not change.
part 6    ``load_valid`` leaves its reset out   A page word sent in the cycle before a reset is     ``part-6`` with
                                                written into word 0 of buffer 0 during the reset.   ``part-6-lemma``,
                                                The next page after the reset goes into buffer 0    ``part-pipeline`` and
                                                and writes word 0 first, and the buffer is not      ``part-packer``
                                                read before that.
part 12   ``load_first_end[3]`` stuck at 0      For an even container the step is a multiple of     ``part-12`` on ``sfe_part``
                                                16, so every end of a cycle lies at bit 15 of a
                                                16-bit group, and 8 bits less never crosses a word
                                                boundary. For an odd container bit 3 is 0 already.
part 18   ``sel_index`` leaves its reset out    The partition's ``sel_index`` differs only while    ``part-18`` on ``sfe_part``
                                                ``sel_valid`` is low, and the top takes it only     and ``part-18-top`` on
                                                with a word.                                        ``sfe_align``
part 90   ``value_valid`` stuck at 1            A cycle without values carries the row of a scan    ``part-90`` on ``sfe_part``
                                                that waits at a word's first row, so its bits land
                                                in the open word's first 8 places, which that
                                                word's own values overwrite, and it never closes a
                                                word.
========  ====================================  ==================================================  ==============================

Conditions of each proof
~~~~~~~~~~~~~~~~~~~~~~~~

Every proof holds ``scan_en`` at 0, as sign-off holds it for its own
comparisons. Beyond that:

- ``top-7`` compares the decisions and the summary words behind them
  only outside BIST runs (from a run's first cycle at the zone until the
  next reset). A run that starts while the zone reads a summary leaves the
  capture with the word of the last access, which the extra reads change.
  The interface holds ``page_tready``, ``fetch_valid`` and
  ``bitmap_tvalid`` low from the start of a run until ``rst_n``, which
  clears the window that the decisions feed, so this is not seen at the
  ports. The BIST fail flags are compared in every cycle.
- ``top-90``, ``top-99`` and ``part-90`` hold at 8 lanes, the value of
  ``LANES``. At 6 lanes the last cycle of a page holds 2 values, and a
  ``lane_used`` bit stuck at 1 would place a bit that no value gave.
  ``part-90`` also takes each reset to last at least 8 cycles, the
  interface's minimum, which clears the scan pipeline.
- ``top-92`` and ``part-6`` take the partition's inputs to follow the
  interface: widths of 1 to 32 bits (a cycle of wider values can span three
  words), pages that start with ``page_first``, end with ``page_last`` and
  hold 2 to 64 words, and no page into a buffer that has not been scanned
  (the top waits longer, for the page's last selection word). ``part-6``
  also takes each reset to last at least 8 cycles, ``page_valid`` low in a
  cycle after a cycle of reset (the top's page registers are reset with the
  partition), and BIST run as the test guide gives it: from an idle engine
  after a reset, with no page until the next reset, and March C- writing
  word 0 before any read.
- ``top-92`` and ``part-6`` leave the values from the aligner onward to
  ``part-pipeline`` and ``part-packer``. These show, on the unchanged
  partition, that the lane results in cycles with values depend only on
  the aligner's input word in such cycles, and that the packer's words
  depend on the lane results only in such cycles. The two cases then show
  that word equal in every cycle with values.
- ``part-18-top`` covers the top's only reader of ``sel_index``, the
  alignment unit (``sfe_top`` connects each partition's ``sel_index`` to
  ``u_align`` and nowhere else). Its outputs are equal whatever
  ``sel_index`` holds while ``sel_valid`` is low.
- ``part-12`` needs no condition, not even on the width.

Three control cases (``control-zone``, ``control-partition`` and
``control-align``) change the outputs on purpose, and their proofs must
end in a counterexample. All three did.

Results
~~~~~~~

The whole set ran in 19 min 15 s (``python3 tests/mutants/prove.py``,
at most two processes at a time), with every case as expected:

=====================  =======================  ===============  =====  ==============
case                   module                   engine, depth    proof  events reached
=====================  =======================  ===============  =====  ==============
``top-7``              ``sfe_zone``             k-induction, 6   4 s    yes, 13 s
``top-90``             ``sfe_part``             k-induction, 2   5 s    yes, 6 s
``top-99``             ``sfe_part``             k-induction, 2   5 s    yes, 6 s
``top-92-lemma``       ``sfe_part``, unchanged  k-induction, 3   5 s
``top-92``             ``sfe_part``             k-induction, 1   6 s    yes, 53 s
``part-6-lemma``       ``sfe_part``, unchanged  k-induction, 3   4 s
``part-6``             ``sfe_part``             k-induction, 1   15 s   yes, 860 s
``part-12``            ``sfe_part``             k-induction, 2   4 s    yes, 6 s
``part-18``            ``sfe_part``             k-induction, 2   4 s    yes, 6 s
``part-18-top``        ``sfe_align``            k-induction, 3   2 s    yes, 3 s
``part-90``            ``sfe_part``             k-induction, 3   7 s    yes, 18 s
``part-pipeline``      ``sfe_part``, unchanged  PDR              140 s  yes
``part-packer``        ``sfe_sel_pack``         k-induction, 1   1 s    yes
``control-zone``       ``sfe_zone``             k-induction, 6   2 s    counterexample
``control-partition``  ``sfe_part``             k-induction, 16  10 s   counterexample
``control-align``      ``sfe_align``            k-induction, 3   2 s    counterexample
=====================  =======================  ===============  =====  ==============

The first attempts compared both versions with every register held
twice, which did not finish in 30 minutes on the partition. Holding each
register once for both versions, and leaving the values from the aligner
onward to the two pipeline cases, brought every case under a minute except
``part-pipeline`` (140 s with PDR, where k-induction on Yices did not
finish in 15 minutes) and the reach check of ``part-6``, whose model of the
macro's words makes each step slow.

Sign-off figures
----------------

The figures below are sign-off's mutants check, with ``--only
design,bench,mutants``, before (release 1.2's clean run) and after (this
record's runs at 6 threads, with the RTL now read from ``rtl/``). The draw
follows the text of each expression, and it named the same 30 and 20
mutants at each level as before, with the same survivors.

==========  ========  =========================================  =========================================  =========
level       draw      release 1.2 clean run                      this record                                survivors
==========  ========  =========================================  =========================================  =========
top         all       29 of 30 caught, 96.667 % (at least 85),   the same                                   7
                      2 proved equivalent, 1 set aside
top         control   17 of 20 caught, 85 % (at least 70)        the same                                   90, 92,
                                                                                                            99
partition   all       27 of 30 caught, 90 % (at least 85),       the same                                   6, 12,
                      2 proved equivalent, 2 set aside                                                      18
partition   control   19 of 20 caught, 95 % (at least 70),       the same                                   90
                      1 set aside
==========  ========  =========================================  =========================================  =========

The check took 1,469 s at the top and 641 s for the partition at 8 threads
in the clean run, and 344 s and 153 s at 6 threads here. The bench item
passed at both levels (16 and 15 items, 94 s and 95 s), with the twelve
runs of the top together at 292 us of simulated time and 4.3 s of run time
in sign-off's simulator.

Sign-off's check has no way to take these proofs, so it still lists the
eight as survivors. Its bars are met at both levels.

What was not run
----------------

The proofs are not part of sign-off or CI. They rest on stand-in models:
a macro gives an arbitrary word at each read (the same for both versions
where both read), and a clock gate is taken as the enable of its
registers. No proof covers the whole top. For top 7, part 18 and the
conditions above, the step from the proved module to the top's ports is
argued from the RTL and the interface. No coverage, gate-level or layout
check was run, since nothing but the test files changed.
