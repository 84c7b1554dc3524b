Release 1.5: the metal-only revision
====================================

Release 1.5 revises release 1.4's routed top in metal only: the BIST
pipes' clock gates open during the core reset, and IDCODE reads version 2.
This record gives the clean run, the hand-off and the release runs of
release 1.5 (commit d15669d), and the runs before them. The revision's
plan and its two attempts are in ``metal_revision.rst``, the
final-netlist BIST check in ``bist_final_netlist.rst``, the reset cuts in
``reset_runs.rst`` and the mutant survivors in ``mutant_survivors.rst``.

Runs before the clean run
-------------------------

======================================  ==================================================  ==========
run                                     result                                              where
======================================  ==================================================  ==========
``make release-1.4``, fresh folder      330 s on 8 threads; its top equals release 1.4's     main build
                                        clean run (sha256 of ``place.odb``, ``final.odb``,
                                        ``eco.odb``, ``eco.def``, ``eco.v``)
revision, plan 1                        -123.1 ps at ``g_align_bist[0]``'s gate, rejected    main build
revision, plan 2                        gates +46.2 ps or more, top -0.0 / +6.6 ps           main build
sign-off ``--only frozen,equiv,rtl,``   PASS; 0 cells added, removed, resized or moved,     main build
``structure``                           64 nets rerouted
sign-off ``--only`` timing, power, ir   PASS but ``goals``, which needs the whole run;       main build
                                        setup 0.0 ps, hold +5.6 ps, 1,972 excepted ends
                                        against 1,912 recorded
sign-off ``--only gatesim,coverage``    PASS (24 and 3 items)                               main build
``make release-match``, fresh folders   releases 1.1, 1.2 and 1.3 in 291, 352 and 358 s on  main build
                                        4 threads; part match and top match PASS
======================================  ==================================================  ==========

The record check compares the main figures with ``runs/signoff.csv``
within 2%, and the top's excepted ends rose by 3.1%, because the core
reset now reaches the 15 gates' enables. The clean run therefore ran with
``--record``, and its figures were committed after it.

The clean run at 801deab
------------------------

``make THREADS=12 SIGNOFF_FLAGS=--record signoff`` ran on a fresh clone of
main at 801deab into an empty build folder with an empty ``HOME``, from
08:11 UTC on 2026-12-27. It rebuilt release 1.4 from its commit (289 s),
synthesized and laid out the partition, made the top by the revision stage
(24 s) and wrote both levels' GDS and views, then ran sign-off::

   SIGNOFF PASS sfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sfe_top: 31 passed; not applicable: antenna, rebuilt, record

The partition's run ended at 08:47 and the top's at 10:07 (``faults``
alone 2,705 s, 5 of 5 entries). ``record`` is not applicable with
``--record``, which wrote the figures that ``runs/signoff.csv`` now holds.
The top's check lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  placement    4 of 4 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  frozen       3 of 3 items passed, 200 s
   PASS  crossings    16 of 16 items passed, 246 s
   PASS  parasitics   3 of 3 items passed, 339 s
   PASS  electrical   31 of 31 items passed, 343 s
   PASS  corners      20 of 20 items passed, 350 s
   PASS  slack        102 of 102 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 487 s
   PASS  grid         7 of 7 items passed, 898 s
   PASS  rtl          7 of 7 items passed, 986 s
   PASS  coverage     3 of 3 items passed, 1198 s
   PASS  bench        16 of 16 items passed, 1347 s
   PASS  routing      6 of 6 items passed, 1412 s
   PASS  exceptions   3 of 3 items passed, 1414 s
   PASS  clocks       40 of 40 items passed, 1415 s
   PASS  constrained  40 of 40 items passed, 1416 s
   PASS  sdc          48 of 48 items passed, 1418 s
   PASS  macros       15 of 15 items passed, 1725 s
   PASS  power        4 of 4 items passed, 1791 s
   PASS  gatesim      24 of 24 items passed, 1817 s
   PASS  ir           2 of 2 items passed, 1991 s
   PASS  drc          3 of 3 items passed, 1996 s
   PASS  mutants      2 of 2 items passed, 2112 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 2705 s

