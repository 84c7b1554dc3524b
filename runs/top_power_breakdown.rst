Power of the top by group
=========================

Release 1.1's top signs off at 144.14 mW over the workload's steady window
(713.5 to 3,728.5 ns of ``+test=workload``, mode ``func``, corner TT). The
four partitions take 86.52 mW of it and the six memories 41.69 mW, which is
their Liberty power (27.69 mW) and the specification's macro figures that
sign-off adds to it (14.00 mW). The top's own cells, its logic and clock
network, take 15.93 mW, 11% of the figure. This record splits the sign-off figure
into groups and ranks the causes that the layout recovery of release 1.2
works on by the power of the cells they govern.

Run
---

``checks/power_breakdown.tcl`` and its helper ``checks/power_breakdown.py``
(commit d0719ca) were run on the clean ``make signoff`` at 6915ad4 that the
run record Clean sign-off and release 1.1 describes, with ``CLEAN`` set to
that run's build folder::

   SIGNOFF_OUT=$CLEAN/signoff/sfe_top BREAKDOWN_OUT=build/power-breakdown/release11 \
     NETLIST="$CLEAN/syn/base/net/synth.v $CLEAN/syn/top/net/synth.v" PART_VIEWS=$CLEAN/sfe_part \
     STAGE_DEFS="$CLEAN/sfe_top_base/place.def $CLEAN/sfe_top_base/clock.def $CLEAN/sfe_top_base/route.def
       $CLEAN/sfe_top_base/final.def $CLEAN/sfe_top_base/eco.def $CLEAN/sfe_top/functional_eco.def
       $CLEAN/sfe_top/eco.def" \
     RESULTS_DIR=build/power-breakdown/results NUM_CORES=1 \
     openroad -no_splash -threads 1 -exit checks/power_breakdown.tcl

It ended with ``power breakdown: PASS`` after 348 s on one thread. The 1.1
top is release 1.0's layout with a functional ECO, so its cells carry the
names of 1.0's synthesis (level ``base``). The second netlist only adds the
ECO's new register ``u_tap.tdo_en$_DFF_NN0_``. The partition's own run is
read from the partition's report beside ``SIGNOFF_OUT`` and the macro
figures from the sign-off configuration (``SIGNOFF_CONFIG``, by default the
top's). On release 1.2 you only need ``SIGNOFF_OUT=build/signoff/sfe_top``,
since the netlist then defaults to the top's own synthesis, and
``STAGE_DEFS`` for the table by stage.

The script takes the libraries, database, parasitics and activity from
sign-off's own ``power/power.tcl`` and reads them in the same order with
the same units and port loads. It found no pin without activity, as
sign-off listed none, and every one of the 241,724 rows of sign-off's
``power/instances.tsv`` equal to its own figures within 1 ppm. Each
partition and memory counts exactly what sign-off's drop analysis gave it,
and the groups add up to 144.1356 mW, as sign-off reads. The run writes
``groups.tsv``, ``cells.tsv`` (one row per instance with its kind, group,
net group and the stage that saved it first) and ``clock_gating.tsv``.

How the power is split
----------------------

Every standard cell of the top is sorted by name, as in the record Cells of
the top after layout, with two more rules for the functional ECO's cells
(``eco_N`` logic and its port buffer ``eco_output_*``). Clock gates are the
``ICG`` cells, and the clock tree is every buffer and inverter found by
tracing each register's clock pin back to its gate or port. The clock tree
builder's 798 cells and one resized TAP clock inverter are all of them.

The register clock pins are the part of each register's internal power
that the clock alone causes. A second power pass sets every other pin of
the 7,396 registers and latches (29,524 pins) to no transitions with its
duty kept, which leaves the clock pin's own internal power under the state
conditions that the duties weight. Every other cell kept its power to the
bit in that pass. The helper computes the same figure from the Liberty
tables of each register's clock pin (the mean of rise and fall energy at
the pin's slews, weighted by each ``when`` condition's chance under the
duties, times the transitions per second), and all 7,396 agree within
0.0001%. The rest of each register's power, its data pins, output
transitions and leakage, is the row of registers.

Memories count with their Liberty power as sign-off computed it and the
figure that sign-off adds to each instance (``power.macro_mw``, 3.0 mW per
``fakeram_256x128`` and 2.0 mW per ``fakeregfile_64x64``). A partition
counts with its own run's figures from its report (21.63 mW, of which
13.63 mW is internal, switching and leakage and 8.00 mW the macro figures
of its two page buffers). The memories' Liberty is typical only, so their
rows and the partitions' are estimates.

Power by group
--------------

