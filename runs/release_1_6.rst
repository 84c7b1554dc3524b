Release 1.6: the base-layer spin with signal integrity
======================================================

Release 1.6 lays both levels of the 1.2 GHz grade out again from release
1.5's RTL, with IDCODE version 3, timing that counts the coupling of
switching neighbours in every stage, a spacing rule on the clock trees'
inner nets, boundary keep-outs and wider spare groups. This record gives
the sign-off runs, the rebuilds of releases 1.5 and 1.3 and CI. The
analysis, the layout runs that chose the settings and the misses are in
``signal_integrity.rst``.

The RTL differs from release 1.5 (d15669d) in ``rtl/test/sfe_tap.sv``
alone, IDCODE ``32'h35FE_0001`` and its comment. The bench differs in the
value that it expects and its comment only::

   -  // IDCODE of release 1.5 (version 2); +idcode=HEX names an older
   -  // netlist's value, such as 15FE0001 up to release 1.4
   -  logic [31:0] idcode = 32'h25FE_0001;
   +  // IDCODE of release 1.6 (version 3); +idcode=HEX names an older
   +  // netlist's value, such as 25FE0001 for release 1.5 and 15FE0001 up to
   +  // release 1.4
   +  logic [31:0] idcode = 32'h35FE_0001;

The TAP's unit bench (``tests/unit/test_logic/tb_tap.sv``) expects the new
value too.

Rebuilds
--------

================================  ==========================================  ===============
run                               result                                      where
================================  ==========================================  ===============
``make release-1.5``, fresh       its own make rebuilt release 1.4 (seeded    main build
folder, 4 threads                 from this tree's rebuild of release 1.4)
                                  and the revision; GDS equal to the clean
                                  run's of d15669d, without dates (partition
                                  ``2c1715a2``, top ``41e31b26``)
``make release-1.3``, fresh       283 s; GDS equal to the earlier rebuild     main build
folder, 4 threads                 without dates (partition ``756b9f4c``, top
                                  ``97d8566d``)
================================  ==========================================  ===============

The hashes are those of ``flow/eco/gds_hash.py``.

Clean runs
----------

``make THREADS=12 SIGNOFF_FLAGS=--record signoff`` ran on fresh clones of
main into empty build folders with an empty ``HOME``, on 2026-12-27.

- At 6f89acd (from 15:37 UTC) it was stopped in the partition's sign-off,
  so that the partition's fault could be mended first. That fault's
  command, ``make floorplan-signed-part``, stopped at the failing floorplan
  check under the shell's ``-e`` before it printed the check's lines.
- At a8cd27c (from 16:09 UTC) it rebuilt release 1.4 (198 s) and release
  1.5 (129 s), laid out both levels, and gave::

     SIGNOFF PASS sfe_part: 30 passed; not applicable: antenna, rebuilt, levels, record
     SIGNOFF FAIL sfe_top (not signed off): 29 passed; failed: goals, faults; not applicable: antenna, rebuilt, record
             fail cell_area_um2: 5219.2 (at most 5200)
             error partition_pin_delay: the command fails without the fault

  The partition's run ended at 16:37 and takes ``frozen`` (pins and
  outline of release 1.5's partition) and ``faults`` 2 of 2. The top's
  cell area held every hold cell that coupled hold repair put in before
  detailed routing. The top's pin-delay fault ran the flat check on its
  copy without sign-off's parasitics, whose estimated wires read one hold
  end 1.2 ps short.

The top's ECO then took out the hold cells that the extracted wires do not
need (2af48be), and the fault judges setup alone (65f0541). On the same
clean build, pulled to 65f0541, ``make gds-top views-top`` redid the top's
ECO once the earlier run's sign-off folder was removed, since the ECO reads
sign-off's parasitics where they are newer than its database; its DEF
equals, byte for byte, the one built in the main tree from the same files.
Then
``signoff run signoff/sfe_top.toml -j 12 --record`` gave::

   SIGNOFF PASS sfe_top: 31 passed; not applicable: antenna, rebuilt, record

in 2,787 s with the ECO, ``faults`` 5 of 5 (1,342 s) and ``levels``
taking the partition's run at a8cd27c, whose GDS and RTL are unchanged.
The partition's and the top's ``--record`` wrote ``runs/signoff.csv``.

