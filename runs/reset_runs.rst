Reset runs of release 1.3
=========================

Release 1.0's bench cut a BIST run at one point only, operation 1,280 of
``test=bist_resets``, and planted no memory fault in those runs, so the map
read 0 whether the design kept it, cleared it or hid it. Release 1.3 adds
five tests that cut runs, the crossings and traffic with each reset, alone
and together, and one run with a stuck bit in a single macro. The test
guide (section Reset cuts) gives what each test drives and expects. The RTL
is unchanged, and no test found a design fault.

Tests and runs
--------------

============  ====  =====================================================  ======================
test          cuts  where                                                  run
============  ====  =====================================================  ======================
bist_cuts     21    each March C- element and the drain, with ``rst_n``,   ``bist,bist_resets``
                    ``trst_n`` and both, each followed by a second run
start_cuts    27    the start bit's transfer, from 4 ``clk`` cycles        ``crossing``
                    before to 4 after, after random TAP work
status_cuts   24    the transfers of busy and done into ``tck``, TCK       ``random +seed=2``
                    cycles 0 to 3
map_resets    9     stuck bit: a whole run, then ``trst_n``, TMS reset     ``random +seed=2``
                    and ``rst_n``, then cuts in elements 0 and 3 and the
                    drain
reset_access  8     each reset alone in the cycle of a page beat,          ``resets``
                    command, fetch and bitmap word
============  ====  =====================================================  ======================

The run ``+test=random +seed=2`` becomes ``+test=random,map_resets,
status_cuts +seed=2`` with ``+fault_macro=u_zone.g_memory[1]
+fault_word=100 +fault_bit=77 +fault_value=1``. The stuck word holds the
summary of row group 100 of bank 0, which no batch of that run uses, so
``test=random`` runs as before. The partition's runs take the same tests,
and its ``+test=bist`` run also takes ``bist_resets``, which it lacked. The
workload run is unchanged.

Release 1.0's bench already covered part of the data path, and those tests
stay as they are. ``test=resets`` asserts ``rst_n`` alone in mid-traffic
with the next batch's first command on the stream in the first cycle after
the release, ``rst_n`` with a fetch and a bitmap word held, ``trst_n``
during a data scan while traffic runs with IDCODE read from the first TCK
cycle after it, and both resets in three orders. ``test=crossing`` cuts
the start transfer and accepts either outcome. ``reset_access`` adds the
cut in the cycle of each kind of transfer and the port check of the first
three edges after the release. ``start_cuts`` gives each cut its one
outcome.

Results on the RTL
------------------

Both levels ran ``signoff run ... --only design,bench``, first on the tree
with release 1.2's RTL and bench in ``rtl/`` and ``tb/`` and then with the
new tests. Every run ended with BENCH PASS. Simulated time is per run, and the
sum of the simulator's wall times is sign-off's ``rtl_simulation_s``.

=====================================  ============  ============
top-level run                          before (us)   after (us)
=====================================  ============  ============
``resets,tap_reset(,reset_access)``    77            90
``crossing(,start_cuts)``              92            265
``bist,bist_resets(,bist_cuts)``       53            301
``random +seed=2`` (with the fault)    11            301
other eight runs                       59            59
``rtl_simulation_s``, top              4.8 s         12.0 s
``rtl_simulation_s``, partition        3.1 s         10.9 s
=====================================  ============  ============

The partition's ``resets`` run went from 15 us to 28 us and its ``bist``
run from 18 us to 301 us. The times after were read with nothing else
running on the machine, before one log line was added to ``reset_access``.
The last runs, with the tests as committed, read 21.2 s at the top and
16.0 s for the partition while other simulations loaded the machine, with
the same simulated times. The longest runs use 301,000 of the bench's
400,000-cycle watchdog.

Reads of the new tests, from the sign-off logs:

- After ``rst_n`` in the cycle of any transfer, the first command was taken
  at the seventh rising ``clk`` edge after ``rst_n`` rose, and the three
  handshakes were low at the first three.
