Own checks against planted faults
=================================

Each of the project's own checks had been seen to fail once on a bad input,
by hand, and sign-off's ``faults`` check read "no project fault is listed".
Seven ``[[fault]]`` entries now repeat such a trial on every sign-off run,
one for each check. An entry names a script of ``tests/faults`` that damages
one built file in the copy of the project that sign-off makes, and the
check's own command, usually its make target. Sign-off runs the command on a
clean copy, where it must pass, and on the damaged copy, where it must fail
and print the entry's message. Each script begins with the words
"Deliberate test bug", reads only paths below the project's root and prints
what it changed.

You run the entries of one level with::

   signoff run signoff/sfe_top.toml --only faults --out build/NAME -j 1

The scan shift and target checks judge both levels, and their faults damage
the partition's files, so they stand in the partition's configuration. The
other five damage the top's files or the hand-off and stand in the top's.
Every command pins 4 threads (``THREADS=4``, and ``SIM_THREADS=4`` for the
simulator). The runs below used ``-j 1``, and sign-off still started two
clean commands side by side.

Faults
------

The time is one clean run of the command at 4 threads, on a copy that held
the same files as sign-off's copies, at commit 9e67741. Sign-off runs each
command twice.

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 13 15 6 6 16

   * - fault
     - level
     - damage
     - check
     - message
     - time
     - release
     - result
   * - scan_link_tied
     - partition
     - Scan input of the middle flop of chain 3 tied low in ``build/sfe_part/eco.v``
     - ``make check-scan``
     - ``marker never seen``
     - 126 s
     - no
     - Caught in partition chain 3 and in top chains 3, 9, 15 and 21
   * - page_buffer_turned
     - partition
     - West page buffer mirrored (FN to N) in ``build/sfe_part/eco.def``
     - ``make check-targets``
     - ``FAIL  page buffer orientation``
     - 14 s
     - no
     - Caught, ``west R0 R0 east`` against ``MY R0``
   * - output_open
     - top
     - Input of the ``fetch_valid`` output buffer left unconnected in ``build/sfe_top/eco.v``
     - ``make check-xprop``
     - ``FAIL  fetch_valid``
     - 2 s
     - no
     - Caught in the netlist run, and the RTL run passes
   * - partition_pin_delay
     - top
     - 16 delay cells (``HB4xp67_ASAP7_75t_R``) between its net and ``u_part0/page_first`` in ``build/sfe_top/eco.v``
     - ``make check-flat``
     - ``FAIL  setup func slow``
     - 22 s
     - no
     - Caught, setup -1237.5 ps at SS and -38.7 ps at FF in func, capture, mbist and tap
   * - fail_flag_stuck
     - top
     - Data input of the BIST fail flag of ``u_zone.g_memory[1]`` tied low in ``build/sfe_top/eco.v``
     - ``make check-bist``
     - ``failing-macro map read``
     - 16 s
     - no
     - Caught, the every-macro run reads 0x3dff against 0x3fff
   * - feed_point_moved
     - top
     - First VDD feed point moved 0.455 um east in ``build/sfe_top/power_sources.tsv``
     - ``python3 signoff/power_sources.py --check``
     - ``differ from the grid's``
     - 0.1 s
     - no
     - Caught, with the differing line printed
   * - handoff_net_dropped
     - top
     - Net ``_00001_`` taken out of the partition's slow parasitics in ``build/handoff``
     - ``make handoff-check``
     - ``1 loaded nets unannotated or partly annotated``
     - 165 s
     - yes
     - Caught in all four partition modes at the slow corner

The hand-off entry is marked ``release = true``. Its check is the longest,
and it reads the hand-off that ``make handoff`` collects only after a whole
``make signoff``, which a working build folder does not hold. Where that
folder is missing, the check fails. With ``HANDOFF_DIR`` pointing to an
empty folder it printed, in 42 s::

   handoff check: sfe_part has 0 of 22 files
   handoff check: sfe_top has 0 of 26 files
   handoff check: 77 items failed, logs in build/d2/no-handoff-logs/check
   FAIL

The scan entry takes 126 s a run, nearly all of it in the top's shift
simulation, and stays in every run, since it is the only check of shift
through the chains.

Sign-off runs
-------------

The runs read the 1.0 layouts in ``build/`` from an export of commit 9e67741
with these entries and scripts. Before, both levels read "no project fault
is listed". After:

