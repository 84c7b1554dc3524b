Caliper-SFE integration notes
=============================

Caliper-SFE is handed to chip integration as one hardened block,
``sfe_top``, which contains its four partitions. You place it as a 4:1
strip between the HBM fabric interface on its north side and the
aggregation engine on its south side, with its test ports facing west. These
notes give what you receive and what the chip must provide. The ports and
their rules are in the interface specification, and the design, its sizes
and its budgets are in the specification.

This hand-off is release 1.6, the 1.2 GHz grade: ``clk`` runs at
833.333 ps in every mode but shift. Release 1.6 is a base-layer spin of
release 1.5 with its pins, outlines, port budgets and cycle behaviour, but
for one change: a group whose summary meets only an enabled range with its
low bound above its high bound is pruned instead of fetched. In scan shift
and capture ``rst_n`` is timed as a scan input. IDCODE reads version 3
(``0x35FE0001``). Both levels were laid out again
with timing that counts the coupling of switching neighbours, a spacing
rule on the clock trees' inner nets and keep-outs along the partitions'
channel-facing and inner edges. Release 1.3 (commit 5153289) is the 1.0 GHz
grade, and ``make release-1.3`` rebuilds it from its commit.

Views
-----

You build the hand-off with ``make handoff``, after ``make signoff`` has
built and judged both levels. The target builds nothing. It takes each
level's signed stage (``SIGNED_STAGE``, the ECO stage ``eco``) and the files
of the sign-off run that judged it, and it stops where a file differs from
the one that sign-off read, so a layout changed after its sign-off can't be
handed off. The files go to ``build/handoff/sfe_top`` and
``build/handoff/sfe_part``, and none of them is committed:

===========================  =================================================  ====================================
file                         content                                            taken from
===========================  =================================================  ====================================
``LEVEL.gds``                the routed level with its standard cells merged,   the signed stage, as sign-off read it
                             the top with the partition's GDS in its four
                             instances
``LEVEL.def``                the routed level, for the chip's own extraction    the signed stage, as sign-off read it
                             and checks
``LEVEL.v``                  netlist of the signed stage, without fillers       the signed stage
``LEVEL.lef``                outline, pins, supply pins and routing             partition: the abstract that the
                             obstructions                                       top's sign-off read; top: written
                                                                                from the signed database
``LEVEL_CORNER.lib``         timing model, written with one corner loaded and   partition: the models that the top's
                             no input drivers                                   sign-off read; top: written from the
                                                                                signed database and the sign-off's
                                                                                parasitics
``LEVEL_CORNER.spef``        parasitics of the level                            the sign-off run's extraction
``LEVEL_MODE_CORNER.sdc``    constraints of one sign-off mode at one corner,    written by the timer from the
                             written out in full                                hand-off's netlist and parasitics
``sfe_top_bumps.tsv``        bump sites: net and centre                         the top's grid, held to the sign-off
                                                                                configuration's feed points
===========================  =================================================  ====================================

CORNER is ``slow``, ``typical`` or ``fast``, the kit's SS, TT and FF
corners. MODE is a sign-off mode: ``func``, ``shift``, ``capture`` and
``mbist`` at both levels, and ``tap`` at the top.

Each SPEF file keeps the coupling capacitances between nets, as sign-off's
extraction wrote them, so that you can run your own crosstalk analysis of
the chip; ``make handoff`` fails on a file without any and prints their
count. Couplings under 0.1 fF are grounded. The block was screened at a
coupling share of 0.34 (a net's coupling over its total capacitance), the
smaller of the thresholds that the specification's section Signal
integrity derives at SS and at FF, so screen your nets that reach the
block's clock, reset and test inputs at the same figure. From release 1.6
each partition keeps its signal wires 0.64 um inside its channel-facing and
inner edges, and the top keeps the same distance outside them; a chip wire
that runs along the top's outline is outside both levels' extractions.

Each Liberty view is written in a session with only its own corner loaded,
because a view written with several corners loaded takes the slow
clock-to-output delay at every corner, which hides hold misses at the chip.
The views are written from constraints without input drivers, since a driver
on the clock port would count into every arc, so the chip adds its own.

The port budgets count from the mean clock arrival at the block's registers,
and the constraints fix that arrival by naming the register nearest the mean
as the reference pin of every input and output delay. The nearest register
differs from corner to corner, so each mode has one file for each corner,
which names the register that sign-off chose at that corner. The files
source nothing and read no variable. Read each one with the kit's Liberty,
the netlist and the parasitics of its own corner, in OpenSTA, the timer that
sign-off runs. The router's own timer counts the latency of a reference pin
lower, which moved port slack by up to 14 ps against sign-off's (``tdo`` at
the slow corner in shift mode, ``runs/handoff_check.rst``).

