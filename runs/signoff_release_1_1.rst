Clean sign-off and release 1.1
==============================

Clean make signoff
------------------

Commit 6915ad4 was cloned next to the working copy, its ``build/`` linked to
an empty folder, and ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` run
in one go with an empty ``HOME``. It synthesized the partition, release
1.0's frozen top (level ``base``) and the release's top from the patched
copy, built the partition and the frozen top through their ECO stages, made
the release's top by its functional ECO and ECO stage, wrote the views and
the GDS, checked the bump feed points, ran the whole sign-off of the
partition and then of the top, and ran ``make own-checks``. It ended with
``signoff: every level and the project's checks passed`` after 2,949 s (49
minutes).

::

   SIGNOFF PASS sfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sfe_top: 31 passed; not applicable: antenna, rebuilt, record
   own-checks: PASS

``record`` is not applicable in a run with ``--record``, which wrote the
figures to ``runs/signoff.csv``. Against release 1.0's record the top moved
in cell area (5,774.04 to 5,775.24 um²), hold slack (3.067 to 3.049 ps),
timed and excepted endpoints (94,047 to 94,061 and 1,904 to 1,912: the new
register and port), wire length (+0.06%) and its synthesized cells (23,393
to 23,358, the release's own synthesis). The partition's figures did not
move.

The layouts of the clean build equal those of the working build byte for
byte (partition, frozen top and release top ``eco.def``, the top's ``eco.v``,
the top's synthesized netlist, the partition's views), and the frozen top's
``eco.def`` equals release 1.0's (``runs/functional_eco.rst``). Stage times
on 8 threads: partition layout 35 s and its GDS 28 s, frozen top 86 s,
functional ECO 4 s, the top's ECO stage 26 s, the top's GDS 67 s.

=====================================  ======================  ======================
figure                                 sfe_part                sfe_top
=====================================  ======================  ======================
setup, worst mode at SS                +41.4 ps                +71.2 ps
hold, worst mode at FF                 +11.6 ps                +3.0 ps
slack items                            72 of 72                102 of 102
static drop, VDD                       0.162%, 1.13 mV         1.813%, 12.7 mV
power, steady window                   21.63 mW                144.14 mW
cell area (no fill, tap or macro)      2,588.1 um²             5,775.2 um²
wire length                            163,384 um              403,745 um
timed endpoints                        32,502                  94,061
frozen against release 1.0             not frozen              4 of 4 items: 13 cells
                                                               added, 0 moved or
                                                               removed, 1 resized, 25
                                                               nets rerouted
faults                                 2 of 2 caught           4 of 4 caught, 1 kept
                                                               for release runs
drc, lvs, routing                      pass                    pass
=====================================  ======================  ======================

The top's ``frozen`` check allowed the one new pin, ``tdo_en``, as the
configuration lists it, and its goals (no cell moved or removed, at most 20
added and 40 nets rerouted) passed. The ``rtl`` check again left
``u_align.count_word[2]`` to ``[6]`` to random runs
(``runs/rtl_undecided_points.rst``).

Own checks of the same run:

- ``check-scan``: 6 chains of the partition and 24 of the top shifted with
  no wrong bit, lengths equal to the stitch's file.
- ``check-xprop``: no unknown on the outputs, ``tdo_en`` included, after the
  8 reset cycles, on the release's RTL and on both ECO netlists.
- ``check-flat``: setup +39.6 ps at SS and hold +3.1 ps at FF in every mode
  across both levels, on sign-off's parasitics.
- ``check-targets``: hold buffers 3.30% of the partition's cell area and
  6.19% of the top's, no SLVT cell among 107,905, floorplan and scan
  targets met, and the clock pin slew of every mode and corner within 80 ps
  (worst 58.0 ps in the partition and 65.3 ps in the top, at SS).
- ``check-bist``: map 0x0000 clean, 0x3FFF with a stuck bit in each of the
  14 macros and 0x0020 with one in a single page buffer, with ``tdo_en``
  checked at every TCK edge of each run.

CI, ``.ci/run`` on a clean clone of the same commit with an empty ``HOME``
and ``THREADS=4``, passed in 1,208 s beside this run.

Release runs
------------

The clone was then brought to commit ddf31f1, which adds the recorded
figures and changes only documents, and each level was run alone with
``signoff run signoff/NAME.toml -j 8 --release``, after ``make handoff``
had collected the hand-off that the top's release fault damages:

::

   SIGNOFF PASS sfe_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL sfe_top (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt

The top's hand-off fault failed on its clean copy, because the run had
emptied its own report folder before the hand-off check read it
(``runs/own_check_faults.rst``). Commit 85199ac keeps each level's sign-off
report in the hand-off and holds the fault's check to it. It changes no
layout input and nothing that the partition's sign-off reads, so the
partition's run stands. On 85199ac, after ``make handoff-views``, the top
was run again:

::

   SIGNOFF PASS sfe_top: 32 passed; not applicable: antenna, rebuilt

The partition took 996 s and the top 2,153 s, with ``faults`` 2 of 2 and 5
of 5 (the hand-off entry included) and ``record`` 17 and 18 of the figures
within 2% of ``runs/signoff.csv``. ``make handoff`` then collected the
hand-off from the release runs' reports and checked it in fresh timer
sessions, in 425 s: 0 items failed, setup within 0.9 ps and hold within 0.1 ps
of sign-off in every mode and corner of both levels. Excerpt, fast corner:

::

   level     mode     corner    setup_ps signed_ps diff_ps   hold_ps signed_ps diff_ps
   sfe_part  func     fast         256.1     255.9    +0.2      11.6      11.6    +0.0
   sfe_part  shift    fast        4722.2    4722.0    +0.2      11.6      11.6    +0.0
   sfe_top   func     fast         246.0     246.0    +0.0       3.0       3.0    +0.0
   sfe_top   shift    fast        3710.6    3710.6    +0.0       3.0       3.0    +0.0

Two checks had nothing to judge at the top: ``antenna`` (the kit has no
antenna rules) and ``rebuilt`` (no committed view is listed); the partition
also freezes nothing and has no hardened block for ``levels``. Drc and lvs
take the SRAMs as black boxes, since the kit ships no layout of them, and
their timing and power rest on typical-only Liberty.
