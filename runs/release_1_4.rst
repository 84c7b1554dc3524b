Release 1.4: the 1.2 GHz grade
==============================

Release 1.4 runs Caliper-SFE at 833.333 ps at SS with release 1.3's
function, interface, outlines and pins. This record follows the grade from
the trial to the clean run and names the record of each step. Figures are
sign-off's where it gave them, at SS for setup and FF for hold.

Steps
-----

======================================  =============================================  ==============================
step                                    result                                         record
======================================  =============================================  ==============================
trial of release 1.3's RTL at 833 ps    partition +2.1 ps, top -24.1 ps at three scan  ``trial_1_2ghz.rst``
                                        endpoints, flat +2.2 ps
output queues, loop arbiter, ingest     ``bitmap_tready`` -4.9 to +23.8 ps,            ``top_retiming.rst``
                                        ``fetch_ready`` +57.2 to +132.8 ps, alignment
                                        read pins +8.6 to +62.6 ps
chains end in a flop at the west pins   ``scan_out`` +27.8 to +326.2 ps                ``scan_out_end_flops.rst``
clock gates on memories and registers   engine 168.7 to 126.4 mW                       ``clock_gating.rst``
M7 and M5 straps                        top drop 2.15% to 1.85% on ``VDD`` at the      ``grid_m7.rst``
                                        ungated power
spare cells                             165 in the partition, 264 at the top           ``spare_cells.rst``
CI side by side                         2,545 s to 1,273 s                             ``ci_time.rst``
======================================  =============================================  ==============================

Integration
-----------

The branches met on one layout, which sign-off and the project's checks
showed five faults in. Each was fixed in the flow or the constraints, and
each has a row in the design review's release 1.4 table:

- The timing views were written from placement estimates since release 1.1
  added the ECO stage (H3). The partition's slow view claimed a minimum
  period of 839.0 ps, 820.7 ps with extracted wires.
- The partitions' entry lockup latches opened up to 124 ps after the
  partition's flops (H4), 5.5 to 14.6 ps short at speed. A quarter period
  of minimum delay on the partition's scan inputs, tried first, failed
  sign-off's ``sdc`` check in the first clean run (``min at most 0``). Two
  clock buffers of their own now clock the latches with the partition, one
  beside the partition's leaf and one among the latches. With one buffer
  either its output wire (113 ps) or its input wire on the trunk (98.8 ps)
  broke the 80 ps clock slew limit.
- The ECO stage's hold repair padded every end near its margin (H5): 905
  buffers for one end 2.2 ps short. It now puts one delay cell before each
  of a few ends.
- The top's hold buffers came to 4.60% of cell area, then 4.06% and 4.19%
  with the hold margin after the tree lowered from 6 to 3 and 2 ps. Each
  gated memory's clock twin now hangs one level higher in the tree, so that
  its gate takes the place of the leaf's delay. The memories' inputs had
  taken 354 hold buffers behind the gates, against 148 without them. The
  layout at 305024b reads 3.31%.
- One chain ordered by clock leaf after the tree hopped 91 um. A chain keeps
  its placed order where the new one would hop over 40 um.

The final-netlist BIST check failed on the gated netlist from an unknown
start. The kit's four-state flop models never leave an unknown state in a
register group behind its own clock gate whose enable is an OR of the
group's bits (the BIST fail pipes), and the unknown memory clocks made
``fetch_valid`` unknown 23 cycles after the first batch. It now starts the
top from a random two-state state, as sign-off's gate simulation does, and
its three runs pass. In silicon such a group clears itself, because any bit
that is set opens its gate for the synchronous reset.

Clean runs
----------

Each ran on a fresh clone of main into an empty build folder with an empty
``HOME``: the first two as ``make THREADS=12 SIGNOFF_FLAGS=--record
signoff``, the other two at 14 threads as the table says.

=========  ==========================================================  ===============================================
commit     result                                                      what followed
=========  ==========================================================  ===============================================
7c5bb6b    partition SIGNOFF FAIL on ``sdc``: the scan inputs'         the minimum delay taken out (H4); the run
           minimum delay of a quarter period (``min at most 0``); the  stopped in its own checks
           top passed all but ``levels`` and ``faults``
