Caliper-SFE specification
=========================

Caliper-SFE is the multi-column range-filter engine of a columnar analytics
accelerator. Column pages arrive from the HBM fabric on a 512-bit stream,
four partitions test each value against two ranges per column, and the top
combines the columns' selection bits into one bitmap word for every 64 rows,
which it sends to the aggregation engine. Before the engine fetches a row
group, it checks the min/max summaries of the group and skips it if it can't
match. It then fetches the columns one at a time, the most selective
first, and stops as soon as no row of the group can still pass.

The engine is built in ASAP7 and runs at 1.2 GHz at the slow corner (SS,
0.63 V, 100 C). What you see at its ports, and the rules that decide the
outcome where two requests meet, are given in the interface specification
and are not repeated here.

Levels and units
----------------

The engine has two levels. The partition is hardened once and placed four
times around the top.

=========  ============  =======================  ========  ==========  =================  ===================================
level      module        instances                estimate  synthesis   planned, placed    macros
=========  ============  =======================  ========  ==========  =================  ===================================
partition  ``sfe_part``  ``u_part0`` to           24,000    13,928      16,962 each        2 x ``fakeram7_64x256``
                         ``u_part3``
top        ``sfe_top``   1                        14,000    23,995      29,464 of its own  2 x ``fakeram_256x128``,
                                                                                           4 x ``fakeregfile_64x64``
engine                                            110,000   79,707      97,312
=========  ============  =======================  ========  ==========  =================  ===================================

The number of comparator lanes in a partition is the package parameter
``LANES``, which may lie anywhere from 4 to 8 and is set in the package
only, never at an instance. ``LANES`` is 8. At 4 and 6 lanes the partition
synthesized to 9,770 and 12,049 cells, and at 8 lanes to the count in the
table, so even the upper end of the range stays well short of the 24,000
estimate and 8 lanes comes nearest it (``runs/synthesis.rst``). The top's
synthesis count is its own, with the partitions as black boxes, from its
last synthesis before the RTL freeze, and is about 1.7 times its estimate.
Layout adds scan, clock, port and hold buffers to both levels.

Planned size
~~~~~~~~~~~~

The statement of work estimates about 110,000 placed cells (24,000 in each
partition and 14,000 in the top). That estimate can't be reached, because
``LANES`` is already at the top of its range and every cell must serve the
function. The plan therefore takes its size from the layouts. Release 1.4's
clean runs placed 16,962 cells in the partition and 29,464 in the top, so
the engine holds 4 x 16,962 + 29,464 = 97,312 placed cells. Spare cells,
taps, fillers and decaps are not counted, and the top's own count leaves
out the partitions.

``make check-targets`` holds the placed count to 97,312 within 2% either
way. The band takes in the repair buffers of a rebuild and the 95,712 cells
of the 1.0 GHz grade (release 1.3). The metal-only revision of release 1.5
adds no cell, so its count is release 1.4's. Release 1.6 places 4 x 18,042
+ 31,293 = 103,461 cells, 6.32% over the plan, because its coupling-aware
repair adds buffers and hold cells; the project lists that as a miss.

The top holds these units:

===============  ===============================================================
unit             job
===============  ===============================================================
``sfe_ingest``   input register slice, decoding of configuration beats, one
                 512-to-256 gearbox per partition, page bus drivers
``sfe_zone``     summary store in the two 256x128 memories, range-overlap test
                 of each row group, prune decision
``sfe_sched``    window of up to 16 row groups, column order by observed
                 selectivity, partition buffer credits, fetch port
``sfe_align``    alignment store in the four 64x64 memories, selection word
                 writes, upper bound and alive flag of each row group
``sfe_combine``  AND/OR tree over the four columns, bitmap stream
``sfe_mbist``    March C- sequencer for all 14 macros, pipelined command bus,
                 collection of fail bits
``sfe_tap``      IEEE 1149.1 TAP with the BIST control, status and
                 failing-macro registers
===============  ===============================================================

The partition holds these units:

===================  ===========================================================
unit                 job
===================  ===========================================================
``sfe_page_buffer``  two 64x256 memories as a ping-pong pair, each with its
                     BIST collar, and the predicate and layout of the page in
                     each
``sfe_unpack``       extracts ``LANES`` values of 1 to 32 bits a cycle from the
                     256-bit words, bit-packed or in containers
``sfe_lane``         one per lane: two ranges, signed or unsigned, NULL code,
                     NULL match and negate
``sfe_sel_pack``     packs match bits into 64-bit selection words by row
===================  ===========================================================

The SRAMs, clock gates and synchronizers sit behind wrappers
(``sfe_sram_*``, ``sfe_clock_gate``, ``sfe_sync``, ``sfe_reset_sync``). The
SRAM wrapper also holds the BIST input multiplexer.

Memories
--------

==========================  =======  =============  ===================================  ==========
macro                       count    size (um)      use                                  BIST ops
==========================  =======  =============  ===================================  ==========
``fakeram7_64x256``         8        33.25 x 46.8   one page each, two per partition     64 x 10
``fakeram_256x128``         2        16.72 x 84.0   zone summaries of two columns        256 x 10
``fakeregfile_64x64``       4        8.36 x 28.0    selection words of one column        64 x 10
==========================  =======  =============  ===================================  ==========

A page buffer has one read-write port. A page of 32-bit values is 64 words
of 256 bits, so it fills one buffer. One buffer loads while the other is
scanned, and a row group keeps the buffer that its first page was loaded into
until its last column has been scanned.

The summary memories also have one read-write port. The address is the bank
bit followed by the row group's 7-bit index in its batch, so the 256 words
hold two banks of 128 groups. Each word holds the minimum and the maximum of
two columns: the first memory holds columns 0 and 1, the second columns 2
and 3. A summary command writes both memories at the same address, and a
pruning decision reads both. A write and a read that meet on one memory are
ordered as the interface specification gives in section Shared resources.

The alignment memories have a write port and a read port. Each belongs to
one column and holds eight slots of eight words, so a word's address is
eight times the slot plus the word's index in the page. BIST writes them
through the write port and reads them through the read port, as the
functional logic does.

All macro pins lie on the left edge of the macro on M4, and the macros block
M1 to M4 only, so signals can cross them on M5 and above. The simulation
models in the kit can't be used. The 256x128 model ORs each write into the old
word, the 64x64 model has a single port, and the 64x256 model is an empty
stub. The project therefore has its own model of each macro, which each
configuration and testbench names.

The Liberty views of the macros exist at the typical corner only. They give a
clock-to-output delay of 218 ps and a setup and hold time of 50 ps, which are
used at every corner with a 10% derate. A timing figure in this document that
passes through an SRAM is therefore an estimate and is marked so.

Data flow and throughput
------------------------

A row group is 512 rows, and a page holds the 512 values of one column of one
row group. A value occupies a container of ``cw`` bits (the value's width
``w`` when packed), so a page is ``512 * cw`` bits, which is ``cw`` beats of
512 bits. A page of 32-bit values is 32 beats or 2 KB. The interface
specification, section Pages, gives the bit layout.

The fabric interface serves fetches on two pseudo-channels, chosen by bit 0
of the row group number. Each returns one page at a time at one beat every
two cycles, and the stream alternates between the two. The first beat of a page
arrives 32 cycles after its handshake at the earliest. The interface
specification, section Fabric contract, states these rules.

Row groups rotate over the partitions by their number, so partitions 0 and 2
receive their pages from channel 0, and partitions 1 and 3 from channel 1.
The two pages that load at once always go to two different partitions. The
top forwards each beat to its partition as two 256-bit words on consecutive
cycles. Since a partition receives at most one beat every two cycles, it
loads at 256 bits a cycle, and a 32-bit page takes 64 cycles to load.

A partition scans a page at ``LANES`` values a cycle, so the scan takes
``512/LANES`` cycles: 128 at 4 lanes and 64 at 8 lanes. The scan of one
buffer overlaps the load of the other.

Sustained rate
~~~~~~~~~~~~~~

The target is one 32-bit page every 32 cycles. Each resource on the path
limits the page interval as follows:

================================================  ================  ================
resource                                          4 lanes           8 lanes
================================================  ================  ================
page stream, one beat a cycle                     32                32
two channels, one beat every two cycles each      32                32
four partitions scanning, ``512/LANES`` each      32                16
four partitions loading, 64 cycles each           16                16
================================================  ================  ================

The stream and the channels hold the interval at 32 cycles at any lane
count, and at 4 lanes the scan does too. With fewer than 4 lanes the rate
can't be held.

Each partition must finish one page every 128 cycles, its quarter of the
stream. Its two buffers take turns, so each buffer must go round once in 256
cycles: the scan of its page, the short-circuit loop to the group's next
fetch (at most 7 cycles), the fetch latency (at least 32 cycles) and the
64-cycle load. The condition is

   latency + 64 + loop <= 256 - 512/LANES

