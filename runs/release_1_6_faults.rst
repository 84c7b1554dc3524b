Release 1.6 candidate: three faults and the layout revision
===========================================================

Three faults of the release 1.6 candidate (1f707ce) needed the RTL, the
constraints and a check to change: an enabled empty range defeated pruning,
``rst_n`` was untimed in scan capture, and the hold-buffer count left out
the ECO's buffers. The zone and the constraints are the top's, so the
partition kept its layout, and the top was laid out again and signed off.
This record gives the causes, the tests, the layout runs that chose the
ECO's settings and the sign-off and own checks of the result.

Empty range
-----------

The can-match test without negate took a range as met when ``min <= high``
and ``low <= max``. For an enabled range with low 10 and high -10 and the
summary [-256, 255], both hold, so the group was fetched instead of pruned
(interface specification, Predicates and Summaries and pruning). Its bitmap
was still eight zero words. Each of the two terms in ``sfe_zone`` now also
requires ``low <= high``. The negate path needs no change, since a summary
with ``min <= max`` can't lie inside an empty range.

The bench's reference model and the unit benches' models had the same rule
and were mended from the specification. The prune run gained a batch whose
column 1 has the empty range 10 to -10 and whose summaries lie across,
below, above, between and on its bounds, with one group kept by another
column and one by a negated empty range. The bench checks the model's
decisions for that batch before it sends it. Random batches swap the
bounds of an enabled range in 8% of columns, and the zone's unit bench has
a directed round.

===========================================  ======================  ==========
run                                          committed zone RTL      mended
===========================================  ======================  ==========
``+test=prune,order``, 8 lanes               FAIL, 10 errors         PASS
``+test=prune,order``, 4 lanes               FAIL, 10 errors         PASS
``+test=random +seed=1``                     FAIL                    PASS
zone unit bench, both simulators             FAIL, 2 errors          PASS
bench list of ``designs/sfe_top.json``       --                      12 of 12
===========================================  ======================  ==========

The first failing lines at 8 lanes::

   ERROR at cycle 2851: fetch of group 0x020500 column 1, but its summaries prune it
   ERROR at cycle 3372: pruned group 0x020500 was fetched

With the earlier model and the new stimulus, the bench stopped at its own
model check (``reference model: empty-range group 0 pruned 0, expected
1``), which showed that the old model had hidden the fault. The new random
draws moved the random streams, and one listed run,
``+test=random,map_resets,status_cuts +seed=2``, then failed on either RTL:
the fabric offered a stray command between the BIST start and the moment
that the bench hands the ports to the run, though the handshakes may fall
from the fifth ``clk`` edge after the start bit rises. The fabric now
offers none once the start bit has been written, until the next core
reset.

``rst_n`` in shift and capture
------------------------------

With ``scan_mode`` high the reset selector passes ``rst_n`` straight to the
core reset, which is data to every top register and, through the enable, to
the handshake registers. The constraints bounded ``rst_n`` by one cycle
with its hold check dropped in every mode, and sign-off declared it a
crossing in shift and capture, so its capture paths were never timed
against ``clk``. In shift, capture and the layout's mode it now has input
delays of 40% of the period from the mean clock arrival, as the scan ports
have, and keeps its hold check. The sign-off configuration gives it that
port budget in those two modes and names its reset crossing in func, mbist
and tap only. The first whole sign-off of the new top failed ``sdc`` for the
missing port row::

   fail input_delay/capture: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.3333] ns against the mean clock arrival at SS)

``make check-reset-paths`` gives the worst paths from ``rst_n`` on the
signed top without coupling, as sign-off times them. It failed with the
input delay raised to 90% of the period (capture setup -387.6 ps at SS).

Hold-buffer count
-----------------

The cell targets, the cell breakdown and the power breakdown took only
``holdN`` as hold buffers, so the ECO's per-end buffers (``eco_hold_N``)
counted as plain cells. All three now take both names. The partition's
sign-off has a fault that adds 3,500 ``BUFx2`` named as the ECO names them
to a copy of its signed database. On the partition the old count read
3.29% and passed, the new one 11.77% (354.12 of 3,009.37 um²) and failed.

Layout runs
-----------

The partition's RTL, constraints and flow are unchanged, and its rebuilt
database, DEF, netlist and GDS equal by sha256 those of the candidate's
sign-off (DEF ``a0c7c0ea``, GDS ``f7e3b737``). The top was laid out again
with the flow of the candidate. Its ECO first left setup at -64.6 ps, and
the runs below chose what it does now. Each ran the ECO on the same routed
database (``final.odb``) but the first three, which were whole runs.
Figures are the ECO's own, at the worst scene: setup at SS, hold at FF,
coupled unless marked plain.