==========================================  =======  ========  =========  =======  =====  =======  ======
group                                       cells    internal  switching  leakage  added  total    share
                                                     mW        mW         mW       mW     mW
==========================================  =======  ========  =========  =======  =====  =======  ======
clock tree buffers and inverters            799      1.966     2.040      0.005    --     4.010    2.78%
clock gates                                 31       0.015     0.006      0.000    --     0.021    0.01%
register clock pins                         7,396    4.239     --         --       --     4.239    2.94%
registers, the rest                         7,396    1.516     0.277      0.002    --     1.795    1.25%
logic of ``u_ingest``                       4,109    0.364     0.606      0.000    --     0.970    0.67%
logic of ``u_zone``                         2,174    0.078     0.172      0.000    --     0.250    0.17%
logic into the partitions                   1,273    0.027     0.181      0.000    --     0.209    0.14%
logic of ``u_align``                        2,687    0.022     0.038      0.000    --     0.060    0.04%
logic of ``u_sched``                        3,759    0.009     0.009      0.000    --     0.019    0.01%
logic of the other units and pipes          1,978    0.003     0.003      0.000    --     0.007    0.00%
port buffers                                695      0.132     0.199      0.000    --     0.331    0.23%
repair buffers                              9,702    0.929     2.490      0.003    --     3.422    2.37%
hold buffers                                5,439    0.359     0.235      0.000    --     0.594    0.41%
tie cell copies, taps and fillers           201,672  0.000     0.000      0.000    --     0.000    0.00%
memories, ``fakeram_256x128``               2        5.380     0.001      0.258    6.00   11.639   8.07%
memories, ``fakeregfile_64x64``             4        21.534    0.000      0.516    8.00   30.050   20.85%
partitions, their own runs                  4        41.627    11.845     1.049    32.00  86.520   60.03%
total                                       241,724  78.199    18.102     1.834    46.00  144.136  100%
==========================================  =======  ========  =========  =======  =====  =======  ======

The other units and pipes are ``u_combine`` and its bitmap queue, the fetch
queue, ``u_tap``, ``u_mbist``, the BIST command and fail pipes, the reset
registers and the logic into the output ports, each under 0.005 mW in the
run's own table. The clock network (tree,
gates and register clock pins) takes 8.27 mW, 52% of the top's own 15.93 mW.

The three largest groups are the partitions (86.52 mW, 60.0%), the
alignment memories (30.05 mW, 20.8%) and the summary memories (11.64 mW,
8.1%), none of which a layout of the top changes. Of the top's own cells the
three largest are the register clock pins (4.24 mW), the clock tree
(4.01 mW) and the repair buffers (3.42 mW), 73% of the top's own power
between them.

Buffers by stage and net
------------------------

The stage is the first of the layout's DEFs that holds a cell. The net group
of a port or repair buffer is that of its whole buffer tree, as in the cell
breakdown. A hold buffer takes the group of the loads below it, so that a
hold buffer on a register's scan hop counts as a scan hop, even where the
same output also has functional loads. From the run's tables:

===============================================  =====  ========  =========  =====
cells                                            cells  internal  switching  total
                                                        mW        mW         mW
===============================================  =====  ========  =========  =====
repair ``rebuffer``, saved first by placement    7,690  0.764     2.146      2.912
repair ``load_slew``, saved first by routing     1,380  0.131     0.253      0.384
repair ``max_length``, saved first by placement  315    0.025     0.074      0.099
repair, on the units' own nets                   6,073  0.787     2.094      2.882
repair, nets of ``u_ingest``                     3,181  0.762     2.040      2.802
repair, partition page bus                       828    0.137     0.389      0.526
port, page stream                                518    0.132     0.198      0.330
hold, nets of ``u_ingest``                       1,509  0.176     0.117      0.293
hold, scan hops                                  3,054  0.108     0.068      0.176
hold, page stream                                554    0.071     0.043      0.114
repair, ``scan_en``                              869    0.000     0.000      0.000
===============================================  =====  ========  =========  =====

The repair buffers of ``u_ingest`` take 82% of all repair buffer power,
because they carry page data that changes on most beats. A one-off query of
the run's ``cells.tsv`` against the database, by the root of each buffer's
tree, finds them on 1,434 trees. Trees driven by inverters hold 1,937 of
the 3,181 buffers (2.14 mW), and trees driven straight from the data
registers (``g_edge[*].data``, ``main_data`` and ``high_data``) 726
(0.41 mW). The eight largest trees hold 16 to 34 buffers each and take
0.31 mW. The ``scan_en`` tree spends only leakage (0.3 µW), since
``scan_en`` stays low through the workload.

