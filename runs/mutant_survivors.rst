Surviving mutants
=================

Sign-off's mutants check plants one change at a time in the RTL and runs
the bench on it. A mutant that no run fails survives. Each survivor is
answered in one of two ways. Where inputs that the interface allows can
show the change at the ports, the bench gets a test that fails on it. Where
they can't, the changed RTL is proved equal to the design by a case of
``tests/mutants/cases.toml``, run by ``make mutant-proofs`` (the folder's
README describes the proofs). Sign-off can't take such a proof, so it still
counts those mutants as survivors, within its bars.

This record covers release 1.5, the metal-only revision, whose RTL is
release 1.4's (7e3b93e) with the IDCODE version and the pipes' reset term.
At release 1.4 the top kept two survivors that a test can reach (top 17 and
top 26), and the proofs had not run on the merged RTL. Both now have a bench
test, and the proofs ran again on the release 1.5 RTL.

Survivors of release 1.4
------------------------

Sign-off's mutants check ran on a fresh export of 7e3b93e
(``signoff run signoff/sfe_top.toml -j 1 --only mutants``, and the same for
``sfe_part.toml``), in 2,160 s at the top and 1,085 s for the partition:

=========  ========  ==========================  ==============================
level      draw      figure                      survivors
=========  ========  ==========================  ==============================
top        all       28 of 30, 93.333 %          17, 26
top        control   17 of 20, 85 %              91, 93, 102
partition  all       27 of 30, 90 %              6, 13, 19
partition  control   19 of 20, 95 %              90
=========  ========  ==========================  ==============================

Top 7, the survivor of release 1.2 whose extra reads of a summary memory
change nothing, is now set aside by sign-off's rule on a RAM's idle pins.
Top 91, 93 and 102 and the four of the partition are release 1.2's
survivors under new numbers, with the proofs below. Top 17 came with the
retimed fetch queue and top 26 with the window entries' clock gates. The
clock gating record numbers the latter 25, with the same text::

   survivor 17 (all): rtl/wrappers/sfe_select.sv:23: u_sched.u_fetch_queue.u_head_select.select stuck at 1 at pin A1 of u_sched.u_fetch_queue.u_head_select.g_bit[10].u_cell
   survivor 26 (all): rtl/top/sfe_sched.sv:546: '!open_columns' inverted, in the logic of u_sched.g_entry[1].fetch_done

Top 17: the fetch port under a held request
-------------------------------------------

The fetch queue's port register takes, through one AND-OR cell a bit, the
next entry when ``fetch_ready`` lets the request go and its own value while
the request is held. With the select stuck at 1 on bit 10, a held request
ORs bit 10 of the entry behind it into its own, which is bit 4 of
``fetch_group``. The port then changes a request before its handshake, and
the fabric fetches a group that no batch holds. The runs that hold
``fetch_ready`` low for long (stalls, and the core reset with a fetch held)
use group numbers whose bit 4 is 0, and in the random runs no held request
met one behind it with bit 4 set where its own is 0.

The new test ``fetch_hold`` holds the port at a point where the queue
behind a request is known. The fabric takes no fetch until the first
group's request stands on the port with the second group's behind it, then
takes that one request and holds the second group's while the first
group's next column queues behind it. Batch ``b`` of 24 takes two group
numbers that differ in bit ``b`` and every bit below it, and two random
columns and containers, so that every field bit changes both ways between
a held request and the next one. The port monitor's rule that a request
stays unchanged until its handshake, from the interface's handshake rules,
does the checking.

Top 26: the window rule
-----------------------

The mutant opens window entry 1 with ``fetch_done`` set. The entry's first
request clears it again, so the change matters only while that group's
first fetch waits and eight later groups are decided. The group eight
places later may then open, take the partition's other credit and send its
first fetch ahead of the long group's second. That breaks the interface's
rule that a group opens only when every group eight or more places earlier
is pruned, complete or has had its last fetch issued. The bench has checked
that rule at every first fetch all along, but no run held a group's first
fetch while eight later groups were decided.