- During ``trst_n`` in mid-traffic, 13 to 57 transfers took place while it
  was low.
- With the stuck bit, every whole run read ``001`` and map ``0x0200``.
  After ``trst_n`` and after a TMS reset it still read both. After
  ``rst_n`` it read ``000`` and 0, also after a later ``trst_n``.
- In the start transfer, runs started and ended passing only for
  ``trst_n`` alone from cycle 0 on.

Gate netlists
-------------

Release 1.2's RTL equals this tree's, so the four changed runs were run on
release 1.2's flattened top netlists, as sign-off's gate simulation built
them in the clean run, with this bench. Each ran from three random starts
and from all ones on the synthesized and on the final netlist, with the
partitions as RTL. All 32 ran to BENCH PASS. On the final netlist the three
long runs took 85 to 100 s each, where release 1.2's runs of the top took
about 95 s together per start. Sign-off's gate simulation of the top will
therefore need about 950 s more of simulator time than in release 1.2's
clean run, whose check took 1,053 s, and its mutant and coverage checks,
which repeat the RTL runs, will take longer too.

Planted faults
--------------

``tests/resets/run.sh`` applies each fault of ``tests/cases/reset_faults``
to a copy of ``rtl/``, runs the test beside it in the four-state simulator
from a random two-state start and requires it to fail, and requires the
same tests to pass on an unchanged copy. The column "release 1.2 bench"
gives the result of the runs ``resets,tap_reset``, ``crossing``,
``bist,bist_resets`` and ``bist_fault`` on each fault.

=========================  ====================================  ==============  ==============================================  =====================
fault                      change                                test            first error                                     release 1.2 bench
=========================  ====================================  ==============  ==============================================  =====================
``tap_map_edge``           the TAP takes the map only as done    map_resets,     trst_n after the run: BIST_FAIL reads 0x0000,   passes all four
                           rises, so ``trst_n`` loses it         status_cuts     expected 0x0200
``tap_map_open``           the TAP takes the map without done    map_resets      rst_n after the run: BIST_FAIL reads 0x0200,    passes all four
                                                                                 expected 0x0000
``drain_reset_missed``     ``rst_n`` does not stop a run in the  bist_cuts       rst_n in the drain: BIST_STATUS reads 011,      passes all four
                           drain                                                 expected 000
``start_sync_resets_low``  the start synchronizer resets to 0    start_cuts      rst_n at cycle -4 of the start transfer:        fails ``crossing`` and
                                                                                 BIST_STATUS reads 100, expected 000             ``bist_resets``
``trst_into_ingest``       ``trst_n`` also resets the page       reset_access    beat 1 of the page ... not taken at once        fails ``resets``
                           stream's input stage
=========================  ====================================  ==============  ==============================================  =====================

The script passed, in 97 s at three simulations side by side. With a sixth
fault added to its list, it failed as it must. That fault removes the reset
of the first stage of every bit synchronizer. It passed every old and new
test, because at the minimum reset length that stage holds its input at the
release, and the start detector's previous value, which resets to 1, takes
a start bit that is still 1 as old either way. It is equal at the ports and
is not among the script's checks.

Where the documents and the RTL differ
--------------------------------------

Two statements of the documents are not what the RTL does, and neither can
be seen at the ports, so no test fails on them:

- The interface specification (Resets) says that ``rst_n`` clears the BIST
  result, and the test guide that it clears pass. The sequencer keeps pass
  and the map through a reset and clears done alone, which hides both.
- The test guide says that the TAP's status copies are taken again three
  rising TCK edges after ``trst_n`` rises. The TAP's two synchronizers have
  no reset, so the copies are taken again at the first rising edge. A data
  scan of ``BIST_STATUS`` can capture no earlier than the thirteenth.

What was not run
----------------

Sign-off's gate simulation, mutants and coverage were not run, nor the
partition's netlist under the new tests. The planted faults ran in the
four-state simulator only, on the RTL, and not under sign-off's own
simulator. The tests ran with the bench's fixed seeds. No ``[[fault]]``
entry was added for these faults.