Note that a buffer's switching power is that of the net it drives. Taking
a buffer out leaves that net's wire and loads on the driver, so most of it
stays, and the saving is nearer the buffer's own internal and leakage power
with its input pin. All port, repair and hold buffers together take 1.42 mW
of internal and 0.003 mW of leakage power.

The causes ranked
-----------------

Each cause of the layout recovery governs a set of cells. The table ranks
the causes by the total power of those cells and also gives their own
internal and leakage power, which is nearer what removing them would save.

====  ==========================================  =====  ==============  ======  ===========================================
rank  cause                                       cells  internal and    total   cells counted
                                                         leakage mW      mW
====  ==========================================  =====  ==============  ======  ===========================================
1     g. clock transition limit in layout mode    798    1.970           4.010   the clock tree builder's buffers
2     a. buffers kept from global placement       7,690  0.766           2.912   ``rebuffer`` cells saved first by
                                                                                 placement, about 7,360 of them from
                                                                                 timing-driven global placement by
                                                                                 the cell breakdown's count
3     b. fanout repairs in the units              6,073  0.789           2.882   repair buffers on the units' own nets,
                                                                                 5,052 of them (2.513 mW) also in a
4     e. downsizing                               2,536  0.162           0.764   synthesized cells that the layout resized
5     d. scan stitching with the clock in view    3,054  0.108           0.176   hold buffers on scan hops
6     f. ECO stage repairs                        9      0.0007          0.0025  the ECO stage's buffers
7     c. the ``scan_en`` tree                     869    0.0003          0.0003  repair buffers on ``scan_en``
====  ==========================================  =====  ==============  ======  ===========================================

Cause g sets the tree's size and slew. Its 4.01 mW can move either way,
since a tree built to 80 ps at SS may take stronger buffers, and sharper
clock edges lower the 4.24 mW of the register clock pins. Cause c matters
for area and shift timing only, since the workload never switches
``scan_en``.

A goal of 142.0 mW asks for 2.14 mW less, 13.4% of the top's own 15.93 mW.
The port, repair and hold buffers together have 1.42 mW of internal and
leakage power, and the resized synthesized cells 0.16 mW. By these figures
buffer and size recovery alone cannot be expected to reach it, and the
clock tree with the register clock pins (8.25 mW) is the largest share that
the layout can still change.

Power that only the RTL can save
--------------------------------

Of the 7,372 registers (lockup latches left out), 5,009 are behind a clock
gate and spend 1.50 mW on their clock pins. The other 2,363 run on a
free-running clock and spend 2.74 mW. Of these, 1,407 have a ``D`` input
that never changes in the window (1.64 mW) and 670 one that changes in at
most 1% of their cycles (0.76 mW). Their clock pins spend 2.40 mW that a
clock gate in the RTL would save, less the gates' own power (0.68 µW for
each gate of the top today) and their enable logic. The data input is
``D`` because ``scan_en`` is low throughout.

=====================================================  ===============================  =====  ======  ========
registers                                              unit                             never  rarely  clock mW
=====================================================  ===============================  =====  ======  ========
``u_sched.entry_low[*]``                               ``u_sched``                      92     36      0.154
``u_sched.entry_order[*]``                             ``u_sched``                      82     46      0.154
``g_align_bist[*].u_command.g_stages.stage[*]``        BIST command and fail pipes      104    0       0.127
``g_part[*].u_command.g_stages.stage[*]``              BIST command and fail pipes      104    0       0.127
``u_align.g_records[*].records[*]``                    ``u_align``                      24     72      0.110
``u_sched.entry_remaining[*]``                         ``u_sched``                      0      64      0.073
``u_sched.entry_fetched[*]``                           ``u_sched``                      0      64      0.073
``u_sched.average[*]``                                 ``u_sched``                      5      47      0.060
all 2,077                                                                               1,407  670     2.405
=====================================================  ===============================  =====  ======  ========

By unit, ``u_sched`` holds 937 of them (1.11 mW), ``u_align`` 290
(0.34 mW), the BIST command and fail pipes 243 (0.30 mW), ``u_ingest`` 207
(0.25 mW) and ``u_zone`` 193 (0.24 mW).

The memories' clocks are a larger case, by their models. Their Liberty
charges 1.345 pJ for every edge of each clock pin, enabled or not, which is
2.69 mW for each of the ten memory clock pins at 1 GHz (26.90 mW). The
enables are high in 0.70% of the cycles for the summary memories, and in
22.89% to 27.13% (read) and 4.25% to 8.49% (write) for the alignment
memories. So 23.49 mW of the memories' power falls in cycles without an
enable, and a clock gate on each memory clock behind its wrapper would save
it. This rests on typical-only models with a flat clock energy and is an
estimate.

