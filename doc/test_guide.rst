Caliper-SFE test guide
======================

Caliper-SFE has two test structures. Memory BIST runs March C- on all 14
SRAMs at core speed, and you start it and read its result through an
IEEE 1149.1 TAP on ``tck``. Full scan puts every other core flop on 24
chains that run from ``scan_in`` through the top into the four partitions
and out at ``scan_out``. This guide gives what you drive at the ports for
each. Figures come from the RTL or from the run that is named beside them.
Sequences are given for ``clk`` at 1.2 GHz and ``tck`` at 25 MHz, so one
TCK period is 48 core cycles.

Test access port
----------------

The TAP has a 4-bit instruction register, which captures ``0101`` in
Capture-IR. Test-Logic-Reset and ``trst_n`` select IDCODE. A new
instruction takes effect on the falling TCK edge in Update-IR, and every
unlisted code selects BYPASS. Bits are shifted in on ``tdi`` and out on
``tdo`` least significant bit first.

=============  ======  ======  ==========================================================
instruction    code    length  data register
=============  ======  ======  ==========================================================
IDCODE         0001    32      ``0x35FE0001`` (version 3, part ``0x5FE0``, manufacturer 0)
BIST_CTRL      1000    1       start bit, read and write
BIST_STATUS    1001    3       bit 0 done, bit 1 pass, bit 2 busy (read only)
BIST_FAIL      1010    14      failing-macro map (read only)
BYPASS         1111    1       captures 0
=============  ======  ======  ==========================================================

The version field of IDCODE (bits 31 to 28) names the silicon revision, so
the value that you read depends on the release of the netlist:

==========================  =======  ==============
release                     version  IDCODE
==========================  =======  ==============
1.0 to 1.4                  1        ``0x15FE0001``
1.5 (metal-only revision)   2        ``0x25FE0001``
1.6 (base-layer spin)       3        ``0x35FE0001``
==========================  =======  ==============

The start bit is written on the falling TCK edge in Update-DR. BIST_STATUS
and BIST_FAIL capture copies that the TAP keeps in the ``tck`` domain. Done
and busy reach them through two-stage synchronizers and one more register,
three rising TCK edges after they change in the core. Pass and the map are
taken only while that copy of done is 1, so they read 0 until done reads 1.

``tdo`` changes on the falling edge of ``tck``, so you sample it on the
rising edge. It is driven low outside Shift-IR and Shift-DR. ``tdo_en``
(release 1.1) changes on the same falling edges and is high exactly while
``tdo`` carries a register bit: from the falling edge in Shift-IR or
Shift-DR to the falling edge in Exit1-IR or Exit1-DR, and again after each
return from Pause through Exit2. It is low under ``trst_n`` and in
Test-Logic-Reset. The constraints let ``tms`` and ``tdi`` arrive up to 16 ns
after a rising ``tck`` edge and require ``tdo`` and ``tdo_en`` 16 ns before
the next one, 40% of the TCK period each.

In a scan from Run-Test/Idle back to Run-Test/Idle, you drive TMS as
follows. An instruction scan captures on its fourth rising edge and a data
scan of ``n`` bits on its third.

============  =====================================  ========
scan          TMS, one value per TCK                 TCK
============  =====================================  ========
instruction   1 1 0 0, then 0 0 0 1 with the code,   10
              then 1 0
data          1 0 0, then ``n-1`` zeros and a 1      ``n+5``
              with the data, then 1 0
============  =====================================  ========

The testbench's TAP driver (``tb/sfe_tap_driver.sv``) makes these scans.

Running the memory BIST
-----------------------

A run takes every memory from the functional logic, so you start it only
while the engine is idle, directly after a core reset, and you reset the
core again before traffic resumes. The run starts when the start bit,
seen through the core's synchronizer, changes from 0 to 1. A start bit that
is already 1 when ``rst_n`` is released starts nothing, so you always write
0 and then 1.

The following sequence starts a run, waits for it and reads the result.
Each TAP step begins and ends in Run-Test/Idle.

====  =====================================================  =========  ============
step  action                                                 TCK        core cycles
====  =====================================================  =========  ============
1     ``trst_n`` low for at least one TCK period, or TMS     1 or 6
      high for 5 TCK and then low for 1
2     ``rst_n`` low with ``clk`` running and no traffic                 8 at least
3     instruction scan of BIST_CTRL (``1000``)               10
4     data scan of 1 bit, value 0                            6
5     data scan of 1 bit, value 1. The start bit rises at    6
      the falling edge of the fifth TCK