At 4 lanes the right side is 128, one scan, and 32 + 64 + 7 = 103 cycles
leave 25 cycles in which a fetch may wait behind the previous page of its
channel. At 8 lanes the right side is 192.

In steady state one row group starts every 128 cycles, four pages of 32
cycles each. Group ``n`` goes to partition ``n mod 4``, so the four
partitions start their scans 32 cycles apart, a quarter of a 4-lane scan,
and their loads never fall into step.

For a page of narrower values the load is shorter but the scan is not, so
the scan then limits the rate, and four partitions accept at most one page
every ``128/LANES`` cycles.

The interval holds when every group of the batch is fetched. A pruned group
still counts as a place in the opening rule of the row-group window below,
so the pages of a batch with pruned groups come further apart, although the
batch ends sooner.

Note that for 32-bit pages the stream and both channels are busy in each cycle
at any lane count. The interval can't fall below 32 cycles, and any beat slot
that is lost in the measured window shows as a miss. A configuration beat
inside the window costs one slot, so the workload sends its configuration
before its pages.

Row-group window and alignment slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 4 lanes each column costs one buffer round trip of about 256 cycles, so a
row group with four live columns stays open for about 1,030 cycles while a
new group must start every 128 cycles. Eight groups hold buffers at a time,
two in each partition. The window of the scheduler tracks 16 groups, so that
groups that are pruned, or are finished and waiting to send their bitmaps in
order, don't stop new groups from opening.

Groups are opened in order. A group is opened only when every group eight
places earlier in processing order is pruned, complete or has had its last
fetch issued. This
counts in opening order, not by row group number, because the numbers of two
batches need not be consecutive. The interface specification, section
Fetches, gives the rule, and section Shared resources gives the order of two
fetches that are ready in one cycle.

A group takes an alignment slot when its first selection word arrives, in
opening order, and frees it after its last bitmap word has been sent. It
holds the slot for three round trips and one scan, about 900 cycles, plus
8 cycles for its bitmap, so at one group every 128 cycles about 7.1 of the
8 slots are in use. While no slot is free, the partition that presents a
group's first word is held with ``sel_ready`` low.

Measuring the rate
~~~~~~~~~~~~~~~~~~

The workload run of the top testbench sends at least 96 pages of 32-bit
values, all of which pass, with four columns live. It prints the figure
``FIGURE page_interval_cycles X``, where ``X`` is the number of cycles from
the first beat of the 17th page to the first beat of the 17th page from the
end, divided by the difference of their places (63 for 96 pages). The start and the drain
are left out, because a partition that loads alone runs at half rate. The
specification's limit on ``X`` is 32.0 cycles.

The workload is also the peak workload for power, since all its pages pass and
all four columns are live.

Sign-off runs the testbench at the chosen lane count only, so a separate run
(``tests/bench/run_lanes4.sh``) builds the engine with ``LANES`` = 4 and runs
the workload from an idle start.

Short-circuit loop
------------------

After each page, the top decides whether the row group can still match. The
alignment unit writes each selection word into its column's memory at the
group's slot, and reads the same rows' words of the columns already fetched
from the other memories. It evaluates the tree with the columns not yet
fetched taken as 1, which gives an upper bound on the rows that can pass, and
ORs the bound into the group's alive flag. The flag is cleared at each page's
first word and decided at its last. Because the tree has no inversion, a
bound of zero proves that the group is empty. The group is then complete, its
remaining columns are not fetched, and its bitmap is zero. Otherwise the
scheduler fetches the group's next column into the buffer that the page has
just left.

From the cycle in which a partition presents the last selection word of a
page to the first cycle in which the group's next fetch is presented, or the
group is marked complete, at most 7 cycles pass. Cycles in which
``fetch_ready`` is low while an older request is presented don't count. The
budget is:

=================================================================================  ======
step                                                                               cycles
=================================================================================  ======
wait while the top takes the last words of up to three other partitions first      0 to 3
word registered in the top                                                         1
read of the earlier columns' words from the alignment memories                     1
upper bound, alive flag and the group's decision                                   1
next fetch registered at the port, or the group marked complete                    1
total, worst case                                                                  7
=================================================================================  ======

The top takes one selection word a cycle, last words first, so four last
words presented in one cycle wait 0, 1, 2 and 3 cycles. The fetches that
they cause then leave one cycle apart and don't wait for the fetch port. The
read step rests on the 218 ps clock-to-output delay of the 64x64 memory,
followed by a two-level tree and a 64-bit OR, and is an estimate. The
testbench asserts the 7-cycle limit on each page of each run.

Batches and banks
-----------------

Rows are filtered in batches of at most 128 row groups. A batch's
configuration (predicates, tree, column widths and summaries) is held in one
of two banks. While one batch runs, you load the next batch's configuration
into the other bank, so the stream doesn't wait on configuration while pages
are owed. A bank is in use from its batch command until the batch's last
bitmap word has been sent, and you may send a batch's commands only after
the batch two before it has sent its last bitmap word. The interface
specification, section Configuration, gives the commands and this rule.

The predicate and layout of a page travel with the page to its partition
and are kept with the buffer that it loads into. Pages of two batches can
therefore sit in one partition at once. The window can hold
groups of two batches, and bitmaps leave in batch order.

The column order of a group is chosen when the group is opened, from the
observed pass rate of each column, as the interface specification gives in
section Fetches. The scheduler keeps each column's rate in 13 bits and
updates it over three cycles, with one adder in each. Counting from the
cycle in which the alignment unit takes a page's last selection word, the
update reads the rate in cycle 5 and writes it in cycle 7, and the ranking
and the order take one register each, so a group opened in cycle 10 or later
uses the page's count. When a second page of the same column has its last
word taken one or two cycles after the first, its update reads the rate
before the first one is written, and the first page's count is lost. A
running average can afford the loss, and the interface leaves the order free
wherever it can happen.

Special cases
-------------

A pruned group is not fetched and takes no alignment slot, and the
combine unit sends eight zero words in its place, in order. A group found
empty gets no further fetches, and its bitmap is eight zero words as well.

A batch whose tree has an enabled term with an empty mask selects all rows. If
no column is live at all, no page is fetched and no selection word will
arrive, so such a group is complete when it is opened. It takes no buffer or
slot, and the combine unit sends eight words of all ones in its place. A batch
with no term enabled selects no row, all groups are pruned, and all words are
zero.

A summary covers the values of a column that the predicate doesn't take as
NULL. With ``null_en`` at 0 no value is NULL, so the summary must include all
values, the NULL code too. Otherwise a group can be pruned although a scan
would select one of its rows.

A configuration command for a bank in use is taken and held inside the top.
The ingest takes one more beat behind it, whenever that beat comes, and
``page_tready`` then stays low until the bank is free. That beat is applied
after the held command. The command must be
taken, because the registered ``page_tready`` can't refuse a beat before it
has been decoded. If pages that the running batch is owed stand behind the
command, the batch can't finish, the bank is never freed and the stream
stays stopped until ``rst_n``. This is the reason for the rule for the source in the interface
specification.

A BIST run stops all three handshakes at once, including a transfer that was
presented and not yet taken. Start a run only while the engine is idle, for
example directly after ``rst_n``, and pulse ``rst_n`` again before traffic
resumes.

Back-pressure on the bitmap stream first fills the alignment slots and then
holds the partitions and new fetches, as the interface specification
describes in section Bitmaps.

Clocks and modes
----------------

=========  ========  ============================  ========================
clock      port      period                        relation
=========  ========  ============================  ========================
``clk``    ``clk``   833.333 ps (1.2 GHz), 10 ns   core clock
                     in shift mode
``tck``    ``tck``   40 ns                         asynchronous to ``clk``
=========  ========  ============================  ========================

Both clocks have an uncertainty of 30 ps for setup and 8 ps for hold. Setup is
closed at the slow corner, and hold at both the slow and the fast corner
(FF, 0.77 V, 0 C), with 5% derates for on-chip variation on cells and nets.

One clock tree carries ``clk`` from its pin at the north of the top region to
the top's registers and to the clock pin of each partition. Each partition has
a separate tree inside, and the top balances its registers against the
partitions' insertion delay as their timing views give it. The clock pins of
the SRAMs are kept out of the tree builder, which would give them a tree of
their own that clocks them early and needs hold buffers on their 844 inputs
in the top. Each SRAM is instead clocked through its own copy of the nearest
leaf buffer, driven from that leaf's input and placed at the SRAM's pin edge,
so that it is clocked with the registers around it and its 25 fF of pins stay
off the leaf's net. From release 1.4 each SRAM clock also passes its own clock
gate behind that copy (section Clock gating in 1.2 GHz grade). Scan shift
runs at 100 MHz on the same tree, with
the clock gates forced open by ``scan_en``. ``tck`` has a small separate tree
from its pin on the west edge to the TAP.