The kit's clock gate models carry a condition on ``ENA`` and ``SE``, and the
timer passes no clock edge through a gate whose condition a constant
decides. Read the flop libraries with that condition removed, as sign-off
does, or the registers behind gates that a mode holds by case analysis go
untimed. ``checks/liberty_copies.sh`` writes such copies at run time.

The 14 SRAMs are the placeholder macros of the ASAP7 kit. The kit has no
layout for them, so the GDS holds no layout inside their outlines, and their
Liberty views exist at the typical corner alone. Every timing figure through
them is an estimate. Before tape-out you must replace them with production
memories of the same footprint and pins and time the block again.

Checking the hand-off
---------------------

``make handoff`` ends with ``make handoff-check``
(``checks/handoff_check.sh``), which reads the hand-off as you would, in a
fresh timer session for each level, mode and corner that gets only the
kit's Liberty and the hand-off's files. It fails on any of these:

- a file of the table above that is missing or empty
- a constraints file that sources or reads a file, runs a command, reads the
  environment or names an absolute path
- a netlist that does not link, or a cell other than a tap or filler without
  a timing model
- a net with a load that the parasitics leave out or annotate in part
- a message from the timer while it reads the parasitics or the constraints
- a worst setup or hold slack more than 5 ps from the sign-off's figure of
  the same level, mode and corner

Drivers with no load have no wire and so no parasitics. They are counted and
allowed: the unused carry outputs of 2 adders in the partition and of 18 at
the top. The check ends with PASS or FAIL and leaves its logs and the
comparison table in ``build/handoff-logs/check``.

The table below is the check's comparison on release 1.6 at 1.2 GHz, from
``make THREADS=14 handoff`` at 1f24c57 on the build of the sign-off runs of
the top at 36694fd and the partition at 8489e94, against those runs
(``runs/release_1_6_revision.rst``). It is of the top's earlier layout: the
hand-off of the top laid out at 5bdc0f4 has not been collected or timed,
since its partition had no whole sign-off on that build. Slack is in ps. The func, capture,
mbist and tap modes share one row at each level because their figures are
equal.

=========  ==========================  ========  =========  =========  =========  =========
level      modes                       corner    setup      setup at   hold       hold at
                                                            sign-off              sign-off
=========  ==========================  ========  =========  =========  =========  =========
sfe_part   func, capture, mbist        slow      66.5       65.2       35.8       34.5
sfe_part   func, capture, mbist        typical   162.2      162.2      22.6       22.6
sfe_part   func, capture, mbist        fast      217.4      217.5      12.3       12.3
sfe_part   shift                       slow      4649.8     4648.6     35.8       34.5
sfe_part   shift                       typical   4737.1     4737.1     22.6       22.6
sfe_part   shift                       fast      4781.2     4781.3     12.3       12.3
sfe_top    func, capture, mbist, tap   slow      0.0        0.0        3.6        3.9
sfe_top    func, capture, mbist, tap   typical   52.9       52.9       3.8        3.1
sfe_top    func, capture, mbist, tap   fast      104.4      104.4      2.4        2.4
sfe_top    shift                       slow      3610.3     3610.3     3.6        3.9
sfe_top    shift                       typical   3732.3     3732.3     3.8        3.1
sfe_top    shift                       fast      3800.9     3800.9     2.4        2.4
=========  ==========================  ========  =========  =========  =========  =========

Setup and hold agree within 1.3 ps, and the check passed with 0 items
failed. Each SPEF holds its level's coupling capacitances: 642,912 in each
of the partition's files and 1,449,700 in each of the top's. Earlier
releases agreed within 0.9 ps (release 1.4, ``runs/release_1_4.rst``) and
within 1.4 ps on the final stage before the ECO stage existed
(``runs/handoff_check.rst``). The top's setup of 0.0 ps is that of the exit
lockup latches, which borrow.

The check was seen to fail on a copy of the final stage's hand-off with one
loaded net taken out of the partition's slow parasitics and a ``source``
line added to one of the top's constraints files. It reported both, and
``runs/handoff_check.rst`` gives its report.

Pins and routing
----------------

The block is 504.36 x 126.09 um. Its four partitions, 192.618 x 57.888 um
each, stand in a 2 x 2 array around a top region 119.124 um wide, with a
10.08 um channel between the partition rows. The specification, section
Floorplan, derives these sizes. The pins lie as follows in the hand-off's
abstract of the ECO stage:

=======  ======  ========  =========================  ==========================================
side     pins    layers    span                       ports
=======  ======  ========  =========================  ==========================================
north    556     M5, M7    x = 197.952 to 299.832 um  ``clk`` and ``rst_n`` at the middle, page
                                                      stream and fetch requests