The new test ``window`` does that on every window entry. While the fabric
takes no fetch, two groups of a one-column batch fill the fetch port (a
first-column request enters only an empty queue), and the next batch is
decided behind them: group 0 with two pages, seven pruned groups and group
8, whose partition has a credit for each. Sixteen rounds of eleven groups
put group 0 on each of the sixteen entries.

Both tests run after ``slots`` in one run of ``designs/sfe_top.json``
(``+test=slots,window,fetch_hold``, 26 us of simulated time and 0.76 s in
sign-off's simulator). Each was first shown on a copy of ``rtl/`` under
``build/`` that carries the one change on the named instance, in the
four-state simulator with ``BENCH_RTL`` pointing at the copy, and then in
sign-off's own mutant runs:

=========  ========================================  ============================================================
mutant     four-state simulator, copy of ``rtl/``    sign-off's run of the mutant (``mutants/runs``)
=========  ========================================  ============================================================
top 17     BENCH FAIL, 20 errors, the first at       BENCH FAIL: ``fetch request withdrawn or changed before its
           cycle 17,924                              handshake`` at cycle 18,106, then ``fetch of group 0x93b33f
                                                     column 2 belongs to no running batch``
top 26     BENCH FAIL, 1 error at cycle 7,433        BENCH FAIL: ``group 0x0800b8 opened while group 0x0800b0,
                                                     eight or more places before it, still has fetches due``
none       BENCH PASS, 57 batches, 0 errors          BENCH PASS (sign-off's bench, 16 of 16 items)
=========  ========================================  ============================================================

To see that ``fetch_hold`` covers every bit of the port register and not
only bit 10, each of the 64 faults of its select cells (``A1`` stuck at 1
and ``B1`` stuck at 0, for bits 0 to 31) was planted in turn in a copy: all
64 fail the run, with 3 to 20 errors each.

Proofs on the release 1.5 RTL
-----------------------------

``python3 tests/mutants/prove.py`` (what ``make mutant-proofs`` runs, here
with ``--build`` in a scratch folder) first ended with ``12 of 14 cases as
expected`` and ``FAIL part-18-top control-align`` in 24 min 24 s. Both
cases read the alignment unit, whose record-retire assertion became an
implication before the merge, and the proof's frontend stopped on it::

   rtl/top/sfe_align.sv:200:7: error: encountered unsupported SVA feature
         (sel_valid[p] && sel_ready[p]) |-> !record_pop[p]);

The script now reads the RTL without its own assertions, as sign-off does
for its mutants, and the two cases then ended as expected (``part-18-top``
proved, ``control-align`` a counterexample). The whole set passed with 14 of
14 in 24 min 56 s. The cases were then renamed after the numbers that
sign-off gives them at release 1.5 (``top-90``, ``top-92``, ``top-99``,
``part-12``, ``part-18`` and ``part-18-top`` of release 1.2 became
``top-91``, ``top-93``, ``top-102``, ``part-13``, ``part-19`` and
``part-19-top``), and the final run on the same RTL ended with ``prove: 14
of 14 cases as expected`` and ``PASS`` in 22 min 28 s, at most two
processes at a time:

=======================  =======================  ===============  =====  ==============
case                     module                   engine, depth    proof  events reached
=======================  =======================  ===============  =====  ==============
``top-7``                ``sfe_zone``             k-induction, 6   7 s    yes, 13 s
``top-91``               ``sfe_part``             k-induction, 2   6 s    yes, 6 s
``top-102``              ``sfe_part``             k-induction, 2   5 s    yes, 5 s
``top-93-lemma``         ``sfe_part``, unchanged  k-induction, 3   5 s
``top-93``               ``sfe_part``             k-induction, 1   8 s    yes, 57 s
``part-6-lemma``         ``sfe_part``, unchanged  k-induction, 3   5 s
``part-6``               ``sfe_part``             k-induction, 1   18 s   yes, 962 s
``part-13``              ``sfe_part``             k-induction, 2   4 s    yes, 6 s
``part-19``              ``sfe_part``             k-induction, 2   4 s    yes, 6 s
``part-19-top``          ``sfe_align``            k-induction, 3   2 s    yes, 3 s
``part-90``              ``sfe_part``             k-induction, 3   6 s    yes, 19 s
``part-pipeline``        ``sfe_part``, unchanged  PDR              223 s  yes
``part-packer``          ``sfe_sel_pack``         k-induction, 1   1 s    yes
``control-zone``         ``sfe_zone``             k-induction, 6   2 s    counterexample
``control-partition``    ``sfe_part``             k-induction, 16  11 s   counterexample
``control-align``        ``sfe_align``            k-induction, 3   2 s    counterexample
=======================  =======================  ===============  =====  ==============

None of the proved modules holds a pipe or the TAP, so the two changes of
release 1.5 reach none of them. The proofs read ``rtl/`` as it stood for
every run (its files did not change between the runs).

Survivors of release 1.5 and their answers
------------------------------------------

Sign-off's mutants check ran on the release 1.5 RTL with the bench as it
stands, after ``--only lock,design,bench`` had passed (16 of 16 bench items,
418 s): ``signoff run signoff/sfe_top.toml -j 3 --only mutants`` in 1,064 s
and the same for the partition in 571 s. The draw named the same 56
mutants at each level as at release 1.4, two of the top's a few lines lower
in the changed TAP and pipe files.

=========  ========  ==========================  ==========================  ============
level      draw      release 1.4                 release 1.5                 survivors
=========  ========  ==========================  ==========================  ============
top        all       28 of 30, 93.333 %          30 of 30, 100 %             none
top        control   17 of 20, 85 %              17 of 20, 85 %              91, 93, 102
partition  all       27 of 30, 90 %              27 of 30, 90 %              6, 13, 19
partition  control   19 of 20, 95 %              19 of 20, 95 %              90
=========  ========  ==========================  ==========================  ============

Every survivor of either release, with its answer. Each test was judged by
the release 1.5 mutants runs above. Each proof holds for the release 1.5
RTL (release 1.4's with the IDCODE and pipe changes) in the final run of
``prove.py`` above, under the conditions of the next section.

==========  ======================================  ===============================================  ====================================
mutant      change                                  answer                                           conditions
==========  ======================================  ===============================================  ====================================
top 17      bit 10 of the fetch queue's head        test ``fetch_hold``, caught at release 1.5       none
            select stuck at 1 at ``A1``
top 26      ``fetch_done`` of window entry 1 set    test ``window``, caught at release 1.5           none
            at open
top 7       ``macro_ce`` of summary memory 1        set aside by sign-off, and proof ``top-7`` on    outside BIST runs
            reads ``1`` outside BIST                ``sfe_zone``
top 91      ``lane_used[4]`` of ``u_part1`` stuck   proof ``top-91`` on ``sfe_part``                 8 lanes
            at 1
top 93      ``read_fresh`` of ``u_part3`` loads 1   proofs ``top-93`` (with its lemma),              partition inputs as the interface
            outside reset                           ``part-pipeline`` and ``part-packer``            gives them
top 102     ``lane_used[6]`` stuck at 1 where       proof ``top-102`` on ``sfe_part``                8 lanes
            position 38 of ``u_part0`` reads it
part 6      ``load_valid`` leaves its reset out     proofs ``part-6`` (with its lemma),              partition inputs as the interface
                                                    ``part-pipeline`` and ``part-packer``            gives them, resets of 8 cycles,
                                                                                                     BIST as the test guide runs it
part 13     ``load_first_end[3]`` stuck at 0        proof ``part-13`` on ``sfe_part``                none
part 19     ``sel_index`` leaves its reset out      proofs ``part-19`` on ``sfe_part`` and           none
                                                    ``part-19-top`` on ``sfe_align``
part 90     ``value_valid`` stuck at 1              proof ``part-90`` on ``sfe_part``                8 lanes, resets of 8 cycles
==========  ======================================  ===============================================  ====================================

Why no test reaches the proved mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Top 7: the extra accesses are reads, which change no word, and the zone
  uses the macro's output only in the cycle after its own read or a BIST
  read.
- Top 91 and 102: rows advance by 8 from 0 and the last cycle starts at row
  504, so at 8 lanes every cycle has 8 values and every lane is in use.
- Top 93: the unpacker copies ``newest`` into ``previous`` and follows the
  buffer of the read stage in every cycle. A cycle with values always reads
  its own page's buffer, and a cycle that spans two words is always the one
  that reads the second, so the values do not change.
- Part 6: a page word sent in the cycle before a reset is written into word
  0 of buffer 0 during the reset. The next page after the reset goes into
  buffer 0 and writes word 0 first, and the buffer is not read before that.
- Part 13: for an even container the step is a multiple of 16, so every end
  of a cycle lies at bit 15 of a 16-bit group, and 8 bits less never
  crosses a word boundary. For an odd container bit 3 is 0 already.
- Part 19: the partition's ``sel_index`` differs only while ``sel_valid`` is
  low, and the top takes it only with a word.
- Part 90: a cycle without values carries the row of a scan that waits at a
  word's first row, so its bits land in the open word's first 8 places,
  which that word's own values overwrite, and it never closes a word.

Conditions of each proof
~~~~~~~~~~~~~~~~~~~~~~~~

Every proof holds ``scan_en`` at 0, as sign-off holds it for its own
comparisons. Each joins both versions into one netlist, resets them,
starts them from the same state and requires equal outputs and equal
registers in every later cycle, by k-induction in SymbiYosys on Yices, or on
ABC's PDR for ``part-pipeline``. The macros are cut out and give both
versions the same arbitrary word at each read, each clock gate becomes the
enable of its registers, and the RTL's own assertions are not read. Every
case also shows its events reachable under its assumptions. Beyond that:

- ``top-7`` compares the decisions and the summary words behind them only
  outside BIST runs (from a run's first cycle at the zone until the next
  reset). A run that starts while the zone reads a summary leaves the
  capture with the word of the last access, which the extra reads change.
  The interface holds ``page_tready``, ``fetch_valid`` and ``bitmap_tvalid``
  low from the start of a run until ``rst_n``, which clears the window that
  the decisions feed, so this is not seen at the ports. The BIST fail flags
  are compared in every cycle.
- ``top-91``, ``top-102`` and ``part-90`` hold at 8 lanes, the value of
  ``LANES``. At 6 lanes the last cycle of a page holds 2 values, and a
  ``lane_used`` bit stuck at 1 would place a bit that no value gave.
  ``part-90`` also takes each reset to last at least 8 cycles, the
  interface's minimum, which clears the scan pipeline.
- ``top-93`` and ``part-6`` take the partition's inputs to follow the
  interface: widths of 1 to 32 bits (a cycle of wider values can span three
  words), pages that start with ``page_first``, end with ``page_last`` and
  hold 2 to 64 words, and no page into a buffer that has not been scanned
  (the top waits longer, for the page's last selection word). ``part-6``
  also takes each reset to last at least 8 cycles, ``page_valid`` low in a
  cycle after a cycle of reset (the top's page registers are reset with the
  partition), and BIST run as the test guide gives it: from an idle engine
  after a reset, with no page until the next reset, and March C- writing
  word 0 before any read.
- ``top-93`` and ``part-6`` leave the values from the aligner onward to
  ``part-pipeline`` and ``part-packer``. These show, on the unchanged
  partition, that the lane results in cycles with values depend only on the
  aligner's input word in such cycles, and that the packer's words depend
  on the lane results only in such cycles. The two cases then show that
  word equal in every cycle with values.
- ``part-19-top`` covers the top's only reader of ``sel_index``, the
  alignment unit (``sfe_top`` connects each partition's ``sel_index`` to
  ``u_align`` and nowhere else). Its outputs are equal whatever
  ``sel_index`` holds while ``sel_valid`` is low.
- ``part-13`` needs no condition, not even on the width.

Three control cases (``control-zone``, ``control-partition`` and
``control-align``) change the outputs on purpose, and their proofs must end
in a counterexample. All three did. The first run above is also the one in
which the script is seen to fail: a case whose sources can't be read ends
the run with ``FAIL``.

What was not run
----------------

The proofs are not part of sign-off or CI. They rest on stand-in models of
the macros and clock gates, no proof covers the whole top, and for top 7,
part 19 and the conditions above the step from the proved module to the
top's ports is argued from the RTL and the interface. The new tests ran in
the four-state simulator and in sign-off's bench and mutants checks only.
Coverage and the gate-level runs, which repeat every bench run on the
netlists, were not run with the two new tests.
