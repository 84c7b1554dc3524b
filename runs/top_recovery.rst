Area and power recovery of the top
==================================

Release 1.2 lays the top out again from release 1.1's RTL, so that it spends
less area and power on cells that the layout adds. The RTL, the bench, the
partition, the die, the memories' and partitions' places, the pins and the
grid stay as in release 1.1. Sign-off reads the new top at 4,732.08 um² of
cells, 18.1% under release 1.1's 5,775.24 um², and the engine at 141.72 mW
over the workload's steady window, against 144.14 mW. Hold buffers take
2.63% of the top's cell area, against 6.19%.

Runs
----

Release 1.1's figures come from its clean ``make signoff`` at 6915ad4. The
1.2 figures come from ``make THREADS=8 signoff`` at commit 1484a6f in the
working build, which gave SIGNOFF PASS for the partition (30 checks) and
for the top every check but ``record``, whose figures were still 1.1's
(cell area and wire length moved by more than 2%), and passed the
project's own checks. The clean run and the release runs that follow it
are in the run record Clean sign-off and release 1.2. The cells were
sorted by ``checks/cell_breakdown.tcl`` and the power by
``checks/power_breakdown.tcl``, both on that sign-off's parasitics, as
their records describe (``runs/top_cell_breakdown.rst``,
``runs/top_power_breakdown.rst``)::

   RESULTS_DIR=build/sfe_top PART_VIEWS=build/sfe_part NETLIST=build/syn/top/net/synth.v \
     SIGNOFF_OUT=build/signoff/sfe_top SDC_FILE=constraints/sfe_top.sdc NUM_CORES=2 \
     BREAKDOWN_CORNER=fast BREAKDOWN_OUT=build/lead/breakdown/fast \
     openroad -threads 2 -exit checks/cell_breakdown.tcl
   SIGNOFF_OUT=build/signoff/sfe_top BREAKDOWN_OUT=build/lead/pbd/r12 \
     STAGE_DEFS="build/sfe_top/place.def build/sfe_top/clock.def build/sfe_top/route.def
       build/sfe_top/final.def build/sfe_top/eco.def" \
     RESULTS_DIR=build/lead/pbd/results NUM_CORES=1 \
     openroad -no_splash -threads 1 -exit checks/power_breakdown.tcl

Layout variants were compared at global route and after routing with the
cell counts of the stage logs and ``checks/power_estimate.tcl``, which
times a routed DEF with release 1.1's sign-off activity. It reads release
1.1's top within 0.2 mW of sign-off, but new layouts about 2 mW low, since
their new buffers take activity propagated from their inputs, so only its
changes were used. Sign-off's own power run (``--only power``) judged the
two candidates.

Before and after
----------------

Power by group, from the power breakdown of each release's sign-off (mW
over the steady window; the memories' figures include the specification's
14.00 mW that sign-off adds):

==========================================  ===========  ===========  ========
group                                       release 1.1  release 1.2  change
==========================================  ===========  ===========  ========
clock tree buffers and inverters            4.010        2.514        -1.496
clock gates                                 0.021        0.023        +0.001
register clock pins                         4.239        4.191        -0.048
registers, the rest                         1.795        2.043        +0.248
logic of the units and into the partitions  1.515        2.378        +0.863
port buffers                                0.331        0.313        -0.018
repair buffers                              3.422        1.722        -1.700
hold buffers                                0.594        0.330        -0.264
top's own cells                             15.927       13.513       -2.414
memories                                    41.689       41.689       0
partitions, their own runs                  86.520       86.520       0
engine                                      144.136      141.721      -2.415
==========================================  ===========  ===========  ========

Taking buffers out moves most of their switching power to the cells that
now drive the wires, so repair buffers fell by 1.70 mW while the logic and
registers rose by 1.11 mW. The clock tree gave the largest net saving.