south    91      M5, M7    x = 273.600 to 302.240 um  bitmaps
west     55      M4, M6    y = 58.380 to 67.428 um    TAP and scan
=======  ======  ========  =========================  ==========================================

The north and south pins lie within the span of the central top region, and
the west pins within the channel, because the block can't route its own
signals across a partition. The block routes its signals on M2 to M7 and
uses M7 to M9 for its power grid, so route no chip signal across it, and
reach the pins from outside the outline.

The specification, section Port budgets, gives the input and output delays
of each interface. They count from the mean clock arrival at the block's
registers, and the Liberty view gives that arrival as the clock latency of
the block.

Power
-----

The block has one supply, with the nets ``VDD`` and ``VSS``. Its supply pins
lie on M9 under the bump sites, which stand in three rows of ten on a 50 um
pitch over the die, with ``VDD`` and ``VSS`` alternating along each row and
each column, 15 sites of each net. ``sfe_top_bumps.tsv`` in the hand-off
gives the net and centre of each site, and the specification, section Power,
gives the plan. You must place a bump of the matching net over each site.

The limit on static drop is shared between the two levels inside the block,
from the bumps to the cells. The drop in the package and the bumps is not in
that budget, and you must allow for it at the chip. The power figures for
the chip come from the sign-off power run on the workload, and the macros are
counted there at the fixed figures of the specification. At 1.2 GHz, in
release 1.6's sign-off runs of the top at 36694fd and the partition at
8489e94, the power run gave 130.41 mW for the whole block over the workload's steady window, 23.13 mW
in each partition, and a drop of 1.46% at the top and 0.25% in the
partition (the top laid out at 5bdc0f4 passed the power goal and the drop
limit in its sign-off, ``runs/signoff.csv``), within their shares of 2.0% and 0.4%. Without the clock gates, the same grade drew
168.7 mW (``runs/clock_gating.rst``).

Clocks and resets
-----------------

=========  =======================  ============================================
pin        frequency                notes
=========  =======================  ============================================
``clk``    1.2 GHz, 100 MHz in      core clock, also the scan shift clock
           scan shift
``tck``    25 MHz                   TAP clock, asynchronous to ``clk``
=========  =======================  ============================================

The block builds its own clock trees from these pins. Balance the chip's
clock to the latency that the Liberty view gives, since the port budgets
count from that arrival.

``rst_n`` is sampled inside the block by two plain flops, for its assertion
and its release alike, so ``clk`` must run while ``rst_n`` is low. In scan
shift and capture it bypasses those flops and is timed as a scan input.
``trst_n`` resets the TAP asynchronously. The interface specification,
section Resets, gives what each reset does alone and its minimum length,
and the reset controller of the chip must hold each reset at least that
long. The two resets may be applied together or apart, in any order. Assert
``trst_n`` at power-up, since the TAP has no power-on reset of its own.

Obligations of the neighbours
-----------------------------

The fabric interface must keep the fabric contract of the interface
specification, section Fabric contract, and the source of the stream must
keep the rule of section Configuration. In short:

- Each fetch is served on the pseudo-channel that bit 0 of its row group
  number names, one page at a time on each channel and in order.
- No beat of a page is sent earlier than the contract allows, and each
  channel keeps one beat every two cycles across page boundaries too. Two
  beats of one channel in consecutive cycles stall the whole stream.
- Every fetch and page that is owed is dropped while ``rst_n`` is low.
- The configuration of a batch is sent only after the batch two before it
  has sent its last bitmap word.

A command for a bank in use is taken and held inside the block. One more
beat is taken behind it and applied after it, and ``page_tready`` is then
low until the bank is free, so a source that breaks the last
rule can stop the page stream until the next ``rst_n``, but never changes a
running batch. The aggregation engine may hold ``bitmap_tready`` low at any
time. The block then stops fetching once its alignment slots are full, and
the filter rate falls, but no result changes.

Test access
-----------

Scan uses 24 chains of 862 to 863 flops, each from ``scan_in[i]`` to
``scan_out[i]``, shifted at 100 MHz on ``clk`` with ``scan_mode`` and
``scan_en`` high. A chain inverts at
every cell, because the ASAP7 scan flop has an inverted output only. Each
chain contains a lockup latch where it enters a partition and another where
it leaves it, and ends in a top flop beside the west pins, which drives
``scan_out``. The chain order is
the one in the final netlist. The hand-off holds no scan patterns, and you
generate them from that netlist. Hold ``scan_mode`` at 0 in functional use,
since it takes the core reset straight from ``rst_n`` past the reset
synchronizer. The clock gates open on ``scan_en``, at both levels. The
partitions have no ``scan_mode`` port, since their reset comes registered
from the top. ``doc/test_guide.rst`` gives the chains, the TAP and the BIST
sequence in full.