The transition at every pin of both clock trees, from the clock port to the
registers', gates' and macros' clock pins, must stay within 80 ps at every
corner and in every mode. A slow clock edge moves the clock-to-output and
setup times of every register it reaches and widens the spread of the tree's
delays between corners, which the hold margins must then absorb. At 80 ps,
under 10% of the ``clk`` period, the registers stay at the sharp end of the cells'
timing tables. The constraints of both levels set it with
``set_max_transition -clock_path`` in every mode, the layouts' own mode
included. Sign-off and the project's clock pin slew check both judge it.

Signals between the two clocks cross as follows:

===================================  ===================================================
crossing                             scheme
===================================  ===================================================
BIST start bit, to ``clk``           two-stage synchronizer, then a rising-edge
                                     detector whose previous value resets to 1
done and busy, to ``tck``            two-stage synchronizers
pass and map, to ``tck``             held still from the end of the run and captured
                                     by the TAP behind the synchronized done
===================================  ===================================================

The TAP captures pass and the map only while its synchronized done is 1, so
they read 0 until done reads 1. Each crossing is bounded
to one core cycle, so that a captured word has settled before its qualifier.

The modes are timed as follows:

===========  =========  ================================  ==================================
mode         ``clk``    held by case analysis             timed in this mode
===========  =========  ================================  ==================================
``func``     833.3 ps   ``scan_en`` 0, ``scan_mode`` 0,   functional paths
                        ``trst_n`` 0
``shift``    10 ns      ``scan_mode`` 1                   shift paths, the ``scan_en`` tree
                                                          and its port budget
``capture``  833.3 ps   ``scan_en`` 0, ``scan_mode`` 1    at-speed capture, with the reset
                                                          under pin control
``mbist``    833.3 ps   ``scan_en`` 0, ``scan_mode`` 0,   BIST command bus, collars and
                        memory inputs from BIST           fail bits at speed
``tap``      833.3 ps   ``scan_en`` 0, ``scan_mode`` 0    TAP and the crossings, with
                                                          ``trst_n`` free
===========  =========  ================================  ==================================

``tck`` runs at 40 ns in all modes. The partition has the same modes except
``tap``. ``scan_en`` is left free in shift mode, so that its buffer tree
and the shift paths are timed and get hold repair. Capture is at speed, and
the change of ``scan_en`` between shift and capture is timed at shift speed.
``rst_n`` is held in no mode. In shift and capture it is a clocked input with
the scan ports' budget, 40% of the period from the mean clock arrival, and
its hold is checked, since ``scan_mode`` passes it straight to the core
reset. In the other modes only the synchronizer samples it, so it is bound
to one core cycle without a hold check.

Resets
------

The interface specification, section Resets, gives what each reset does
alone and its minimum length. This section gives how they are built and why
the lengths suffice.

``rst_n`` is taken into ``sfe_reset_sync``, two plain flops that sample the
pin for assertion and release alike, so the core reset follows ``rst_n`` two
``clk`` edges later in both directions. They are not on the scan chains. Every
core flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The top's registers take the synchronized reset,
and each partition receives a copy of it one register later. The enable of
each clock gate includes the reset, so registers behind a closed gate clear
as well. The alignment store and the scheduler take that enable from a
register, because their logic reaches memory pins and clock gate latches,
which a reset edge must not reach through gates.

The 15 BIST command and fail pipes (``sfe_pipe``) stop their clock while
every bit on the way is 0. Up to release 1.4 their gates' enable was only
that test, so from an unknown power-up state the enable, the gated clock
and the pipes stayed unknown in a four-state simulation, and the memory
commands and ``fetch_valid`` read X. Silicon clears itself, but the
tester's BIST pattern is taken from that simulation. From release 1.5 each
of these gates also opens while ``core_rst_n`` is low, as the ingest,
average and queue-head gates do, so the synchronous reset clears the pipes.
In the layout the term is a spare cell on the gate's enable, fed from the
reset tree at most two cells after the synchronizer's selector, because the
gates take their clock about 120 ps before the registers that the deeper
reset buffers serve (see Spare cells below). The test enable stays on
``scan_en``.
The port registers take the enable directly, so ``page_tready``,
``fetch_valid`` and ``bitmap_tvalid`` fall at the first clock edge of a
reset. In scan mode the synchronizer is bypassed and ``rst_n`` drives the
reset directly from the tester.

The last register to clear is one behind a clock gate in a partition. An
assertion just after a clock edge loses one cycle, the synchronizer adds two,
the copy for the partition adds one, the gate opens in the next and the
register clears at the edge after that, so six cycles reach all registers.
The minimum length of eight cycles keeps each register cleared for at least
two more. After release,
the partitions leave reset three cycles after ``rst_n`` rises, and until then
the three handshakes stay low.

``trst_n`` clears the TAP flops asynchronously. Its minimum of one ``tck``
period is far longer than the flops need. The start bit returns to 0, which
the start detector in the core ignores, so a running BIST goes on. Pulsing
``rst_n`` alone leaves the TAP as it is, and a start bit that is still 1 is
taken as old when the core leaves reset.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. Each input is
driven by ``BUFx4_ASAP7_75t_R`` and each output drives 10 fF.

=================  ======  =====  ==========================================
interface          side    pins   input and output delay
=================  ======  =====  ==========================================
clock and reset    north   2      ``rst_n`` bounded to one ``clk`` cycle in
                                  func, mbist and tap, 40% of the ``clk``
                                  period in shift and capture
page stream        north   518    450 ps
fetch requests     north   36     400 ps
bitmaps            south   91     500 ps
TAP                west    6      40% of the ``tck`` period (16 ns), and
                                  ``trst_n`` bounded to the same
scan               west    50     40% of the ``clk`` period, 4 ns in shift
=================  ======  =====  ==========================================

The budgets of the partition are derived from the top's and are not locked.
The top registers each partition port next to the edge of the partition, and
the partition registers it just inside, so a port path is one
register-to-register cycle with a short wire on each side. Each side gets half
the period, 416.667 ps at speed and 5 ns in shift. The flat timing run
across both levels checks the sum.

The north pins must lie within the top region, 1 um clear of each
partition, since the top can't route across a partition below M7. On M5 and
M7 at every second track those 117.1 um hold 2,135 pins, for the 556 that
the north edge carries. The partition's 540 pins lie on its 57.888 um inner
edge on M4 and M6, which hold 1,055 at every second track.

Floorplan
---------

The engine fills a strip between the fabric interface and the aggregation
engine, so the die is a 4:1 strip. The four partitions sit in a 2 x 2 array
around a central top region, so that each partition abuts the top on its
inner short edge and no bus crosses a partition.

===========  ===========  ===========
instance     position     orientation
===========  ===========  ===========
``u_part0``  north-west   R0
``u_part1``  south-west   MX
``u_part2``  north-east   MY
``u_part3``  south-east   R180
===========  ===========  ===========

Sizes
~~~~~

The partition is sized for 52% utilization with its page buffers, counted
over its core as the floorplan check counts it: every placed cell but the
fillers, so taps, clock buffers and hold buffers count. The size therefore
comes from a routed partition, because scan, port buffers, the clock tree
and hold repair add about 12% to the synthesized area. The routed partition
of the memory clock twins run held 5,738.4 um² (``runs/route_both_levels.rst``),
so at 52% its core must hold

   P = 5,738.4 / 0.52 = 11,035 um²

With a channel ``C`` between the partition rows and a top region ``T`` wide,
a die four times as wide as high gives a partition ``H`` high and
``W = 4 H + 2 C - T / 2`` wide. Its core loses 1.62 um of that width to the
east and west margins, so ``H`` solves

   4 H² + (2 C - T / 2 - 1.62) H - P = 0

With ``C = 10.08`` um and ``T = 120`` um, ``H`` is 57.96 um. The height is
then set to 57.888 um, because only heights 96 nm above a multiple of
192 nm keep the pins of the mirrored copies on the top's M4 and M6 tracks.
The core takes 214 whole rows (57.78 um) and 3,537 sites (190.998 um), so
the partition is 192.618 x 57.888 um. The layout flow's notes, section
Sizes, give the derivation in full. On the routed partition at this size the
floorplan check reads 52.1%.

The top's die follows from the partition. The north partitions stand on the
next multiple of 192 nm at least 10 um above the south ones, so the channel
is 10.08 um, within the limit of 12 um. The die ends on the next whole row,
467 rows or 126.09 um high, and the 4:1 outline makes it 504.36 um wide,
which leaves 119.124 um for the top region.