6     the run (see below)                                    53.63      2,574
7     instruction scan of BIST_STATUS (``1001``)             10
8     stay in Run-Test/Idle                                  56
9     data scan of 3 bits, which reads done 1 and the pass   8
      bit
10    if pass is 0: instruction scan of BIST_FAIL            10 + 19
      (``1010``) and a data scan of 14 bits
11    ``rst_n`` low before traffic resumes                              8 at least
====  =====================================================  =========  ============

Steps 3 to 9 take 96 TCK periods, 3.84 us. Step 8 covers the run at
1.2 GHz with room to spare, and at 1.0 GHz too, as derived below. Instead of waiting there you can repeat the
8-TCK scan of step 9, which keeps its instruction, until done reads 1.

The core cycles of the run follow from the sequencer and the top's command
pipeline (``sfe_mbist`` and ``sfe_top``), counted in rising ``clk`` edges
after the start bit rises:

==========================================================  ======  ==========
phase                                                       cycles  last edge
==========================================================  ======  ==========
start synchronizer and edge detector, then busy is set      3       3
fail flags cleared                                          1       4
March C-, one operation a cycle over 256 addresses          2,560   2,563
drain until the last compare is back, then done is set      10      2,574
==========================================================  ======  ==========

The drain is the longest path from the sequencer to a collar's fail flag and
back: two command stages to a partition, its input register, four cycles in
the collar, its output register and two return stages. The summary and
alignment memories are nearer and finish earlier. A 64-word memory ignores
addresses of 64 and above, so it sees 640 of the 2,560 operations in the
same order of elements.

Done rises 2,574 ``clk`` cycles (53.63 TCK periods) after the start bit,
which itself rises half a TCK period before the last rising edge of step 5.
The TAP's copy of done is set on the third rising TCK edge after done, the
56th or 57th after that last edge of step 5, and a capture on any later edge
reads it. The capture of step 9 falls on the 69th. At a slower ``clk`` the
run takes the same 2,574 cycles, and you lengthen step 8 to match: at
1.0 GHz (64.35 TCK periods) the copy is set on the 66th or 67th edge.

The testbench's run ``test=bist`` makes this sequence with waits of its
own. It requires BIST_STATUS to read busy (``100``) in a capture 2,500
cycles after the start bit rises, and done with pass (``011``) in the first
capture after 2,640 cycles and three TCK periods, followed by a map of 0.
Run alone with ``BENCH_RUNS="+test=bist" tests/bench/run_sim.sh``, it read
both on the RTL and needed no further poll. The same run passes on the top's synthesized and final netlists in the
top's last whole sign-off run (check ``gatesim``, from three random start
states and from all ones), with the partitions simulated as RTL there.

Failing-macro map
-----------------

Bit ``i`` of BIST_FAIL is 1 when any compare of that macro failed. The
instances are those of the RTL and of the final netlists.

====  ======================  ===================  ========================================================
bit   macro                   use                  instance
====  ======================  ===================  ========================================================
0     ``fakeram7_64x256``     partition 0, page    ``u_part0.u_page_buffer.g_memory[0].u_memory.u_macro``
                              buffer 0
1     ``fakeram7_64x256``     partition 0, page    ``u_part0.u_page_buffer.g_memory[1].u_memory.u_macro``
                              buffer 1
2     ``fakeram7_64x256``     partition 1, page    ``u_part1.u_page_buffer.g_memory[0].u_memory.u_macro``
                              buffer 0
3     ``fakeram7_64x256``     partition 1, page    ``u_part1.u_page_buffer.g_memory[1].u_memory.u_macro``
                              buffer 1
4     ``fakeram7_64x256``     partition 2, page    ``u_part2.u_page_buffer.g_memory[0].u_memory.u_macro``
                              buffer 0
5     ``fakeram7_64x256``     partition 2, page    ``u_part2.u_page_buffer.g_memory[1].u_memory.u_macro``
                              buffer 1
6     ``fakeram7_64x256``     partition 3, page    ``u_part3.u_page_buffer.g_memory[0].u_memory.u_macro``
                              buffer 0
7     ``fakeram7_64x256``     partition 3, page    ``u_part3.u_page_buffer.g_memory[1].u_memory.u_macro``
                              buffer 1
8     ``fakeram_256x128``     summaries of         ``u_zone.g_memory[0].u_sram.u_macro``
                              columns 0 and 1
9     ``fakeram_256x128``     summaries of         ``u_zone.g_memory[1].u_sram.u_macro``
                              columns 2 and 3
