Release 1.3: test items and the release's sources
==================================================

Release 1.3 changes no function and no layout. It ships release 1.2's RTL
and bench in ``rtl/`` and ``tb/``, adds bench checks for the column order,
the surviving mutants and the reset runs, and moves the router's own calls
of the flow into ``tools/``. Both levels' netlists, layouts, GDS and views
equal release 1.2's byte for byte.

Sources in rtl/ and tb/ (finding G1)
------------------------------------

Release 1.2 was synthesized from ``rtl/`` with two patches applied to a
copy in ``build/eco/src``, so ``rtl/`` held release 1.0's TAP without
``tdo_en``. Commit 613cf69 applied both patches to ``rtl/`` and ``tb/``,
removed the copy step and its patches, pointed ``designs/sfe_top.json`` at
``rtl/`` and ``tb/``, and dropped ``designs/sfe_top_base.json``, since make
no longer builds release 1.0's top. After it the patched files and the old
copy were equal (``diff -r`` of ``rtl/``, ``tb/`` and ``tests/`` against
``build/eco/src``).

The top's synthesized netlist came out byte for byte release 1.2's
(sha256 ``28c28aea2c41...``), so no line that names a source path differs
and no netlist needed a separate proof. The equivalence of the netlist with
the new RTL was proved again (``make equiv-top``: equivalent, exit 0).

``make release-1.1`` still builds release 1.1 from its commit. Run into a
fresh folder (``make THREADS=4 RELEASE_DIR=build/release-check
release-1.1``), it took 206 s, and its partition files passed ``make
partition-match``'s comparison and its routed top's DEF and netlist equal
the earlier rebuild's.

Layouts unchanged
-----------------

``make release-1.2`` builds release 1.2 from commit ac37e94 in
``build/releases/1.2`` (238 s at 4 threads), and ``make top-match``
compares the top's files with it by sha256, a GDS with its dates zeroed, as
``make partition-match`` does for the partition against release 1.1. Both
scripts are now ``checks/level_match.py``. After the hook changes below,
both levels were laid out again from synthesis (``make THREADS=4 gds-part
views-part gds-top views-top``, 230 s) and compared:

================================  ====================================================================
top file                          sha256, equal in release 1.2's rebuild and in release 1.3
================================  ====================================================================
``syn/top/net/synth.v``           ``28c28aea2c4150107737fe1ed6d6c3e39d972504e674c5c5945241df9d38b786``
``sfe_top/eco.odb``               ``d1386c8471d33ff56004995ae5e8d7c6998526090d8771b70845f4b353deda19``
``sfe_top/eco.def``               ``0044713224332e62011a5b562b7220f806d4932d88a83a5d373b11c9977a6171``
``sfe_top/eco.v``                 ``5fff438506f1f68c3165b5e0be832fdad2b54e65436033939af1a427abae8b02``
``sfe_top/eco.gds``               ``97d8566d8d7cf3e94b96fe094adcf856d645cc157d39f594932de6b2b18367d0``
``sfe_top/sfe_top.lef``           ``4aae2756bdade72d51609361e29cf6ef6fd20c573811ce22ab5e8f6b00063c4a``
``sfe_top/sfe_top.sdc``           ``ac600e82c8661184b9f96cbd57994a1ca6a39edef34b1fd41dcc7a9a5b76afe3``
``sfe_top/sfe_top_slow.lib``      ``aacddf793cb1496735d9c7c12ed063d2552a76e5a3e021310ce846fa2c87431f``
``sfe_top/sfe_top_typical.lib``   ``2466920adb5198b8a15931204788470aeaee145e371988b34755751b66560660``
``sfe_top/sfe_top_fast.lib``      ``1c40dac5dd9f715d5c7f74bbacf5bcaeec4f0849fd8d0d6ff57fd9f49aab003a``
``sfe_top/scan_chains.tsv``       ``a5185bcae3b816917b02a9debe113ec670b2bbcaedad7850c166cc3febac5ea3``
================================  ====================================================================