``frozen`` reported 0 cells added, 0 removed, 0 resized, 0 moved and 64
nets rerouted against release 1.4's top, rebuilt in the same run.

==============================  ===============  ===============
figure                          release 1.4      release 1.5
==============================  ===============  ===============
partition setup SS / hold FF    +38.3 / +11.5    +38.3 / +11.5
top setup SS / FF               0.0 / +130.0     0.0 / +130.1
top hold FF / SS                +5.6 / +29.0     +5.6 / +29.0
flat setup SS                   -0.0             -0.0
flat hold FF / SS               +5.6 / +26.8     +5.6 / +25.8
engine power                    128.23 mW        128.26 mW
partition power                 22.89 mW         22.90 mW
top drop                        1.44%            1.44%
top cell area                   4,934.25 um²     4,934.25 um²
hold buffers, part / top        2.83% / 3.31%    2.83% / 3.31%
clock pin slew, top SS          73.6 ps          73.7 ps
==============================  ===============  ===============

Slack is in ps. The partition's files equal release 1.4's, so its figures
are the same; its power moved by 0.005 mW with the bench's exact clock,
which also moved the workload's window from 614.2 to 3128.8 ns to 613.8 to
3126.2 ns. The revised top's GDS, DEF, netlist and database equal those of
the build in which the revision was developed, byte for byte.

