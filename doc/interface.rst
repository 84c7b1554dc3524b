Caliper-SFE interface
=====================

Caliper-SFE filters the rows of a columnar table. You load a batch of
predicates and per-row-group summaries as configuration beats on the page
stream, and the engine then fetches the column pages of each row group that
can still match, tests every value, and returns one 64-bit bitmap word for
every 64 rows. This document gives what is seen at the ports of the top
(``sfe_top``) and of the partition (``sfe_part``), and the rules that decide
the outcome wherever two requests meet on one resource.

All ports are synchronous to ``clk`` except the TAP ports (``tck``) and the
two resets. Every handshake follows AXI4-Stream rules: a transfer happens in
a cycle where valid and ready are both high, and a source never withdraws
valid or changes its fields before the transfer.

Terms
-----

========================  ============================================================
term                      meaning
========================  ============================================================
row group                 512 consecutive rows of the table
batch                     up to 128 row groups with one configuration, held in a bank
bank                      one of two configuration stores (0, 1)
column                    one of four predicate columns (0 to 3)
page                      the 512 values of one column of one row group
width ``w``               bits per value, 1 to 32
container ``cw``          bits that one value occupies in a page (see Pages)
live column               a column that some enabled term of the tree uses
selection word            64 match bits of one column, rows ``64k`` to ``64k+63``
========================  ============================================================

Top-level ports
---------------

==================  =====  =====  ==============================================
port                dir    bits   use
==================  =====  =====  ==============================================
``clk``             in     1      core clock, 1.2 GHz (10 ns in scan shift)
``rst_n``           in     1      core reset, active low, sampled on ``clk``
``tck``             in     1      TAP clock, 25 MHz, asynchronous to ``clk``
``trst_n``          in     1      TAP reset, active low, asynchronous
``tms``             in     1      TAP mode select
``tdi``             in     1      TAP data in
``tdo``             out    1      TAP data out, changes on the falling edge of ``tck``
``tdo_en``          out    1      ``tdo`` carries data, high in Shift-IR and Shift-DR
``page_tdata``      in     512    page or configuration beat
``page_tvalid``     in     1
``page_tlast``      in     1      last beat of a page; set on every configuration beat
``page_tdest``      in     2      partition that the page's fetch named
``page_tuser``      in     1      1: configuration beat, 0: page beat
``page_tready``     out    1
``fetch_valid``     out    1
``fetch_column``    out    2      column of the page
``fetch_group``     out    24     row group number
``fetch_dest``      out    2      partition that will receive the page
``fetch_beats``     out    6      beats in the page (``cw``, 1 to 32)
``fetch_ready``     in     1
``bitmap_tdata``    out    64     match bits of 64 rows, bit ``b`` is row ``64k+b``
``bitmap_tvalid``   out    1
``bitmap_tlast``    out    1      eighth word of a row group
``bitmap_tuser``    out    24     row group number
``bitmap_tready``   in     1
``scan_en``         in     1      scan shift enable
``scan_mode``       in     1      test mode: core reset taken from ``rst_n``
``scan_in``         in     24     scan chain inputs
``scan_out``        out    24     scan chain outputs
==================  =====  =====  ==============================================

Pages
-----

A page holds the 512 values of one column of one row group, value 0 first,
least significant bit first, with no padding between values. Value ``i``
occupies bits ``i*cw`` to ``i*cw+cw-1`` of the page, and its low ``w`` bits
are the value. The container ``cw`` is ``w`` for a bit-packed column. For a
fixed-width column it is 8 for ``w`` up to 8, 16 for ``w`` up to 16 and 32
otherwise, and the bits above ``w`` are ignored. A page is therefore ``cw``
beats of 512 bits, and beat ``k`` holds page bits ``512k`` to ``512k+511``.

A value is sign-extended from bit ``w-1`` to 32 bits for a signed column and
zero-extended otherwise. Every comparison below uses the extended value,
as a signed or an unsigned 32-bit number as the column states.

Predicates
----------

Each column of a batch has one predicate. With ``v`` the extended value:

- ``null = null_en and (v == null_code)``, where ``null_code`` is given
  extended in the same way;
- ``hit = (range_en[0] and low0 <= v <= high0) or (range_en[1] and low1 <= v <= high1)``;
- the row matches the column when ``null_match`` if ``null``, else when
  ``hit xor negate``.