At 833.333 ps
-------------

With the core clock at 833.333 ps (release 1.4), the project's bench
scripts take the period from the design file, as sign-off does, and
``tests/resets/run.sh`` runs each of its ten checks at that period and at
1 ns. On release 1.3's RTL at commit 08e5d4d, in the four-state simulator:

=====================================  ===================  ===================
check                                  0.833333 ns          1 ns
=====================================  ===================  ===================
clean copy, ``test=start_cuts``        fails, 20 errors     passes
``drain_reset_missed``, ``bist_cuts``  passes (not caught)  caught, 2 errors
the other eight                        as required          as required
=====================================  ===================  ===================

Both misses come from the bench, which places its cuts by times that suit
a 1 ns clock. Its ``trst_n`` cut at cycle 0 of the start transfer comes
0.3 ns after the start bit rises and expects a run. At 1 ns a ``clk`` edge
always falls in between. At 833.333 ps, 40 ns of ``tck`` are exactly 48
core cycles, so every start has the same phase and the next edge comes 0.38
to 0.45 ns after the bit, when ``trst_n`` has cleared it. The design then
correctly starts no run. Likewise its ``rst_n`` cut in the drain falls where
the planted fault no longer changes the outcome. The bench is locked, so the
script lists both as misses at the design's period and fails if either stops
missing (seen with a listed entry that held: FAIL). Sign-off's own bench
check passed ``test=crossing,start_cuts`` at 0.833333 ns at both levels in
its own two-state simulator (``signoff run ... --only design,bench``). Why
an edge comes first there was not traced.
The script took 172 s at five simulations side by side.

Release 1.5: cuts placed by clock edges
---------------------------------------

Release 1.4's two listed misses had one cause in the bench. It placed every
cut at a time computed from the start bit's edge and ``+period_ns``, and it
did so against a clock that was not quite that period. The core clock added
up half periods of ``period_ns * 0.5``, which the simulator rounds to its
precision. In the project's four-state runs that precision was 10 ps,
because the kit's cell models, listed before the bench's files, set it, so
the clock ran at 0.840 ns. A probe in the drain case of ``bist_cuts`` saw
``rst_n`` fall 2,546 rising ``clk`` edges after the start bit, where the
bench meant 2,566: the cut fell in the last March C- element, and
``drain_reset_missed`` passed. In the start transfer, a fixed 0.3 ns after
the start bit is before or after the first ``clk`` edge depending on the
phase of TCK, which 40 ns of TCK at 833.333 ps holds the same for every
start.

The bench now places cuts by clock edges, at any period and phase:

- Every ``clk`` edge lies on the picosecond nearest its exact time
  (edge ``n`` at ``n`` half periods), so the mean period is the design's,
  and the bench computes any edge from its number. The file list puts the
  kit's models last, so the bench compiles at 1 ps.
- A cut in cycle ``n`` of a transfer into ``clk`` comes at the falling
  ``clk`` edge after the ``n``-th rising edge that follows the change, and a
  cut in cycle 0 half way between the change and the first rising edge.
  Negative cycles are whole ``clk`` cycles before the change. ``rst_n`` is
  released after eight rising edges, counted. The cuts into TCK keep their
  TCK-edge placement, with cycle 0 cut half way through.
- Each start sets its own phase. TCK is held low for up to one ``clk``
  period before Update-DR, so that the start bit rises a chosen fraction of
  a ``clk`` period before a rising ``clk`` edge: nine fractions over the
  cases of ``start_cuts`` and ``crossing``, seven over ``bist_cuts`` and
  eight over ``status_cuts``. In ``status_cuts`` TCK is also held low after
  the start bit's edge, so that TCK cycle 0 of the transfer lasts 20.1 to
  48.1 ns for busy and 6.1 to 34.1 ns for done, a different length in each
  case. IEEE 1149.1 lets TCK stop low.