=============================================  ==================  ==================
figure                                         release 1.1         release 1.2
=============================================  ==================  ==================
placed cells of the top                        40,309              28,116
synthesized cells as mapped, swapped or        23,381              23,307
resized, rebuilt logic
port buffers                                   694                 696
repair buffers                                 9,693               1,591
clock tree cells                               798                 625
hold buffers                                   5,439               1,606
cell area, sign-off                            5,775.24 um²        4,732.08 um²
repair buffers' area                           852.78 um²          176.59 um²
clock tree area                                211.06 um²          94.51 um²
hold buffers, ``make check-targets``           357.47 um², 6.19%   124.54 um², 2.63%
power, sign-off, engine                        144.14 mW           141.72 mW
top's cells and memories, sign-off             43.62 mW            41.20 mW
setup slack, sign-off, SS                      +71.2 ps            +59.1 ps
hold slack, sign-off, FF                       +3.0 ps             +6.6 ps
flat timing, ``make check-flat``               +39.6 / +3.1 ps     +39.6 / +6.6 ps
signal wire length, sign-off                   403,745 um          415,326 um
static IR drop, sign-off                       1.81%               1.80%
clock pin slew, worst at SS                    65.3 ps             64.1 ps
clock latency and skew, sign-off, SS           300.5 / 20.8 ps     311.5 / 18.7 ps
longest scan hop in the top                    20.4 um             24.8 um
=============================================  ==================  ==================