The plan gave the top region about 78 um, which can't hold the top as built.
The top synthesized to 7,430.8 um², of which 3,744.9 um² are memories, and
its memories set a width of their own. Along the south edge, each partition
edge has a 14 um strip of rows for its port registers with 2 um of
clearance on each side, 18 um in all. The four alignment memories
(8.36 um wide) stand as two pairs, each facing a 14 um column of rows for the
combine logic, and with their halos the two pairs take 2 x 34.72 + 4 =
73.44 um. The south edge therefore needs 2 x 18 + 73.44 = 109.4 um, and
78 um would leave no room for the second pair. At 119.124 um the top region
holds 5,353 um² of placed cells and taps in 9,197 um² of free rows (58%).

The channel carries the 56 TAP and scan signals from the west edge to the
top region, which take 5.3 um of M4 at every second track, and the rest
holds the rows for their repeaters.

You must derive the sizes again when the routed area of either level moves
by more than a few percent, since the floorplan check holds the partition to
52% within 3 points.

Arrangement
~~~~~~~~~~~

In the partition, the two page buffers lie at the inner end against the
outer long edge of the partition, with their pin edges facing each other
across an 18 um column. That column holds the write data fan-out and the read
multiplexer of both buffers, so the write data crosses only the buffer
nearer the edge, and the selected read word crosses only the other one. A
16 um strip between the buffers and the inner edge holds the port
registers, and the lanes extend from the buffers toward the outer end. The
buffers have a halo of 2 um, which leaves each piece of row beside them at
least 14 um long, so that each gets its tap cells. All partition pins lie on
the inner edge, with the page and configuration pins on the half that faces
the middle of the die.

In the top region, a 14 um strip of rows beside each partition holds the
port registers of that partition. With the 2 um halo of the memories beyond
it, the strip keeps the memories clear of the partition pins on M4. The
summary memories stand at the north edge against these strips, near the
fetch pins, with their pin edges facing each other across the scheduler. The
alignment memories stand at the south edge near the bitmap pins, in two
pairs whose pin edges face the combine logic in a 14 um column between them.
The wires from the page stream pins cross the summary memories on M5 and M7
to the ingest registers below them, from which the page buses run east and
west to the partitions. The TAP and the scan segments sit in the top region,
joined to the west pins through the channel, where soft blockages keep the
logic of the top region out and leave room for the buffers of those wires.

Partitions route on M1 to M6 and the top on M1 to M7. M7 is vertical, so no
top signal can cross a partition from east to west, which the array above
avoids.

Power
-----

========  ====================================================================
layers    use
========  ====================================================================
M1, M2    cell rails in each row
M5, M6    partition straps, with the supply pins of the partition on M6
M7        top straps every 5.4 um, every 2.7 um over the partitions, joined
          to their M6, and over the alignment memories
M8, M9    top straps fed from the VDD and VSS bumps
========  ====================================================================

The bump sites lie on a 50 um grid, three rows of ten over the die, with VDD
and VSS alternating along each row and each column. Sign-off is given each
bump as source points every 2 um along the M9 straps under its 16 um pad,
because one point a bump overstates the drop.

The limit on static drop is 3% of the supply per rail at 1.25 times the peak
workload, which is 3% / 1.25 = 2.4% at the workload that sign-off simulates.
The drops of the two levels add, so the budget is shared as 2.0% in the top
and 0.4% in the partition. At 0.7 V, the supply of the typical corner, that is
14 mV from the bumps to the partitions' M6 pins and 2.8 mV from there to any
cell.

The macros are taken as 4.8 mW for each 64x256, 3.6 mW for each 256x128 and
2.4 mW for each 64x64 at 1.2 GHz, 55.2 mW in all. The power of the logic comes from the sign-off
power run on the workload's steady stream, with every page passing and four
columns live: the window from the first beat of the 17th page to that of the
17th page from the end, the same pages as the page interval. The bench
prints its bounds (``power_window_from_ns`` and ``power_window_to_ns``, 617.8
and 3150.4 ns at 833.333 ps, 713.5 and 3728.5 ns at 1.0 ns), and both
sign-off configurations read the window from these figures of the run, which
leaves out the configuration load, the first fetches and the drain. At
1.0 GHz the partition drew 21.63 mW over that window and the whole engine
142.6 mW (``runs/grid_and_eco.rst``), against 21.2 and 141.5 mW over the
whole run.

Test
----

Scan
~~~~

The engine has 24 scan chains. Each partition has six chains of equal
length, and top chain ``6p+k`` runs from ``scan_in[6p+k]`` through a top
segment and then through chain ``k`` of partition ``p`` to
``scan_out[6p+k]``. A lockup latch, transparent while the clock is low,
sits where each chain passes from the clock tree of the top to that of the
partition.
The 24 top segments are of equal length, so all chains are within two
flops of each other, well inside the limit of 2%. With ``F_part`` scan flops
in a partition and ``F_top`` in the top, a chain holds
``F_part / 6 + F_top / 24`` flops. From release 1.4 each chain leaves its
partition through a second lockup latch into an end flop beside the west
pins, which drives ``scan_out``, so that the at-speed path to the port runs
from a top flop over a few microns. On the routed layouts of release 1.4
the floorplan check reads 557 to 558 flops in each partition chain and 862
to 863 in each top chain, a spread of 0.12%.

Flops are swapped for scan flops after the floorplan and stitched by location
after a first global placement, so that no hop between consecutive scan cells
exceeds 40 um except the ones into and out of a partition. Clock gates are forced open by
``scan_en`` in shift, and ``scan_en`` has a separate buffer tree. The TAP
flops are not on the chains. The ASAP7 scan flop has only an inverted output,
so a chain inverts at every cell, and a shift test must allow for it.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 14 macros at once at the core clock:

   (w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0)

That is 10 operations a word over 256 addresses, 2,560 operations, and with
the command pipeline about 2,600 cycles. A 64-word memory ignores addresses
of 64 and above, which keeps the order of its elements. The central sequencer
in the top sends pipelined commands to a collar beside each macro, and each
collar generates data, compares its reads and returns one sticky fail bit.
The two collars of a partition are reached through its ``bist_`` ports.

You run BIST through the TAP as follows:

1. Pulse ``rst_n`` with no traffic, and keep the engine idle.
2. Write 0 and then 1 to the start bit (``BIST_CTRL``).
3. Read ``BIST_STATUS`` until done reads 1.
4. Read pass and, if it is 0, the failing-macro map (``BIST_FAIL``).
5. Pulse ``rst_n`` before traffic resumes.

The interface specification, section Memory BIST and TAP, gives the
instructions, the registers and the bits of the map.

TAP
~~~

The TAP controller, the instruction register, BYPASS and IDCODE follow IEEE
1149.1, and the engine has no boundary-scan register. The TAP sits in the
top region on ``tck``. Only the
TAP uses an asynchronous reset (``trst_n``). Its data registers that read
core state capture behind the synchronizers given under Clocks and modes.
``tdo`` and its output enable ``tdo_en`` are registers on the falling edge
of ``tck``. ``tdo_en`` is loaded with 1 in Shift-IR and Shift-DR and with 0
in every other state, and ``trst_n`` clears it, so it is 0 in
Test-Logic-Reset and during the TAP's reset.

1.2 GHz grade
-------------

The 1.2 GHz grade clocks ``clk`` at 833.333 ps in every mode but shift,
against 1.0 ns in release 1.3, and keeps everything that integration sees:
function, ports, cycle behaviour, pins, outlines, macros, ``LANES`` = 8, the
24 chains and the five modes. This section gives the plan of the retiming
and the sizes and margins that it rests on.

Trial at 833.333 ps
~~~~~~~~~~~~~~~~~~~

Release 1.3's RTL was synthesized and laid out at both levels with the new
period and the release 1.3 floorplan, and timed at SS with scan flops, clock
gates, OCV and uncertainty in (``runs/trial_1_2ghz.rst``). The flow's sizing
and buffering recovered nearly all of the 166.7 ps that the period lost.

=========================  ==========  ==========  ==================================================
level                      placed      sign-off    worst path at sign-off, func at SS
=========================  ==========  ==========  ==================================================
partition                  +7.5 ps     +2.1 ps     a lane's range compare (``above_low``, ``below_high``)
top                        +18.1 ps    -24.1 ps    lockup latch into a partition's ``scan_in``
=========================  ==========  ==========  ==================================================

At the top three endpoints missed at sign-off: two lockup latches into a
partition's ``scan_in`` (-24.1 and -18.1 ps) and ``bitmap_tready`` into the
bitmap queue's head clock gate (-4.9 ps). An alignment memory's read address
had +8.6 ps. The placed figures use ideal clocks, so the alignment memories
show their address paths only after the tree is built, where the edge
registers that launch the arbiter are clocked about 50 ps after the memory
and hold repair adds a delay cell at its pin.