10    ``fakeregfile_64x64``   alignment, column 0  ``u_align.g_memory[0].u_sram.u_macro``
11    ``fakeregfile_64x64``   alignment, column 1  ``u_align.g_memory[1].u_sram.u_macro``
12    ``fakeregfile_64x64``   alignment, column 2  ``u_align.g_memory[2].u_sram.u_macro``
13    ``fakeregfile_64x64``   alignment, column 3  ``u_align.g_memory[3].u_sram.u_macro``
====  ======================  ===================  ========================================================

Bit 0 is the first bit out on ``tdo``. The testbench names the macros in
the same order. Its run ``test=bist_fault`` plants a stuck bit in both page
buffers of partitions 0 to 2, in both summary memories and in all four
alignment memories, and requires the map to read ``0x3F3F``. The run that
holds ``test=map_resets`` plants one stuck bit in the memory of bit 9, and
its whole runs read ``0x0200``.

Tester's BIST pattern
---------------------

The BIST test as a tester applies it through the TAP is held twice, with
the same cycles: in STIL (IEEE 1450-1999) in ``tests/bist/bist_pattern.stil``
for the tester, and in the project's text format in
``tests/bist/bist_pattern.txt``, one line for each TCK cycle. It makes the
sequence of steps 1 to 11 above from power-on, with identification and
bypass reads before the run and a TAP reset before the final core reset:

============  ==========================================================  ============
cycles        action                                                      ``tdo`` reads
============  ==========================================================  ============
0 to 3        ``trst_n`` and ``rst_n`` low
4             both high, TMS low into Run-Test/Idle
5 to 41       data scan of 32 bits, with IDCODE selected by the reset     IDCODE
42 to 64      instruction scan of BYPASS, data scan of 8 bits (``0xB3``)  ``0x66``
65 to 82      instruction scan of BIST_STATUS, data scan of 3 bits        ``000``
83 to 104     instruction scan of BIST_CTRL, data scans of 0 and then 1   0 and 0
105 to 178    instruction scan of BIST_STATUS, 56 cycles in               ``011``
              Run-Test/Idle, data scan of 3 bits
179 to 207    instruction scan of BIST_FAIL, data scan of 14 bits         0
208, 209      ``trst_n`` low for one cycle, then TMS low
210 to 246    data scan of 32 bits                                        IDCODE
247 to 264    instruction scan of BIST_STATUS, data scan of 3 bits        ``011``
265, 266      ``rst_n`` low for one cycle (48 ``clk`` cycles), then idle
267 to 276    data scan of 3 bits, then two idle cycles                   ``000``
============  ==========================================================  ============

Every instruction scan also reads the captured ``0101``. The start bit
rises at the end of cycle 104, and the status capture in cycle 173 is the
69th rising TCK edge after the last one of the start scan, as in step 9.

Timing
~~~~~~

A cycle lasts 40 ns. You change the inputs as it starts, with ``tck`` low,
and hold them for the whole cycle. ``tck`` rises 20 ns into the cycle,
where you strobe ``tdo`` and ``tdo_en``, and falls at its end. ``clk`` runs
at 833.333 ps from cycle 0 on, from a source of its own (see Phases below).
The other inputs stay as in the simulation that wrote the pattern:
``page_tvalid``, ``page_tlast``, ``page_tdest``, ``page_tuser``,
``page_tdata``, ``scan_en``, ``scan_mode`` and ``scan_in`` at 0,
``fetch_ready`` and ``bitmap_tready`` at 1.

``tdo`` is compared only in the cycles in Shift-IR and Shift-DR, where
``tdo_en`` is high and ``tdo`` carries a register bit. In every other cycle
``tdo`` is driven low but not compared. ``tdo_en`` is compared in every
cycle, since ``trst_n`` is low from cycle 0. Of the 277 cycles (11.08 us),
124 compare ``tdo`` and 153 mask it.

STIL file
~~~~~~~~~

The STIL file holds one vector a TCK cycle:

=================  ===================================================================
block              content
=================  ===================================================================
``Signals``        ``tck``, ``clk``, ``trst_n``, ``tms``, ``tdi``, ``rst_n``, the 545
                   held inputs bit by bit (``page_tdata[0]`` and so on), ``tdo`` and
                   ``tdo_en``
``SignalGroups``   ``tap_in`` (``trst_n``, ``tms``, ``tdi``, ``rst_n``), ``tap_out``
                   (``tdo``, ``tdo_en``), ``held_low`` (543 inputs) and ``held_high``
                   (``fetch_ready``, ``bitmap_tready``)
``Timing``         one for each phase of ``clk``, named after the time of the first
                   rising ``clk`` edge in the cycle (``clk_rise_416.7ps``), each with
                   the waveform table ``tck_cycle``