Seen to fail
------------

Three bad inputs, each run like the one above on one thread:

* The partition's sign-off folder as ``SIGNOFF_OUT``::

     FAIL  power breakdown: 13395 cells of no known kind, first {_14428_ (INVx1_ASAP7_75t_R)} ...

  after 85 s, exit status 1.
* A copy of the top's sign-off folder whose ``activity/activity.tcl`` lost
  the 3,476 lines of ``u_ingest.g_bank[0]`` (147,525 lines to 144,049)::

     FAIL  power breakdown: 3476 pins have no activity from .../damaged/sfe_top/activity/activity.tcl,
           where sign-off listed 0

  after 53 s, exit status 1. The copy also showed that a moved folder is
  read from its new place.
* A copy without the drop analysis, read with a copy of the sign-off
  configuration that gives ``fakeregfile_64x64`` 2.5 mW::

     FAIL  power breakdown: the groups add up to 146.1356 mW, sign-off reads 144.1356 mW
           (1.388% apart, at most 0.1%)

  after 217 s, exit status 1.

Release 1.2
-----------

The same script was run on release 1.2's sign-off (``make THREADS=8
signoff`` at 1484a6f in the working build) with ``SIGNOFF_OUT=build/signoff/sfe_top``
and the new top's stage DEFs, after two changes that the new top needed.
Its repairs buffer some nets with inverter pairs named ``rebuffer``, which
the script had stopped on (``35 cells of no known kind``), and its second
pass found two registers, ``u_sched.queued_request[23]`` and
``u_zone.high1[26]``, that spend a little more internal power with their
data still than with it moving, which the script had taken as a fault. It
now counts repair inverters and allows a register up to 2% of its internal
power there. The groups add up to sign-off's 141.7209 mW, and every clock
part is within 0.0001% of the Liberty tables.

The 2% bound was fed a bad register once in release 1.3. ``BREAKDOWN_PLANT``
names a register and a percentage, and the second pass then reads that
register's clock part as that much over its internal power. Three runs
were made on release 1.2's clean sign-off (the clean run at 1484a6f, whose
layout release 1.3 keeps), each on one thread with ``SIGNOFF_OUT``,
``NETLIST`` and ``PART_VIEWS`` taken from that run's build folder:

=====================================  =========================================================
``BREAKDOWN_PLANT``                    result
=====================================  =========================================================
none                                   ``power breakdown: PASS``
``u_tap.tdo_en$_DFF_NN0_:3``           ``FAIL  power breakdown: the second pass changed 1 cells
                                       that it should not have, first {u_tap.tdo_en$_DFF_NN0_}``
``u_tap.tdo_en$_DFF_NN0_:1.5``         passes the 2% bound (3 registers within it), then
                                       ``FAIL  power breakdown: the clock part of
                                       u_tap.tdo_en$_DFF_NN0_ is 1.499942299435969% off its
                                       Liberty tables``
=====================================  =========================================================

A register 3% over is refused by the bound, and one 1.5% over, which the
bound lets through, is caught by the comparison with the Liberty tables
that follows it.

The top's own cells take 13.51 mW (15.93 mW in release 1.1): the register
clock pins 4.19 mW, the clock tree 2.51 mW, the rest of the registers
2.04 mW, the logic of ``u_ingest`` 1.63 mW and the repair buffers 1.72 mW.
The whole clock network takes 6.73 mW (8.27 mW). Of the engine, the
partitions (86.52 mW), the alignment memories (30.05 mW) and the summary
memories (11.64 mW) remain the three largest groups. The comparison with
release 1.1 is in ``runs/top_recovery.rst``.

Not checked
-----------

* Glitch power is left out, as sign-off's activity comes from a run without
  cell delays. Only the workload's steady window was read, in mode ``func``
  at TT.
* The memories' and partitions' figures rest on the memories'
  typical-only Liberty and the specification's macro figures, so they are
  estimates. The partitions were not broken down.
* No saving was measured. The causes are ranked by the power of their
  cells, and what a new layout saves was not tried.
* Which of the 7,690 ``rebuffer`` cells of placement came from
  timing-driven global placement cannot be told by name.
* Net groups come from the netlist's structure, not from timing paths. They
  put 3,054 hold buffers on scan hops, where the cell breakdown's path
  groups put 3,126 on release 1.0's layout, which the 1.1 top keeps.
* The clock gating figure leaves out the gates' enable logic and the tree
  below new gates. "Rarely" means at most 1% of the cycles
  (``RARE_SHARE``).
* The clock tree's slew at SS and the effect of an 80 ps limit on the
  clock network's power were not measured.