Unit pipelines at 833.333 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No unit of the top gains a stage at the new period. The trial left every
unit within 5% of the period on placed timing, so the changes restructure
logic inside the existing stages. The slack below is the trial's, from the
router's extraction of the routed top in func mode at SS, with the sign-off
figure where sign-off listed the path. A unit that does not appear among
the 50 worst endpoints of the trial has more than +55.7 ps.

============  =============================================  ================================================  ===================  ==========================================
unit          stages on the worst path                       worst endpoint at the trial                       slack                change
============  =============================================  ================================================  ===================  ==========================================
sfe_ingest    skid buffer, decode, gearbox, page bus         main register's clock gate, from ``page_tvalid``  +36.9 ps             ``page_tvalid`` enters at the gate's
                                                                                                                                    last input (Port paths)
sfe_zone      summary read, operand select, compare, tree    operand register ``high1``                        +55.7 ps             none
sfe_sched     pick, prepare, push, fetch queue               fetch queue count, from ``fetch_ready``           +55.7 ps             fetch queue restructured (Port paths)
sfe_align     edge register, arbiter and memory access,      read address of an alignment memory               -7.5 ps (sign-off    slot check in one register from the
              bound and alive flag, match count                                                                +8.6 ps)             cycle before, one-hot grant
                                                                                                                                    (Short-circuit loop stages)
sfe_combine   sequencer, read, tree, bitmap queue            bitmap queue's head clock gate, from              -5.8 ps (sign-off    bitmap queue restructured as the fetch
                                                             ``bitmap_tready``                                 -4.9 ps)             queue
sfe_mbist     sequencer, command pipe, collar, fail pipe     not among the 50 worst                            above +55.7 ps       none (BIST reach)
sfe_tap       ``tck`` logic, crossings bound to one cycle    status copies ``map_held``                        +659 ps              none
============  =============================================  ================================================  ===================  ==========================================

Short-circuit loop stages
~~~~~~~~~~~~~~~~~~~~~~~~~

The loop keeps its 7 cycles and its stages, and no register is added on it.
Cycle 0 is the cycle in which a partition presents its last word.

=====  ==========================================================  ===========================================
cycle  logic                                                       endpoint
=====  ==========================================================  ===========================================
0      the word enters its edge register, and each partition's     edge registers, slot check register
       slot check is taken from the slot table and the record
       heads
1      arbiter over the edge registers (last words first, then     pins of the four alignment memories
       the lower partition), write of the word, read address and
       read enables to the other three memories
2      memory clock-to-output, tree and 64-bit OR, alive flag,     outcome registers, prepared request
       and in parallel the scheduler prepares the request
3      outcome decides between a push into the fetch queue and     fetch port register, window state
       the group's completion
4      request on the fetch port
=====  ==========================================================  ===========================================

Cycle 1 ends at the top's worst path, at the memory pins. The memory's
setup time is 50 ps plus the 10% derate, and its clock arrives about 50 ps
before that of the edge registers, since the memories sit on a short
branch of the tree. The arbiter's first levels decide whether each word may
go, which for a group's first word depends on its slot. Two registers held
this check (slot free, record head settled), so cycle 1 still combined
them with the edge register's valid flag and the word's first-word flag.
They are merged into one register whose input is computed in cycle 0 from
the slot table and the record heads alone, never from the partition's
port. Cycle 1 then starts from the edge registers and this register, and
the grant is formed as a one-hot vector that selects the address and the
enables with AND-OR gates. The 64-bit word muxes, whose select has a
fanout of over a hundred, take the binary form of the same choice, so their
load stays off the address path. The aim is the setup uncertainty, 30 ps,
as margin at the memory pins at sign-off. The retimed top keeps 62.6 ps
there at the read pins and 44.1 ps at the write pins (run record Top
retiming at 833.333 ps).

Cycle 2 reads the memories. Its endpoint is a register, and in the trial
it had more than +55.7 ps, so its logic stays where it is. The alignment
memories' clock gates are enabled from registers only, as given under
Clock gating, so they don't lengthen cycle 1.

BIST reach
~~~~~~~~~~

The sequencer sits in the top region and sends one command word to the
collar beside each macro. The partitions' collars are the farthest, since
the partitions fill both ends of the die.

===============  =======================  =======================  ==============================
macros           command stages           fail stages              hops
===============  =======================  =======================  ==============================
partitions (8)   2 in the top, 1 at the   1 at the partition's     sequencer to the partition's
                 partition's edge         edge, 2 in the top       edge, then to the collar
summary (2)      1                        1                        sequencer to the collar
alignment (4)    2                        1                        sequencer to the collar
===============  =======================  =======================  ==============================

Each collar then takes its own stage before the macro's pins.

The architecture allows one more command stage to the far collars, which
moves the run's length by a cycle and shows at no port. It is added only
where a hop has less than the setup uncertainty, 30 ps, as margin. On the
routed top every hop keeps more than 100 ps, the partitions' command ports
more than 380 ps and their fail returns more than 330 ps, in func and
mbist mode alike, so no stage is added and ``LATENCY`` stays 10. The run
record Top retiming at 833.333 ps gives the figures of each hop.

Port paths
~~~~~~~~~~

An input that must act in its own cycle keeps the part of the period that
its port delay and the uncertainty leave. The port delays are measured
from the mean clock arrival at the registers, so an endpoint whose clock
arrives earlier than the mean loses the difference. A clock gate's latch is
such an endpoint, because it sits near the root of its branch.

=================  ==========  ============  ====================================  ============================
input              port delay  inside top    endpoint in release 1.3               trial
=================  ==========  ============  ====================================  ============================
``fetch_ready``    400 ps      403.3 ps      fetch queue count and pointers        +55.7 ps
``page_tvalid``    450 ps      353.3 ps      ingest main register's clock gate     +36.9 ps
``bitmap_tready``  500 ps      303.3 ps      bitmap queue's head clock gate        -5.8 ps
=================  ==========  ============  ====================================  ============================

The inside share is 833.333 ps less the port delay and the 30 ps
uncertainty. At the bitmap queue's head gate the clock arrives 157 ps
before the mean and the gate's enable setup is 65.6 ps, which leaves
80.8 ps for the input buffer and the enable logic, and the trial needed
86.6 ps.

Both output queues are changed in the same way. Every next state (count,
pointers, valid flag and head entry) is computed from registers and from
the writer's push, once for a cycle in which the head leaves and once for a
cycle in which it stays, with the reset already applied to both, and the
ready input only selects between the two at the last gate. That gate is a
kit AND-OR cell for each bit, in the wrapper ``sfe_select``, because
synthesis otherwise folds a late select into the logic of both choices (it
left up to nine gates between ``fetch_ready`` and a pointer). The head
register's clock gate is enabled from registers and the push alone,
whenever an entry could load, so the ready input no longer reaches a clock
gate.
It drives a buffer tree and the AND-OR cells, and ends at flops. The fetch
queue is also placed at the fetch pins on the north edge, in a region 24 um
deep that spans the pins with 8 um to spare each side, so that
``fetch_ready`` and the port register see short wires.

At the ingest, ``page_tvalid`` enters both gate enables last in the RTL,
with the other terms from registers. Synthesis keeps it one gate (skid) or
two gates (main) from the latch. These enables keep the gate's early clock,
which the structure can't remove.

At sign-off the retimed top keeps +132.8 ps on ``fetch_ready``, +35.0 ps on
``page_tvalid`` and +23.8 ps on ``bitmap_tready`` (run record Top retiming
at 833.333 ps).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The top registers each partition port next to the partition's edge and the
partition registers it just inside, so each side keeps half the period,
416.667 ps at speed and 5 ns in shift. The flat timing run across both
levels checks the sum.

Clock gating
~~~~~~~~~~~~

The Liberty views of the three SRAMs charge 1.345 pJ at every edge of every
clock pin, whether the macro is enabled or not. At 833.333 ps that is
3.23 mW a pin, and the engine has 18 of them: the clock of each summary
memory, the write and read clocks of each alignment memory and the clock of
each page buffer. Each memory wrapper therefore takes a coarse
``clock_enable`` and gates the macro's clocks through ``sfe_clock_gate``.
The exact enables (``ce``, ``we``, ``wen_in``, ``ren_in``) stay on the macro
pins, so a gate only removes edges in which the macro would do nothing, and
the macro sees the same operations as before. The gate is held open while
the BIST collar owns the macro (its ``test_active`` register), and
``scan_en`` opens it in shift, as it opens every other gate.

================================  ==========  ===========================================================
memory                            pin         gate enabled by
================================  ==========  ===========================================================
summary memories (``u_zone``)     ``clk``     a summary write, or the sequencer in its read state
alignment memory of column c      ``wclk``    a valid edge register whose head fetch record names column c
                                  ``rclk``    a valid edge register whose head record names another
                                              column, or the combine unit's bitmap read