=============================  ===============  ===============
figure                         release 1.5      release 1.6
=============================  ===============  ===============
partition setup, SS            +38.3 ps         +65.2 ps
partition hold, FF             +11.5 ps         +12.3 ps
top setup, SS                  0.0 ps           0.0 ps
top setup, FF                  +130.1 ps        +125.0 ps
top hold, FF                   +5.6 ps          +8.4 ps
top hold, SS                   +29.0 ps         +25.2 ps
flat setup, SS                 -0.0 ps          -0.0 ps
flat hold, FF                  +5.6 ps          +8.4 ps
engine power                   128.26 mW        130.10 mW
partition power                22.90 mW         23.13 mW
top drop                       1.44%            1.46%
partition drop                 0.15%            0.25%
top cell area                  4,934.25 um²     5,179.55 um²
partition cell area            2,620.83 um²     2,774.78 um²
=============================  ===============  ===============

The top's setup of 0.0 ps at SS is that of the exit lockup latches, which
borrow. ``frozen`` holds each level's pins and outline against release
1.5's rebuilt database (the partition 5,279 cells added and 20,920 nets
rerouted, the top 7,674 and 36,081, as a base-layer spin has them).

The top's check lines::

   PASS  frozen       2 of 2 items passed, 140 s
   PASS  slack        102 of 102 items passed, 288 s
   PASS  power        4 of 4 items passed, 947 s
   PASS  ir           2 of 2 items passed, 1110 s
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  mutants      2 of 2 items passed, 1325 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1342 s

Own checks
----------

``make THREADS=12 own-checks`` ran on the clean build after the top's
sign-off, in 925 s. Two checks failed there on stale inputs and one on a
rule of its own, and were run again on the same build:

=========================  ==============================================  ===============================
check                      result                                          run again
=========================  ==============================================  ===============================
``check-scan``             PASS: 6 partition chains and 24 top chains,     --
                           0 bits wrong
``check-xprop``            PASS: RTL and netlists, IDCODE 35fe0001         --
``check-flat``             FAIL: estimated wires, since the partition's    PASS: setup 0.0 ps (latches),
                           ECO had rewritten its database, equal in        hold +8.4 ps, on sign-off's
                           content, after the partition's sign-off         parasitics
``check-crosstalk``        FAIL: the same stale-input guard                FAIL: each level meets; flat
                                                                           setup -14.8 ps (-15.2 ps in
                                                                           capture) at 12 ends; every
                                                                           screen-only end listed; noise
                                                                           screen 791 failures
``check-targets``          FAIL: top hold cells 6.30%, placed cells        --
                           104,960; the keep-outs, spares, SLVT and
                           clock-pin slew pass
``check-bist``             PASS: 12 runs, the pattern at 8 phases          --
``check-bist-pattern``     PASS: text and STIL, IDCODE 0x35fe0001          --
``check-count-faults``     PASS: 27 of 27 planted faults caught            --
``check-reset-faults``     PASS: 5 of 5 at 0.833333 ns                     --
``check-unknown-start``    PASS                                            --
placed and floorplan       PASS at both levels, keep-outs included         --
checks
``floorplan-match``        FAIL: the rule named ``build/sfe_part/.odb``    PASS at b38816d: die, rows,
                                                                           tracks, macros, pins and grid
                                                                           equal to release 1.5's at
                                                                           both levels
=========================  ==============================================  ===============================

The partition's database and GDS in the clean build equal by sha256 those
that its sign-off read (``a0c7c0ea`` and ``f7e3b737``), and its sign-off
files were touched before the checks ran again. ``check-crosstalk`` and
``check-targets`` fail on the listed misses alone.

Hand-off and CI
---------------

``make THREADS=4 handoff`` on the clean build after the top's sign-off
passed in 298 s (0 items failed). Each level's SPEF keeps its coupling
capacitances, which the collection counts: 642,912 in each of the
partition's files and 1,416,826 in each of the top's.

``.ci/run`` on a fresh clone of e75b1a6 with an empty ``HOME``, on all 15
threads of an otherwise idle machine, passed in 479 s, package
installation included, against the aim of 20 minutes (release 1.5: 802
s). An earlier run on a fresh clone of 65f0541, on 3 threads beside the
top's sign-off, passed in 1,505 s.

Not run
-------

- ``signoff run --release`` of either level, since ``signoff/pending``
  lists the misses of ``signal_integrity.rst`` and a release run admits no
  open item.
