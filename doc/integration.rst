Caliper-SFE integration notes
=============================

Caliper-SFE is handed to chip integration as one hardened block,
``sfe_top``, which contains its four partitions. You place it as a 4:1
strip between the HBM fabric interface on its north side and the
aggregation engine on its south side, with its test ports facing west. These
notes give what you receive and what the chip must provide. The ports and
their rules are in the interface specification, and the design, its sizes
and its budgets are in the specification.

Views
-----

You build the views with ``make handoff`` from the checkout and the
installed tools, and none of them is committed. It builds both levels to
GDS, writes each level's views from its routed database and copies them to
``build/handoff/sfe_top`` and ``build/handoff/sfe_part``:

=======================  ==========================================================  ========================
file                     content                                                     variants
=======================  ==========================================================  ========================
``LEVEL.gds``            the routed level with its standard cells merged, the top    one
                         with the partition's GDS in its four instances
``LEVEL.lef``            outline, pins, supply pins and routing obstructions         one
``LEVEL_CORNER.lib``     timing model, written with one corner loaded                ``slow``, ``typical``,
                                                                                     ``fast``
``LEVEL.v``              final netlist                                               one
``LEVEL_CORNER.spef``    extracted parasitics of the level                           ``slow``, ``typical``,
                                                                                     ``fast``
``LEVEL.sdc``            constraints as the views were written, in the layout's      one
                         mode and without input drivers
``LEVEL.def``            final DEF, for the chip's own extraction and checks         one
=======================  ==========================================================  ========================

The constraints of each sign-off mode (``func``, ``shift``, ``capture``,
``mbist`` and ``tap``) are in ``constraints/`` in the checkout, chosen by
the variable ``SFE_MODE``. The BIST and TAP description is the interface
specification, section Memory BIST and TAP, with the specification, section
Test.

Each Liberty view is written in a session with only its own corner loaded,
because a view written with several corners loaded takes the slow
clock-to-output delay at every corner, which hides hold misses at the chip.
The views are written from constraints without input drivers, since a driver
on the clock port would count into every arc, so the chip adds its own.

The 14 SRAMs are the placeholder macros of the ASAP7 kit. The kit has no
layout for them, so the GDS holds no layout inside their outlines, and their
Liberty views exist at the typical corner alone. Every timing figure through
them is an estimate. Before tape-out you must replace them with production
memories of the same footprint and pins and time the block again.

Pins and routing
----------------

The block is 504.36 x 126.09 um. Its four partitions, 192.618 x 57.888 um
each, stand in a 2 x 2 array around a top region 119.124 um wide, with a
10.08 um channel between the partition rows. The specification, section
Floorplan, derives these sizes. On the final layout the pins lie as follows:

=======  ======  =====================  ==========================================
side     pins    span                   ports
=======  ======  =====================  ==========================================
north    556     x = 192.6 to 311.7 um  ``clk`` and ``rst_n`` at the middle, page
                                        stream and fetch requests
south    91      x = 192.6 to 311.7 um  bitmaps
west     55      y = 57.9 to 68.0 um    TAP and scan
=======  ======  =====================  ==========================================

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
lie on M9 at the bump sites, which lie on a 50 um grid over the block as the
specification gives in section Power. You must place a bump of the matching
net over each site.

The limit on static drop is shared between the two levels inside the block,
from the bumps to the cells. The drop in the package and the bumps is not in
that budget, and you must allow for it at the chip. The power figures for
the chip come from the sign-off power run on the workload, and the macros are
counted there at the fixed figures of the specification. The bump sites
and the feed points of sign-off match the 504.36 x 126.09 um die. The top's
power and static drop have not yet been run on the final layout, so the
block's total power is not yet known.

Clocks and resets
-----------------

=========  =======================  ============================================
pin        frequency                notes
=========  =======================  ============================================
``clk``    1.0 GHz, 100 MHz in      core clock, also the scan shift clock
           scan shift
``tck``    25 MHz                   TAP clock, asynchronous to ``clk``
=========  =======================  ============================================

The block builds its own clock trees from these pins. Balance the chip's
clock to the latency that the Liberty view gives, since the port budgets
count from that arrival.

``rst_n`` is asserted asynchronously and released inside the block through
its synchronizer. ``clk`` must run while ``rst_n`` is low. ``trst_n`` resets
the TAP asynchronously. The interface specification, section Resets, gives
what each reset does alone and its minimum length, and the reset controller
of the chip must hold each reset at least that long. The two resets may be
applied together or apart, in any order.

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

A command for a bank in use is taken and held inside the block, with
``page_tready`` low until the bank is free, so a source that breaks the last
rule can stop the page stream until the next ``rst_n``, but never changes a
running batch. The aggregation engine may hold ``bitmap_tready`` low at any
time. The block then stops fetching once its alignment slots are full, and
the filter rate falls, but no result changes.

Test access
-----------

Scan uses 24 chains of 861 to 863 cells, each from ``scan_in[i]`` to
``scan_out[i]``, shifted at 100 MHz on ``clk`` with ``scan_mode`` and
``scan_en`` high. A chain inverts at
every cell, because the ASAP7 scan flop has an inverted output only, and each
chain contains a lockup latch where it enters a partition. The chain order is
the one in the final netlist. The hand-off holds no test patterns, and you
generate them from that netlist. Hold ``scan_mode`` at 0 in functional use,
since it bypasses the reset synchronizer and the clock gate enables. The
partitions have no ``scan_mode`` port, since their reset comes registered
from the top and their clock gates take ``scan_en``.

The TAP follows IEEE 1149.1 and is a TAP of its own, so you link ``tdi``
and ``tdo`` into the chip's scan path or behind a TAP controller of the chip.
The manufacturer field of the IDCODE is 0. It is set by the package
parameter ``IDCODE`` in the RTL, so giving it a value is an RTL change, after
which the block must be built and signed off again.

Memory BIST is started and read through the TAP. The specification, section
Test, gives the sequence. Start a run only while the block is idle, and pulse
``rst_n`` before traffic resumes, because the run leaves test patterns in
every memory.