page buffer b (partition)         ``clk``     the partition's registered load valid while b is loaded, or
                                              the registered scan access of b
================================  ==========  ===========================================================

A memory's gate (``sfe_memory_clock_gate``) drives the macro's clock pins
itself, which takes the kit's ICGx8DC: at SS it gives a 46 ps edge into
23 fF, where the ICGx1 of the register gates gives 167 ps. The layout hangs
it behind the memory's own twin of a leaf buffer, at the memory's pin edge,
where the twin alone used to drive the pins. A gated memory's twin hangs on
the input of the buffer that drives the nearest leaf, one level higher than
an ungated one, so the gate takes the place of the leaf's delay and the
macro is clocked with the registers around it. With the twin on the leaf's
input the macros were clocked one gate delay later, about 40 ps at SS and
21 ps at FF, and their inputs took 354 hold buffers at the top against 148
without gates (``runs/release_1_4.rst``). Sign-off judges setup and hold at
the alignment memories' pins and on the paths out of them.

Every enable is a register or a few gates behind registers. A gate's latch
closes at the rising edge of its own clock, and the memory's gate is clocked
no earlier than the registers that launch its enable. At SS the ICGx8DC
needs up to 115 ps of enable setup at slews up to 40 ps (the ICGx1, 67 ps),
and a scan flop's clock-to-output into 6 fF is 118 ps. With 30 ps of
uncertainty and up to 30 ps of skew between two leaves, the enable logic
and its wires have 833.333 - 30 - 30 - 118 - 115 = 540 ps, of which two to
four gates take about 100 ps.

The alignment memories' exact enables come from the arbiter in the loop's
first cycle, whose read address had +8.6 ps at sign-off in the trial. Moved
onto a gate, that check would fall one clock-to-output of the gate (about
40 ps) ahead of the macro's clock pin and take the gate's 115 ps of setup
in place of the macro's 55 ps, so it would fail by about 90 ps on a stage
that may take no register. Their gates are therefore enabled from registers
only (design review of release 1.4, finding S1). A word is written from a
valid edge register into the column that its head record names and read
from the other three, and a bitmap read is the combine unit's, so each gate
enable is high whenever the exact enable behind it is. Taking the column
from the head records is finer than the finding's enable (any edge register
valid) and keeps the write clocks off while words of other columns pass.

The register groups of the top that the release 1.1 power breakdown found
still (``runs/top_power_breakdown.rst``, section Power that only the RTL
can save) are gated as follows, each from registers and the unit's reset
register:

==========================================  ==========================================================
registers                                   gate enabled by
==========================================  ==========================================================
``u_sched`` window entries, one gate each   the entry at the tail or the head, named by the loop's
                                            outcome or by the queued request, or the unit's reset
``u_sched`` pass-rate averages              the last step of an average update, or the reset
BIST command and fail pipes                 a set bit at the pipe's input or in any of its stages
``u_zone`` operands of the can-match test   the sequencer in its column state
``u_ingest`` batch registers of each bank   a batch command for that bank, or the reset
==========================================  ==========================================================

The expected saving at 1.2 GHz follows from the breakdown's enable rates in
the workload's steady window, and rests on the SRAMs' typical-only Liberty,
so it is an estimate:

======================================  ===============  ====================================================
clock pins                              saving, mW       basis
======================================  ===============  ====================================================
summary memories, 2 pins                6.4              enabled in 0.70% of the cycles
alignment memories, 8 pins              18.5 to 21.8     exact enables 4.25% to 8.49% (write) and 22.89% to
                                                         27.13% (read), S1's enables at the low end
page buffers, 8 pins                    about 13         one buffer takes a 32-bit page's 64 writes and 64
                                                         reads in every 256 cycles
registers, about 1,000                  about 1.3        1.33 mW at 1.0 GHz on the gated groups, less the
                                                         cycles in which their gates are open
total                                   about 39 to 42
======================================  ===============  ====================================================

The page buffers are not in the 27.8 mW that the release 1.4 power goal
takes off, which counts only the top's ten memory clock pins and its
registers. Sign-off's power runs on the workload, before and after the
change, read 168.7 and 126.4 mW for the engine, of which the memory clocks
gave 41.5 mW and the top's registers 1.6 mW (``runs/clock_gating.rst``).

Spare cells
-----------

Each level carries spare cells for changes in metal only, placed after
global placement on a grid over its rows, away from macros and blockages,
at 1% of the level's cells. A group holds two INVx1, BUFx2, NAND2x1,
NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, an AO22x1 that serves as a
multiplexer with one of the inverters, and a DFFHQNx1, with a TIEHI and a
TIELO whose nets hold every input of the group. From release 1.6 the
groups of the top's central region, between the partitions, hold a second
NAND2x1 and a second AO22x1, and every spare is named by its cell and its
number in the group (``spare_3_AO22x1_1``). The partition has 15 groups
(165 cells and 30 ties) and the top 24 (312 cells and 48 ties), about 20 um
apart over the top region. Spares are dont_touch, off the scan chains and
the clock tree, and counted apart from the placed cells.

A metal-only revision starts from the released routed top and changes only
wires, vias and the pins of the spares and ties that it takes. Release 1.5
picked its spares by a plan that wrote every connection, and a revision
stage made them and routed the changed nets. No repair runs after it,
since repair adds, resizes and moves cells. Sign-off's ``frozen`` check
held every cell's master, place and orientation, fill included, against
the released top, and the spare check of ``make check-targets`` exempted
exactly the spares that the plan listed. Both live in release 1.5's
commit; release 1.6 carries the change in its RTL.

Release 1.5 took 23 spares at the top:

==================================  =====  ===================================================
use                                 cells  kind
==================================  =====  ===================================================
pipe gate enable OR reset           9      AO22 (the other two inputs stay on TIEHI)
pipe gate enable OR reset           5      NOR2 and an inverter
pipe gate enable OR reset           1      inverter on the enable and NAND2 with
                                           ``core_rst_n``
IDCODE bit 29                       1      OAI21 of "not capture" and "not IDCODE" with an
                                           inverter on the present next state
==================================  =====  ===================================================

That is 9 AO22, 5 NOR2, 1 NAND2, 1 OAI21 and 7 inverters, and 241 spares
remain at the top. IDCODE bit 28 needed no spare: its capture term moved to
an existing net. The partition took none.

One NAND2 a group was too few for the first plan, an inverter and a NAND2
for each of the 15 gates, since six gates stand within 20 um of the reset
synchronizer with three groups near them. Each group can take three gates
in other ways (AO22, NOR2 with an inverter, inverter with NAND2), which
carried the change. Release 1.6, the next base-layer spin, gives the
groups of the top's central region a second NAND2 and a second AO22 for
such a change. Release 1.5 named its spares by role, so that its tables
read ``spare_0_mux2`` for an AO22x1.

Sign-off
--------

Each level is signed off by the installed ``signoff`` command, from a
configuration in ``signoff/`` (``sfe_part`` and ``sfe_top``). Each
configuration includes the limits of this specification, which are locked, and
names the macro models of the project. The partition is tested where it
stands, by the testbench of the top, and the top is timed with the timing
views of the partition. No target is relaxed, and each timing exception in the
constraints has a written reason beside it.

The command checks the testbench on the RTL and the netlists, coverage and
mutants, equivalence, crossings, timing in all modes at the slow and fast
corners with extracted parasitics, port budgets and skew, slew, capacitance
and fanout, placement, routing, the power grid, static drop, DRC and LVS. The
project writes no copy, wrapper or test of these checks. Scripts of the
project cover the rest:

=====================================================================  ==========================================
target                                                                 checked by
=====================================================================  ==========================================
partition utilization 52% with its macros, channel at most 12 um       the project's floorplan check
SLVT cells at most 25%                                                 the project's cell count
hold buffers under 10% of cell area at each level                      the project's hold-buffer count
clock transition at most 80 ps at every clock tree pin and corner      the project's clock pin slew check
24 chains within 2%, no hop over 40 um but across a partition edge     the project's scan check
each chain shifts                                                      a shift simulation through each chain
no control output unknown after reset                                  a short four-state simulation
timing across the hierarchy                                            a flat timing run of both levels
rate at ``LANES`` = 4                                                  ``tests/bench/run_lanes4.sh``
=====================================================================  ==========================================

CI runs the lock, design and bench checks, the early checks of each level,
and the flow up to global placement of the partition, followed by an
equivalence proof of the last netlist. ``make signoff`` rebuilds all levels
from a clean checkout and runs the command and the scripts above. Until one
such run passes at all levels, each miss stands in ``signoff/pending`` with
its figure. The clean runs of ``runs/signoff_release.rst`` (release 1.0) and
``runs/signoff_release_1_1.rst`` (release 1.1) passed at both levels, and
the list is empty. From release 1.1 the top's configuration also holds a
frozen table against release 1.0's routed top and the functional ECO's own
goals.

