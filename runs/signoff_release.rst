Clean sign-off and release 1.0
==============================

Clean make signoff
------------------

Commit 8a4f7d1 was cloned next to the working copy, its ``build/`` linked to
an empty folder, and ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` run
in one go with an empty ``HOME``. It synthesized both levels, ran every
layout stage through the ECO stage, wrote the views and the GDS, checked the
committed bump feed points against the grid, ran the whole sign-off of the
partition and then of the top, and ran ``make own-checks``. It ended with
``signoff: every level and the project's checks passed`` after 2,485 s
(41 minutes). The databases came out equal to those of the working build,
whose ``eco.def`` of each level has the same SHA-256.

::

   SIGNOFF PASS sfe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: PASS

``record`` is not applicable in a run with ``--record``, which wrote the
figures to ``runs/signoff.csv``. Both ECO stages had nothing to fix:

=========  ===============  ===============  ===================================
level      setup at SS      hold at FF       ECO stage
=========  ===============  ===============  ===================================
sfe_part   +41.4 ps         +11.6 ps         nothing to fix (own extraction:
                                             +33.2 ps, +9.1 ps)
sfe_top    +71.2 ps         +3.1 ps          nothing to fix (+67.6 ps, +3.7 ps)
=========  ===============  ===============  ===================================

Slack is sign-off's over every mode. The partition's own extraction in the
ECO stage times its ports against the constraints' drivers in each mode and
reads less than sign-off.

Figures of the run
------------------

=====================================  ======================  ======================
figure                                 sfe_part                sfe_top
=====================================  ======================  ======================
slack items                            72 of 72                102 of 102
static drop, VDD                       0.162%, 1.13 mV at a    1.813%, 12.7 mV at
                                       page buffer             ``u_align.g_memory[2]``
static drop, VSS                       0.156%, 1.09 mV         1.663%, 11.6 mV at
                                                               ``u_align.g_memory[1]``
power, steady window                   21.63 mW                144.14 mW
die area                               11,150 um²              63,595 um²
cell area (no fill, tap or macro)      2,588.1 um²             5,774 um²
wire length                            163,380 um              403,490 um
timed endpoints                        32,502                  94,047
drc, lvs, routing                      pass                    pass
=====================================  ======================  ======================

The top's ``equiv`` passed with the note that 5 of 24,930 compare points
(``u_align.count_word[2]`` and four more) rest on 20,000 random cycles
rather than a proof.

Own checks of the same run:

- ``check-scan``: 6 chains of the partition and 24 of the top shifted with
  no wrong bit, lengths equal to the stitch's file.
- ``check-xprop``: no unknown on the outputs after the 8 reset cycles, on
  the RTL and on both ECO netlists.
- ``check-flat``: setup +39.6 ps at SS and hold +3.1 ps at FF in every mode
  across both levels, on sign-off's parasitics.
- ``check-targets``: hold buffers 3.30% of the partition's cell area and
  6.19% of the top's, no SLVT cell, floorplan and scan targets met.
- ``check-bist``: map 0x0000 clean after 18,310 cycles, 0x3FFF with a stuck
  bit in each of the 14 macros and 0x0020 with one in ``u_part2``'s second
  page buffer. Every word of every macro ran the whole March C- sequence,
  from 9,940 to 12,498 ns in the clean run.

Release runs
------------

The clone was then brought to commit 967319c, which adds the recorded
figures and changes only documents, the unit testbenches and the hand-off
scripts. ``make`` rebuilt nothing, and each level was run alone with
``signoff run signoff/NAME.toml -j 8 --release``, the partition first:

::

   SIGNOFF PASS sfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition took 568 s and the top 1,214 s. ``record`` passed at both
levels (17 and 18 figures within 2% of ``runs/signoff.csv``), and the
top's ``levels`` read the partition's release report.

``make handoff`` then collected the hand-off from the release runs' reports
and checked it in fresh timer sessions, in 365 s: 0 items failed, setup
within 0.9 ps and hold within 0.1 ps of sign-off in every mode and corner
of both levels. Excerpt, fast corner:

::

   level     mode     corner    setup_ps signed_ps diff_ps   hold_ps signed_ps diff_ps
   sfe_part  func     fast         256.1     255.9    +0.2      11.6      11.6    +0.0
   sfe_part  shift    fast        4722.2    4722.0    +0.2      11.6      11.6    +0.0
   sfe_top   func     fast         246.0     246.0    +0.0       3.1       3.1    +0.0
   sfe_top   shift    fast        3738.9    3738.9    +0.0       3.1       3.1    +0.0

Four checks had nothing to judge at both levels: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view is listed) and ``faults`` (no project fault
is listed), and the partition has no hardened block for ``levels``. Drc
and lvs take the SRAMs as black boxes, since the kit ships no layout of
them, and their timing and power rest on typical-only Liberty.