``PatternBurst``   ``bist_burst``, which holds the pattern ``bist``
``PatternExec``    one for each phase, with the timing of the same name
``Pattern``        ``bist``: one ``C`` statement that sets the clocks and the held
                   inputs, then one ``V`` statement a cycle, with the cycle number and
                   the TAP state as a comment
=================  ===================================================================

In ``tck_cycle`` the period is 40 ns. ``tck`` (``P``) is low at 0 and rises
at 20 ns. ``clk`` (``P``) makes 48 cycles with edges every 416.667 ps, from
the first rising edge of its phase. ``tap_in`` (``0``, ``1``) and the held
inputs change at 0. ``tap_out`` is strobed at 20 ns (``L`` low, ``H`` high,
``X`` not compared). A tester that runs ``clk`` from a generator of its own
drops the ``clk`` waveform and starts the generator at any phase. Note that
the pattern was simulated at the eight phases below only, each held for the
whole pattern, not with a drifting phase.

Text file
~~~~~~~~~

The text file begins with five comment lines, which say that it is
generated and give its timing and phases, and a line with the names of the
columns:

==========  ===================================================================
column      content
==========  ===================================================================
cycle       TCK cycle, from 0
trst_n      input, 0 or 1
tms         input, 0 or 1
tdi         input, 0 or 1
rst_n       input, 0 or 1
tdo         expected output: 0 or 1 compared, ``-`` not compared, ``X`` unknown
tdo_en      expected output, as ``tdo``
state       TAP controller state during the cycle, for the reader only
==========  ===================================================================

``X`` marks a compared value that the simulation left unknown. A pattern
that holds one can't be used on a tester, so no STIL file is written for
it.

Phases
~~~~~~

A tester drives ``tck`` and ``clk`` from separate sources, so the phase of
one against the other is not fixed. One TCK cycle holds exactly 48 ``clk``
cycles, so in simulation each phase holds for the whole pattern. The
pattern is taken at eight phases, with the first rising ``clk`` edge 0,
104.2, 208.3, 312.5, 416.7, 520.8, 625.0 and 729.2 ps into each TCK cycle.
The values in both files come from the run at 416.7 ps, half a ``clk``
period, where ``tck`` rises half way between two rising ``clk`` edges. At 0
ps the two rise together.

On release 1.5's final netlists every compared cycle expected the same
``tdo`` and ``tdo_en`` at all eight phases, so no cycle is masked and no
wait was lengthened. The reads that follow a transfer between the clocks
have whole TCK cycles to spare, and a phase moves a transfer by less than
one ``clk`` cycle:

=========================  ===================================================  =================
read                       transfer before it                                   TCK edges to spare
=========================  ===================================================  =================
status after the run       TAP's copy of done set on the 56th or 57th rising    12
(cycle 173)                edge after the start scan, captured on the 69th
status after ``rst_n``     copies of done and busy clear on the third rising    2
(cycle 269)                edge after ``rst_n`` falls, captured on the fifth
=========================  ===================================================  =================

Where a later netlist reads a value that depends on the phase, the check
below fails. You then lengthen the wait before that read, which keeps the
cycle compared, and this section names the cycle and its new wait.

Making and checking the pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pattern is generated by ``make check-bist`` from the pattern runs of
the next section. The testbench of those runs
(``tests/bist/bist_pattern_tb.sv``) writes each cycle as it applied and
strobed it into a trace, and ``tests/bist/write_pattern.py`` writes the
text and STIL files from the trace of the run at 416.7 ps into
``build/checks/bist``, with a text file of each phase in
``build/checks/bist/phases``. ``tests/bist/check_pattern.py`` then fails
the check on any of the following:

- a compared ``X``, a line or statement that it can't parse, or a missing
  file;
- an IDCODE read that differs from ``BIST_IDCODE``;
- a vector of the STIL file that differs from the text file's cycle, or a
  timing of the STIL file other than the one above;
- a compared cycle that differs between the phases, or a phase without its
  file;
- any difference from the committed files.

After a change that is meant to change the pattern, such as a new IDCODE,
you make the pattern runs and copy both files into ``tests/bist`` once they
pass, with one command::

   BIST_UPDATE=1 BIST_RUNS=pattern make check-bist

You then review the difference with ``git diff tests/bist``. ``make
check-bist-pattern`` checks the committed files alone, without a
simulation: both files must agree, compare no unknown and read
``BIST_IDCODE``.

BIST on the final netlists
--------------------------

``make check-bist`` simulates the top's newest netlist with the partition's
newest netlist in its four copies, the kit's cell models and the memory
models of ``tb/models``, and no RTL of the design. It makes twelve runs, at
most ``THREADS`` of them side by side:

