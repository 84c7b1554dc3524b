Caliper-SFE design review
=========================

The plan of Caliper-SFE was reviewed against the statement of work before
design work began, and the interface was reviewed a second time once it was
written. Each review worked concrete cases through the design and kept only
faults that it could show. The tables below give each failing case, its
severity, the fix or the reason for none, and the run or check that must
show the case handled. The third table holds faults found while the
specification was written, the fourth those found in verification, the
fifth those found in layout and sign-off, including the one change of the
architecture since the plan review, which was reviewed in the same way, and
the sixth those found when every cover of these tables was read against the
runs that exist, and the seventh those of release 1.1.

Runs named ``+test=...`` are runs of the top testbench, and all twelve
passed on the RTL of the freeze commit. The loop assertion is an assertion in ``sfe_top`` that
judges every page whose 7-cycle window holds no ``fetch_ready`` stall, no
reset and no BIST run, so the runs without stalls judge every page. Windows
with stalls are measured by the top's unit testbench, whose contention runs
present the last words of all four partitions in one cycle (``+sync_last``),
with and without ``fetch_ready`` stalls. A cover marked not run has not been
run on a design that holds the fix.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A predicate change is held at the head of the stream until every row
       group in flight has left. Row group 5 waits for its column-1 page,
       which stands behind the held beat, so the stream stops for good. A
       summary reload into the idle half of the store also overwrote the
       next batch.
     - serious
     - Configuration is kept per batch in two banks, and the next bank loads
       while the current batch runs. The predicate travels with its page,
       and the source sends a batch only after the batch two before it has
       sent its last bitmap.
     - ``+test=batches``
   * - R2
     - With beats shared among all open fetches, the eight fetches opened at
       the start load four at a time, the partitions scan in step, and a
       cycle model gives 37.0 cycles a page at 4 lanes, 33.8 at 5 and 32.2
       at 6.
     - serious
     - The fabric contract and the testbench model have two pseudo-channels,
       each returning one page at a time at one beat every two cycles. Row
       groups rotate over the partitions, and the refill condition is
       stated.
     - ``+test=workload``, ``tests/bench/run_lanes4.sh``
   * - R3
     - A row group that takes its alignment slot when it opens holds it for
       1,007 to 1,039 cycles at 4 lanes while one group starts every 128, so
       7.9 to 8.1 of the 8 slots are needed and the interval is 32.5 at best.
     - serious
     - The scheduler tracks up to 16 groups, and a group takes its slot at
       its first selection word, in opening order, which needs about 7.1
       slots. ``sel_ready`` holds a partition while none is free.
     - ``tests/bench/run_lanes4.sh``, ``+test=slots``
   * - R4
     - ``scan_en`` is held constant in every mode, so its tree to the scan
       enable pins across the strip is never timed, its port budget can't be
       checked and the shift paths get no hold repair.
     - serious
     - ``scan_en`` is free and timed in shift mode and in the layout flow,
       ``trst_n`` is free in tap mode, and ``rst_n`` is held in no mode.
     - sign-off ``slack`` in shift mode at SS, TT and FF, in the clean
       ``make signoff`` (``runs/signoff_release.rst``): both levels pass,
       the top with +3.1 ps of hold at FF, after the ECO stage mended the
       1.9 ps miss of the earlier layout (``runs/grid_and_eco.rst``)
   * - R5
     - The 256x128 model of the kit stores the OR of the new and the old
       word. March C- then fails its first read of 0, and a summary minimum
       of 0x01 reloaded over 0x10 is stored as 0x11, which prunes a group
       that holds 1 under ``x < 5``. The 64x64 model has one port and the
       64x256 model is a stub.
     - serious
     - The project writes its own model of each macro and names it in every
       configuration.
     - ``+test=bist`` and ``+test=bist_fault`` on the RTL and in sign-off
       ``gatesim`` of each level on its synthesized and final netlists,
       with the other level as RTL, so no run yet holds all 14 macros
       behind final gates (row C1). ``+test=prune`` with a summary reloaded
       over an older one
   * - R6
     - With an AND tree, column 0 leaves rows 0 to 9 alive and column 1
       passes only rows 100 to 109. The bound of every word is then 0, but
       an alive flag that is only ever ORed stays 1, and columns 2 and 3
       are fetched for an empty group.
     - serious
     - The flag is cleared at the first word of each page and decided at
       its last.
     - ``+test=prune`` with disjoint column results, checking the fetches
   * - R7
     - The throughput figure counts the start and the drain. It can't fall
       below 32, and a drain in which one partition loads alone runs at half
       rate (64 pages with 16 lone beats give 32.25).
     - minor
     - The workload sends at least 96 pages and is measured from the 17th
       page to the 17th from the end.
     - ``+test=workload``
   * - R8
     - A summary addressed by alignment slot uses 8 of 256 words and leaves
       no idle half for the next batch, and pruning must read a summary
       before its group has a slot.
     - minor
     - The address is the bank bit and the index of the group in its batch,
       with at most 128 groups a batch.
     - ``+test=batches`` with two full batches of 128 groups
   * - R9
     - At 4 lanes all four partitions can present a word in one cycle. Four
       writes can then meet on the write port of one alignment memory, or
       three tree reads and a bitmap read on one read port.
     - minor
     - The top takes one word a cycle, last words first, and tree reads go
       before bitmap reads. The wait counts in the 7 cycles.
     - the top unit testbench's contention runs at 8 and 4 lanes and its
       word order check, in both simulators in ``make ci``; loop assertion,
       ``tests/bench/run_lanes4.sh``, ``+test=random``
   * - R10
     - A request queued behind another keeps ``fetch_valid`` high, so the
       loop's end can't be taken from its rise, and ``fetch_ready`` low for 8
       cycles makes the 7-cycle limit impossible to meet.
     - minor
     - The loop ends at the first cycle in which the request is presented,
       and cycles in which ``fetch_ready`` is low for an older request don't
       count.
     - the top unit testbench's contention runs with stalls of 1, 8 and 16
       cycles, which count stalled cycles out and read 7 cycles, and its
       fetch queue order check, in both simulators in ``make ci``. The loop
       assertion doesn't judge the stalled windows of ``+test=stalls``
   * - R11
     - At an estimated 1.3 W/mm², one source point for each bump reads about
       2.2% of drop in the top, which is over its share.
     - minor
     - Each bump is given as several source points on the M9 straps under
       its pad, and the split is 2.0% in the top and 0.4% in the partition.
     - sign-off ``ir`` in the clean ``make signoff``, over the steady
       window: the partition reads 0.16%, the top 1.81% on VDD and 1.66%
       on VSS (row L6)
   * - R12
     - The six SRAMs of the top have 844 inputs. With about five hold
       buffers on each, as macro pins have needed elsewhere, the buffers
       take 246 um², against a limit of about 182 um² for the top.
     - minor
     - The clock pins of the SRAMs join the register tree after clock tree
       synthesis, so that the macros are not clocked early.
     - the project's hold-buffer count (``make check-targets``) on the
       final layouts: 3.30% of cell area in the partition and 7.27% in the
       top