======  ==================================================  ==============  =========  ============
run     change                                              setup, func /   hold       cell area
                                                            capture
======  ==================================================  ==============  =========  ============
1       both changes, the candidate's flow                  -64.8 / -69.0   +1.6       --
2       the candidate's commit rebuilt                      +5.1 / +3.8     +5.7       5,179.5 um²
3       the zone's mend alone                               -101.0 /        +3.7       --
                                                            -107.2
4       surplus charged to every end behind a cell          -65.3 / -69.6   -23.8      --
5       hold cells off paths short of setup, delay cells    -44.2 / -47.0   +1.6       --
        swapped for the fastest that hold allows, per-end
        hold buffers only where setup allows
6       as 5, hold buffers sized up as well                 -79.7 / -84.1   +2.6       --
7       as 5, a second pass                                 -32.8 / -36.7   +2.8       --
8       as 7, no guard on the trim, three passes            -21.4 / -31.4   +2.9       --
9       as 8, hold margin 4 ps                              -21.7 / -31.7   +2.5       --
10      as 8, the router's own routed-timing repair after   -21.0 / -33.0   +2.9       --
11      as 8, two passes                                    -21.5 / -33.1   +3.0       5,347.6 um²
12      as 11, without coupling (plain), guard 8 ps         +10.1 / +10.1   +6.2       5,207.8 um²
final   as 12, guard 4 ps, a buffer kept at each port       +10.2 / +10.2   +6.1       5,182.9 um²
======  ==================================================  ==============  =========  ============

- Run 1's ECO put a ``BUFx2`` before 157 page input ends that it found short
  of hold, which their setup could not pay for. A page input forks after its
  hold cells into a skid register and, through a multiplexer, a main
  register, so the cells that the skid end needs cost the main end setup.
  On one input an ``HB4xp67`` took 160 ps at SS and 40 ps at FF.
- Run 2 rebuilt 1f707ce and reproduced its ECO (557 cells taken out, 145
  hold buffers). Run 3 showed that the zone's mend alone moves the top far
  enough for the old ECO to fail, so the ECO, not the mend, was changed.
- Run 4 charged each end behind a removed cell and left 23 ps of hold open
  at the summary memories' write data; it was dropped. Run 6's larger hold
  buffers moved in legalization and the new wires cost more than the sizes
  gave; dropped.
- Runs 9 and 10 gained nothing, nor did setup repair limited to sizing,
  buffering, swaps and rebuilt logic (-33.1 ps). In whole runs, a latency
  of -120 ps on the clock gates' pins before the tree left the clock stage
  at -463 ps, and a lower price of period (5% of area for 1% of the period)
  gave -31.2 ps, hold -24.6 ps and 5,331.0 um²; all were dropped.