============  ==================  ======================================  ==========
run           start               stimulus                                map
============  ==================  ======================================  ==========
pattern       four-state unknown  the tester's sequence above, once at    ``0x0000``
                                  each of the eight phases of ``clk``
unknown       four-state unknown  the testbench's ``test=bist``           ``0x0000``
clean         random two-state    the testbench's ``test=bist``           ``0x0000``
every_macro   random two-state    ``test=bist_fault``, a stuck bit in     ``0x3FFF``
                                  each of the 14 macros
one_macro     random two-state    ``test=bist_fault``, bit 7 of word 44   ``0x0020``
                                  of map bit 5
============  ==================  ======================================  ==========

From the four-state start every flop, latch and memory word is unknown,
and only the two resets can bring the netlist out of it. From the two-state
start the top's netlist holds random values (seed 1), as the chip powers
up. Each run must end with the testbench's pass, IDCODE at every read, the
map in the table, every word of all 14 macros through March C- and
``tdo_en`` matching the TAP state at every TCK edge. From the end of the
first core reset on, no control output (``page_tready``, ``fetch_valid``,
``bitmap_tvalid``, ``tdo``, ``tdo_en``) may be unknown, nor the fetch and
bitmap data while their valid is high, nor the clock, select, write enable
or address of any macro. The scan outputs are not watched, because they
carry no function outside scan mode.

The four-state start fails on release 1.4's netlist. There the 15
``sfe_pipe`` register groups of the top (the BIST command and fail pipes)
reset synchronously behind a clock gate whose enable is their own bits or
input. From an unknown start that enable stays unknown, so the gated clock
and the memory commands are unknown, and so are ``fetch_valid`` in the
first traffic and the result of the BIST. In the pattern run on release
1.4's netlist, every macro's clock and commands were unknown from the end
of the first core reset until the BIST started, the fail pipes never left
the unknown state, and 16 compared ``tdo`` cycles read ``X``: the pass bit
of both status reads after the run (cycles 175 and 261) and the 14 bits of
the map (cycles 192 to 205). Release 1.5 gives each of those gates'
functional enable the core reset, so that the clock runs while
``core_rst_n`` is low.

The check expects release 1.6's IDCODE. For an older netlist you name its
value, for example::

   BIST_IDCODE=0x25fe0001 tests/bist/run.sh TOP_NETLIST PART_NETLIST

The TAP monitor and the tester's sequence then expect that value, and the
check passes it to every run as ``+idcode``.