The partition's eleven files kept the hashes of ``runs/release_rebuild.rst``
against both release 1.1's and release 1.2's rebuilds. ``make top-match``
fails against release 1.1's top (ten of eleven files differ, four views
missing there), which is its bad input.

Sign-off's ``[frozen]`` table was tried against release 1.2's top with
``keep = ["netlist", "placement", "clock_tree", "pins", "outline"]``, and
stopped with ``frozen.start is the final layout itself``: sign-off refuses
a start that equals the final layout. The table therefore keeps release
1.2's comparison of pins and outline with release 1.1's top, and the
equality with release 1.2 rests on ``make top-match``.

Router calls in tools/ (finding G5)
-----------------------------------

The flow scripts called the router's own commands and options in more
places than the finding lists. The help of OpenROAD's own binary was read
for every command and option of ``flow/`` and ``checks/``, and these had
no match there:

==========================================  ==============================================  ===========================
call                                        where                                           hook
==========================================  ==============================================  ===========================
``set_net_routing -layers``                 partition placement                             ``layout_net_layers``
``set_opt_config -keep_port_buffers 1``     placement of both levels                        ``layout_keep_port_buffers``
``-no_inverters -max_skew`` of the tree      clock stage of both levels                      ``layout_tree_options``
``set_extraction_rules_file``               routing and views of both levels, ECO stage     ``layout_extraction_rules``
``extract_parasitics -for_timing``          routing of both levels, ECO stage               ``layout_extract_for_timing``
``detailed_route -check_only``              the route check of both levels                  ``layout_check_route``
==========================================  ==============================================  ===========================

The hooks stand in ``tools/layout_hooks.tcl`` (commits 4ea376b and 6125e1e,
of their own), which ``flow/common/platform.tcl`` now reads for both
levels, and the flow calls them (8a0d482). The partition's stamps now
include the hooks file. Both levels were laid out again and matched
release 1.2 byte for byte (table above), so the move changed nothing.

Power breakdown bound (finding G6)
----------------------------------

``runs/top_power_breakdown.rst`` gives the three runs: a register planted
3% over its internal power fails the 2% bound, one 1.5% over passes it and
fails the comparison with the Liberty tables, and the run without a plant
passes.

Unit benches
------------

The test logic script read the patched copy and the partition and top
scripts read ``rtl/``, which was release 1.0's RTL. All three now read
``rtl/``, the release's. ``THREADS=4 tests/unit/run.sh`` passed on
release 1.3's RTL with 98 results in 155 s, and ``make ci`` runs it.

Bench work (findings G2 to G4)
------------------------------

Each item has a record of its own: ``runs/count_word_order.rst`` (G2),
``runs/mutant_survivors.rst`` (G3) and ``runs/reset_runs.rst`` (G4). No
test found a design fault, so ``signoff/pending`` stays empty. The
workload run is unchanged, and its figures did not move (31.74 cycles, window
713.5 to 3,728.5 ns).

=====  ==========================================  ============================================  ==========================================
item   test                                        fault it catches                              seen to fail
=====  ==========================================  ============================================  ==========================================
G2     ``test=order`` in run ``prune,order``, and  any inverted bit of ``count_word``,           ``make check-count-faults``: 27 of 27
       the order model on every run's groups       ``page_count`` or ``rate_count``              caught, 32 s; sign-off fault
       opened at quiet points                                                                    ``count_word_bit4``
G3     none can be written: proofs of the eight    a mutant that changes an output (three        ``make mutant-proofs``: 14 of 14 cases as
       survivors against the original RTL          control mutants)                              expected, 19 min 15 s
G4     ``bist_cuts``, ``start_cuts``,              a map lost by ``trst_n``, a map shown         ``make check-reset-faults``: 5 of 5
       ``status_cuts``, ``map_resets``,            without done, ``rst_n`` missed in the         caught and the clean copy passing, 61 s
       ``reset_access``                            drain, a start synchronizer reset to 0,
                                                   ``trst_n`` into the page input stage