An enabled range whose low bound is above its high bound holds no value.

The tree combines the four columns' match bits of a row. It is an OR of up
to four AND terms: term ``t`` is enabled by ``term_en[t]`` and is the AND of
the columns set in ``term_mask[t]`` (an enabled term with an empty mask is
1). The row is selected when any enabled term is 1, and no term enabled
selects no row. The tree has no inversion, so a column whose bits are not
known yet can be taken as 1 to give an upper bound.

Configuration
-------------

A configuration beat has ``page_tuser`` set and ``page_tlast`` set, and
carries one command. ``page_tdest`` is ignored. Fields are bit ranges of
``page_tdata``; bits not listed are ignored.

======================  =======================================================
field                   bits
======================  =======================================================
kind                    ``[3:0]``: 1 column, 2 summary, 3 batch; others are
                        accepted at once and dropped, whatever their bank
bank                    ``[4]``
======================  =======================================================

Column command (kind 1), the predicate and layout of one column:

==============  ===============  ================================================
field           bits             meaning
==============  ===============  ================================================
column          ``[9:8]``
width           ``[21:16]``      ``w``, 1 to 32 (any other width is a source
                                 error and leaves the batch's bitmaps undefined)
packed          ``[24]``         1: bit-packed, 0: fixed-width containers
signed          ``[25]``
negate          ``[26]``
null_en         ``[27]``
null_match      ``[28]``
range_en        ``[30:29]``
null_code       ``[63:32]``
low0            ``[95:64]``
high0           ``[127:96]``
low1            ``[159:128]``
high1           ``[191:160]``
==============  ===============  ================================================

Summary command (kind 2), the zone summary of one row group:

==============  ========================  ==========================================
field           bits                      meaning
==============  ========================  ==========================================
index           ``[14:8]``                row group's index in its batch, 0 to 127
min of col c    ``[64+64c+31:64+64c]``    least non-NULL extended value
max of col c    ``[96+64c+31:96+64c]``    greatest non-NULL extended value
==============  ========================  ==========================================

Batch command (kind 3), sent last, commits the bank:

==============  =====================  ===================================================
field           bits                   meaning
==============  =====================  ===================================================
count           ``[14:8]``             row groups in the batch minus one (1 to 128 groups)
first           ``[47:24]``            row group number of index 0
term_mask[t]    ``[64+4t+3:64+4t]``    columns of term ``t``
term_en         ``[83:80]``            enabled terms
==============  =====================  ===================================================

A batch's column, summary and batch commands name the same bank. Every live
column needs a column command, and every row group of the batch a summary
command, before the batch command. A bank keeps its column commands and
summaries for later batches until they are replaced; after ``rst_n`` or a
BIST run you send them again. The bank is in use from its batch command
until the last bitmap word of that batch has been transferred. Batches run
in the order of their batch commands, and the engine starts fetching for a
batch while the previous batch still runs.

The source must send a batch's commands only after the batch two before it
has sent its last bitmap word. A batch names the other bank than the batch
before it. A command for a bank that is in use is taken
and held inside, and is applied only once the bank is free. One more beat
(a page beat or a command) is taken behind it whenever it comes, and
``page_tready`` then stays low until the held command is applied. That beat
is applied after the held command, so nothing is lost or reordered. A
source that breaks the rule can therefore stall the stream, until ``rst_n``
if the held batch needs pages behind the command, but never corrupt a
running batch.

Summaries and pruning
---------------------

A summary's minimum and maximum cover the row group's non-NULL values of that
column (with ``null_en`` clear no value is NULL, so they cover every value), in the column's signedness, and the source must give ``min <= max``.
For a column whose values in the group are all NULL, the source gives the
NULL code as both minimum and maximum.
For each live column the engine decides whether the column can match any row
of the group:

- a column whose ``null_en`` and ``null_match`` are both set can always match;
- without ``negate``, it can match when ``[min, max]`` meets an enabled range;
- with ``negate``, it can match unless ``[min, max]`` lies wholly inside one
  enabled range.

The tree applied to these decisions, with columns that are not live taken
as 0, gives 0 for a group that cannot match. Such a group is pruned: it is
never fetched and its bitmap is eight words of zero. A later summary command
for the same bank and index replaces the old summary completely.

Fetches
-------

The engine opens row groups in order, fetches the live columns of an open
group one at a time, and decides after each page whether the group can still
match. It fetches the next column only while the upper bound (the tree with
the columns not yet fetched taken as 1) is nonzero for some row. A group
whose upper bound is zero after a page is complete, its remaining columns
are never fetched, and its bitmap is zero.

The column order of a group is chosen when the group is opened, from a pass
rate ``A`` that each column keeps. ``A`` is eight times a running average of
the match counts of the column's pages. It is 0 after ``rst_n``, and each
scanned page of the column changes it to

   A + m - floor(A / 8)

where ``m`` is the number of the page's 512 rows that match the column's own
predicate, whatever the tree makes of them. ``A`` therefore stays within 0
and 4,096. The live columns of the group are fetched in increasing order of
``A``, and columns with equal ``A`` in increasing column number. A group
that becomes empty gets no further fetches, so its fetches are the start of
this order.

Neither the opening of a group nor the end of a scan is seen at the ports,
so the ports fix the order only for a group opened at a quiet point. Its
batch command is taken 16 or more cycles after the last bitmap word of every
earlier row group since ``rst_n``, and its first fetch is presented before
the last beat of any page fetched after that command. Such a group is opened
with ``A`` as the pages fetched before its batch command have left it,
taken in fetch order, for every column whose pages have never been in flight two at a time.
A page is in flight from its fetch until its row group's last bitmap word.
Two pages of one column in flight together can end in either order, or close
enough together that one update is lost (see Shared resources), so that
column's ``A`` is not known at the ports until the next ``rst_n``. If you
need a known order, send each batch only after the one before it has
finished.

The order is free for every group that is not opened at a quiet point, and
for a column whose ``A`` is not known. A testbench
then checks only that each fetch names a live column not yet fetched for
that group. For a group opened at a quiet point it also checks that each
fetch of a column with a known ``A`` names the first column in the order
above that is live, known and not yet fetched for the group.

================  ===========================================================
field             value
================  ===========================================================
``fetch_group``   the batch's ``first`` plus the group's index, modulo 2^24
``fetch_dest``    ``fetch_group[1:0]`` (row groups rotate over partitions)
``fetch_column``  the column
``fetch_beats``   the column's container ``cw``
================  ===========================================================

A group keeps its partition for all its columns, and the partition buffer
that its page leaves is kept for its next column. A group ``n`` is opened
only when every group at least eight places earlier in processing order
(batches in order, then index) is pruned, complete, or has had its last
fetch issued. With at most eight
buffers and eight alignment slots, this rule keeps every held page waiting
only on pages fetched before it.

Short-circuit loop. From the cycle in which a partition presents the last
selection word of a page to the first cycle in which that group's next fetch
is presented on the fetch port, or the group is marked complete, at most 7
cycles pass. Cycles in which ``fetch_ready`` is low while an older request is
presented do not count.

Fabric contract
---------------

The fabric interface behind the fetch and page ports must behave as follows,
and the testbench's model of it does exactly this.

- It serves a fetch on pseudo-channel ``fetch_group[0]``. Each channel serves
  its fetches in order and sends one page at a time.
- A channel sends a page's first beat 32 cycles after the fetch's handshake,
  or two cycles after its previous page's last beat if that is later, and
  then one beat every two cycles, so two beats of one channel never stand in
  consecutive cycles. When both channels have a beat ready, the stream
  alternates between them.
- A page has ``fetch_beats`` beats, ``page_tdest`` equal to ``fetch_dest``,
  ``page_tuser`` 0 and ``page_tlast`` on its last beat.
- Configuration beats may stand between any two beats.
- While ``rst_n`` is low the fabric drops every fetch it has accepted and
  every page it has started, and sends nothing.

Since a channel returns a 32-bit page in 64 cycles, the 32-cycle page rate
needs both channels busy, and the rotation above gives each channel two
partitions.

Bitmaps
-------

Bitmaps leave in row group order within a batch, and batches in order. Each
row group gives exactly eight words, word ``k`` for rows ``64k`` to
``64k+63``, with ``bitmap_tuser`` the row group number and ``bitmap_tlast``
on word 7. A row is 1 when the tree selects it. Pruned groups and groups
found empty give zero words in their place.

Back-pressure on ``bitmap_tready`` fills the alignment slots, then holds the
partitions and stops new fetches. Pages already fetched are still accepted,
so ``page_tready`` stays high for them.

Shared resources
----------------

Where two requests meet on one resource, the outcome is as follows.

=====================================  ==========================================================
requests                               outcome
=====================================  ==========================================================
selection words of two partitions      one word is taken a cycle, last words first, then the
in one cycle                           lower partition number; the others wait with
                                       ``sel_ready`` low. Each word has its own slot address, so
                                       the order changes no bitmap.
tree read and bitmap read on one       the tree read is served and the bitmap read waits. A
alignment memory                       group's words are read for its bitmap only after the
                                       group is complete, so they no longer change.
configuration beat and pages owed      a command for a free bank is accepted as it arrives,
                                       between any two page beats. Pages in flight use the bank
                                       of their own batch, which the command can't name while it
                                       is in use, so no page sees the change.
summary write and pruning read on      the write takes the cycle and the read waits. A summary is
one summary memory                     written only into a free bank and read only from a bank in
                                       use, so the order changes no decision.
BIST run and traffic                   the run takes the memories at once, and traffic stops as
                                       described under Memory BIST and TAP.
two groups ready to fetch in one       a next-column fetch goes before a first-column fetch, and
cycle                                  among equals the older group goes first. This order is
                                       part of the 7-cycle rule, not of any result.
pass-rate updates of two pages of one  when the top takes the last selection words of the two
column                                 pages fewer than three cycles apart, the later update
                                       starts from ``A`` before the earlier one, so the earlier
                                       page's count is lost. The ports don't show this, so the
                                       column's later orders are free (see Fetches).
=====================================  ==========================================================

Resets
------

==========  =====================================================  ================
reset       effect alone                                           minimum length
==========  =====================================================  ================
``rst_n``   clears every core register: banks, window, slots,      8 ``clk`` cycles
            partitions, BIST done and busy (which hides pass and
            the map); the TAP keeps its state
``trst_n``  puts the TAP in Test-Logic-Reset with IDCODE selected  1 ``tck`` period
            and the BIST start bit at 0; a running BIST goes on
==========  =====================================================  ================

``clk`` must run while ``rst_n`` is low. The reset passes a two-stage
synchronizer, so that both its assertion and its release reach the core two
``clk`` cycles after the pin, and each partition receives it one register
later, so every register has been cleared for at least four cycles at the
minimum length. No transfer happens from the fourth rising ``clk`` edge
after ``rst_n`` falls until the release has reached every partition. The
first transfer after ``rst_n`` rises can happen at its seventh rising
``clk`` edge. Because nothing tells an old page beat from a new one, the fabric contract above requires the fabric to drop what it owes.

Both resets may be asserted together, in any order, and the engine then
starts as after each alone.

Partition ports
---------------

The partition (``sfe_part``) is placed four times as ``u_part0`` to
``u_part3``. Its ports are registered at the partition boundary.

==================  =====  =====  ==============================================
port                dir    bits   use
==================  =====  =====  ==============================================
``clk``             in     1
``rst_n``           in     1      synchronous reset, active low, from the top
``page_valid``      in     1      a page word this cycle
``page_first``      in     1      first word; the ``cfg_`` fields are valid
``page_last``       in     1      last word
``page_data``       in     256    word ``j`` holds page bits ``256j`` to ``256j+255``
``cfg_tag``         in     4      the top's window entry of the row group
``cfg_width``       in     6
``cfg_packed``      in     1
``cfg_signed``      in     1
``cfg_negate``      in     1
``cfg_null_en``     in     1
``cfg_null_match``  in     1
``cfg_range_en``    in     2
``cfg_null_code``   in     32
``cfg_low0``        in     32
``cfg_high0``       in     32
``cfg_low1``        in     32
``cfg_high1``       in     32
``sel_valid``       out    1
``sel_ready``       in     1
``sel_data``        out    64     match bits, bit ``b`` is row ``64*sel_index+b``
``sel_index``       out    3      word of the page, 0 to 7
``sel_last``        out    1      word 7
``sel_tag``         out    4      ``cfg_tag`` of the page
``bist_run``        in     1      BIST owns the memories
``bist_valid``      in     1      a BIST operation this cycle
``bist_write``      in     1      1: write, 0: read and compare
``bist_invert``     in     1      data background: 0 all zeros, 1 all ones
``bist_addr``       in     8      word address; a 64-word memory ignores 64 and up
``bist_clear``      in     1      clears the fail flags
``bist_fail``       out    2      sticky fail flag of buffer 0 and buffer 1
``scan_en``         in     1
``scan_in``         in     6
``scan_out``        out    6
==================  =====  =====  ==============================================

A page is ``2*cw`` words: beat ``k`` of the stream becomes words ``2k`` (its
low half) and ``2k+1``, sent on consecutive or later cycles. The partition
has two page buffers and loads each page into the free one. It always
accepts page words; the top sends a page only while the partition has a free
buffer, and a buffer is free again once the page's last selection word has
been transferred. The predicate and layout are kept with each buffer, so
a page of the next batch never changes the page being scanned.

Pages are scanned in the order in which their loads end, at ``LANES`` values
a cycle. The eight selection words of a page leave in order, and a word is
held while ``sel_ready`` is low.

Memory BIST and TAP
-------------------

The TAP controller, the 4-bit instruction register (which captures ``0101``),
BYPASS and IDCODE follow IEEE 1149.1. The engine has no boundary-scan
register. Every code other than the five listed, ``0000`` included, selects
a 1-bit BYPASS.

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. ``tdo_en`` is 1
exactly from the falling edge in Shift-IR or Shift-DR to the falling edge in
the state after it, and ``tdo`` carries the register's bit while it is 1.
Both are 0 in every other state, in Test-Logic-Reset and while ``trst_n`` is
low. The chip uses ``tdo_en`` as the output enable of its ``tdo`` driver, or
to select which engine's ``tdo`` reaches its own pin.

=============  ======  =====  ==================================================
instruction    code    bits   data register
=============  ======  =====  ==================================================
IDCODE         0001    32     ``0x35FE0001`` from release 1.6 (version 3),
                              ``0x25FE0001`` in release 1.5 (version 2),
                              ``0x15FE0001`` up to release 1.4 (version 1);
                              part ``0x5FE0``, manufacturer field 0 for chip
                              integration to set
BIST_CTRL      1000    1      start bit, read and write
BIST_STATUS    1001    3      bit 0 done, bit 1 pass, bit 2 busy (read only)
BIST_FAIL      1010    14     failing-macro map (read only)
BYPASS         1111    1
=============  ======  =====  ==================================================

The version field (bits 31 to 28) names the silicon revision: 1 for
releases 1.0 to 1.4, 2 for the metal-only revision of release 1.5 and 3
for the base-layer spin of release 1.6.

A run starts when the start bit, seen through the core clock's synchronizer,
changes from 0 to 1. A start bit that is already 1 when ``rst_n`` is
released does not start a run, so you must write 0 and then 1. A start bit
that rises within three ``clk`` cycles after ``rst_n`` is released may or
may not start a run. A change of the start bit during a run is ignored, and
the run ends on its usual cycle. The run
applies March C- (``(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0)``)
to all 14 macros at once, over 256 addresses: 2,560 operations, with done
set at most 2,640 ``clk`` cycles after the start bit leaves the core's
synchronizer. When it
ends, done is 1, pass is 1 if no macro failed, and the map has a 1 for each
failing macro. Read pass and the map only while done is 1, since they read
as 0 before that:

==========  ======================================================
map bits    macros
==========  ======================================================
0 to 7      page buffers, bit ``2p+b`` for buffer ``b`` of partition ``p``
8, 9        summary memories of columns 0 and 1, and of columns 2 and 3
10 to 13    alignment memories of columns 0 to 3
==========  ======================================================

A run takes every memory from the functional logic. From the fifth rising
``clk`` edge after the start bit rises until the next ``rst_n``,
``page_tready``, ``fetch_valid`` and ``bitmap_tvalid`` are low (the one case in which a presented fetch or bitmap word is withdrawn), traffic in flight is lost, and the memories hold test patterns, so you
must pulse ``rst_n`` before traffic resumes. Status and map stay readable
until that reset.
