BIST on the final netlists
==========================

The specification (Test) asks that simulation on the final netlist show
every macro tested and passing. ``make check-bist``, one of ``make
own-checks``, runs the top-level testbench on the newest netlist of the top
with the newest netlist of the partition in all four copies, the kit's cell
models and the memory models of ``tb/models``. No RTL below ``sfe_top`` is
read: the script fails if its file list holds a file of ``rtl/``. A TAP
monitor beside the bench (``tests/bist/bist_tap_monitor.sv``) decodes the
TAP pins and prints every IDCODE, BYPASS, BIST control, status and
failing-macro scan, so the map that the check judges is the one seen at
``tdo``.

The check takes its netlists as the other own checks do (the newest layout
stage of each level that saved a ``.v``). The runs below simulated
``build/sfe_top/eco.v`` (written 19:53) and ``build/sfe_part/eco.v``
(written 19:37). Each run starts from unknown values in every flop and
memory, at the bench's 1 ns core clock and 40 ns TCK.

Runs
----

The three runs go side by side, one simulator thread each. The whole check
took 20 s of wall time and 66 s of processor time.

=============  ==========================================  ======  ========  ========  ======
run            faults planted                              cycles  expected  map read  result
=============  ==========================================  ======  ========  ========  ======
clean          none (``+test=bist``)                       18,310  0x0000    0x0000    pass
every_macro    one stuck-at-1 bit in each of the 14,       18,423  0x3FFF    0x3FFF    pass
               each at its own word
one_macro      bit 7 of word 44 stuck at 0 in the second   18,423  0x0020    0x0020    pass
               page buffer of ``u_part2``
=============  ==========================================  ======  ========  ========  ======

In every run the bench read IDCODE 0x15FE0001 four times and passed two
BYPASS scans, started the BIST once, polled its status through a TAP reset
and read the map, all through the netlist's TAP. The faulty words of the
second run were, in map order: 16, 44, 20, 45, 30, 43, 0, 63 (page
buffers), 128, 255 (summary memories) and 24, 33, 50, 62 (alignment
stores).

Operations per word
-------------------

With ``+bist_count`` every memory model records the last ten operations on
each word and counts the times that they formed the March C- sequence
w0 r0 w1 r1 w0 r0 w1 r1 w0 r0. The check fails unless all 14 models report,
and every word of each ran the sequence. The counts of the clean run:

=========  ===========================  =======  =====  ======  =================
map bits   macro                        words    reads  writes  March C- (ns)
=========  ===========================  =======  =====  ======  =================
0, 2, 4    first page buffer, part 0-2  64/64    5-8    5-8     9,942 to 12,308
1, 3, 5    second page buffer, 0-2      64/64    6-8    6-8     9,942 to 12,308
6, 7       page buffers of part 3       64/64    5      5       9,942 to 12,308
8, 9       summary memories             256/256  5-6    5-6     9,940 to 12,498
10 to 13   alignment stores             64/64    5-12   5-7     9,940 to 12,308
=========  ===========================  =======  =====  ======  =================

The reads and writes above five include the bench's traffic before and
after the BIST. The sequence spans 2,559 cycles in the summary memories, one
operation a cycle for 256 addresses, and the 64-word memories finish with
the last of their addresses in the final element. The faulted runs gave the
same counts.

Failing on a bad input
----------------------

The check was run three times on a bad input, and failed each time:

- A copy of the summary memory model that leaves its writes to word 77 out
  of the count (``BIST_MODELS=build/bist/bad-models make check-bist``)::

     bist: clean: map bit  8 255/256 words, reads 5-6, writes 0-6, March C- 9940 to 12498 ns
     bist: clean: bist count: bist_tb.u_bench.dut.u_zone.g_memory[0].u_sram.u_macro: word 77 missed it, last operations -- -- -- -- -- r0 r1 r0 r1 r0
     FAIL

- A partition netlist that does not exist::

     bist: no netlist 'build/sfe_part/missing.v': the level's layout has not saved one
     FAIL

- A models folder without the models::

     bist: no model build/bist/no-models/fakeram7_64x256.v
     FAIL

Fault list of the bench
-----------------------

The bench's own ``bist_fault`` run, which sign-off repeats for its mutants,
planted one fault in one summary memory (``u_zone.g_memory[1]``). A mutant
that silenced any other macro's fail flag therefore survived. The run now
names both page buffers of ``u_part0`` to ``u_part2``, both summary
memories and all four alignment stores, with a word for each group
(``+fault_words=37,5,62,200,40``), so the map must read 0x3F3F, and the
clear ``u_part3`` bits show that no flag spreads to its neighbor.

