Partition resized to 52%
========================

The floorplan check read 55.8% on the routed partition, against 52% within
3 points::

   FAIL  utilization                        55.8 %                       52 +- 3 %

The partition had been sized from its synthesized area (5,100 um² with the
page buffers), but the scan swap, port buffers, clock tree and hold repair
took the routed area to 5,738.4 um², 12% more. The partition is now sized
from that routed area, as derived in ``flow/README.rst`` (Sizes), to
192.618 x 57.888 um, and the top follows at 504.36 x 126.09 um with a
10.08 um channel and a top region of 119.124 um. These runs also took the
RTL in which the partition lost its unread ``cfg_column`` and ``scan_mode``
inputs (commit 3f82671), and for the top the RTL of commit 53e1789.

Rebuild
-------

A height that keeps the mirrored copies' pins on the top's tracks is not a
whole number of rows, so the core ends on row 214 at 57.78 um, 0.108 um
below the die's edge. The first floorplan then stopped on a page buffer
placed from the die's edge::

   [ERROR MPL-0034] Cannot place u_page_buffer.g_memory\[0\].u_memory.u_macro
   at (90.666, 11.052) (123.916, 57.852), outside of the core (0.54, 0) (191.16, 57.78).

The buffers now stand under the core's last row. The next route failed one
item of the floorplan check::

   FAIL  supply pin layer                   M6,M5                        M6

With the M6 pattern starting at 1.2 um, the taller core fitted one more
pair of straps, and its upper strap (57.6 to 57.888 um) reached the die's
north edge above the rows. The M5 straps that joined it ended on the edge,
so 88 M5 pieces became parts of the supply pins. The pattern now starts at
1.0 um, and its last pair ends at 57.688 um. The next build routed with no
marker, and the check passed every item on both routed levels::

   PASS  utilization                        52.1 %                       52 +- 3 %
   PASS  die aspect                         504.4 x 126.1 um, 4.000      4:1 within 1 %
   PASS  channel between partition rows     10.08 and 10.08 um           12 um at most

``make power-sources`` then wrote the new die's 120 feed points on each of
VDD and VSS into the top's sign-off configuration.

Sign-off
--------

``signoff run signoff/sfe_part.toml --only slack,electrical,placement,routing,drc,lvs``
passed every group and left nothing to fix::

   PASS  lvs          7 of 7 items passed, 81 s
   PASS  placement    4 of 4 items passed, 87 s
   PASS  routing      6 of 6 items passed, 287 s
   PASS  electrical   25 of 25 items passed, 461 s
   PASS  slack        72 of 72 items passed, 461 s
   PASS  drc          3 of 3 items passed, 687 s
   figures: ... period_ns=1 setup_slack_ns=0.041374 hold_slack_ns=0.0116

The worst setup path runs from ``rst_n`` to a page buffer collar's
``test_enable`` in the at-speed modes at SS, and the worst hold path between
two entries of ``u_sel_pack`` at FF.

``signoff run signoff/sfe_top.toml -j 4 --only slack,electrical,clocks`` on
the top built from these partition views passed as well::

   PASS  electrical   31 of 31 items passed, 555 s
   PASS  slack        105 of 105 items passed, 558 s
   PASS  clocks       40 of 40 items passed, 1853 s
   figures: period_ns=1 setup_slack_ns=0.065425 hold_slack_ns=0.008065

Its worst setup path runs from ``fetch_ready`` to the fetch queue's count,
and its worst hold path between two registers of the ingest's configuration
banks at FF. A run of the same groups on the top built from the RTL before commit
53e1789 had given +94.9 ps of setup and +8.7 ps of hold.

Results
-------

================================  ==================  ==================
figure                            before              after
================================  ==================  ==================
partition size                    184.626 x 56.16 um  192.618 x 57.888 um
partition utilization             55.8%               52.1%
partition setup, every mode       +36.5 ps            +41.4 ps
partition hold, every mode        +8.4 ps             +11.6 ps
partition hold buffers            3.0% of cell area   3.30%
top die                           490.32 x 122.58 um  504.36 x 126.09 um
top region, channel               121.068, 10.08 um   119.124, 10.08 um
top setup, every mode             +25.6 ps            +65.4 ps
top hold, every mode              +2.9 ps             +8.1 ps
top hold buffers                  7.0% of cell area   4.87%
route markers, both levels        0                   0
================================  ==================  ==================

The before figures of slack are those of the first whole sign-off runs
(``signoff_first.rst``). Timing at the SRAMs rests on their typical-only
Liberty and is an estimate.

``make own-checks`` on the new layouts passed the top's scan shift, the
four-state reset runs, flat timing (+32.9 ps setup at SS, +2.2 ps hold at
FF, on placement estimates) and the targets, but failed the partition's
scan shift before it ran, because the partition's scan testbench still
connects the two removed ports::

   scan_dut_part.sv:19: error: sfe_part has no port cfg_column
   scan_dut_part.sv:46: error: sfe_part has no port scan_mode

The clock pin slew item gave N/A in every mode, since the constraints set no
clock path limit there. Not run here: the other sign-off groups of both
levels, among them the top's drc, lvs, grid and IR drop with the new feed
points.