RTL freeze
----------

The RTL is frozen at commit 53e1789, after the first whole sign-off run of
both levels (``runs/signoff_first.rst``). That run read layouts built from
the RTL just before the freeze, so the two fixes that the freeze commit and
the one after it made for its crossing and equivalence findings wait for
the next whole run. From the freeze on, you change the RTL only for a reason
that a run record, a design review finding or a failing test gives, and the
change must name it.

One change followed the freeze, for such a reason. The top's next whole run
still failed its crossings check, because the reset synchronizer cleared its
flops asynchronously and its scan bypass had become a gate with a timing arc
from the pin. Commit 65a1cd1 samples the reset in two plain stages and builds
the bypass from kit cells, and the interface gives the two cycles of
latency that this adds (``runs/signoff_final.rst``).

Release 1.1 added one change to the frozen RTL, the TAP's output enable
(design review row E1), and made the top from release 1.0's routed top by a
functional ECO. That change stands in the RTL from release 1.3 on.

Release 1.5 adds two changes to the top's RTL, made in metal on release
1.4's routed top: the core reset in the pipes' clock gates, and IDCODE
version 2, whose value moved from the shared package into the TAP's own
file so that the partition's sources stay release 1.4's.

The outline is fixed at the freeze, and it is what the locked limits can
take: a die of 504.36 x 126.09 um and a partition of 192.618 x 57.888 um,
derived under Sizes above.

Changes by release
------------------

=======  ====================================================================
release  change
=======  ====================================================================
1.0      first release
1.1      output ``tdo_en``, high while the TAP is in Shift-IR or Shift-DR,
         added as a functional ECO of the routed top, with the partition
         unchanged; clock transition limit of 80 ps in every sign-off mode
1.2      no change of function or interface: the top is laid out again from
         release 1.1's RTL to recover area and power, with its floorplan,
         pins and grid and the partition unchanged
1.3      no change of function, interface or layout: the RTL in ``rtl/`` is
         the release's, and the interface specification gives the pass-rate
         average behind the column order and where the order is free
1.4      the 1.2 GHz grade, with release 1.3's function, interface, outlines
         and pins: output queues whose ready input selects at the last gate,
         a shorter alignment arbiter, clock gates on every memory and on the
         still register groups, chains that end in a top flop beside the
         west pins, denser M7 and M5 straps over the partitions and the
         alignment memories, and spare cells at both levels; release 1.3
         stays the 1.0 GHz grade
1.5      metal-only revision of release 1.4's top: the BIST pipes' clock
         gates open during the core reset, and IDCODE reads ``0x25FE0001``
         (version 2); the partition is release 1.4's
1.6      base-layer spin of the 1.2 GHz grade with release 1.5's RTL, pins
         and outlines: both levels laid out again with coupling-aware
         timing, a spacing rule on the clock trees' inner nets, boundary
         keep-outs and the wider spare groups, and IDCODE reads
         ``0x35FE0001`` (version 3)
=======  ====================================================================

Signal integrity
----------------

From release 1.6 the nets that must not glitch are screened by their
coupling share against a threshold derived from the receivers' noise
margins, and signal wires keep off both sides of every partition boundary,
so that no pair of wires couples across it unseen.

Coupling share
~~~~~~~~~~~~~~

The coupling share of a net is its coupling capacitance over its total
capacitance:

   x = C_c / (C_w + C_c + C_p)

``C_w`` is the wire's capacitance to ground and ``C_c`` the sum of its
couplings, both taken from sign-off's extraction of the level, and ``C_p``
is the Liberty capacitance of the pins that the net drives at the corner. A
net that crosses a partition boundary is taken whole, with the top's wire
and the wire inside each partition copy that it reaches.

When a neighbour switches while the net is held, the net's far end moves by
about

   V_g = k x V_DD,   k = (tau / t_r) (1 - exp(-t_r / tau))

where ``tau`` is the holding driver's resistance times the net's total
capacitance and ``t_r`` is the aggressor's ramp time. A receiver does not
switch while ``V_g`` stays below its noise margin ``NM``, so the threshold
is

   x_max = NM / (k V_DD)

Noise margins
~~~~~~~~~~~~~

The margins are read from each receiver's transfer curve in ngspice 45,
with the kit's BSIM-CMG models and the schematic netlists of its cells, at
the supply and temperature of the Liberty corners. The input is ramped
while the cell's other pins hold levels under which it decides the output,
and the first stage that it drives is observed. The low margin is the input
level at which the stage's gain first reaches 1, and the high margin is the
supply less the level at which it falls back to 1. A flop is read with its
clock low, so that the master follows the input, and the asynchronous pins
of ``DFFASRHQNx1`` are read on the gate that they drive, with the latch loop
held open.

Every input pin that a screened net reaches is simulated: 201 pins of 111
cells on release 1.5, whose smallest margins the table below gives, and
229 pins of 125 cells on release 1.6, whose smallest margin at FF is
0.258 V at ``OR4x2_ASAP7_75t_L`` B. Besides the synchronizer flops, the TAP's capture
flops, the clock buffers and the clock gates, the reset trees reach many
logic gates, because the core resets synchronously through the data logic.
The memories' clock pins have no transistor view in the kit and are taken
at the smallest margin of the cells.

====================================  =============  =============
receiver pin                          SS low, high   FF low, high
====================================  =============  =============
``OA211x2_ASAP7_75t_L`` C             **0.219**,     0.259, 0.398
                                      0.317
``OR4x2_ASAP7_75t_L`` A               0.224, 0.313   **0.258**,
                                                     0.405
``DFFASRHQNx1_ASAP7_75t_L`` RESETN    0.234, 0.303   0.275, 0.381
``SDFHx1_ASAP7_75t_L`` SE             0.239, 0.276   0.275, 0.345
``INVx1_ASAP7_75t_L`` A               0.259, 0.277   0.305, 0.351
``BUFx12f_ASAP7_75t_L`` A (clock)     0.259, 0.277   0.305, 0.351
``ICGx1_ASAP7_75t_R`` CLK             0.278, 0.274   0.328, 0.356
``DFFHQNx2_ASAP7_75t_R`` D            0.286, 0.273   0.331, 0.357
``DFFASRHQNx1_ASAP7_75t_R`` D         0.286, 0.273   0.331, 0.357
``SDFHx1_ASAP7_75t_R`` D              0.290, 0.265   0.337, 0.348
====================================  =============  =============

Margins are in volts. The LVT gates with stacked pull-ups set the smallest
margin at both corners.

Holding driver and glitch
~~~~~~~~~~~~~~~~~~~~~~~~~

The weakest driver on a screened net of release 1.5 is ``HB1xp67``, a hold
buffer on reset and test-mode nets, whose output stage has two fins. It is
simulated at its Liberty limit of 23.04 fF, and ``INVx1``, the output stage
of every x1 flop, at its own limit of 46.08 fF. The victim is an M4 wire of
eight sections at 0.156 fF and 18 ohm a micron, as the kit's extraction
rules give a 192 um run beside one neighbour, coupled to an ideal
aggressor ramp and loaded by an ``INVx1`` at its far end. The aggressor's
edge is swept down to 5 ps from 10% to 90%, faster than any edge in the
kit's tables (``BUFx16f`` gives 9.2 ps into 11.5 fF at FF).

The glitch at the far end, in mV, with ``INVx1`` holding the net low:

=======================================  ====================  ====================
case                                     SS                    FF
=======================================  ====================  ====================
share 0.1 to 0.7, 46.08 fF, 5 ps         62, 124, 186, 248,    75, 151, 226, 302,
                                         310, 370, 433         376, 450, 526
share 0.3, 46.08 fF, 5 to 80 ps          186, 186, 185, 183,   226, 226, 225, 220,
                                         171                   200
share 0.3, 5 ps, 2 to 46.08 fF           113, 154, 174, 184,   97, 164, 203, 222,
                                         186                   226
=======================================  ====================  ====================

The glitch grows in proportion to the share. At their Liberty limits both
holders are too slow to hold the net through any edge in the kit, so ``k``
is close to 1 and the threshold rests on the receivers' margins. ``HB1xp67``
at 23.04 fF gives ``k`` = 0.976 at SS and 0.965 at FF, and ``INVx1`` at
46.08 fF gives 0.987 and 0.982, which set the threshold.

Threshold
~~~~~~~~~