The TAP is a TAP of its own. Its controller, instruction register, BYPASS
and IDCODE follow IEEE 1149.1, and the engine has no boundary-scan register. ``tdo`` is driven low
outside Shift-IR and Shift-DR, and from release 1.1 ``tdo_en`` is high
exactly while it carries data, changing with it on the falling edge of
``tck``. An accelerator that places sixteen engines joins their TAPs in one
of two ways:

- In a daisy chain, the chip's ``tdi`` enters engine 0, each engine's
  ``tdo`` drives the next engine's ``tdi``, and the last ``tdo`` reaches the
  chip's pin through a tristate driver enabled by that engine's ``tdo_en``.
  All engines share ``tck``, ``tms`` and ``trst_n``, so they move through
  the same states, and a scan passes 16 instruction registers of 4 bits.
- Behind a chip TAP controller that selects one engine at a time, each
  engine gets its own ``tms`` (held high, or at 0 in Run-Test/Idle, while
  not selected), and the chip's ``tdo`` takes the selected engine's
  ``tdo`` while its ``tdo_en`` is high. An engine whose ``tdo_en`` is 1 while
  it is not selected shows a wiring fault.

In both ways the chip's own ``tdo`` pin is enabled only by ``tdo_en``, so it
is high impedance outside the shift states as IEEE 1149.1 requires.
The manufacturer field of the IDCODE is 0. It is set by the parameter
``IDCODE`` in the TAP's RTL (``rtl/test/sfe_tap.sv``), so giving it a value
is an RTL change, after which the block must be built and signed off again.
The version field names the silicon revision: release 1.6, the base-layer
spin, reads version 3 (``0x35FE0001``), release 1.5, the metal-only
revision, reads version 2 (``0x25FE0001``), and releases 1.0 to 1.4 read
version 1 (``0x15FE0001``). A board test that checks the IDCODE must expect
the value of the revision it tests.

Memory BIST is started and read through the TAP. The specification, section
Test, gives the sequence. Start a run only while the block is idle, and pulse
``rst_n`` before traffic resumes, because the run leaves test patterns in
every memory.

The tester's BIST pattern is in STIL (IEEE 1450-1999) in
``tests/bist/bist_pattern.stil``, with the same cycles in the project's
text format in ``tests/bist/bist_pattern.txt``. It drives the engine's own
pins, so behind a chip TAP you translate its scans through your daisy
chain or selection. ``clk`` and ``tck`` can come from separate sources,
because the pattern expects the same ``tdo`` at every phase of ``clk``
that it was simulated at. The test guide, section Tester's BIST pattern,
gives its cycles, timing and phases.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs, about 1% of each level's
cells. They stand in groups on a square grid over the standard cell rows:

=========  ======  ==========  =====  ===============
level      groups  grid pitch  cells  their tie cells
=========  ======  ==========  =====  ===============
partition  15      19.1 um     165    30
top        24      20.6 um     312    48
=========  ======  ==========  =====  ===============

No group stands inside a macro's halo or in the channels between the
partitions. Each group holds two ``INVx1``, one each of ``BUFx2``,
``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
and ``AO22x1`` (the kit has no two-input multiplexer) and a ``DFFHQNx1``,
all RVT, with a ``TIEHIx1`` and a ``TIELOx1`` that hold their inputs. The
top's groups, which all stand in its central region, hold a second
``NAND2x1`` and a second ``AO22x1``. ``flow/README.rst``, section Spare
cells, says which inputs are high and which low.

A cell of group ``G`` is named ``spare_G_CELL_N``, by its cell and its
number in the group (``spare_7_AO22x1_1``). The tie cells are
``spare_G_tie_high`` and ``spare_G_tie_low`` on the nets ``spare_G_high``
and ``spare_G_low``. A partition's spares are in its own netlist and
database, so in the top they appear below each instance
(``u_part2/spare_7_NAND2x1_0``). Every spare is
dont_touch in the signed database. The flop's clock pin is already on a leaf
of the core clock tree, and its D pin is tied low, so an ECO that needs a
register changes no clock wiring.

To find the spares for an ECO, list the instances whose names start with
``spare_`` in the level's signed database or DEF, with their places, and
take the group nearest the logic that changes. In OpenROAD, for instance::

   foreach inst [[ord::get_db_block] getInsts] {
     if {[string match spare_*_NAND2x1_* [$inst getName]]} {
       puts "[$inst getName] [$inst getLocation]"
     }
   }

The ECO moves the cell's inputs from the tie net to its own nets, in metal
alone. Rename each spare that an ECO takes, without the prefix, so that only
free spares carry it. ``make check-targets`` then counts the free spares of
each level and checks that every one of them is still tied and dont_touch.