- Run 11 is the coupled ECO at its best. Run 8's database, timed without
  coupling, met by 29 ps or more at every end probed (page inputs, the
  clock gates of the reset's capture paths, ``can_match``), and run 11's
  sign-off passed ``slack`` in every mode, but its cell area read
  5,347.6 um² against the bound of 5,200 um² and ``goals`` failed.
- Runs 12 and the final one repair on sign-off's timing. The ECO then takes
  out 2,561 hold cells (guard 4 ps) and pads 125 ends; the top meets setup
  and hold in every mode at 5,182.8 um². Its sign-off failed ``electrical``
  at one port: both hold cells between ``page_tdata[15]`` and its
  registers had gone, and the port drove the main register's multiplexer.
  The ECO now keeps the cell on an input port's net where the cells that go
  behind it would leave the port driving logic; it takes out 2,560 cells,
  and no port drives logic.

Sign-off
--------

``signoff run signoff/sfe_part.toml -j 7 --record`` ran on the partition's
rebuild at 38d5717, and ``signoff run signoff/sfe_top.toml -j 12
--record`` on the top at 2deced8, on one build::

   SIGNOFF PASS sfe_part: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS sfe_top: 31 passed; not applicable: antenna, rebuilt, record

The partition's ``faults`` took its three faults, ``eco_hold_buffers``
among them. Before these, the top of run 11 failed ``goals`` (cell area
5,347.6 um²) and ``sdc`` (no port row for ``rst_n``), and the top of run
12 failed ``electrical`` at ``page_tdata[15]``; both are described above.

============================  ===============  ===============
figure                        candidate        revised
============================  ===============  ===============
partition setup, SS           +65.2 ps         +65.2 ps
partition hold, FF            +12.3 ps         +12.3 ps
top setup, SS                 0.0 ps           0.0 ps
top setup, FF                 +125.0 ps        +114.5 ps
top hold, FF                  +8.4 ps          +3.0 ps
top hold, SS                  +25.2 ps         +16.4 ps
engine power                  130.10 mW        130.39 mW
top drop                      1.46%            1.46%
top cell area                 5,179.55 um²     5,182.85 um²
============================  ===============  ===============

The top's setup of 0.0 ps at SS is that of the exit lockup latches, which
borrow. ``make check-reset-paths`` on the signed top gave the paths from
``rst_n``, 317 ends::

   mode     corner  check      slack   ends  worst
   shift    slow    setup     5529.0    317  g_part[3].u_command.g_stages.u_gate.u_cell/ENA
   shift    slow    hold        57.9    317  enable_q$_SDFF_PP0_/D
   shift    fast    setup     5718.1    317  g_part[3].u_command.g_stages.u_gate.u_cell/ENA
   shift    fast    hold        30.5    317  enable_q$_SDFF_PP0_/D
   capture  slow    setup       29.0    317  g_part[3].u_command.g_stages.u_gate.u_cell/ENA
   capture  slow    hold        57.9    317  enable_q$_SDFF_PP0_/D
   capture  fast    setup      218.1    317  g_part[3].u_command.g_stages.u_gate.u_cell/ENA
   capture  fast    hold        30.5    317  enable_q$_SDFF_PP0_/D
   PASS

Own checks, hand-off and CI
---------------------------

The partition's database, DEF, netlist and GDS were written again,
identical by sha256, when the top's stages ran after its sign-off, so its
sign-off files were touched before the own checks, which judge sign-off's
parasitics only where they are newer than the database. ``make THREADS=10
own-checks`` then ran on the build in 1,692 s and failed at the listed
misses alone:

=========================  ==========================================================
check                      result
=========================  ==========================================================
``check-scan``             PASS: 6 partition chains and 24 top chains, 0 bits wrong
``check-xprop``            PASS: RTL and netlists, IDCODE 0x35fe0001
``check-flat``             PASS: setup 0.0 ps (latches), hold +2.7 ps
``check-crosstalk``        FAIL: partition setup +7.0 ps, hold +6.1 ps; top setup
                           -61.0 ps (-67.2 ps in capture), hold -25.4 ps; flat setup
                           -63.9 ps, hold -23.5 ps; controls within 0.06 ps of
                           sign-off; noise screen 885 failures
``check-targets``          FAIL: top hold buffers 4.54%, placed cells 103,461
                           (+6.32%); spares, SLVT and clock-pin slew pass (partition
                           64.7 ps, top 72.2 ps at SS)
``check-bist``             PASS: 12 runs, the pattern at 8 phases
``check-bist-pattern``     PASS: text and STIL, IDCODE 0x35fe0001
``check-count-faults``     PASS: 27 of 27 planted faults caught
``check-reset-faults``     PASS: 5 of 5 planted faults caught
``check-unknown-start``    PASS
``check-reset-paths``      PASS (table above)
placed and floorplan       PASS at both levels, keep-outs included
checks
``floorplan-match``        PASS: die, rows, tracks, macros, pins and grid equal to
                           release 1.5's at both levels
=========================  ==========================================================

The noise screen first failed on 40 receiver pins of the new top that the
margin table lacked. ``make noise-threshold`` with the screen's receiver
list wrote the decks again for 229 pins and ran them in 301 s; the
thresholds stay 0.35 at SS and 0.34 at FF.
``tests/bench/run_lanes4.sh`` gave 31.74 cycles at 4 lanes.

``make THREADS=4 handoff`` passed with 0 items failed; the hand-off's timing
agrees with sign-off within 1.3 ps, and the SPEF files keep 642,912
(partition) and 1,478,954 (top) coupling capacitances.

``.ci/run`` on a fresh clone of b1f7138 with an empty ``HOME``, on all 15
threads of an otherwise idle machine, passed in 619 s, package installation
included. An earlier run on a fresh clone of df8855b passed in 2,052 s on 3
threads, while the top's sign-off ran beside it.

Not run
-------

- ``signoff run --release`` of either level, since ``signoff/pending``
  lists open items.
- No uninterrupted clean ``make signoff`` of the final commit: the
  partition's sign-off ran at 38d5717 and the top's at 2deced8 on one
  build, and the own checks at 1316fc8.
- The victims of the new top were not simulated in ngspice, and the
  straps' effect on the partition was not measured again.