With cycle 0 cut before the first edge, ``trst_n`` alone there now clears
the start bit before the synchronizer takes it, so no run starts. The bench
expects a run from cycle 1 on, where it used to expect one from "offset 0".
The drain cut is in cycle 2,566, and ``rst_n`` reaches the sequencer at edge
2,569, inside the drain (edges 2,565 to 2,574). The script no longer runs
anything at 1 ns and lists no miss, and its tests and faults are as before.

From the log of ``make check-reset-faults THREADS=2`` after the change::

    resets: PASS clean copy passes +test=start_cuts at 0.833333 ns in 60.0 s
    resets: PASS drain_reset_missed caught by +test=bist_cuts at 0.833333 ns with 2 errors in 80.3 s: ERROR at cycle 77278: rst_n in the drain: BIST_STATUS reads 011, expected 000
    resets: 5 of 5 planted faults caught at 0.833333 ns
    PASS

and from the clean ``start_cuts`` log::

    trst_n in cycle 0 of the start transfer, start bit 0.83 clk periods before a clk edge
    trst_n in cycle 0 of the start transfer: status 000, map 0x0000
    trst_n in cycle 1 of the start transfer, start bit 0.94 clk periods before a clk edge
    trst_n in cycle 1 of the start transfer: status 011 at the end, map 0x0000

The same script on release 1.4's bench (IDCODE alone changed, in a copy of
the tree) failed as it must: the clean ``start_cuts`` failed with 20 errors
and ``drain_reset_missed`` passed ``bist_cuts``. Both runs used the four-state
simulator, two simulations side by side.

=========================  ======================  =====================  =====================
fault                      test                    release 1.4 bench      release 1.5 bench
=========================  ======================  =====================  =====================
(clean copy)               ``start_cuts``          fails, 20 errors       passes
(clean copy)               the other three         pass                   pass
``tap_map_edge``           ``map_resets``,         caught                 caught
                           ``status_cuts``
``tap_map_open``           ``map_resets``          caught                 caught
``drain_reset_missed``     ``bist_cuts``           not caught             caught, 2 errors
``start_sync_resets_low``  ``start_cuts``          caught                 caught
``trst_into_ingest``       ``reset_access``        caught                 caught
faults caught                                      4 of 5                 5 of 5
script time                                        218 s, FAIL            265 s, PASS
=========================  ======================  =====================  =====================

Sign-off's own bench check measured the new clock at 0.8333 ns and TCK at
40.0 and 40.01 ns, the latter over the run with the held phases, well
within its 1%.

Unknown start
-------------

The run ``+test=unknown_start +known_from_ns=120`` goes from power-on to the
first bitmap and then to the first BIST result, and ends with both resets.
From 120 ns on, after the power-on resets, the bench fails on any unknown
output at a rising ``clk`` or TCK edge, and the memory models fail on an
unknown clock, enable, write enable or address. ``tests/bench/run_unknown_start.sh``
runs it in the four-state simulator with every register unknown at time
zero. Sign-off's bench runs it first in the run
``test=unknown_start,bist,bist_resets,bist_cuts``, from its own starts.

==============================================  ================================================
RTL                                             result
==============================================  ================================================
release 1.5                                     passes: 24 bitmap words, then ``011`` and map 0
release 1.5 with release 1.4's ``sfe_pipe``     passes, the same
``bist_run`` without reset (a planted fault)    fails: ``page_tready`` unknown from cycle 70
release 1.5, checks armed from 1 ns             fails: every memory model reports an unknown
                                                clock and command at 1.25 ns
==============================================  ================================================

In RTL simulation an unknown clock-gate enable still gives a gated clock
edge from 0 to X, which the pipes' registers take as an edge, so the old and
new ``sfe_pipe`` behave alike. This run therefore can't tell release 1.4's
RTL from release 1.5's. The check of the revision is the four-state run of
the final netlist, which is not part of this record.

What was not run
----------------

The reset faults ran on the RTL in the four-state simulator only. The new
tests were not run on gate netlists, and sign-off's gate simulation,
mutants and coverage were not run on them.
