Clock gating of the memories and still registers
================================================

At 833.333 ps each SRAM clock pin costs 3.23 mW in the workload whether the
macro is enabled or not, because the macros' typical-only Liberty charges
1.345 pJ at every edge. The engine has 18 such pins, 58.1 mW in all, and the
top also clocks register groups whose data stay still through the steady
window. The plan is in the specification, section Clock gating of 1.2 GHz
grade.

Fix
---

Each memory wrapper gates its macro's clocks through
``sfe_memory_clock_gate`` (commits 323f48a and 161698e). The exact enables
stay on the macro pins. The gate opens for its memory's coarse enable,
while the collar owns the macro in BIST, and under ``scan_en``. The
alignment memories' gates take their enables from the edge registers, their
head fetch records and the bitmap read only (design review of release 1.4,
finding S1). At the top, one gate per window entry of ``u_sched``, the
pass-rate averages, the zone's compare operands, each bank's batch
registers and every BIST command and fail pipe have their own gates.

The layout needed two changes to hang the gated memories on the tree
(commits 69d72e8 and fb908ed), because the clock stage takes every memory
clock pin off the tree and hangs each memory on the tree of the net that it
finds there, which is now the gate's output. Three placements of the gate were laid out at the
top:

===========================================  ==============  ======  ==============  ============================
memory clock                                 setup, eco ps   hold    hold buffers    result
===========================================  ==============  ======  ==============  ============================
twin on a leaf's input (release 1.3 RTL)     -30.1           +4.3    1,636 (2.71%)   reference
ICGx1 on a leaf, twin behind it              -39.3           +5.7    3,087 (5.13%)   memories clocked about
                                                                                     126 ps after their registers
ICGx8DC on a leaf's input                    +4.1            +11.9   not counted     23 clock pins over 80 ps, up
                                                                                     to 94.3 ps
ICGx8DC behind the memory's own twin         -2.6            +10.0   4,209 (5.81%)   kept
===========================================  ==============  ======  ==============  ============================

The figures are the ECO stage's own, after its repair, in the worst mode at
SS (setup) and FF (hold). The hold buffers are the project's cell count of
the ``eco`` database, with their share of the top's cell area.

Runs
----

The branch base 1f1ce36 was exported into ``build/before`` and built with
``make THREADS=3 gds-part views-part gds-top views-top``. Its top ECO figures
equal those of the trial at 833.333 ps to the picosecond. The change was
built the same way at fb908ed, after ``make THREADS=3 synth-part synth-top
equiv-part equiv-top``. Power is sign-off's, ``signoff run
signoff/sfe_part.toml --only power -j 3 --out build/signoff/sfe_part`` and
then ``signoff run signoff/sfe_top.toml --only power -j 3 --out
build/so-power-before`` (``build/so-power-after`` for the change), on
``+test=workload`` from 713.5 to 3,728.5 ns, mode ``func``, corner TT.

The top's run counted each partition as 0 mW. Its note names ``sfe_part``
among the macros whose power is only what Liberty and ``power.macro_mw``
state, since the partition's run had measured power alone and was not a
whole run. The engine's figure below is therefore the top's figure and four
times the partition's, as a whole sign-off run adds them.

=====================================  ==============  ==============  ==============
power over the steady window, mW       before          after           change
=====================================  ==============  ==============  ==============
partition, each                        25.846          22.500          -3.346
page buffer clock pins, each           3.226           1.496, 1.599    -3.357
top, its own cells and memories        65.313          36.374          -28.939
alignment memories, each               6.454           1.027 to 1.074  -21.699 for 4
summary memories, each                 3.226           0.019           -6.414 for 2
top registers (sequential)             7.299           5.706           -1.593
top logic (combinational)              5.218           6.144           +0.926
engine (top and four partitions)       168.697         126.374         -42.323
=====================================  ==============  ==============  ==============

The engine falls by 25.1%, to 126.4 mW against the goal of 150.0 mW. The
memories give 41.5 mW of it, against the plan's 25.0 to 28.2 mW at the top
and about 13 mW in the partitions. The alignment memories' clocks run in
about 16% of the cycles, so their register-only enables cost little against
the exact ones (22.89% to 27.13% for reads, 4.25% to 8.49% for writes, at
the release 1.1 count). The top's registers save 1.6 mW, and the
combinational figure, which holds the enable logic and the hold buffers,
rises by 0.9 mW. The memories' figures rest on their typical-only Liberty
and are estimates.

Timing
------

``signoff run signoff/sfe_top.toml --only timing -j 3 --out
build/so-timing-after`` on the change passed all eight of its checks in
2,867 s, ``slack`` (102 of 102 items) and ``clocks`` (40 of 40) among them,
with setup at +4.3 ps and hold at +9.1 ps over every mode. From its ``func``
reports:

==========================================================  ========  ========
endpoint                                                    SS setup  FF hold
==========================================================  ========  ========
worst of the top                                            +4.3      +9.1
alignment memory read address (``raddr_in``)                +34.0     +18.1
alignment memory write data, address and enables            +45.7     +18.1
paths out of an alignment memory (``outcome_alive``)        +51.8     --
alignment memory gate enables                               +190.8    +69.3
summary memory pins                                         +88.0     +22.4
summary memory gate enables                                 +185.3    +92.1
register gate enables                                       +106.4    +76.0
==========================================================  ========  ========

The trial at 833.333 ps had +8.6 ps at the alignment memory's read address.
The macro's clock edge now comes one gate delay (21 ps at FF) after the
twin's output, which the setup at the read address gains and its hold
loses.

Hold buffers
------------

The project's own cell count fails the top's hold buffer target::

   FAIL  hold buffers sfe_top           4209 cells, 289.78 of 4985.18 um2, 5.81 % 4.0 % of cell area at most

The partition passes with 1,224 cells (3.16%, 1,353 before). At the top the
clock stage's repair inserted 2,504 hold buffers (1,635 before), mostly in
front of the page stream's registers in ``u_ingest`` and the alignment
unit's edge registers, none of which the change gates. The ECO stage then
found two scan inputs 0.1 ps short of hold at FF and inserted 1,698 more
buffers, until every scene held its 3 ps margin. Before the change it found
none short and inserted none.

To tell the memory gates from the register gates, a copy of the change
without the register gates (``sfe_sched``, ``sfe_ingest``, ``sfe_zone``'s
operands, ``sfe_pipe`` and ``sfe_top`` as at 1f1ce36, the memory gates
kept) was laid out at the top from the same partition:

=================================  ===========  ===========  ==============  ===============
top                                clock stage  ECO stage    hold buffers    ECO setup, hold
=================================  ===========  ===========  ==============  ===============
release 1.3 RTL                    1,635        0            1,636 (2.71%)   -30.1, +4.3
memory gates alone                 2,139        1,634        3,804 (5.38%)   -6.2, +11.5
memory and register gates          2,504        1,698        4,209 (5.81%)   -2.6, +10.0
=================================  ===========  ===========  ==============  ===============

The memory gates alone take the top over its target, and in both layouts
about 1,650 of the buffers come from the ECO stage's repair of a miss under
1 ps. The register gates add about 400. Which of the clock stage's extra
buffers follow from the memories' later clock and which from the layout's
variation was not separated.

Function
--------

``tests/unit/run.sh`` passed 99 of 99 results, among them the new checks of
every clock gate at rest and in use (``tests/unit/README.rst``, section
Clock gates), each of which failed on its bad input. ``tests/bench/run_sim.sh``
passed all 12 runs of the top testbench. Equivalence of both synthesized
netlists with the RTL passed. Synthesis gives the top 23,476 cells (23,343
before) and the partition 13,959 (13,956).

``signoff run signoff/sfe_top.toml --only lock,design,bench,coverage,mutants
-j 3 --out build/so-func-top``, and the same for the partition into
``build/so-func-part``, passed every check:

=========  ======================  ====================  ====================  ==========================
level      coverage, lines         mutants, all          mutants, control      survivors
=========  ======================  ====================  ====================  ==========================
top        99.36%, branches 98.97  29 of 30              17 of 20              25 (new), 90, 92, 100
partition  100%, branches 100%     27 of 30              19 of 20              6, 13, 19, 90
=========  ======================  ====================  ====================  ==========================

The survivors 90, 92 and 100 of the top and all four of the partition's are
release 1.2's, under new numbers, with the proofs of ``runs/mutant_survivors.rst``.
Survivor 25 is new::

   survivor 25 (all): rtl/top/sfe_sched.sv:546: '!open_columns' inverted, in the logic of u_sched.g_entry[1].fetch_done

It marks window entry 1's fetches done as the group opens, so the group
eight entries later may open while entry 1 still fetches. That matters only
where the window holds more than eight groups and a ninth gets its
partition's credit and an alignment slot of the same number while the group
eight before it is still fetching. The same change on a copy of ``rtl/``
passed all 42 results of the top's unit script too. No test that holds a
group's fetches while eight later groups open was written, so it stays a
survivor. The mutant proofs' script takes the memory gates since commit
74f25ca, and ``python3 tests/mutants/prove.py`` then ended with ``prove: 14
of 14 cases as expected`` and ``PASS`` on the gated RTL, in 21 min 14 s.

Not run
-------

* A whole sign-off of either level, ``--only timing`` of the partition,
  and ``--only timing`` of the top on the branch base, for which the
  trial's sign-off figure stands. The top's timing run read the partition
  from its Liberty views.
* Static drop on the new power figures, flat timing, the scan shift check
  and the clock pin slew check of ``make check-targets``.
* The power breakdown by group on the new layout.