======  ======  ======  ====================================  =====  =========
corner  supply  temp.   smallest margin                       k      threshold
======  ======  ======  ====================================  =====  =========
SS      0.63 V  100 C   0.219 V, ``OA211x2_ASAP7_75t_L`` C    0.987  0.35
FF      0.77 V  0 C     0.258 V, ``OR4x2_ASAP7_75t_L`` B      0.982  0.34
======  ======  ======  ====================================  =====  =========

At FF the supply is 22% higher than at SS, but the smallest margin only 18%
higher, so FF is the stricter corner. The smaller threshold, 0.34, holds at
both corners. A net that crosses between ``clk`` and ``tck`` must stay
within a tenth of it as well, below 0.306, since it is sampled with no
timing relation to its neighbours.

``make noise-threshold`` runs the decks in ``checks/noise_threshold/decks``
and writes ``threshold.tsv`` and ``margins.tsv`` beside them, and the
keep-out table below. When a layout brings receiver pins that the margin
table lacks, the screen fails. You then write the decks again from the
screen's receiver list, with ``NOISE_RECEIVERS`` set to its
``receivers.tsv``.

Boundary keep-outs
~~~~~~~~~~~~~~~~~~

A partition routes M2 to M6 up to its edges, and the top's wires in the
channel and beside the partitions' inner edges can run parallel to them for
up to 192 um. Neither level's extraction sees such a pair. Each partition
therefore keeps its signal wires ``W`` tracks inside its channel-facing
edge (its own south edge in every copy) and its inner edge (its own east
edge), with the pins' access left free, and the top keeps its wires ``W``
tracks off the partition's outline. The nearest wires across a boundary are
then ``2 W + 1`` tracks apart, centre to centre. The floorplan check holds
both keep-outs at both levels.

The width comes from test pairs: two parallel wires of 192 um on one layer,
``2 W + 1`` tracks apart, extracted with the kit's rules as sign-off
extracts, with couplings down to 0.001 fF kept. Each pair stands alone over
the substrate, which gives the least ground capacitance and so the largest
share, and each wire is loaded by the smallest receiver pin of the screened
nets (0.30 fF at SS, ``HB1xp67`` A).

=====  =============  =============  =============  =============  =============
``W``  M2             M3             M4             M5             M6
=====  =============  =============  =============  =============  =============
0      0.696          0.682          0.714          0.708          0.671
1      0.343          0.378          0.406          0.412          0.348
2      0 (0.170)      0 (0.185)      0.168 (0.265)  0.176 (0.278)  0 (0.189)
4      0              0              0              0 (0.023)      0
=====  =============  =============  =============  =============  =============

The shares are the larger of SS and FF, which differ by less than 0.001,
against the threshold of 0.34. The kit's rules tabulate coupling up to a
spacing of three or four tracks (0.108 um on M2 and M3, 0.192 um on M4 and
M5, 0.24 um on M6) and give none from the next entry on, so the extraction
reads little or no coupling from ``W`` = 2. The figures in parentheses
extend each layer's last two tabulated couplings in a straight line
instead, and the width is chosen on the larger figure.

Two tracks on each side would therefore do on every layer (0.072 um on M2
and M3, 0.096 um on M4 and M5, 0.128 um on M6). The layout keeps 0.64 um on
each side, which was set before the test pairs were run: 13 tracks of M4
and 10 of M6, so that the nearest wires across a boundary stand 1.28 um
apart and the rules give no coupling between them at all. Both sides must
keep out: with the top's keep-out alone, a wire at the partition's edge is
``W + 1`` tracks from the nearest top wire.

Along a partition's south edge, which faces the channel, every layer from
M2 to M6 is blocked. Along its east edge, where all its pins stand, only
the vertical layers M3 and M5 are blocked, because wires there run along
the edge, while the horizontal layers carry the pins' own wires across it.
Each strip is cut around a pin on the pin's layer, one track either side,
and holds no cell, since a cell in it could not reach its pins. The top's
channel strips stop 2 um short of the die's west edge, where the TAP and
scan pins stand in the channel. The channel of 10.08 um loses 1.28 um to
the two keep-outs, 26 of its 210 M4 tracks, for some 55 nets.

Clock routing rule
~~~~~~~~~~~~~~~~~~

Every clock net from a root through the last buffer level takes a
non-default rule of double spacing on M2 to M7, the layers that the trees
use (M4 to M6 in the partition, M4 to M7 in the top, and the lower ones
for their vias). A net into a partition's clock pin counts as such a net.
The leaf nets, from the last buffer to the register and memory clock pins,
keep the default rule. Release 1.5's tree builder had given double spacing
to about half of its levels on its own; release 1.6 builds the tree
without that and gives the rule to every inner net. No width is doubled,
because clock-pin slew at SS stays under release 1.5's at both levels and
no inner net's resistance sets a slew.

Crosstalk-aware timing
~~~~~~~~~~~~~~~~~~~~~~

Each level's final layout is extracted by sign-off with its coupling
capacitances kept. ``make check-crosstalk`` times it in every mode, setup
at SS and hold at FF, each level alone and both flat, with the router's
coupling term: every net's delay grows or shrinks by its share of coupled
wire and by the neighbours whose timing windows meet its own. The target is
no negative slack. A control run with the term off must equal sign-off's
worst slack, and the flat check's, within 1 ps, so that only coupling
differs. Beside it, a screen takes every coupling capacitance grounded at
twice its value on late edges and at none on early ones, with no windows.
The screen is not a bound: a slow victim beside a fast aggressor can see
more than twice its coupling. An end that fails the screen alone is listed
with its reason in ``checks/crosstalk_screen.tsv``; one that fails both
must be mended.

The layout aims at the same timing: every stage from the floorplan on
repairs with the coupling term on, and hold is fixed with buffers rather
than delay cells where a delay cell's slow edge would take setup. The
partition's ECO keeps the term. The top's ECO repairs first without it,
on sign-off's timing, because with it throughout the hold cells put the
top over its cell area bound. It then pads the ends short of hold with
the term, each with a delay cell sized to its lack where its setup
allows, the ends that lack least first and up to that bound, and repairs
setup with the term last. The memories' write pins that lack most stay
short, so the top's crosstalk-aware hold is a listed miss.

Noise screen
~~~~~~~~~~~~

``make check-noise`` screens the final layout of both levels at SS and FF
on the extractions and netlists of the sign-off runs. It finds each class
from the netlist and follows every net through buffers and inverters:

===================  ==========================================================
class                nets
===================  ==========================================================
resets               ``rst_n`` and ``trst_n`` from their ports, the reset
                     synchronizer's stages and selector (``core_rst_n``), the
                     ``part_rst_n`` and ``unit_rst_n`` registers, and the
                     partition's ``rst_n``
clock                every net of the ``clk`` and ``tck`` trees, through
                     buffers, inverters and clock gates, at both levels
test mode            ``scan_en`` and ``scan_mode``, the TAP's instruction
                     register, the BIST run register and the collars'
                     ``test_active``, and the partition's ``bist_run``
                     and ``test_run``
partition input      top nets to a partition input whose routed length is
                     over 74 um
crossing             every net on a path from a ``clk`` register into a ``tck``
                     register, or the other way, found from the netlist;
                     each crossing in sign-off's report must be among them
===================  ==========================================================

A port register of the top stands in the 14 um strip beside its partition,
2 um off the edge, and reaches any pin of the 57.888 um inner edge within
16 + 57.888 um. A longer wire comes from beyond the strip, so 74 um counts
as long.

A net fails over the threshold, and a crossing net from a tenth below it,
unless ``checks/noise_cures.tsv`` lists its cure: the net or a pattern, its
class, the cure and its reason. The screen also fails on a missing file, a
line that it can't parse, an empty class and a receiver pin without a
margin. It writes the classes, every net with its driver, its largest
aggressor and its length, and the receiver pins to its folder under
``build/checks``.

The screen leaves out the following:

* Sign-off's extraction grounds couplings under 0.1 fF, which lowers the
  share of short nets.
* The share counts every neighbour as switching the same way at once, and
  the margins are static, which makes the screen pessimistic for nets that
  are sampled only at a clock edge.
* The memories' pins have no transistor view.

What the analysis leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The router's coupling term goes by each net's wire capacitance, the
  cells' places and the timing windows, not by the routed wires. A spacing
  rule or a keep-out lowers it only through the smaller wire capacitance,
  and a shield, which keeps that capacitance, would not lower it at all.
* The term never delays a clock net, so the clock rule does not show in the
  crosstalk-aware timing; the screen and the noise screen see it.
* The three worst victims are simulated in ngspice on their extracted
  networks as a check on the term, not on every net.
* The memories have typical-only timing views and no transistor view, so
  paths through them and their pins' noise margins are estimates.
* The top's M7 straps over a partition are absent from the partition's own
  extraction; the run record gives the measured change of its M6 nets.
* Sign-off's extraction grounds couplings under 0.1 fF.