=====  ==========================================  ============================================  ==========================================

Figures before and after, from release 1.2's clean run and release 1.3's:

=========================================  =========================  =========================
figure                                     release 1.2                release 1.3
=========================================  =========================  =========================
bench runs, both levels                    12, all passing            12, all passing
RTL simulation of the runs, top            5.5 s                      13.6 s
order checks (groups, fetches) at the top  none                       222, 563
reset cuts                                 3 (operation 1,280)        89 more
mutants, top (all, control)                29 of 30, 17 of 20         29 of 30, 17 of 20
mutants, partition (all, control)          27 of 30, 19 of 20         27 of 30, 19 of 20
survivors proved equal                     none                       8 of 8
line and branch coverage, top              99.35%, 98.95%             99.35%, 98.95%
line and branch coverage, partition        100%, 100%                 100%, 100%
sign-off faults, top                       4, and 1 at release        5, and 1 at release
sign-off check times, top (mutants,        1,469 s, 1,053 s           2,340 s, 1,988 s
gate simulation)
=========================================  =========================  =========================

The mutant figures are sign-off's, which counts the eight as survivors,
since it takes no project proof. The draw named the same mutants after the
RTL moved from the copy to ``rtl/``. The order-check counts are the sums of
``runs/count_word_order.rst`` over the twelve runs before the reset tests
joined three of them, so the runs with reset tests now make more.

Clean sign-off
--------------

Commit 5153289 was cloned next to the working copy, its ``build/`` linked to
an empty folder, and ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` run
in one go with an empty ``HOME``, with CI running beside it on 4 threads.
It synthesized both levels from ``rtl/``, laid them out, wrote the views
and GDS, rebuilt release 1.1 (frozen pins and outline) and, for the own
checks, release 1.2, and ended with ``signoff: every level and the
project's checks passed`` after 5,107 s::

   SIGNOFF PASS sfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sfe_top: 31 passed; not applicable: antenna, rebuilt, record
   own-checks: PASS

The record it wrote to ``runs/signoff.csv`` left the file unchanged, since
every figure equals release 1.2's. The own checks gave the figures of
release 1.2 again (flat setup +39.6 ps and hold +6.6 ps, hold buffers 3.30%
and 2.63%, clock pin slew 58.0 and 64.1 ps at SS), and ``top-match`` passed
against release 1.2 rebuilt from ac37e94. ``make handoff`` on the same
build passed, with setup within 1.2 ps and hold equal to sign-off. CI
(``.ci/run`` with ``THREADS=4`` and an empty ``HOME``, on a fresh clone of
5153289) passed in 2,545 s: unit benches 188 s, function checks of the
partition 915 s and of the top 1,146 s.

Release runs
------------

``signoff run -j 8 --release`` was run on 5153289 in the clean run's
clone and build folder, after ``make handoff``, one level after the other::

   SIGNOFF PASS sfe_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sfe_top: 32 passed; not applicable: antenna, rebuilt

The partition's run took 1,758 s (``record`` 17 of 17, ``faults`` 2 of 2),
beside the mutant proofs, and the top's 2,913 s (``record`` 18 of 18,
``faults`` 6 of 6 with ``count_word_bit4`` and the hand-off entry,
``mutants`` 29 of 30 and 17 of 20). ``make handoff`` was not run again on
the release reports.

Not run
-------

- The mutant proofs are not part of sign-off, the own checks or CI. They
  were run by ``make mutant-proofs`` on the merged tree at 3ef944b, beside
  the partition's release run, and ended ``14 of 14 cases as expected`` and
  ``PASS`` after 20 min 36 s.
- ``check-count-faults`` and ``check-reset-faults`` run the four-state
  simulator on the RTL only, not on netlists.
- No seed other than the design files' was run for the new tests.