===============================================  ===============  ======
run                                              result           time
===============================================  ===============  ======
``signoff/sfe_part.toml --only faults``          2 of 2 caught    311 s
``signoff/sfe_top.toml --only faults``           4 of 4 caught,   108 s
                                                 1 release fault
                                                 not planted
hand-off entry alone, without its release mark   1 of 1 caught    366 s
===============================================  ===============  ======

From the top's report::

   PASS  faults       4 of 4 items passed, 108 s
           pass partition_pin_delay: the command exited with 2 and printed 'FAIL  setup func slow'
           pass output_open: the command exited with 2 and printed 'FAIL  fetch_valid'
           pass fail_flag_stuck: the command exited with 2 and printed 'failing-macro map read'
           pass feed_point_moved: the command exited with 1 and printed "differ from the grid's"
           note: 1 faults are planted only at a release

Sign-off refuses ``--release`` together with ``--only``, so the hand-off
entry was run from a copy of the top's configuration that holds it without
``release = true``. It runs in the next ``signoff run --release`` of the
top.

From commit af51709 on, ``make check-bist`` also requires the top's
``tdo_en`` output, which the 1.0 layouts in ``build/`` lack, so the BIST
entry's clean copy fails until ``build/`` holds the 1.1 top. Outside
sign-off, on a copy of that commit with the top netlist of the 1.1
functional ECO, ``make check-bist`` passed (``tdo_en`` checked at 915 to 921
TCK edges a run) and failed after ``fail_flag_stuck.tcl`` with the same map,
0x3dff against 0x3fff. The xprop entry behaved the same on that netlist.

What the copies hold
--------------------

The build folder is over 3 GB, so sign-off copies a built file of over 1 MB
only where an entry lists it under ``needs``. Sign-off's own run folders
(``build/signoff/*``) are copied with their report alone, even where listed.
``make check-flat`` and ``make check-targets`` therefore find no extracted
parasitics in a copy and take their fallback, the layout's netlist with
wires estimated from placement. On the clean copy flat timing read +25.5 ps
setup at SS and +2.7 ps hold at FF, against +39.6 and +3.1 ps on sign-off's
extracted wires, and the worst clock pin slew read 65.1 ps in the partition
and 64.1 ps in the top, under the 80 ps limit. The flat fault is placed in
the netlist that this fallback reads.

Sign-off copies the checkout as it stands, with uncommitted changes. A first
run from the working checkout failed the BIST entry on its clean copy,
because the bench there named a monitor that the design file did not yet
list. Any such change reaches every fault's copy, so run these entries on a
consistent tree.

Attempts that failed
--------------------

- The flat fault first added 0.2 pF to the top's net into
  ``u_part0/page_first`` in sign-off's slow parasitics. Those files are not
  in the copy, so the check fell back to the layouts, which that entry did
  not list, and the clean copy failed with ``flat: no layout of sfe_part:
  build/sfe_part/eco.odb and .v are missing``. The entry now lists the
  layouts and puts a delay chain into the netlist.
- The BIST fault first tied the write enable of ``u_zone.g_memory[1]`` low.
  The bench's traffic before the BIST then read unknown summaries, and the
  check failed on ``unknown control output: ... fetch_valid x`` before any
  BIST run started. Its message ``expected 0x0000`` also stands in the clean
  run's output, and sign-off refused the entry with "the command prints
  'expected 0x0000' without the fault too". A fail flag stuck at 0 leaves
  the traffic alone and is caught by the BIST's own map.

Hand-off entry in a release run
-------------------------------

The first ``signoff run signoff/sfe_top.toml --release`` of release 1.1, on
commit ddf31f1 in the clean clone, failed ``faults`` on this entry alone:
``the command fails without the fault``. Its clean copy read::

   FAIL  slack sfe_top: no sign-off report build/signoff/sfe_top/report.json to compare with

A run empties its own report folder before it plants the faults, so the
hand-off check had no top report to compare with. The runs above used
another output folder, which hid it. ``make handoff`` now keeps each level's
sign-off report in ``build/handoff/signoff``, and the entry holds the check
to those (commit 85199ac). The command then passed on the clean clone in
3.5 minutes (``0 items failed``), and the release run was repeated
(``runs/signoff_release_1_1.rst``).

Not checked
-----------

- The flat and target entries run on estimated wires, not on sign-off's
  extracted ones, as noted above.
- Each check is tried on one fault. The earlier trials by hand (a dropped
  netlist or model for the BIST check, an outside source line for the
  hand-off check) are not repeated.
