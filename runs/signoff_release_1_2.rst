Clean sign-off and release 1.2
==============================

Clean make signoff
------------------

Commit 1484a6f was cloned next to the working copy, its ``build/`` linked to
an empty folder, and ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` run
in one go with an empty ``HOME``. It synthesized the partition and the top
from release 1.1's RTL copy, laid out the partition and the top through
their ECO stages, wrote the views and the GDS, rebuilt release 1.1's top
from commit 85199ac for the frozen check (``make release-1.1``), checked the
bump feed points, ran the whole sign-off of the partition and then of the
top, and ran ``make own-checks``. It ended with ``signoff: every level and the project's checks passed`` after 3,337 s (56
minutes). Stage times on 8 threads: partition layout 38 s and its GDS 30 s,
top layout 87 s and its GDS 68 s, release 1.1's rebuild about 5 minutes.

::

   SIGNOFF PASS sfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sfe_top: 31 passed; not applicable: antenna, rebuilt, record
   own-checks: PASS

``record`` is not applicable in a run with ``--record``, which wrote the
figures to ``runs/signoff.csv``. Against release 1.1's record the top moved
in cell area (5,775.24 to 4,732.08 um²), wire length (403,745 to 415,326
um, +2.9%), setup slack (71.2 to 59.1 ps) and hold slack (3.0 to 6.6 ps),
and its power (144.14 to 141.72 mW). The partition's figures did not move.

The clean build's layouts equal those of the working build byte for byte
(the top's ``eco.def``, ``eco.v`` and ``scan_chains.tsv``, the partition's
``eco.def``, the top's synthesized netlist), in which the recovery was
developed.

=====================================  ======================  ======================
figure                                 sfe_part                sfe_top
=====================================  ======================  ======================
setup, worst mode at SS                +41.4 ps                +59.1 ps
hold, worst mode at FF                 +11.6 ps                +6.6 ps
slack items                            72 of 72                102 of 102
static drop, VDD                       0.162%                  1.804%, 12.6 mV
power, steady window                   21.63 mW                141.72 mW
cell area (no fill, tap or macro)      2,588.1 um²             4,732.1 um²
wire length                            163,384 um              415,326 um
goals                                  1 of 1                  4 of 4: area, power, page
                                                               interval, die
frozen against release 1.1             not frozen              2 of 2 items: pins and
                                                               outline
faults                                 2 of 2 caught           4 of 4 caught, 1 kept
                                                               for release runs
drc, lvs, routing                      pass                    pass
=====================================  ======================  ======================

Own checks of the same run:

- ``check-scan``: 6 chains of the partition and 24 of the top shifted with
  no wrong bit, lengths equal to the chain files.
- ``check-xprop``: no unknown on the outputs after the reset cycles, on the
  release's RTL and on both netlists.
- ``check-flat``: setup +39.6 ps at SS and hold +6.6 ps at FF in every mode
  across both levels.
- ``check-targets``: hold buffers 3.30% of the partition's cell area and
  2.63% of the top's (release 1.2 allows the top 4.0%), no SLVT cell,
  floorplan and scan targets met (top chains 861 to 863 flops, longest hop
  24.8 um), and the clock pin slew of every mode and corner within 80 ps
  (worst 58.0 ps in the partition and 64.1 ps in the top, at SS).
- ``check-bist``: map 0x0000 clean, 0x3FFF with a stuck bit in each of the
  14 macros and 0x0020 with one in a single page buffer, with ``tdo_en``
  checked at every TCK edge.
- ``floorplan-match``: die, rows, tracks, the partitions and memories, all
  705 pins, the blockages and the supply grid equal release 1.1's rebuilt
  top.
- ``partition-match``: the partition's synthesized netlist, database, DEF,
  netlist, GDS (dates zeroed), abstract, constraints, three timing views
  and chain file equal release 1.1's rebuilt partition.

The partition's hashes from ``partition-match`` in the clean run (the GDS
hashed with its dates zeroed):

::

   file                           sha256 of reference                                               new    result
   syn/part/net/synth.v           4d85660c2f53dd3774357a6d15c33c9f1f4247141475118c995e7ff565e23976  equal  PASS
   sfe_part/eco.odb               c31c38a637629a9d071f85c53d29253f5a6cc027e010e47fa92534335b7946cc  equal  PASS
   sfe_part/eco.def               02a9d39f0e03e68b69b560eec4ae29cba301c813e96ddc880ea67fda12005fd8  equal  PASS
   sfe_part/eco.v                 5bcdd52d08c5a3cd45fe413c355e86981728ca35707543eebf4cdd9a2ef2e584  equal  PASS
   sfe_part/eco.gds               756b9f4c41be7f167dd188ac4eb1a5e1aa0f08f055e1c4f940d82591012c8c46  equal  PASS
   sfe_part/sfe_part.lef          0e92e9b57804e7723c35e78b0085c99b516b6a16933b326b4a3dc4cd0510a38f  equal  PASS
   sfe_part/sfe_part.sdc          6315adafe712fd9db9f6f867eb43ecc36591f6a52b88b17dbee0a790e257eba2  equal  PASS
   sfe_part/sfe_part_slow.lib     9a0a6601c16ff0153b6c66abd7f91c686c5ff4bf6d091caa23d9938219474f25  equal  PASS
   sfe_part/sfe_part_typical.lib  c930087532dee5038240771acd5a7a9e2585e102b518f850f57b9cbd3951189f  equal  PASS
   sfe_part/sfe_part_fast.lib     c3baa2e44e62687f4ba837f2a95a2fadd59d085a893caf3d83b001722be9cb66  equal  PASS
   sfe_part/scan_chains.tsv       5ef90c4c7e8fe5e35bdb0962e5322ada1682a64549b4ff0b381c0e65b8a0ec80  equal  PASS

CI, ``.ci/run`` on a clean clone with an empty ``HOME`` and ``THREADS=4``,
passed in 1,490 s on 46b5c97 and in 1,195 s on ac37e94, the release commit,
beside the release runs.

Release runs
------------

The clone was then brought to commit ac37e94, which adds the recorded
figures and changes no layout input and nothing that sign-off reads
besides the record. ``make handoff`` collected the hand-off that the top's
release fault damages and checked it (0 items failed, setup within 1.2 ps
and hold equal to sign-off), and each level was run alone with ``signoff
run signoff/NAME.toml -j 8 --release``:

::

   SIGNOFF PASS sfe_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sfe_top: 32 passed; not applicable: antenna, rebuilt

The partition took 928 s and the top 1,848 s, with ``faults`` 2 of 2 and
5 of 5 (the hand-off entry included), and ``record`` 17 and 18 of the figures within 2% of
``runs/signoff.csv``. ``make handoff`` then collected the hand-off from the
release runs' reports and checked it in fresh timer sessions, in 366 s: 0 items failed, setup within
1.2 ps and hold equal to sign-off in every mode and corner of both levels.
Excerpt, fast corner:

::

   level     mode     corner    setup_ps signed_ps diff_ps   hold_ps signed_ps diff_ps
   sfe_part  func     fast         256.1     255.9    +0.2      11.6      11.6    +0.0
   sfe_part  shift    fast        4722.2    4722.0    +0.2      11.6      11.6    +0.0
   sfe_top   func     fast         265.6     265.6    +0.0       6.6       6.6    +0.0
   sfe_top   shift    fast        3811.4    3811.4    +0.0       6.6       6.6    +0.0

Two checks had nothing to judge at the top: ``antenna`` (the kit has no
antenna rules) and ``rebuilt`` (no committed view is listed); the partition
also freezes nothing and has no hardened block for ``levels``. Drc and lvs
take the SRAMs as black boxes, since the kit ships no layout of them, and
their timing and power rest on typical-only Liberty.