A first list put the alignment stores' fault at word 17. The simulator
passed it, but sign-off's bench failed it, because its traffic after the
BIST reads that word::

   ERROR at cycle 18204: bitmap word 1 of group 0x000022 is 0xb768efcd6ee3fc66, expected 0xb768efdd6ee3fc66

Word 40, which the traffic leaves alone, replaced it. Results of ``signoff
run --only bench,mutants`` at 4 threads, before and after:

=========  ===============  ================  ================  ===========================
level      draw             before            after             killed
=========  ===============  ================  ================  ===========================
top        all              28 of 30          29 of 30          11 (collar clear of
                                                                ``u_align.g_memory[2]``)
top        control          16 of 20          17 of 20          107 (fail pipe of
                                                                ``u_part1``)
partition  all              26 of 30          27 of 30          9 (collar clear of the
                                                                second page buffer)
partition  control          19 of 20          19 of 20          none
=========  ===============  ================  ================  ===========================

With the changed models and fault list, the simulator's twelve bench runs
(``tests/bench/run_sim.sh``) and sign-off's bench at both levels pass.

Survivors after the change: 7, 90, 92 and 99 at the top, and 6, 12, 18 and
90 in the partition. Only 7 is in the BIST's logic. It holds the functional
chip enable of ``u_zone.g_memory[1]`` at 1 outside test mode, which adds
reads while the memory is idle. The zone takes its summary at the end of
the cycle after its read, and the extra read in that cycle is of the same
address, so no output changes. No fault run can reach it either, because
it acts only while the BIST is not running.

Not checked
-----------

- The counts judge each word alone. They do not check the order of
  addresses within an element (up or down), which rests on the
  sequencer's RTL.
- The netlists run with the kit's functional cell models, without delays
  (each flop and latch output has 10 ps). Timing of the BIST paths at core
  speed is the sign-off's ``mbist`` mode.
- A stuck bit that the bench's traffic reads can change a bitmap and fail
  a faulted run for a reason outside the BIST. The alignment stores and
  summary memories take words that the traffic leaves alone, but every
  word of the second page buffer in ``u_part0`` to ``u_part2`` is read by
  the traffic, and the faults there pass only because they change no
  bitmap of this traffic. A change of the bench's traffic can fail these
  runs.
- Each run is simulated once, from unknown values, with one seed.

Release 1.5: the four-state start again
---------------------------------------

Release 1.4 moved this check to a random two-state start when its
four-state run failed: the 15 ``sfe_pipe`` register groups of the top sit
behind a clock gate whose enable is an OR of their own bits and input, so
from an unknown state the enable, the gated clock and the groups stay
unknown in the kit's four-state models, and the memory commands and
``fetch_valid`` read X. Release 1.5's metal-only revision gives those
gates the core reset in their enable (``runs/metal_revision.rst``), and
the check runs from the unknown state again, beside the two-state starts.

``make check-bist`` now has five runs. ``pattern`` applies the test
guide's BIST steps through the TAP as a tester does, from the unknown
state with the page stream idle, and writes the tester's pattern from its
trace (``tests/bist/write_pattern.py``, section Tester's BIST pattern of
the test guide). ``unknown`` runs the bench's BIST test from the unknown
state, and ``clean``, ``every_macro`` and ``one_macro`` are the two-state
runs of release 1.4. From the first reset on, every port and every macro
pin is watched for an unknown value. ``make check-bist-pattern`` fails on
a compared cycle whose expected value is unknown, an unparsed line or a
missing file, and ``make check-bist`` also fails where the fresh pattern
differs from the committed one.

Both netlists were checked with three simulations side by side:

==============================  =====================================================  ========
netlist                         result                                                 time
==============================  =====================================================  ========
release 1.5 (revised top)       PASS: five runs, no unknown at a port or macro pin     24 min
                                after reset, fresh pattern equal to the committed one
release 1.4, with               FAIL: ``pattern`` reads status and map X (16 compared  26 min
``BIST_IDCODE=0x15fe0001``      ``tdo`` cycles), all 18 watched macro ports have an
                                X clock and command for 4,802 edges; ``unknown`` has
                                X memory clocks and commands from the first reset on
==============================  =====================================================  ========

On release 1.4 the two-state runs failed only on the bench's IDCODE reads,
before ``+idcode`` let the bench take an older value. The pattern has 277
TCK cycles (11.08 us), of which 124 compare ``tdo`` and every one compares
``tdo_en``. The two-state runs take about 23 minutes each in the
simulator, the four-state runs under a minute.

Not checked: the pattern is taken at one phase of TCK against ``clk`` and
one seed of the two-state runs, and it is written in the project's own
text format, not in a tester language.