``BIST_RUNS`` limits the runs to those that it names (``BIST_RUNS="pattern
unknown"``), where ``pattern`` names all eight pattern runs, but the check
then fails unless the pattern runs are among them.

Resets during a run
-------------------

A reset of either clock domain affects a run as follows:

==================  ===============================================  ================================
reset               effect                                           runs that show it
==================  ===============================================  ================================
``trst_n`` alone    The run goes on and ends on its usual cycle.     ``test=bist`` (during a run and
                    The start bit and the TAP's copies of the        after it), ``test=crossing``,
                    status clear, and the copies are taken again     ``test=bist_resets`` (at
                    from the core once ``trst_n`` has risen, before  operation 1,280), and the reset
                    any status scan can capture, so the result       cuts below
                    stays readable.
TMS high for 5 TCK  The run goes on and ends on its usual cycle.     ``test=tap_reset`` (from every
                    The start bit clears and IDCODE is selected,     controller state, and 12 cycles
                    and the status copies are kept.                  into a run), ``test=map_resets``
``rst_n`` alone     The run stops for good. The sequencer returns    ``test=crossing``, ``test=bist``
                    to idle, the memories return to the functional   after a run, ``test=bist_resets``
                    logic and done and busy clear, which hides pass  (at operation 1,280), and the
                    and the map, so status reads ``000``. The        reset cuts below
                    start bit stays 1, so you write 0 and then 1 to
                    run again.
both                as ``rst_n`` alone, with the start bit at 0      ``test=crossing``,
                                                                     ``test=bist_resets``, and the
                                                                     reset cuts below
==================  ===============================================  ================================

The run ``test=crossing`` cuts the start transfer with each reset, from two
core cycles before the start bit rises to six after it. With ``trst_n``
alone, BIST_STATUS read ``100`` after the reset from cycle 1 on, and each of
those runs ended with done and pass. In cycle 0 the cut comes before the
first ``clk`` edge and clears the start bit before the synchronizer takes
it, so no run starts. At cycles -2 and -1 the start bit had
not reached the core and the run never started (``000``). With ``rst_n``
alone or with both resets, every case read ``000``.

The run ``test=bist_resets`` asserts each reset, and both together, for its
minimum length at operation 1,280 of the 2,560, and then starts a second run,
which must read busy and then done with pass and a map of 0. The run
``test=tap_reset`` resets the TAP through TMS from each of the 16 controller
states and reads IDCODE with a data scan that loads no instruction. Note that
five TCK with TMS high from a DR or IR state pass Update-DR or Update-IR, and
that update takes effect as IEEE 1149.1 defines. With BIST_CTRL selected,
such a reset writes the bit that its shift register then holds (from
Shift-DR, the bit on ``tdi``). A 1 sets the start bit for three TCK periods
until Test-Logic-Reset clears it, and that starts a run. During traffic,
reset the TAP with ``trst_n``, or through TMS only while that register
holds 0.
``runs/tap_resets.rst`` gives the reads of both runs on releases 1.0 and 1.1.

Reset cuts
----------

The reset cuts assert ``rst_n``, ``trst_n`` or both at a chosen moment of a
run, of a transfer between the clocks or of traffic. ``rst_n`` is held low
for eight rising ``clk`` edges and ``trst_n`` for 40 ns, their minimum
lengths. Where an edge of ``trst_n`` would fall within 2 ns of a rising TCK
edge, the cut comes 4 ns later, or in traffic ``trst_n`` is held for 45 ns.
Each run starts as in steps 2 to 5 above, with 0 to 3 idle TCK periods
between the two data scans. Cuts are placed by clock edges, not by time. A
cut in cycle ``n`` of a transfer into ``clk`` comes at the falling ``clk``
edge after the ``n``-th rising edge that follows the change, a cut in cycle
0 half way between the change and the first rising edge, and a negative
cycle is whole ``clk`` cycles before the change. Before each start TCK is
held low for up to one ``clk`` period, so that the start bit rises at a
chosen fraction of a ``clk`` period before a rising edge: nine fractions
over the cases of ``start_cuts`` and ``crossing``, seven over
``bist_cuts`` and eight over ``status_cuts``. At 833.333 ps, 40 ns of TCK
are exactly 48 ``clk`` cycles, so without this every start would have the
same phase.

After a cut the testbench reads the TAP from Run-Test/Idle. After a
``trst_n`` its first access is a data scan without an instruction scan,
which must read IDCODE. It then reads the start bit with a scan that writes
the same value back, and status and map as follows:

============  =========  ================================  ==========================
reset         start bit  status and map                    then
============  =========  ================================  ==========================
``rst_n``     1          ``000`` and 0. The scan that      traffic, and ``000`` where
                         writes 1 again starts nothing.    the run would have ended
``trst_n``    0          as an uncut run (below)
both          0          ``000`` and 0                     traffic, and ``000`` where
                                                           the run would have ended
============  =========  ================================  ==========================

An uncut run reads busy (``100``) in a capture 2,500 cycles after the start,
where one still fits, and done in the first capture after 2,640 cycles and
three TCK periods. It reads ``011`` and a map of 0, or ``001`` and the
planted map where a bit is stuck. Cuts in the transfer of done are read at
once, since the run has ended by then.

=================  ==========  ===========================================================
test               cuts        where
=================  ==========  ===========================================================
``bist_cuts``      21          The middle operation of each March C- element, operations
                               128, 512, 1,024, 1,536, 2,048 and 2,432, and the drain.
                               Operation ``k`` comes ``k+4`` cycles after the start. The
                               drain cut comes in cycle 2,566, and ``rst_n`` reaches the
                               sequencer at edge 2,569, before done would rise at 2,574. Each
                               cut is followed by a whole run, which must end as an uncut
                               one, and by traffic.
``start_cuts``     27          The start bit's transfer into the core, from cycle -4 to
                               cycle 4, each case at its own phase. Each cut follows TAP
                               work in an
                               arbitrary state: 0 to 7 idle TCK periods and a scan of a
                               random instruction, some with data and some paused. A whole
                               run and traffic follow the cuts of each reset.
``status_cuts``    24          The transfers of busy and of done into ``tck``, in TCK
                               cycles 0 to 3. Cycle 0 runs from the change in the core to
                               the next rising TCK edge, which TCK held low makes 20.1 to
                               48.1 ns long for busy and 6.1 to 34.1 ns for done, a
                               different length in each case, and its cut comes half way
                               through it. A cut in cycle ``n`` comes 5 ns after the
                               falling TCK edge that follows the ``n``-th rising edge. Busy
                               rises on the third ``clk`` edge after the start bit and
                               done on the 2,574th.
``map_resets``     9           With a stuck bit planted, a whole run must read ``001``
                               and the map. After a ``trst_n`` and after a TMS reset it
                               still reads both, and after an ``rst_n`` it reads ``000``
                               and 0, also after a later ``trst_n``. Then ``bist_cuts``
                               cuts in element 0, before the first compare, in element 3,
                               after the stuck bit is found, and in the drain.
``reset_access``   8           Each reset alone in mid-traffic, in the cycle of a page
                               beat, a command, a fetch or a bitmap word (below).
=================  ==========  ===========================================================

In the start transfer only ``trst_n`` alone from cycle 1 on lets a run go on.
A ``trst_n`` from cycle -4 to -1 holds the start bit at 0 through its
Update-DR. ``rst_n`` reaches the core two edges after the pin, and the run
starts on the third edge after the start bit, so every ``rst_n`` either
stops the run or lets the synchronizer take the start bit as old.

The stuck bit is bit 77 of word 100 of the memory of map bit 9
(``+fault_macro=u_zone.g_memory[1] +fault_word=100 +fault_bit=77
+fault_value=1``), stuck at 1, so the first compare of element 1 at that
word finds it. The word holds the summary of row group 100 of bank 0, which
no batch of that run uses, so ``test=random`` before it runs as without the
fault.

The data path is covered by two runs. ``test=resets`` asserts ``rst_n``
alone in mid-traffic, with the next batch's commands waiting so that the
first stands on the stream in the first cycle after the release. It also
asserts ``rst_n`` with a fetch and a bitmap word held, ``trst_n`` during a
data scan while traffic runs, with an IDCODE read from the first TCK cycle
after it, and both resets in three orders. ``test=reset_access`` adds a cut
in the cycle of each kind of transfer. After ``rst_n``, ``page_tready``,
``fetch_valid`` and ``bitmap_tvalid`` must be low at the first three rising
``clk`` edges after ``rst_n`` rises, the next batch's first command stands
on the stream in the first cycle, and the batch is checked against the
model. The command was taken at the seventh rising edge in every case.
During ``trst_n`` the traffic goes on, with every page beat taken at once
and at least one transfer while ``trst_n`` is low, and an IDCODE read starts
in the first TCK cycle after it.

The runs hold the cuts as follows:

==================================================  ======================================
run                                                 levels
==================================================  ======================================
``+test=resets,tap_reset,reset_access``             top. The partition's run is
                                                    ``+test=resets,reset_access``.
``+test=crossing,start_cuts``                       both
``+test=unknown_start,bist,bist_resets,bist_cuts``  both, from the unknown start below
``+test=random,map_resets,status_cuts +seed=2``     both, with the stuck bit above
==================================================  ======================================

The run ``test=unknown_start`` (with ``+known_from_ns=120``) starts from an
unknown state in the four-state simulator. From 120 ns on, after the
power-on resets, the testbench fails on any unknown output at a ``clk`` or
TCK edge, and the memory models fail on an unknown clock, enable, write
enable or address. The run reads IDCODE, takes the first bitmap, and runs
BIST through the TAP to its first result (``100``, then ``011`` and a map
of 0). ``make check-unknown-start`` runs it alone on the RTL and on a copy
with a planted reset fault, which it must catch. In RTL simulation an
unknown gated clock still loads the registers, so this run passes on
release 1.4's RTL too; the four-state BIST run on the final netlist
(section BIST on the final netlists) is the check of release 1.5's pipe
reset.

Scan
----

Scan flops are the kit's ``SDFH`` cells, swapped in for the flops after
the floorplan and stitched by location after a first placement. The flops
of the TAP and the two flops of the reset synchronizer stay off the chains
(69 flops in the top's final netlist). Chain ``c`` runs from ``scan_in[c]``
through a segment of top flops and a lockup latch into chain ``c mod 6`` of
partition ``c / 6`` (rounded down), and from the partition through a second
lockup latch into an end flop beside the west pins, which drives
``scan_out[c]``. The ``scan_in`` and ``scan_out`` pins lie on the west edge.

The lengths below are those of the chain files that the layout writes for
each level (``build/sfe_top/scan_chains.tsv`` and
``build/sfe_part/scan_chains.tsv``), from the layouts of release 1.4's clean
sign-off run at commit 7c5bb6b. A lockup latch shifts no bit, so it is not
counted. The end flop is counted with the top flops.

=====  =========  ===========  ===============  ===============  =====  =====================
chain  top flops  partition    partition chain  partition flops  total  ``scan_out`` inverted
=====  =========  ===========  ===============  ===============  =====  =====================
0      305        ``u_part0``  0                557              862    no
1      305        ``u_part0``  1                557              862    no
2      305        ``u_part0``  2                557              862    no
3      305        ``u_part0``  3                557              862    no
4      305        ``u_part0``  4                557              862    no
5      305        ``u_part0``  5                558              863    yes
6      305        ``u_part1``  0                557              862    no
7      305        ``u_part1``  1                557              862    no
8      305        ``u_part1``  2                557              862    no
9      305        ``u_part1``  3                557              862    no
10     305        ``u_part1``  4                557              862    no
11     305        ``u_part1``  5                558              863    yes
12     305        ``u_part2``  0                557              862    no
13     305        ``u_part2``  1                557              862    no
14     305        ``u_part2``  2                557              862    no
15     305        ``u_part2``  3                557              862    no
16     305        ``u_part2``  4                557              862    no
17     305        ``u_part2``  5                558              863    yes
18     305        ``u_part3``  0                557              862    no
19     305        ``u_part3``  1                557              862    no
20     305        ``u_part3``  2                557              862    no
21     306        ``u_part3``  3                557              863    yes
22     306        ``u_part3``  4                557              863    yes
23     305        ``u_part3``  5                558              863    yes
=====  =========  ===========  ===============  ===============  =====  =====================

That is 20,694 scan flops: 7,322 in the top, its 24 end flops included, and
3,343 in each partition. The
kit's scan flop has an inverted output only, so every flop inverts the bit
that it passes on. On a chain of odd length, ``scan_out`` shows the
complement of the bit that was shifted in, which the last column gives. A
full load or unload takes 863 shift cycles, 8.63 us at 100 MHz.

You set the test inputs as follows:

==========  =============  ===========  ============================  ==========================================
phase       ``scan_mode``  ``scan_en``  ``clk``                       other pins
==========  =============  ===========  ============================  ==========================================
shift       1              1            100 MHz                       ``rst_n`` high, ``trst_n`` low
capture     1              0            at-speed pulses, 1.2 GHz      ``rst_n`` as the pattern sets it,
                                                                      ``trst_n`` low
functional  0              0            1.2 GHz                       ``trst_n`` high for BIST and the TAP
==========  =============  ===========  ============================  ==========================================

With ``scan_mode`` at 1, ``rst_n`` bypasses the reset synchronizer and
drives the reset of every core flop directly, so a pattern controls it like
any other input. The constraints then time it as they time ``scan_in``, so
a pattern may change ``rst_n`` only from a rising ``clk`` edge to 40% of
the period after it (4 ns in shift, 333 ps in capture at 1.2 GHz), counted
from the mean clock arrival at the registers. The shift clock is ``clk`` on the core's own tree. In shift
mode the constraints give the scan ports 40% of the 10 ns period, counted
from the mean clock arrival at the registers. You therefore change
``scan_in`` and ``scan_en`` at most 4 ns after a rising ``clk`` edge, and
you strobe ``scan_out`` in the last 4 ns before the next one. The tree of
``scan_en`` is timed only at shift speed, so the ``clk`` edge after a change
of ``scan_en``, the capture pulse included, must come a full 10 ns after the
edge that the change followed.

Every clock gate is the kit's ``ICGx1``, or ``ICGx8DC`` in front of a
memory, with its SE pin on ``scan_en``, so all gates are open while you
shift and every gated register and memory takes its clock. In capture they
follow their functional enables. The final netlists of the clean run hold
76 gates in the top (10 of them before memories) and 9 in each partition
(2 before its page buffers).

Each chain has two lockup latches, both transparent while the clock is
low, so that each holds its bit through the high phase. The entry latch
(``scan_lockup_0`` to ``scan_lockup_23``) stands between the last top flop
of the segment and the partition's ``scan_in`` pin, and is clocked by a
buffer of its own beside the leaf buffer that drives the partition's clock
pin, so that it opens with the partition's flops. The exit latch
(``scan_lockup_out_0`` to ``scan_lockup_out_23``) stands beside the chain's
end flop (``scan_end_0`` to ``scan_end_23``) at the west pins, takes the
partition's ``scan_out``, and is clocked with the end flop. The stitch places ``DLLx1``
latches, and repair resized 5 of the 48 to ``DLLx2`` in the top's final
netlist of the clean run.

The SRAMs have no scan bypass. In capture their read data is not set by the
chains, so a pattern generator must take the macros' outputs as unknown, and
the macros themselves are tested by the BIST.

The scan shift run of ``make check-scan`` (``tests/scan/run.sh``) shifts a
marker and random bits through all 24 chains of the top's and the
partition's final netlists at 100 MHz, with ``scan_mode`` and ``scan_en``
at 1. Every chain showed the length and inversion of the chain file. No
test patterns, capture simulation or fault coverage have been produced for
the block.