Interface review
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Row groups that wait for an alignment slot hold their partitions, and
       the page that would let an older group finish and free a slot stands
       behind them. The engine hangs.
     - serious
     - Row group ``n+8`` is opened only after every group up to ``n`` is
       pruned, complete or has issued its last fetch. The interface states
       the rule.
     - ``+test=slots``, ``+test=prune``
   * - S2
     - A plain overlap test prunes groups that match through negate or
       NULL. With negate and a range of 10 to 20, a group whose summary is
       30 to 40 is pruned although every row matches. With ``null_en`` and
       ``null_match`` set, a group whose values miss the ranges is pruned
       although its NULL rows match.
     - serious
     - The pruning rules of the interface, section Summaries and pruning.
     - ``+test=prune``
   * - S3
     - A page of the next batch loads a new predicate into the partition
       and changes the page that is being scanned.
     - serious
     - The predicate and layout are kept for each page buffer.
     - ``+test=batches``
   * - S4
     - Pages fetched before a reset arrive after it and are taken as the
       answers to new fetches.
     - serious
     - The fabric contract drops everything owed while ``rst_n`` is low, and
       the reset has a minimum length.
     - ``+test=resets``
   * - S5
     - A group finishes a page, but a newly opened group has taken the freed
       buffer, so the next-column fetch finds no free buffer and misses the
       7-cycle limit.
     - serious
     - A group keeps its partition and the buffer that its page has left,
       and groups rotate over the partitions by row group number.
     - loop assertion
   * - S6
     - Nothing says which pseudo-channel serves a fetch. A fabric that puts
       the pages of all four partitions on one channel halves the rate, and
       the testbench model need not match the fabric.
     - serious
     - The channel is ``fetch_group[0]``, the fabric model follows it, and
       the rotation gives each channel two partitions.
     - ``+test=workload``, ``tests/bench/run_lanes4.sh``

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The summary covers the non-NULL values, but with ``null_en`` at 0 the
       predicate has no NULL. A column with NULL code 0, ``null_en`` 0 and a
       range of 0 to 5 holds NULLs and the values 100 to 200. The summary of
       100 to 200 prunes the group, although a scan selects its rows that
       hold 0.
     - serious
     - The specification reads NULL as the predicate does, so with
       ``null_en`` at 0 the summary must cover every value, the code
       included. The interface is silent on this and should say so.
     - The reference model of the testbench builds its summaries so
       (``+test=prune``, ``+test=random``). The engine can't detect a source
       that breaks the rule.
   * - P2
     - A batch whose only enabled term has an empty mask selects every row
       but has no live column. No page is fetched, so no selection word
       claims a slot, and the bitmap of the group is never sent.
     - serious
     - Such a group is complete when it is opened, takes no buffer or slot,
       and the combine unit sends eight words of all ones in its place.
     - ``+test=prune``, with a batch whose only enabled term is empty
   * - P3
     - A register behind a clock gate that is closed while ``rst_n`` is
       low sees no clock edge, so its synchronous reset never takes effect
       and it keeps its old value after the reset.
     - serious
     - The enable of every clock gate includes the reset.
     - ``+test=resets``, the four-state reset check
   * - P4
     - The opening rule counts "up to ``n-8``" by row group number, but the
       first number of a batch is free and numbers wrap at 2^24. If batch B
       starts at group 0 after batch A, the rule is vacuous for the first
       eight groups of B, more than eight groups open at once, and the hang
       of S1 returns.
     - serious
     - The rule counts in opening order, the group opened eight before. The
       interface should change its wording.
     - ``+test=batches``, ``+test=slots``
   * - P5
     - The refill condition ``latency + 64 + loop <= 512/LANES``, read
       literally, fails at 8 lanes (103 > 64), although the rate holds
       there because a partition needs only one page every 128 cycles.
     - minor
     - The condition is stated for one buffer round trip,
       ``latency + 64 + loop <= 256 - 512/LANES``, which is the same at
       4 lanes.
     - ``+test=workload``, ``tests/bench/run_lanes4.sh``
   * - P6
     - In scan mode ``rst_n`` bypasses the synchronizer and reaches the
       reset logic of every flop at speed, but the plan gives it no budget,
       so the path from the port is unconstrained in capture mode.
     - minor
     - ``rst_n`` is bounded to one ``clk`` cycle in every mode.
     - sign-off ``slack`` in capture mode, in the last whole runs of both
       levels: the ``rst_n`` paths meet the bound, and the top's one miss
       there is the scan hop of R4
   * - P7
     - A BIST run started while a bitmap word is presented and
       ``bitmap_tready`` is low drops ``bitmap_tvalid`` without a transfer,
       which the handshake rule of the interface forbids.
     - minor
     - You start BIST only while the engine is idle, directly after
       ``rst_n``. The interface should state the exception.
     - ``+test=bist``
   * - P8
     - Pass and the failing-macro map are read before done. The map can
       still change under the capture, so a read in the last cycles of a run
       can miss a failing macro.
     - minor
     - Pass and the map are captured behind the synchronized done, and you
       read them only after done reads 1.
     - ``+test=bist_fault``, ``+test=crossing``
   * - P9
     - A command for a bank in use, sent while that batch is still owed
       pages, is held at the head of the stream. The pages that would end
       the batch stand behind it, so the stream stops until ``rst_n``, not
       for a while.
     - minor
     - None. The rule for the source forbids the case, and the specification
       states that the stall lasts until ``rst_n``.
     - none, since the case lies outside the contract

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The scheduler wrote its column order at a computed part-select index
       (``order[2*position +: 2]``). The mutation check simulates the RTL as
       written back from its elaborated netlist, where that write is a shift
       of the column number by a negative amount. The compiled simulator of
       the testbench reads the shift as none, so every column lands in
       place 0, the order stays zero, and every run fails on a second fetch
       of column 0 or a fetch of a column that is not live. The same
       simulator on the RTL, synthesis and a four-state simulator on the
       written-back netlist all read it correctly.
     - serious
     - Each column's rank is summed on its own, and each place of the order
       takes the column whose rank matches it, at a constant index. The
       function is unchanged.
     - signoff mutants (every run passes with no mutant on), signoff
       gatesim at both levels
   * - V2
     - The fabric contract let a channel send its next page's first beat in
       the cycle after the last beat of its previous page. Both pages can
       go to one partition, which takes one beat every two cycles, so the
       second beat can't be forwarded, ``page_tready`` falls and the other
       channel's beats wait as well.
     - minor
     - The contract and the testbench's fabric model keep one beat every two
       cycles on each channel across page boundaries.
     - ``+test=widths``, ``+test=random``
   * - V3
     - The interface refused a command for a bank in use with
       ``page_tready`` low. ``page_tready`` is registered, so the beat is
       taken before its command is decoded, and the engine can't refuse it.
     - minor
     - The command is taken and held inside the top, and applied once its
       bank is free, with ``page_tready`` low until then. The interface
       states this.
     - ``+test=batches``, which checks that the last command of a batch
       waits for its bank and that no running batch changes

