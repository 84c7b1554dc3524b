First whole sign-off runs
=========================

The first whole ``signoff run`` of each level ran on the first routed
layouts (records in ``route_both_levels.rst``): the partition at commit
d4beda6 in 13 minutes 37 seconds on 8 threads, and the top at commit
67a3376 in 52 minutes 30 seconds on 4 threads. The top's run started just
before the partition's unread ports were removed from the RTL (commit
3f82671), so its RTL-based checks (``rtl``, ``gatesim``, ``power``, ``ir``,
``macros`` for ``sfe_part``) read RTL newer than the layout and failed on
that alone. They are not counted as findings here.

Partition
---------

24 checks passed, among them slack in 72 of 72 mode and corner items
(setup +36.5 ps, hold +8.4 ps), electrical, clocks, placement, routing, drc,
lvs, grid, ir, gatesim, equiv, rtl, crossings and coverage. It failed on::

   FAIL  structure  fail unread_input: 3 unread inputs not listed under [[allow]]
                    what = "unread_input": cfg_column[0], cfg_column[1], scan_mode
   FAIL  exceptions fail reasons: 1 of 5 exceptions have no reason ...:
                    set_case_analysis at constraints/sfe_part.sdc:46
   FAIL  mutants    fail all: 80 % (at least 85), 24 of 30 caught
   ERROR record     runs/signoff.csv has no row for sfe_part

The page's tag already names its row group, so ``cfg_column`` served
nothing, and the partition's reset comes registered from the top while its
clock gates take ``scan_en``, so ``scan_mode`` served nothing either. Both
ports were removed from the partition, the interface and the top (commit
3f82671), which also rewrote the partition's case analysis with a reason
above every line. The mutants' survivors went to the bench; ``record`` waits
for a run with ``--record``.

Top
---

21 checks passed, among them slack in 105 of 105 items (setup +25.6 ps,
hold +2.9 ps), electrical, clocks, sdc, constrained, exceptions, drc, lvs,
routing, grid, placement, coverage and mutants. Beside the checks that read
the newer RTL, it failed on::

   FAIL  crossings  fail reset/rst_n: rst_n reaches
                    u_align.g_memory[0].u_sram.u_macro.raddr_in[0], which is
                    no flip-flop ... and 763 more
   FAIL  equiv      fail macros: 24 of 2702 macro inputs differ from the
                    synthesised netlist: u_part3/scan_in[0] ... and 19 more
   FAIL  levels     build/signoff/sfe_part/report.json says FAIL

The enable that gates the alignment store and the scheduler was a gate on
the reset synchronizer's output, so the reset's asynchronous assertion
reached memory pins and clock gate latches through logic. Those two units
now take a registered copy, and the port registers keep the direct enable so
that the ports still fall at the first edge of a reset (commit 53e1789). The
partitions' ``scan_in`` pins are rewired by the stitch from the top's ports
to the end of each top segment, which the configuration now lists as
inserted (commit 3447213). ``levels`` follows the partition's verdict.

==========================  ==================  ==================
figure                      partition           top
==========================  ==================  ==================
setup slack, worst mode     +36.5 ps            +25.6 ps
hold slack, worst mode      +8.4 ps             +2.9 ps
timed endpoints             32,502              94,063
cell area                   2,582.1 um²         5,943.2 um²
wire length                 172,020 um          413,970 um
power (workload)            21.4 mW             not run (RTL newer)
checks passed               24                  21
==========================  ==================  ==================

Not checked by these runs: the IR drop and power of the top, the top's
gate-level and RTL equivalence runs, and both crossings and equivalence
fixes above, which wait for the next whole run on a layout rebuilt from the
new RTL. Timing at the SRAMs rests on their typical-only Liberty and is an
estimate.