305024b    partition SIGNOFF PASS, 29 checks; top 30 of 31,            60711d2 fixes the BIST check, a7bc50c the
           ``faults`` failed on ``fail_flag_stuck``, whose clean run   floorplan comparison
           of the final-netlist BIST check failed; own checks below
7e3b93e    ``SIGNOFF_FLAGS=--release``, 14 threads: partition SIGNOFF  ``make handoff`` first, then the release runs;
           PASS, 30 checks; top SIGNOFF FAIL, ``faults`` 5 of 6:       the machine was replaced after it, with the
           ``handoff_net_dropped`` reads ``build/handoff``, which no   build and logs, and the lines here come from
           hand-off had written yet                                    notes taken while it ran
7e3b93e    partition SIGNOFF PASS, 30 checks; top SIGNOFF PASS, 32     ``make handoff``, then ``signoff run
           checks; every own check passed; ``signoff: every level      --release`` of each level (below)
           and the project's checks passed`` in 9,312 s
=========  ==========================================================  ===============================================

The lines of the clean run at 305024b::

   SIGNOFF PASS sfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   error fail_flag_stuck: the command fails without the fault: bist: clean: ERROR at cycle 9825:
     unknown control output: page_tready 1 fetch_valid x bitmap_tvalid 0
   SIGNOFF FAIL sfe_top (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record

Its own checks, in the same run:

=======================  ======  ==========================================================
check                    result  figures
=======================  ======  ==========================================================
``check-scan``           PASS    6 partition chains of 557 to 558, 24 top chains of 862 to
                                 863, 0 bits wrong
``check-xprop``          PASS    no control output unknown after reset, RTL and netlists
``check-flat``           PASS    setup 0.0 ps at the exit latches, hold +5.6 ps at FF
``check-targets``        PASS    hold buffers 2.83% and 3.31%, spares 165 and 264, SLVT 0,
                                 clock pins 55.7 and 73.6 ps at SS
``check-bist``           FAIL    the script as it stood: the top unknown from reset
``check-count-faults``   PASS    27 of 27 inverted count bits caught
``check-reset-faults``   PASS    2 listed misses at 0.833333 ns, the other 18 checks held
``floorplan-match``      FAIL    the rule as it stood: every shape of release 1.3's grid
``partition-match``      PASS    release 1.3's rebuilt partition equals release 1.1's
``top-match``            PASS    release 1.3's rebuilt top equals release 1.2's
=======================  ======  ==========================================================

The run took 82 minutes 50 s and ended ``signoff: FAIL at sfe_top
own-checks``.

``check-bist`` passed on the same netlists with the fixed script (all
three runs, maps 0x0000, 0x3fff and 0x0020). ``floorplan-match`` failed
because the grid's new M5 pitch over the alignment memories replaces
straps of release 1.3's grid, and the denser M7 moved the ends of 38 of the
41 M8 straps. The issue keeps the M8 and M9 straps and the bumps, so the
comparison now takes the grid on M8 and M9 alone, M9 shape for shape and
M8 by place and width. It passes on the clean run's top, and a copy with
one M8 strap removed and one with an M9 strap moved by 0.2 um each fail it.

The clean run at 7e3b93e
~~~~~~~~~~~~~~~~~~~~~~~~

7e3b93e holds the RTL, constraints and flow of 305024b, the BIST check's
fix (60711d2), the floorplan comparison on M8 and M9 (a7bc50c) and
documents. It ran as ``make THREADS=14 signoff`` on a fresh clone into an
empty build folder with an empty ``HOME``, from 01:03 to 03:38 UTC on
2026-12-27, 9,312 s in all. By the report files' times, both levels'
layouts and release 1.3's rebuild took the first 10 minutes, the
partition's sign-off 26 minutes, the top's 80 minutes and the own checks
39 minutes. The top's ``faults`` check alone took 2,929 s, of which the
final-netlist BIST runs of its ``fail_flag_stuck`` entry took about 26
minutes (by the process list). Its lines::

   SIGNOFF PASS sfe_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sfe_top: 32 passed; not applicable: antenna, rebuilt
   own-checks: PASS
   signoff: every level and the project's checks passed

Each level's figures equal those of 305024b; the ``record`` check, which
compares them with ``runs/signoff.csv`` as 9dfffa5 wrote it from the run at
305024b, passed 17 of 17 and 18 of 18 figures. The top's ``faults`` check
passed 5 of 5 entries (``feed_point_moved``, ``output_open``,
``count_word_bit4``, ``partition_pin_delay``, ``fail_flag_stuck``); its
sixth entry, ``handoff_net_dropped``, is planted only at a release. The
top's ``frozen`` check passed pins and outline against release 1.3's
rebuilt top.

Its own checks, in the same run:

=======================  ======  ==========================================================
check                    result  figures
=======================  ======  ==========================================================
``check-scan``           PASS    6 partition chains of 557 to 558, 24 top chains of 862 to
                                 863, 0 bits wrong
``check-xprop``          PASS    no control output unknown in 2,000 samples after reset,
                                 nor ``tdo`` and ``tdo_en`` in 49
``check-flat``           PASS    setup -0.0 ps at the exit latches, hold +5.6 ps at FF,
                                 +26.8 ps at SS, 0 of 10 sessions failed
``check-targets``        PASS    utilization 52.4%, hold buffers 2.83% and 3.31%, spares
                                 165 and 264, SLVT 0, clock pins 55.7 and 73.6 ps at SS
``check-bist``           PASS    runs clean, every_macro and one_macro read maps 0x0000,
                                 0x3fff and 0x0020
``check-count-faults``   PASS    27 of 27 inverted count bits caught, clean copy passes
``check-reset-faults``   PASS    2 listed misses at 0.833333 ns (``start_cuts`` on the clean
                                 copy, ``drain_reset_missed``), the other checks held
``floorplan-match``      PASS    die, rows, tracks, 10 macros, 705 pins, M8 straps by place
                                 and width (38 with their ends moved), M9 shape for shape
``partition-match``      PASS    release 1.3's rebuilt partition equals release 1.1's
``top-match``            PASS    release 1.3's rebuilt top equals release 1.2's
=======================  ======  ==========================================================

``check-flat`` reads the exit latches' setup as -0.0 ps: the slack is 0.0
to the tenth of a picosecond and no end fails.

Hand-off
~~~~~~~~

``make THREADS=14 handoff`` then ran on the same build in 431 s: ``handoff
check: 0 items failed`` and 83 PASS lines, with both levels' sign-off
verdict PASS. Its slack beside sign-off's, at the slow and fast corners of
func (the other modes read the same, shift aside):

========  =======  ========  ==========  ========  ==========
level     corner   setup ps  sign-off    hold ps   sign-off
========  =======  ========  ==========  ========  ==========
sfe_part  slow     38.3      38.3        34.8      34.8
sfe_part  typical  149.9     150.4       20.5      21.0
sfe_part  fast     210.0     210.9       10.6      11.5
sfe_top   slow     0.0       0.0         29.0      29.0
sfe_top   typical  52.6      52.6        16.9      16.9
sfe_top   fast     130.0     130.0       5.6       5.6
========  =======  ========  ==========  ========  ==========

The partition's hand-off views read up to 0.9 ps below sign-off at the fast
corner, on the same side as the limit.

Release runs
~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml -j 14 --release`` then ran on the same
clone and build, the partition first, with an empty ``HOME``::

   SIGNOFF PASS sfe_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sfe_top: 32 passed; not applicable: antenna, rebuilt

The partition's run took 1,386 s and the top's 4,718 s; each report says
``release`` true and lists no check as not run. Each level's figures equal
the clean run's. At a release the top's ``faults`` check also plants
``handoff_net_dropped``, which the hand-off check caught (``1 loaded nets
unannotated or partly annotated``), so it passed 6 of 6 entries; the
partition's passed 2 of 2 (``page_buffer_turned``, ``scan_link_tied``).
Sign-off noted that the project's copies for its faults lack the built
files over 1 MB (349 and 330 of them); every entry passed without them.

The check lines of the two release runs, as the command printed them
without its notes (the partition's first; the logs' folder is given from the
build link)::

   signoff 1.6d: sfe_part (block, asap7); logs in build/signoff/sfe_part
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  macros       7 of 7 items passed, 84 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 94 s
   PASS  electrical   25 of 25 items passed, 96 s
   PASS  corners      17 of 17 items passed, 97 s
   PASS  slack        72 of 72 items passed, 99 s
   PASS  crossings    8 of 8 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 114 s
   PASS  rtl          6 of 6 items passed, 154 s
   PASS  routing      6 of 6 items passed, 165 s
   PASS  exceptions   3 of 3 items passed, 469 s
   PASS  clocks       20 of 20 items passed, 470 s
   PASS  constrained  33 of 33 items passed, 470 s
   PASS  sdc          38 of 38 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 718 s
   PASS  drc          3 of 3 items passed, 724 s
   PASS  power        3 of 3 items passed, 796 s
   PASS  gatesim      24 of 24 items passed, 807 s
   PASS  ir           2 of 2 items passed, 863 s
   PASS  mutants      2 of 2 items passed, 894 s
   PASS  bench        15 of 15 items passed, 1018 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 361 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sfe_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff 1.6d: sfe_top (block, asap7); logs in build/signoff/sfe_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  frozen       2 of 2 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  placement    4 of 4 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 339 s
   PASS  electrical   31 of 31 items passed, 346 s
   PASS  corners      20 of 20 items passed, 361 s
   PASS  slack        102 of 102 items passed, 367 s
   PASS  crossings    16 of 16 items passed, 371 s
   PASS  grid         7 of 7 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 522 s
   PASS  exceptions   3 of 3 items passed, 859 s
   PASS  clocks       40 of 40 items passed, 861 s
   PASS  constrained  40 of 40 items passed, 861 s
   PASS  sdc          48 of 48 items passed, 863 s
   PASS  bench        16 of 16 items passed, 992 s
   PASS  routing      6 of 6 items passed, 1225 s
   PASS  coverage     3 of 3 items passed, 1250 s
   PASS  rtl          7 of 7 items passed, 1274 s
   PASS  gatesim      24 of 24 items passed, 1370 s
   PASS  macros       15 of 15 items passed, 1374 s
   PASS  power        4 of 4 items passed, 1477 s
   PASS  drc          3 of 3 items passed, 1594 s
   PASS  ir           2 of 2 items passed, 1655 s
   PASS  mutants      2 of 2 items passed, 1774 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 2930 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sfe_top: 32 passed; not applicable: antenna, rebuilt

``make THREADS=14 handoff`` ran once more after the release runs, so that
the hand-off carries the release runs' reports: it passed in 490 s with
``handoff check: 0 items failed``, 83 PASS lines, both verdicts PASS and
the same slack table as above.

Figures of the clean runs at 305024b and 7e3b93e, against release 1.3 at 1.0 GHz:

======================================  ==================  ==================
figure                                  release 1.3         release 1.4
======================================  ==================  ==================
clock                                   1.0 ns              833.333 ps
setup, partition, SS                    +41.4 ps            +38.3 ps
setup, top, SS                          +59.1 ps            0.0 ps (latches)
hold, partition and top, FF             +11.6, +6.6 ps      +11.5, +5.6 ps
engine power, steady window             141.72 mW           128.23 mW
partition power                         21.63 mW            22.89 mW
top cell area                           4,732.08 um²        4,934.25 um²
top static drop                         1.80%               1.44%
hold buffers, partition and top         3.30%, 2.63%        2.83%, 3.31%
SLVT share                              0%                  0%
placed cells                            95,712              97,312, spares apart
top wire length                         415,326 um          430,149 um
======================================  ==================  ==================

What was not run
----------------

``make mutant-proofs`` ran on the clock gating branch (14 of 14 cases,
``runs/clock_gating.rst``), not on the merged release RTL, whose survivors
differ from release 1.3's.
``make equiv-final-top`` ran on the clean run's build at 7e3b93e and
proved the signed top equal to its RTL in 37 s (``scan_en`` held at 0,
``scan_out`` left out, partitions and memories compared at their pins);
it is not part of ``make signoff`` or CI.