Found in layout and sign-off
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan's top region of about 78 um can't hold the top. The top
       synthesized to 23,995 cells and 7,430.8 um², 3,744.9 um² of it
       memories. At the south edge, each partition needs an 18 um port strip
       with its clearance, and the four alignment memories stand as two
       facing pairs that take 73.44 um with their halos, 109.4 um in all, so
       the second pair doesn't fit in 78 um.
     - serious
     - The top region is widened to 119.124 um. The partition is derived
       again from its routed area for 52% utilization at that width, at
       192.618 x 57.888 um, and the die becomes 504.36 x 126.09 um with a
       10.08 um channel, still 4:1. This changes the architecture's
       floorplan, and the specification, section Sizes, gives the
       derivation.
     - the floorplan check on both routed levels at the new size (52.1%
       partition utilization, top region 119.12 um, channel 10.08 um), in
       the run records Partition resized to 52% and Last whole sign-off
       runs
   * - L2
     - The partition's inputs ``cfg_column`` and ``scan_mode`` are never
       read. The page's tag already names its row group, the partition's
       reset comes registered from the top, and its clock gates take
       ``scan_en``, so the ports and the top's column register behind them
       serve nothing.
     - minor
     - Both ports, the register and the partition's ``scan_mode`` case
       analysis are removed.
     - signoff structure of the partition: passed in its last whole run
   * - L3
     - The enable of the alignment store and the scheduler was a gate on the
       reset synchronizer's output. The asynchronous assertion of
       ``rst_n`` then reaches the read address pins of the alignment
       memories, and clock gate latches, through logic in mid-cycle.
     - serious
     - Both units take the enable from a register. The port registers keep
       the direct enable, so that the three handshakes still fall at the
       first clock edge of a reset.
     - all twelve testbench runs, ``+test=resets``. The top's next whole run
       still failed crossings, which row L5 answers
   * - L4
     - The top's equivalence check compares the partitions' ``scan_in``
       pins with the synthesized netlist, where they come straight from the
       top's ports. The scan stitch moves them to the end of each top
       segment, so 24 pins differ although the function is the same.
     - minor
     - The top's sign-off configuration holds those pins at 0 for the
       comparison, beside ``scan_en``, since it takes no instance pins
       among the inserted ports.
     - signoff equiv and rtl of the top: passed in its last whole run
   * - L5
     - The reset synchronizer cleared its flops asynchronously, so the pin's
       edge still reached every synchronously reset register through logic,
       and synthesis built the ``scan_mode`` bypass as an OA222 whose
       consensus term keeps a timing arc from the pin with ``scan_mode`` at 0.
     - serious
     - The synchronizer samples the pin in two plain stages, for assertion
       too, and the bypass is an AO22 and an inverter of the kit. The ports
       now fall at the third clock edge of a reset, which the interface
       states.
     - signoff crossings of the top: passed in its last whole run;
       ``+test=resets`` and ``+test=crossing``
   * - L6
     - The top's grid, with 1.6 um M8 and M9 straps paired every 8 um, read
       3.1% of static drop against the top's 2.0% at the workload.
     - serious
     - The straps are 2 um wide, the layers' widest, in pairs every 6 um,
       which read 2.27%. The rest of the drop lay along the partitions'
       M6 pins to the nearest M7 strap, so M7 now stands every 5.4 um over
       the whole die, and each bump feeds points along its whole pad.
     - signoff ir of the rebuilt top: 1.81% on VDD and 1.66% on VSS, at
       an alignment memory (``runs/grid_and_eco.rst``)