The release 1.1 cell counts are those of release 1.0's layout, which the
cell breakdown sorted (40,296 cells; the functional ECO added 13). The
partition is unchanged (``make partition-match``: netlists, database, DEF,
GDS with dates zeroed and views equal release 1.1's rebuilt partition), so
the design now holds 95,712 placed cells (4 x 16,899 + 28,116).

Causes and fixes
----------------

The causes are taken in the order of the issue. The figures are those of
the routed top at each step, in the order the steps were made.

=====================================  =========  =======  =======  =======  =========
step                                   cell area  repair   hold     clock    power
                                       um²        buffers  buffers  cells    mW
=====================================  =========  =======  =======  =======  =========
release 1.1                            5,775.24   9,702    5,439    798      144.14
a, d, g: no kept placement repairs,    5,599.16   9,371    3,221    775
order by clock leaf, clock limit
b: crosstalk cures left out            4,957.13   1,706    2,952    821
scan_in on M6 and M7                   4,888.41   1,578    2,329    797      143.43
clock tree for power, hold repair on   4,732.08   1,591    1,606    625      141.72
global routes for misses only
=====================================  =========  =======  =======  =======  =========

The counts here are by cell name from the routed DEF, as the cell breakdown
names them, so a few cells of the ECO of release 1.1 count as repair. The
power of the fourth row comes from sign-off's power run alone
(``--only power``) on that layout, which leaves out the partitions' own
86.52 mW; they are added here.

a. Buffers kept from global placement
   Timing-driven global placement ran repair_design twice and kept what it
   added (838.6 um², 19.8% more area by its log). With
   ``-keep_resize_below_overflow 0`` it keeps none, and the repairs after
   placement put back what the limits need: the placed top held 4,373
   repair buffers (565.9 um²) where it held 10,024 (899.6 um²), and placed
   cell area fell from 5,242 to 4,960 um², with setup at +71 ps where it
   was +89 ps. Nothing else in the flow changed for this.

b. Fanout repairs in the units
   No fanout limit made them: neither Liberty nor the constraints limit
   fanout, and no slew or load limit is tighter than Liberty's 320 ps. With
   placement's repairs gone, the first repair after placement found 786
   slew and 28 load violations and 1,515 long wires, and 219 nets into or
   over blocks that need sharper edges. The last are the router's own
   crosstalk cures, which no limit of the specification asks for and
   sign-off does not judge. On the global routes the same cures found 3,452
   such nets and added 3,348 buffers. A router hook
   (``tools/layout_hooks.tcl``) leaves them out of every stage, which took
   the routed top from 9,371 repair buffers to 1,706 and 642 um² off the
   cell area. The units' repairs now serve slew and load alone: the largest,
   ``u_ingest``, keeps 626 buffers on 470 trees of 20.7 loads (3,178 on
   1,436 trees of 8.7 before).

c. The ``scan_en`` tree
   With a and b, repair_design buffers ``scan_en`` for slew and load alone,
   which its ten-cycle budget in shift allows: 229 buffers (38.35 um²) over
   7,337 loads and 435 um, where 869 (81.84 um²) stood. No tree of the
   project's own was built.

d. Scan stitching with the clock in view
   The clock stage orders each chain's flops by clock leaf once the tree is
   built (``flow/sfe_top/scan_order.tcl``). Flops on one leaf, in squares of
   25 um, follow each other, the leaves are visited by a short path between
   their centres, and each chain keeps its flops and ends. Hops between
   leaves fell from 4,718 to 1,520 on the first layout and to 1,383 on the
   last, the chains stay at 861 to 863 flops (0.23%) and the longest hop is
   24.8 um. Hold buffers on scan hops fell from 3,126 to 346 (20.27 um²).
   The page stream inputs keep 861 (76.49 um², 1,312 before), which the port
   budget's minimum input delay of 0 ps needs.

e. Downsizing
   ``repair_timing -recover_power 100`` on the global routes resized 1,927
   cells, and setup repair then sized 463 of them up again. It saved
   4.4 um² and nothing in the power estimate, and took setup on the routed
   top's extracted wires from +81 to +21 ps, so it was left out.

f. ECO stage repairs
   The ECO stage now repairs slew and load only on nets that break a limit
   on the extracted wires (review row F3). On the 1.2 top the stage found
   every scene within its margins and changed nothing.

g. Clock transition limit in the layout mode
   The top's layout mode holds the 80 ps limit, so the tree is built to it:
   the worst clock pin slew is 64.1 ps at SS. The memories' clock buffers,
   twins of the nearest leaf buffer, first came out as BUFx4f and gave the
   memories' clock pins 162 ps, so they now take the largest tree cell.
   The partition keeps its layout mode without the limit (open).

The clock tree
   The power breakdown put the clock tree and the register clock pins first
   (8.25 mW of the top's 15.93 mW). The tree now sizes BUFx4f, BUFx6f and
   BUFx12f cells by load, with clusters of up to 32 registers within 30 um,
   and a router hook has placement and repair price power, which draws
   registers together by clock. The tree fell from 797 to 625 cells and
   from 211.3 to 94.5 um². Together with the hold repair below, sign-off's
   power of the top's cells and memories fell from 42.91 to 41.20 mW. Hold
   repair on
   the global routes padded 1,400 ends that met hold, because it reads more
   skew there than the extracted wires have (the worst hold on extracted
   wires was then 12.7 ps). It now mends only ends that miss, with 0.5 ps to
   spare, and the ECO stage on extracted wires found nothing to add.

What did not work
-----------------

Each of these was run to the ECO stage and left out.

* Clusters of 32 within 30 um with BUFx12f cells alone: 524 tree cells and
  0.9 mW less in the estimate, but 3,192 hold buffers (4.45%).
* The same with the tree builder told not to spend skew on data paths: no
  fewer hold buffers (3,106).
* Placement density 0.70 in place of 0.60: 0.3 mW more in the estimate and
  259 more hold buffers.
* Clusters of 40 within 35 um: no gain in the estimate and 429 more hold
  buffers.
* BUFx3 among the tree cells: the builder took more BUFx6f, the estimate
  rose by 0.2 mW and hold missed by 2 ps on the routed wires.
* A hold margin of 4 ps in place of 6 ps after the tree: more hold buffers
  (3,295), in a run whose memory clock buffers still broke the slew limit.
* Downsizing, as under e.

Power that only the RTL can save
--------------------------------

The power breakdown counts 2.40 mW on the clock pins of 2,077 registers on
free-running clocks whose data never changes or changes in at most 1% of
cycles, and 23.49 mW of memory clock edges in cycles without an enable
(typical-only Liberty, an estimate). Both need clock gating in the RTL, for
a later release.

Picture
-------

.. image:: ../doc/images/sfe_top_final.png
   :width: 640
   :alt: routed top of the current release

The file holds the current release's top; release 1.2's picture is the
same file at commit ac37e94.

Not checked
-----------

* The goal of 142.0 mW was set as 5% of 43.6 mW taken to be the top's own
  logic and clock. That figure holds 27.69 mW of memory Liberty power, and
  the top's own cells take 15.93 mW, so the goal asks 13.4% of them. It is
  met with 0.28 mW to spare.
* Crosstalk is not analysed by sign-off, and the router's cures for it are
  now left out. Nets over the partitions and memories are not checked for
  noise.
* Power rests on the memories' typical-only Liberty and on activity without
  glitches, as sign-off notes.
* The variants were compared by an estimate that reads new layouts low, and
  only the two candidates were judged by sign-off's power run.