Own checks of the clean run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` then passed, and the run ended ``signoff: every level
and the project's checks passed`` at 10:36 UTC, 8,656 s after it started.

========================  ======  =========================================================
check                     result  figures
========================  ======  =========================================================
``check-scan``            PASS    6 partition chains, 24 top chains of 862 to 863, 0 bits
                                  wrong
``check-xprop``           PASS    no control output unknown after reset; IDCODE read
                                  through ``tdo`` as ``25fe0001``
``check-flat``            PASS    setup -0.0 ps at the exit latches, hold +5.6 ps at FF and
                                  +25.8 ps at SS, 0 of 10 sessions failed
``check-targets``         PASS    hold buffers 2.83% and 3.31%, spares 165 and 264 with the
                                  23 listed ones used, 97,312 placed cells, clock pins 55.7
                                  and 73.7 ps at SS
``check-bist``            PASS    runs ``pattern`` and ``unknown`` from the unknown state,
                                  ``clean``, ``every_macro`` and ``one_macro`` from random
                                  starts; no unknown output or macro pin; fresh pattern
                                  equal to the committed one (1,332 s)
``check-bist-pattern``    PASS    277 TCK cycles, ``tdo`` compared in 124, 0 unknown
``check-count-faults``    PASS    27 of 27 inverted count bits caught, clean copy passes
``check-reset-faults``    PASS    5 of 5 planted faults caught at 0.833333 ns, no listed
                                  miss, clean copy passes all four tests
``check-unknown-start``   PASS    clean RTL passes, the planted reset fault is caught
``placed-check-top``      PASS    ``u_reset_sync.release_first/D`` bounded by
                                  ``set_max_delay`` from ``rst_n``
``floorplan-check-top``   PASS    longest scan step in the top 20.3 um, 7,398 SE pins on
                                  the ``scan_en`` tree
``floorplan-match``       PASS    die, rows, tracks, 10 macros, 705 pins and the whole grid
                                  equal to release 1.4's
``partition-match``       PASS    11 files equal to release 1.4's rebuild
========================  ======  =========================================================

Hand-off
~~~~~~~~

``make THREADS=14 handoff`` then ran on the same clone and build in 423 s:
both levels' sign-off verdicts PASS, ``handoff check: 0 items failed`` and
83 PASS lines. Its slack beside sign-off's in func (the other modes read
the same, shift aside):

========  =======  ========  ==========  ========  ==========
level     corner   setup ps  sign-off    hold ps   sign-off
========  =======  ========  ==========  ========  ==========
sfe_part  slow     38.3      38.3        34.8      34.8
sfe_part  typical  149.9     150.4       20.5      21.0
sfe_part  fast     210.0     210.9       10.6      11.5
sfe_top   slow     0.0       0.0         29.0      29.0
sfe_top   typical  52.6      52.6        16.9      16.9
sfe_top   fast     130.1     130.1       5.6       5.6
========  =======  ========  ==========  ========  ==========

First release run of the partition, 793dd5b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone was then brought to 793dd5b, whose design, bench, checks and
flow are those of 801deab (the commits between change documents, records
and the picture script), and ``signoff run signoff/sfe_part.toml -j 14
--release`` ran on the same build with an empty ``HOME``, in 1,437 s::

   SIGNOFF PASS sfe_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report says ``release`` true and lists no check as not run. ``record``
passed 17 of 17 figures against ``runs/signoff.csv`` as the clean run wrote
it, and ``faults`` 2 of 2 entries.

Release runs on d15669d
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is commit d15669d. Its RTL, bench, constraints, layout flow,
sign-off configuration and own checks are those of 801deab; the commits
between add the revision picture to ``make pictures``, have the mutant
proofs read the RTL without its assertions, and change documents and run
records (``git diff --stat 801deab d15669d``). The clone was brought to
d15669d, and on the same build, after the hand-off above,
``signoff run -j 14 --release`` ran on each level in turn with an empty
``HOME``, from 11:42 UTC on 2026-12-27::

   SIGNOFF PASS sfe_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sfe_top: 32 passed; not applicable: antenna, rebuilt

The partition's run took 1,355 s (``record`` 17 of 17, ``faults`` 2 of 2)
and the top's 4,135 s. Both reports say ``release`` true. The top's check
lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  frozen       3 of 3 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  placement    4 of 4 items passed, 153 s
   PASS  grid         7 of 7 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  electrical   31 of 31 items passed, 291 s
   PASS  corners      20 of 20 items passed, 298 s
   PASS  slack        102 of 102 items passed, 302 s
   PASS  crossings    16 of 16 items passed, 323 s
   PASS  lvs          7 of 7 items passed, 442 s
   PASS  rtl          7 of 7 items passed, 920 s
   PASS  routing      6 of 6 items passed, 1003 s
   PASS  coverage     3 of 3 items passed, 1030 s
   PASS  exceptions   3 of 3 items passed, 1036 s
   PASS  clocks       40 of 40 items passed, 1036 s
   PASS  constrained  40 of 40 items passed, 1037 s
   PASS  sdc          48 of 48 items passed, 1039 s
   PASS  bench        16 of 16 items passed, 1063 s
   PASS  macros       15 of 15 items passed, 1125 s
   PASS  power        4 of 4 items passed, 1341 s
   PASS  gatesim      24 of 24 items passed, 1508 s
   PASS  ir           2 of 2 items passed, 1540 s
   PASS  drc          3 of 3 items passed, 1543 s
   PASS  mutants      2 of 2 items passed, 1697 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 2428 s
   PASS  record       18 of 18 items passed, 0 s

``frozen`` gave again 0 cells added, removed, resized or moved and 64 nets
rerouted (items ``base_layers``, ``pins`` and ``outline``: 0 changes). The
six fault entries were each caught: ``feed_point_moved``, ``output_open``,
``count_word_bit4``, ``partition_pin_delay``, ``handoff_net_dropped`` (1
loaded net unannotated in the hand-off) and ``fail_flag_stuck`` (the
failing-macro map read). ``record`` passed 18 of 18 figures against
``runs/signoff.csv``: power 128.26 mW, setup 0 ns, hold +5.6 ps, 94,671
timed ends, 16 exceptions and 1,972 excepted ends, equal to the clean run.