Found when the covers were read against the runs
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The README's results and row R5 read as if the BIST passed on the
       final netlist. Sign-off simulates the top's netlists with the
       partitions as their RTL, and the partition's netlists with the top
       as RTL. In the partition's run the six memories of the top sit
       behind RTL, and in the top's run the eight page buffers do, so no
       run holds all 14 macros behind their final gates at once.
     - serious
     - The covers say what was run. ``make check-bist`` simulates the
       top's routed netlist with the partition's in all four copies and
       the memory models, with no RTL below ``sfe_top``: ``+test=bist``
       through the TAP, a stuck bit in each of the 14 macros at its own
       word, and one in a single page buffer. Each model counts every
       word's March C- operations.
     - sign-off ``gatesim`` of each level, one level at gates: passes.
       ``make check-bist`` on the ECO netlists of both levels: map 0x0000
       clean, 0x3FFF with a fault in each macro, 0x0020 with one in
       ``u_part2``'s second page buffer, every word of all 14 macros
       through the full sequence (``runs/bist_final_netlist.rst``)
   * - C2
     - The covers of R5 (the top's BIST on its final netlist) and R11 (the
       top's drop) read not run, although the top's last whole sign-off run
       ran both: ``gatesim`` passed ``+test=bist`` on the top's synthesized
       and final netlists, and ``ir`` read 2.27%.
     - minor
     - Every cover was read against the whole sign-off runs, their figures
       and the run records, and R4, R5, R9 to R12, P6 and L1 were brought
       up to what was run.
     - this table, against the run record Last whole sign-off runs
   * - C3
     - The ``+test=bist_fault`` run plants a fault in one summary memory
       only. Three BIST mutants survive in the last whole runs, which a
       fault list over several macros would kill: in the partition, the
       clear of page buffer 1's fail flag stuck at 1, and in the top, the
       reset value of the clear in the collar of column 2's alignment
       memory stuck at 1 and the reset of partition 1's fail return
       pipeline inverted.
     - minor
     - The fault run plants a stuck bit in both page buffers of
       ``u_part0`` to ``u_part2``, both summary memories and all four
       alignment memories, each group at its own word
       (``+fault_words``), and the map must read 0x3F3F. Top mutant 7
       survives: it holds the zone memory's chip enable at 1 outside test
       mode, which only adds an idle read while the BIST is not running,
       so no fault run reaches it. The page buffers' faults pass only
       because the bench's later traffic happens to leave every bitmap
       unchanged.
     - sign-off ``mutants`` on ``bench,mutants`` runs of both levels:
       top mutants 11 and 107 and partition mutant 9 now killed, top 7,
       90, 92 and 99 and partition 6, 12, 18 and 90 survive, within the
       bars
   * - C4
     - The unit testbenches under ``tests/unit`` are the only measure of
       the loop bound in windows with ``fetch_ready`` stalls (R10) and of
       the four-word contention (R9), yet CI doesn't run them.
     - serious
     - ``make ci`` runs every unit testbench through ``tests/unit/run.sh``
       in Verilator and in the four-state simulator, through the hook in
       ``tools/``, and fails on any miss or missing file. Two contention
       runs were added: 16-cycle ``fetch_ready`` stalls, and
       ``fetch_ready`` low for 8 cycles from the moment all four last words
       arrive. The reset synchronizer's check still expected the clear
       straight from the pin and now follows the specification. A fetch
       queue cut to three requests survives every run, since no run holds
       an older fetch at the port while four partitions end together.
     - CI step ``tests/unit/run.sh``: 98 results pass, every contention run
       reads a longest loop of 7 cycles (``tests/unit/README.rst``)
   * - C5
     - The partition is placed at a density of 0.60 while its rows are
       about a third full, so roughly the west fifth of every copy stays
       empty and the lanes' current concentrates near the page buffers.
     - minor
     - A placement at 0.38, near the rows' fill, spread cells into the
       west fifth (30.5% filled against 1.8%) but left the drop at the
       page buffers' own pins (0.161% against 0.162%), since they draw
       13.8 of the partition's 21.8 mW. It gained 11.6 ps of setup that
       was not needed, lost 3.4 ps of hold at the input ports, and took 19%
       more wire. The partition stays at 0.60, and ``flow/README.rst``
       (Placement density) says why.
     - ``runs/partition_density.rst``: both placements routed, with
       ``--only power,ir`` and ``--only slack,electrical`` on each

Release 1.1
-----------

These rows come from reading release 1.0 for release 1.1 and from the runs
that release 1.1 added. Runs were made first on release 1.0 (commit
967319c) and then on the functional ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``tdo`` has no output enable. A chip that chains or multiplexes the
       TAPs of sixteen engines can't tell when an engine's ``tdo`` carries
       data, and IEEE 1149.1 holds TDO inactive outside the shift states.
     - serious
     - Output ``tdo_en``, a falling-edge register of the TAP that is 1 in
       Shift-IR and Shift-DR and cleared by ``trst_n``, added by a
       functional ECO of the routed top (``eco/rtl.patch``): 4 cells and 9
       nets, then 9 buffers on its 250 um wire; every 1.0 cell kept its
       place and 99.97% of the nets their wiring.
     - the bench's TAP monitor in every run, ``make check-bist`` on the
       final netlist (915 to 921 TCK edges a run), ``make check-xprop``,
       sign-off ``frozen`` and ``equiv`` (``runs/functional_eco.rst``)
   * - E2
     - No run resets the TAP through TMS alone, or asserts ``rst_n`` or
       ``trst_n`` late in a BIST run and starts a second one after it.
     - minor
     - ``+test=tap_reset`` and ``+test=bist_resets``. Both passed on
       release 1.0 as on 1.1, so no RTL fix followed. The runs showed that
       a TMS reset out of Shift-DR of BIST_CTRL with ``tdi`` high passes
       Update-DR and starts a run, as IEEE 1149.1 defines, which the test
       guide now states.
     - ``runs/tap_resets.rst``: all twelve bench runs on both releases;
       nine of ten RTL faults caught
   * - E3
     - The ECO stage counted slew and load violations from a report that
       only prints, so its count was always 0, and a scene with only such
       violations would have been saved as having nothing to fix. Its hold
       repair also ran whenever any margin was missed, and padded 1,056
       ends that met hold for two slew misses.
     - serious
     - The stage takes the counts from the timer and repairs setup and
       hold only in a scene that misses their margins. Both levels' 1.0
       layouts come out unchanged, since they had no violation.
     - the partition's and the base's ``eco.def`` rebuilt byte-identical;
       the ECO stage of 1.1 fixed the new wire's slew
   * - D1
     - The README names the tag ``release-1.0``, but a fresh clone holds no
       tag.
     - minor
     - ``doc/releases.rst`` names every release by its commit, sign-off
       runs and changes, and the README cites it.
     - ``doc/releases.rst``
   * - D2
     - Each own check (scan, four-state, flat, targets, BIST, feed points,
       hand-off) failed on a bad input once by hand, and sign-off listed no
       project fault, so no run repeats the trials.
     - minor
     - Seven ``[[fault]]`` entries plant a damaged built file from
       ``tests/faults`` and run the check, which must pass on a clean copy
       and fail with its message. The hand-off entry runs at release only.
     - sign-off ``faults``: partition 2 of 2 and top 4 of 4 caught, and the
       hand-off entry 1 of 1 (``runs/own_check_faults.rst``)
   * - D3
     - Sign-off's ``rtl`` check of the top leaves ``u_align.count_word[2]``
       to ``[6]``, the sum of eight byte counts, to 64 random runs in
       release 1.0 and in the ECO. No bench checks the value: with bit 4
       inverted in the RTL all twelve runs still pass.
     - minor
     - None in the design or the flow. Synthesis kept all seven bits and
       their 32 inputs by name and merged nothing. The points equal the RTL
       for every input, unreachable counts included, and exceed only the
       check's budget of 3,000 conflicts a point on the full-adder tree
       (about 15,000 proved each). The equivalence tool proves the routed
       tops of 1.0 and 1.1 equal to their RTL. Four bench runs reach all 65
       values of the sum.
     - ``make equiv-final-top`` on the 1.1 top: equivalent
       (``runs/rtl_undecided_points.rst``)
   * - D4
     - The top places 40,296 cells against 23,393 synthesized with no
       account of the 16,903 added, and its 5,439 hold buffers (6.19%) have
       no known cause.
     - minor
     - ``checks/cell_breakdown.tcl`` sorts every cell: 17,079 added and 176
       removed (repair 9,693, hold 5,439, clock 798, port 694). Hold buffers
       serve scan hops (3,126), page inputs (1,312), memories (500),
       functional paths (364) and partition outputs (131). The hops need
       them for skew between consecutive top scan cells, while partition
       registers are clocked within 3 ps of the top's mean. Stitching with
       the clock in view would save up to 3,126 buffers (188.8 um2, hold
       share 3.02%), not tried.
     - ``runs/top_cell_breakdown.rst``, FF and SS, release 1.0 layout
   * - D5
     - Neither constraints file limits the clock transition, so the 27
       clock pin slew items of ``make own-checks`` read N/A while the worst
       clock pin slew at SS is 58.0 ps in the partition and 65.3 ps in the
       top.
     - minor
     - The specification (Clocks and modes) sets 80 ps at every corner, and
       both constraints files set it with ``set_max_transition
       -clock_path`` in every sign-off mode. The layout's own mode leaves it
       out, since the placer's repair reacted to it and release 1.0's
       layouts must be rebuilt unchanged.
     - ``make check-targets``: 27 items pass, worst 58.0 / 42.7 / 39.9 ps
       (partition, SS / TT / FF) and 65.3 / 58.5 / 57.1 ps (top); sign-off
       ``electrical``

Release 1.2
-----------

These rows come from reading release 1.1 for release 1.2, which lays the
top out again from release 1.1's RTL to recover area and power
(``runs/top_recovery.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The README runs to 290 lines, with each release's long note, where
       the requirements ask for a short one.
     - minor
     - The README keeps the design, one small picture, the targets table of
       the current release with the commit of its run, and short parts on
       status, open items and building and testing (112 lines). Each
       release's note moved to ``doc/releases.rst``.
     - ``README.rst``, ``doc/releases.rst``
   * - F2
     - The unit TAP bench reads release 1.0's RTL and does not check
       ``tdo_en``.
     - minor
     - ``tests/unit/test_logic`` builds from the release's RTL copy
       (``make eco-src``) and stops at once without it. ``tb_tap`` models
       the TAP's states and compares ``tdo_en`` 1 ns after every TCK edge
       and after each fall of ``trst_n``, and fails if a state goes
       unchecked.
     - ``tests/unit/run.sh``: 1,587 comparisons a run; fails on RTL with
       Shift-IR dropped from the enable, on a rising-edge enable and on a
       bench that checks nothing (``tests/unit/README.rst``)
   * - F3
     - The ECO stage's slew and load repair judges estimates from the global
       routes. In release 1.1 it buffered two nets that met their limits on
       extracted wires.
     - minor
     - The stage reads the nets that break a limit on the extracted wires
       from the timer's report, checked against the timer's own count, and
       holds every other net while the repair runs.
     - a 60 ps test limit on the routed 1.2 top: 58,119 violating pins of
       8,701 nets read, count equal; the 1.2 top's ECO stage found nothing
       to fix
   * - F4
     - The top's layout mode has no clock transition limit, so the tree is
       not built to the specification's 80 ps.
     - minor
     - The top's constraints set it in every mode, the layout's too. The
       partition, which does not change, keeps its layout mode without it
       (open).
     - sign-off ``electrical`` and ``clocks``; ``make check-targets`` clock
       pin slew items

Release 1.3
-----------

These rows come from reading release 1.2 for release 1.3, which changes no
function and no layout (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.2 is synthesized from ``rtl/`` with patches applied to a
       copy in the build folder, so ``rtl/`` holds release 1.0's TAP
       without ``tdo_en``, and a reader of the hand-off who takes ``rtl/``
       gets the wrong TAP.
     - major
     - The patches stand in ``rtl/`` and ``tb/``, the copy step is gone and
       the design files name ``rtl/`` and ``tb/``. Releases 1.0 and 1.1
       build from their commits.
     - the top's synthesized netlist byte for byte release 1.2's and proved
       equal to the RTL; ``make release-1.1`` into a fresh folder; unit
       benches on ``rtl/``
   * - G2
     - No bench checks the value of ``u_align.count_word``, ``page_count``
       or ``rate_count``, which order the column fetches, and with bit 4 of
       ``count_word`` inverted all twelve runs pass.
     - major
     - The interface specification gives the pass-rate average, its ties
       and where the order is free. The bench keeps the averages from the
       pages it sends and checks each fetch of a group opened at a quiet
       point. ``test=order`` makes every bit of the three registers matter.
     - ``make check-count-faults``: 27 of 27 inverted bits fail the run;
       sign-off fault ``count_word_bit4`` (``runs/count_word_order.rst``)
   * - G3
     - Top mutants 7, 90, 92 and 99 and partition mutants 6, 12, 18 and 90
       survive the bench.
     - minor
     - None can be killed by a test: each changes nothing at the ports
       under inputs that the interface allows. Each is proved equal to the
       design by a proof of the changed RTL against the original, on the
       changed module or the partition, under conditions that the record
       lists (8 lanes, the interface's input rules, decisions outside BIST
       runs). They stay listed as survivors with their proofs.
     - ``make mutant-proofs``: 14 of 14 cases as expected, three control
       mutants end in counterexamples (``runs/mutant_survivors.rst``)
   * - G4
     - The reset runs cut a BIST run at one point only and plant no memory
       fault, so the failing-macro map reads 0 whether it was kept,
       cleared or hidden.
     - major
     - Five tests cut BIST runs in every March C- element and the drain
       with each reset alone and together, cut the start and status
       transfers in each cycle after random TAP work, show the map kept
       after ``trst_n`` and cleared after ``rst_n`` with a stuck bit in one
       macro, and assert each reset in the cycle of a port access.
     - ``make check-reset-faults``: five planted reset faults each fail
       their test (``runs/reset_runs.rst``)
   * - G5
     - The partition's placement calls the router's own
       ``set_net_routing``, and both clock stages pass the tree builder's
       own ``-no_inverters`` and ``-max_skew``, outside ``tools/``.
     - minor
     - Those calls, and four more found by reading OpenROAD's own help for
       every command and option of the flow (port buffers kept, extraction
       rules, extraction for timing, the route check), go through hooks in
       ``tools/layout_hooks.tcl``.
     - both levels laid out again, byte for byte release 1.2's
       (``make partition-match``, ``make top-match``)
   * - G6
     - The power breakdown allows a register's clock part up to 2% over its
       internal power, and the bound has never been seen to fail.
     - minor
     - ``BREAKDOWN_PLANT`` reads one register's clock part as a given
       percentage over.
     - a register 3% over fails the bound, 1.5% over fails the Liberty
       comparison (``runs/top_power_breakdown.rst``)

Release 1.4
-----------

Release 1.4 is the 1.2 GHz grade. The S rows come from a review of the
grade's plan, the H rows from reading release 1.3's runs, and the V rows
from a review of the retiming plan in the specification's section
1.2 GHz grade against the statement of work.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The alignment memories' exact read and write enables come from the
       arbiter in the loop's first cycle, which ends at the top's worst
       path. A clock gate on them moves the check upstream of the macro
       pin (enable setup about 64 ps against 50 ps at the pin, and 38 to
       56 ps of gate delay), about -160 ps on a stage that may take no
       register.
     - major
     - The memories' clock gates are enabled from registers only, and the
       exact enables stay on the macro pins.
     - sign-off slack at the alignment memories; sign-off power before and
       after
   * - S2
     - ``fetch_ready`` reached the fetch queue's count with 504.6 ps inside
       the top at release 1.0, against 403.3 ps at 833.333 ps, and the
       ready must act in its own cycle.
     - major
     - The queue computes its next states from registers and the ready
       selects among them at the last gate. ``page_tvalid`` into the
       ingest gate is checked the same way.
     - sign-off slack of the fetch and page port paths
   * - S3
     - ``scan_out`` runs from a partition chain's last flop along up to
       310 um of channel at 40% of the period, about -57 ps at 833.333 ps.
     - major
     - Each chain ends in a top flop beside the west pins, behind a lockup
       latch where it leaves the partition's tree, with the chains within
       2%.
     - sign-off slack of ``scan_out`` in func, capture, mbist and tap;
       ``make check-scan`` through every chain
   * - S4
     - A period limit of 0.8333 ns would fail an SDC of exactly
       833.333 ps.
     - minor
     - The specification's limit is 0.833334 ns.
     - sign-off ``sdc``
   * - S5
     - A power goal of 170 mW would pass with no clock enable built.
     - major
     - The goal is 150.0 mW, derived in ``signoff/sfe_top.toml``.
     - sign-off ``goals``
   * - H1
     - CI took 42 minutes at 4 threads, against the statement's aim of 20.
     - minor
     - Independent checks run side by side at a thread count pinned from
       the machine's core count, and the simulation is faster.
     - CI time before and after (``runs/ci_time.rst``)
   * - H2
     - The partition's design file does not list ``tb/sfe_tap_monitor.sv``,
       which the simulator finds only through ``tb/``.
     - minor
     - The file is listed.
     - sign-off ``design`` and ``bench`` of the partition
   * - V1
     - The locked bench cuts the start transfer with ``trst_n`` 0.3 ns
       after the start bit rises and expects a run. At 833.333 ps, 40 ns of
       ``tck`` are exactly 48 core cycles, the next ``clk`` edge comes 0.38
       to 0.45 ns after the bit, and the design rightly starts no run:
       ``test=crossing,start_cuts`` fails in the four-state simulator with
       20 errors, and the drain cut of ``bist_cuts`` no longer finds a
       planted fault. The project's bench scripts ran at 1 ns and hid it.
     - major
     - None in the design or the locked bench. The bench scripts take the
       design file's period, and the reset fault check runs every test at
       that period and at 1 ns, with the two misses listed and required to
       miss. Sign-off's bench passes the run at both levels.
     - ``make check-reset-faults`` (``runs/reset_runs.rst``, section At
       833.333 ps); sign-off ``bench``
   * - V2
     - Both sign-off configurations took power and drop over 713.5 to
       3728.5 ns, the 1.0 ns run's steady window. At 833.333 ps that leaves
       out 115 steady cycles and takes in 694 cycles of the drain.
     - major
     - The window is read from the run's own figures
       (``power_window_from_ns``, ``power_window_to_ns``).
     - sign-off ``power``: activity counted from 614.2 to 3128.8 ns
   * - V3
     - The end flop beside the west pins makes a scan hop of 180 to 310 um
       out of each partition, where the issue allows a long hop only into
       one.
     - minor
     - The statement of work allows a hop over 40 um across a partition
       boundary, either way. The exit latch stands beside the end flop, so
       the long hop is the one out of the partition, and no hop between two
       top cells exceeds 40 um.
     - ``make check-scan``; the floorplan check's longest step in the top
       (``runs/scan_out_end_flops.rst``)
   * - V4
     - The plan gated each ingest bank's batch registers with its batch
       command, but ``bank_busy`` is cleared by ``batch_done``, so a third
       batch on a bank would wait for good.
     - major
     - ``bank_busy`` stays on the free-running clock, and only the
       registers that a batch command alone writes are gated.
     - ``+test=batches`` and the random runs pass on the gated RTL
   * - V5
     - The power goal's derivation takes 2.4 mW off for register clocks,
       where the plan gates groups worth about 1.3 mW, and the goal would
       pass without the alignment memories' gates.
     - minor
     - The goal stays 150.0 mW as the issue sets it. The run record of the
       clock gating gives each memory group's saving, before and after,
       which is what shows the alignment memories' gates at work.
     - sign-off ``power`` before and after (``runs/clock_gating.rst``)
   * - V6
     - The plan has no spare cells.
     - minor
     - Spare cells are placed by script after global placement at both
       levels, tied, held and kept out of the chains and the tree.
     - ``make check-targets`` spare cell lines (264 at the top, 165 in the
       partition); ``make check-scan``
   * - V7
     - The interface specification, integration notes and test guide still
       give ``clk`` at 1.0 GHz.
     - minor
     - All three give the 1.2 GHz grade.
     - reading of the three documents at the release
   * - H3
     - Each level's timing views are written from the ECO stage, which the
       view script did not count as routed, so they were timed on placement
       estimates since release 1.1. The partition's slow view claimed a
       minimum period of 839.0 ps, 820.7 ps with extracted wires.
     - major
     - The views are written from extracted wires at the ECO stage.
     - sign-off ``slack`` and ``clocks`` of the top on the new views;
       ``make handoff``
   * - H4
     - The partitions' entry lockup latches hung on the top's leaves, up to
       124 ps after the partition's flops, and missed the at-speed half
       cycle into ``scan_in`` by 5.5 to 24.1 ps.
     - major
     - Each partition's six entry latches have their own clock buffer on
       the input of the leaf buffer that drives the partition's clock pin,
       so they open with the partition's flops. A quarter period of minimum
       delay on the partition's scan inputs, tried first to keep hold delay
       cells off them, failed sign-off's ``sdc`` check, which holds every
       minimum input delay at 0 or less, and was taken out.
     - sign-off ``slack`` of the top in func, capture, mbist and tap
   * - H5
     - The ECO stage's hold repair padded every end near its margin: for
       one end 2.2 ps short it added 905 buffers, which took the top's hold
       buffers to 5.85% of cell area against 4.0%.
     - major
     - Where few ends miss, the ECO puts one delay cell before each.
     - ``make check-targets`` hold buffer line; sign-off ``slack`` hold

Release 1.5
-----------

Release 1.5 is a metal-only revision of release 1.4's top. The M rows come
from a review of the revision's plan in the specification's section Spare
cells, the J rows from reading release 1.4's runs and records, and the K
rows from faults found while the release was made.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The bench typed IDCODE as ``0x15FE0001`` for every read, and the BIST
       check script rejected any other value, so the RTL change alone would
       fail sign-off's ``bench`` and ``gatesim``, ``make check-bist`` and
       the fault entry built on it.
     - major
     - Every file that types the value changed with the RTL. The bench takes
       ``+idcode`` and the BIST check ``BIST_IDCODE`` for an older
       netlist. The interface specification and the test guide give both
       values by release.
     - sign-off ``bench``, ``gatesim`` and ``faults``; ``make check-bist``
   * - M2
     - A NAND2 in front of the pipe gates' test enable would take 15 SE
       pins off the ``scan_en`` tree and break the rule that every SE pin is
       on it.
     - major
     - The reset term goes into the functional enable. The test enable is
       untouched.
     - the floorplan check's scan-enable item on the revised top (7,398 SE
       pins, 0 off the tree); ``make check-bist`` from the unknown start
   * - M3
     - The spare-cell check required every spare to be dont_touch with its
       inputs on its group's tie, so every spare the revision takes would
       fail it.
     - major
     - The check exempts exactly the spares that
       ``flow/sfe_top/revision_spares.tsv`` lists, which must drive a load,
       and fails any other spare that drives one.
     - ``make check-targets``; an unlisted spare rewired by hand
       (``tests/faults/spare_faults.tcl``) still fails it
   * - M4
     - The IDCODE value lived in the shared package, which the partition's
       design file lists first, so a changed value would change the
       partition's sources.
     - minor
     - The value moved into the TAP's own file. The partition's sign-off
       runs whole in the clean run on the release's sources.
     - sign-off ``levels`` at the top; ``make partition-match`` against
       release 1.4 (11 files equal)
   * - M5
     - The ECO stage's repair adds and resizes cells and moves fill, which
       breaks ``base_layers``, and it would run on a top at 0.0 ps.
     - major
     - The revised database is the one signed off, with no repair stage.
       The revision stage checks that no cell changed.
     - sign-off ``frozen`` with ``base_layers``, ``pins`` and ``outline``
       (0 cells added, removed, resized or moved)
   * - J1
     - The bench placed its reset cuts by times that suit a 1 ns clock,
       and at 833.333 ps every start had the same phase against ``clk``:
       the ``start_cuts`` cut at cycle 0 failed on the clean design and the
       drain cut no longer found ``drain_reset_missed``.
     - major
     - Cuts are placed by clock edges, and the start bit's phase against
       ``clk`` and the length of TCK cycle 0 vary over the cases. The 1 ns
       reruns are gone.
     - ``make check-reset-faults``: 5 of 5 at 833.333 ps, no listed miss
       (``runs/reset_runs.rst``)
   * - J2
     - Release 1.4 swapped the final-netlist BIST check's four-state
       unknown start for a random two-state start when it failed.
     - major
     - The four-state start is back beside the two-state starts, and the
       tester's BIST pattern is written from it. The pattern check fails
       on any compared cycle whose expected value is unknown.
     - ``make check-bist`` and ``make check-bist-pattern``: fail on release
       1.4's netlist (16 compared cycles unknown), pass on release 1.5's
   * - J3
     - The top's placed check failed on ``u_reset_sync.release_first/D``,
       and CI left it out.
     - minor
     - The end is reached only from ``rst_n`` under ``set_max_delay``,
       which the timer times but lists as unclocked. The check passes such
       an end only where every path to it starts at an asynchronous input
       and ends at that bound. The top's placed check is among the own
       checks.
     - ``make placed-check-top`` passes; a copy of the constraints without
       the bound and a placed top with a flop's clock cut each fail it
   * - J4
     - Top mutants survived (top 17 and 25 new at release 1.4), and the
       mutant proofs were not rerun on the merged RTL.
     - minor
     - Top 17 and top 26 (25 in release 1.4's notes, drawn as 26 at both
       releases) each get a bench test that kills them (``fetch_hold``,
       ``window``).
       The proofs ran again on the release's RTL, reading it without its
       assertions as sign-off does: 14 of 14 hold, after a first run that
       failed two cases on an assertion the prover can't read.
     - sign-off ``mutants``: top 30 of 30 in the all-mutants draw;
       ``make mutant-proofs``; ``runs/mutant_survivors.rst``
   * - J5
     - The specification planned against the statement's estimate of
       110,000 placed cells, which the design can't reach at ``LANES`` = 8.
     - minor
     - The specification plans 97,312 cells, from the units' counts, and
       names the statement's estimate.
     - ``make check-targets``: 97,312 within 2%, and a count 5.48% low
       fails
   * - J6
     - The ECO stage named all exit lockup latches short of its 2 ps margin
       at every run, though they borrow by design.
     - minor
     - A latch end is read through the path that the latch launches.
     - the ECO stage's report on release 1.4's top (no end short); a
       planted 40 fF load behind one latch is named
   * - J7
     - The hop check followed "into a partition", where the statement of
       work excepts hops "across a partition boundary".
     - minor
     - The check follows the statement's wording and prints how many hops
       it excepts.
     - the floorplan check on the revised top (20.3 um); a flop moved
       100 um inside the top fails it
   * - J8
     - CI was measured on 6 threads only.
     - minor
     - ``.ci/run`` is measured whole on all of the machine's threads.
     - ``runs/ci_time.rst``: 802 s on 15 threads, package installation
       included, against the aim of 20 minutes
   * - J9
     - A rebuilt GDS differed from the first in its header dates.
     - minor
     - The GDS is written without time stamps, and the rebuild comparison
       compares it byte for byte where both files have none.
     - two merges of one DEF equal by sha256; ``make partition-match``
   * - K1
     - The kit's cell models, listed before the bench's files, set a
       precision of 10 ps, so the project's four-state bench runs ran
       ``clk`` at 0.840 ns, not 0.833 ns.
     - major
     - Each ``clk`` edge falls on the picosecond nearest its exact time,
       and the kit's models are listed last.
     - the bench's measured period (0.8333 ns in sign-off); ``make
       check-reset-faults``
   * - K2
     - The first plan of the revision, an inverter and a NAND2 in one group
       for each gate with the reset from the nearest pin, missed setup at
       the gates by up to 123.1 ps, because far groups and late reset
       buffers meet a gate whose clock comes 118 ps early.
     - major
     - Each group offers three ways to make the OR (AO22, NOR2 with an
       inverter, inverter with NAND2), and the reset is taken within two
       cells of the synchronizer's selector.
     - ``runs/metal_revision.rst``; sign-off ``slack``
   * - K3
     - A make run with a layout folder pointed into a release's rebuild
       started that release's stages in it, and a failed release rule
       deleted every file of the release's grouped target.
     - minor
     - A release rebuild runs under a lock, its files are precious, and
       the top's checks read release 1.4's files by their own variables.
     - ``make release-1.4`` into a fresh folder

Release 1.6
-----------

Release 1.6 is a base-layer spin of the 1.2 GHz grade with signal integrity
work. The W rows come from reading release 1.5, the N rows from a review
of the spin's plan in the specification's section Signal integrity, and the
S rows from faults found while the spin was laid out and checked.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The top's AO22x1 spares were named ``spare_N_mux2``, so the revision
       record read ``spare_0_mux2`` as an AO22 only through a second column.
     - minor
     - Every spare is named by its cell and its number in the group
       (``spare_0_AO22x1_0``); the central region's groups hold a second
       NAND2 and a second AO22.
     - the spare check of ``make check-targets``, which fails on release
       1.5's ``spare_0_inv0`` and passes the spin's 312 top spares
   * - W2
     - The tester's pattern was taken at one phase of ``tck`` against
       ``clk`` and one seed, so a tester with its own sources could see a
       compared ``tdo`` cycle move.
     - major
     - The pattern is taken at eight phases, one every eighth of a ``clk``
       period; every compared cycle must expect the same value at each.
     - ``make check-bist`` (eight pattern runs) and ``make
       check-bist-pattern``, which fails on a planted phase difference
   * - W3
     - The pattern was in the project's own text format, which no tester
       reads.
     - major
     - The pattern is written in STIL beside the text, from the same
       four-state run, and the check reads both.
     - ``make check-bist-pattern``, which fails on a planted difference
       between the two files
   * - N1
     - Top wires in the channel and beside the inner edges could run at
       minimum spacing beside a partition's wires for up to 192 um, unseen
       by either level's extraction.
     - major
     - Keep-outs of 0.64 um on both sides of every channel-facing and
       inner edge; a pair across the gap couples 0 in the kit's rules, and
       2 tracks each side would give 0.27 or less against the threshold of
       0.34.
     - the floorplan check's keep-out items at both levels (release 1.5's
       partition fails them); the extracted test pairs
   * - N2
     - A path across the hierarchy gains coupling delay on both sides, and
       each level alone times the other side uncoupled.
     - major
     - The crosstalk-aware timing runs flat on both levels' coupled
       extractions and is held to the same target.
     - ``make check-crosstalk``; it finds 12 flat ends into the partitions'
       ``load_predicate`` registers short by up to 15.3 ps, a listed miss
   * - N3
     - The ``clk``-``tck`` crossings' static nets (BIST status, map and
       start) were not in the noise screen.
     - major
     - Every net on a path between the two clocks joins the screen, failing
       from a tenth below the threshold.
     - the noise screen's crossing class (37 nets; the 18 crossings of
       sign-off's report among them)
   * - N4
     - The grounded run at two and zero times the coupling was called a
       bound.
     - minor
     - It is called a screen, its screen-only ends are listed with a reason,
       and the worst victims are simulated in ngspice.
     - ``checks/crosstalk_screen.tsv``; the signal integrity run record
   * - N5
     - The noise threshold was derived at SS only.
     - major
     - It is derived at SS (0.35) and at FF (0.34), and 0.34 holds.
     - the specification's section Signal integrity; the screen at both
       corners
   * - N6
     - The top's M7 straps over a partition are not in the partition's
       extraction.
     - minor
     - Measured once on a region extracted with and without the straps.
     - the signal integrity run record
   * - S1
     - The ECO's hold fix put an ``HB1xp67`` delay cell before each end
       short of hold; timed with coupling, its slow edge cost one top input
       path 83 ps of setup.
     - major
     - The ECO's hold fix is a ``BUFx2``, and on a path still short of
       setup a delay cell becomes a ``BUFx2`` where hold keeps its margin.
     - the ECO's tables in the layout runs of the signal integrity run
       record
   * - S2
     - Sign-off's extraction read one scan end of the top 3.2 ps under the
       ECO's own coupled hold, -0.05 ps.
     - minor
     - The top's ECO keeps 6 ps of hold, as the partition's does.
     - ``make check-crosstalk``: top coupled hold +2.5 ps
   * - S3
     - Coupled hold repair on estimated wires padded the page inputs 15 to
       27 ps past their margin, and the top's cell area read 5,219.2 um²
       at sign-off against 5,200.
     - major
     - The top's ECO takes out the hold cells that the extracted wires do
       not need, with an 8 ps guard (557 cells).
     - sign-off ``goals`` (5,179.55 um²); the top's hold cells stay over
       the project's 4.0% bound, a listed miss
   * - S4
     - The partition's page-buffer fault ran ``make check-targets``, which
       now fails on the listed misses without the fault, and the flat
       check's estimated hold reads 1.2 ps short at one end, which failed
       the top's pin-delay fault without the fault.
     - minor
     - The page-buffer fault runs the floorplan check of the signed layout,
       and the pin-delay fault, a setup fault, judges setup.
     - sign-off ``faults`` at both levels (2 of 2, 5 of 5)
   * - S5
     - The router's coupling term goes by wire capacitance and places, not
       by the routed wires, and never delays a clock net, so spacing,
       keep-outs and the clock rule hardly move it.
     - minor
     - The noise screen and the grounded screen, which read sign-off's
       coupled extraction, judge those; the specification says what the
       analysis leaves out.
     - the specification's section Signal integrity

Release 1.6 candidate
---------------------

The V rows come from verifying the release 1.6 candidate against the
interface specification and the statement of work.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - An enabled range whose low bound is above its high bound made the
       can-match test true for a summary across its bounds (low 10, high
       -10, summary [-256, 255]), so the group was fetched instead of
       pruned. The bitmaps stayed right.
     - minor
     - The ingest stores with each column's bounds one bit a range, the
       low bound not above the high bound, and each term of the can-match
       test without negate requires it.
     - ``+test=prune`` (an empty-range batch that fails on the earlier RTL
       at 8 and 4 lanes), random batches with swapped bounds, the zone's
       unit testbench, and the ingest's, which fails where the bit comes
       from the previous command's bounds
   * - V2
     - With ``scan_mode`` high, ``rst_n`` is data to the core registers, but
       the constraints bounded it as an asynchronous input in every mode, so
       its capture paths were never timed against ``clk`` and its hold was
       checked in no mode.
     - major
     - In shift and capture, and in the layout's mode, ``rst_n`` is a
       clocked input with the scan ports' budget and its hold check; the
       one-cycle bound stays in func, mbist and tap. The reset crossing of
       the sign-off configuration names those three modes only.
     - sign-off ``sdc`` and ``slack`` in shift and capture; ``make
       check-reset-paths``, which fails with the input delay at 90% of the
       period
   * - V3
     - The hold-buffer count took only the router's hold cells, so the
       ECO's per-end buffers (``eco_hold_N``) counted as plain cells.
     - minor
     - Both names count, in the cell targets and in the cell and power
       breakdowns.
     - the partition's sign-off fault ``eco_hold_buffers``, on which the old
       count passed
