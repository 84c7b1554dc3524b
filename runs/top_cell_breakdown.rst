Cells of the top after layout
=============================

Release 1.0's top places 40,296 cells of its own, where synthesis mapped
23,393, and 5,439 of them are hold buffers (6.19% of the top's cell area).
This record sorts every one of those cells by what added it, groups the
buffers by the nets and timing paths they serve, and finds why the largest
group of hold buffers is there. Later area recovery starts from these
figures.

Run
---

``checks/cell_breakdown.tcl`` (commit 1ad2158) reads the layout's DEF, the
earlier stages' DEFs and the synthesized netlist, and times the hold paths
with the layout's constraints at one corner. It was run on the clean
``make signoff`` at 8a4f7d1 that the run record Clean sign-off and release
1.0 describes, whose layouts release 1.0 keeps, with ``CLEAN`` set to that
run's build folder and the constraints of release 1.0::

   git show 967319c:constraints/sfe_top.sdc > build/breakdown/sfe_top.sdc
   RESULTS_DIR=$CLEAN/sfe_top PART_VIEWS=$CLEAN/sfe_part NETLIST=$CLEAN/syn/top/net/synth.v \
     SIGNOFF_OUT=$CLEAN/signoff/sfe_top SDC_FILE=build/breakdown/sfe_top.sdc NUM_CORES=4 \
     BREAKDOWN_CORNER=fast BREAKDOWN_OUT=build/breakdown/fast \
     openroad -threads 4 -exit checks/cell_breakdown.tcl

and again with ``BREAKDOWN_CORNER=slow``. Each run took about 90 s on 4
threads. Both read sign-off's extracted parasitics (``FF.spef`` and
``SS.spef``), and both time the layout's mode (``SFE_MODE`` unset), in which
the flow repaired hold, at the flow's hold margin of 6 ps. The worst hold
slack reads 3.07 ps at the fast corner, where sign-off read 3.1 ps. Besides the
printed tables, each run writes ``cells.tsv`` (one row per cell: master,
area, kind, group, the stage that saved it first and, for a hold buffer,
whether it is needed) and ``hold_paths.tsv`` (one row per hold path).

With the partition's synthesized netlist in ``NETLIST`` the script stops
with ``FAIL  breakdown: 22367 cells of no known kind`` and exit status 1. It
also stops on a missing stage DEF, netlist or timing view, and on a hold
buffer that lies on no timed path.

How the cells are counted
-------------------------

A synthesized cell is an instance of a kit cell in the synthesized
netlist, 23,393 in all. Synthesis's own count of 23,403 also holds the four
partitions and the six memories. A layout cell is every instance of the
ECO stage's DEF except the partitions, the memories, taps, end caps and
fillers, as ``make check-targets`` counts them, 40,296 in all. A layout cell
whose name is in the synthesized netlist is synthesized; the others are
added. The layout steps name what they add: hold repair ``holdN``, the
clock tree builder ``clkbuf_*`` and ``clone_*``, the clock stage's memory
clock buffers ``clkbuf_memory_N``, port buffering ``inputN`` and
``outputN``, the repairs of slew, load, wire length and setup ``rebufferN``,
``load_slewN`` and ``max_lengthN``, setup repair ``remapN`` for logic it
rebuilds, and the scan stitch ``scan_lockup_N``. A tie cell copied for one
load takes that load's name. The counts agree with the stage logs: the
clock stage's hold repair inserted 51 and 3,214 buffers and the route
stage's 1 and 2,173, the tree builder 778 buffers on ``clk`` and 13 on
``tck``, port buffering 543 input and 151 output buffers.

Cells by kind
-------------

17,079 cells (1,512.63 um²) are added and 176 synthesized cells (18.25 um²)
are gone: the netlist's 26 buffers and 150 gates, in whose place setup
repair rebuilt 164 cells. That leaves 16,903 more cells than synthesis
mapped.

==========================================  =======  =========  ======
kind                                        cells    area um²   share
==========================================  =======  =========  ======
synthesized, as mapped                      13,379   1,371.03   23.74%
synthesized, now its same-size scan flop    7,302    2,662.10   46.10%
synthesized, resized                        2,536    228.28     3.95%
logic rebuilt by setup repair               164      18.84      0.33%
port buffers                                694      55.21      0.96%
repair buffers                              9,693    852.78     14.77%
clock tree                                  798      211.06     3.66%
hold buffers                                5,439    357.47     6.19%
lockup latches                              24       5.58       0.10%
tie cell copies                             267      11.68      0.20%
total                                       40,296   5,774.04   100%
==========================================  =======  =========  ======

The synthesized cells that stay took 3,688.90 um² as mapped and take
4,261.41 um² in the layout. The scan swap of same-size flops adds 532.32 um²
and resizing 40.20 um², which are not added cells. The split cells are the
267 tie cells copied from the netlist's two, one for each tied pin (256
write-mask pins of the alignment memories, 8 pins in the TAP and 3 in the
scheduler), and one inverter on the TAP clock that the tree builder
copied. The top's cell area grows from 3,707.15 um² at synthesis to
5,774.04 um²: added cells 1,512.63 um², scan swap 532.32 um², resizing
40.20 um², less 18.25 um² of removed cells.

The added cells by the stage that saved them first:

====================================  =======  =======  =======
kind                                  place    clock    route
====================================  =======  =======  =======
repair buffers                        8,216    79       1,398
hold buffers                          --       3,265    2,174
clock tree                            --       798      --
port buffers                          694      --       --
tie cell copies                       267      --       --
logic rebuilt by setup repair         118      46       --
lockup latches                        24       --       --
====================================  =======  =======  =======

Of the 8,216 repair buffers that placement saved, its log gives 202 and 556
to the two slew, load and fanout repairs and 823 inserted and 727 removed to
setup repair. The rest, about 7,360 by difference, come from the repairs
that timing-driven global placement makes and keeps, 824.5 um² (19.45%) by
its log.

Buffers by the nets they serve
------------------------------

Each port or repair buffer belongs to a tree of buffers between one driver
and its loads. A tree goes to a port group where its driver or a load is a
port, else to a partition or memory pin group, else to scan hops where all
its loads are scan inputs, else to the unit of its driving cell. The span
is the half perimeter around the driver and the loads.

========================================  ====  ======  ========  ======  =====  =====  =======
group                                     port  repair  area um²  share   trees  loads  span um
========================================  ====  ======  ========  ======  =====  =====  =======
logic of ``u_ingest``                     0     3,178   266.49    4.62%   1,436  8.7    50.5
logic of ``u_align``                      0     1,128   99.22     1.72%   697    8.0    37.3
partition configuration                   0     1,077   87.71     1.52%   177    4.0    155.7
scan enable, west                         0     869     81.84     1.42%   1      7,337  434.5
partition page bus                        0     828     68.53     1.19%   538    1.0    69.3
logic of ``u_sched``                      0     715     62.53     1.08%   564    9.5    21.7
logic of ``u_zone``                       0     611     55.11     0.95%   344    11.4   28.6
scan in and out, west                     48    312     55.00     0.95%   49     1.0    286.7
page stream, north                        518   0       37.78     0.65%   518    2.0    13.9
partition selection bits                  0     312     25.70     0.45%   150    1.1    91.5
logic of the BIST pipes                   0     141     11.98     0.21%   27     10.3   134.8
logic of ``u_combine.u_bitmap_queue``     0     104     9.80      0.17%   40     42.1   28.5
bitmaps, south                            91    27      9.70      0.17%   91     1.0    17.9
logic of ``u_sched.u_fetch_queue``        0     86      7.73      0.13%   44     11.4   36.9
alignment memory pins                     0     86      6.97      0.12%   80     11.2   66.9
logic of ``u_combine``                    0     71      5.69      0.10%   50     7.4    35.0
fetch requests, north                     36    11      3.97      0.07%   34     1.1    26.3
TAP, west                                 1     38      3.06      0.05%   4      17.5   248.8
partition scan                            0     15      2.13      0.04%   13     1.0    62.8
summary SRAM pins                         0     21      1.82      0.03%   20     1.0    38.0
reset fan-out                             0     19      1.62      0.03%   5      22.6   71.8
logic of ``u_mbist``                      0     18      1.34      0.02%   16     6.9    6.6
logic of reset and enable registers       0     14      1.18      0.02%   2      29.5   166.3
partition BIST                            0     7       0.58      0.01%   4      1.0    76.9
logic of ``u_tap``                        0     3       0.35      0.01%   3      11.0   7.1
clock and reset, north                    0     2       0.17      0.00%   1      2.0    129.4
total                                     694   9,693   908.00    15.73%  4,908
========================================  ====  ======  ========  ======  =====  =====  =======

By net group the port, scan and partition wires take 4,192 buffers
(376.17 um²), the memory pins 107 (8.79 um²), and the units' own nets 6,088
(523.04 um², reset fan-out included). The units' trees are short and drive
about ten loads each, so most of them are fanout repairs of selects and
enables rather than long wires. The long wires are the partition
configuration and page buses (155.7 and 69.3 um on average), the
partitions' selection bits, the scan outputs along the channels to the west
edge and the one ``scan_en`` tree over the whole die.

The clock tree holds 195 buffers (51.23 um²) from the root to the registers
and the 31 clock gates, 583 (154.58 um²) in the subtrees behind the gates,
6 memory clock buffers, the copied TAP clock inverter and 13 buffers on
``tck``.

Where the top's cell area goes
------------------------------

Synthesized and rebuilt logic is given to its unit by name. The numbered
cells that synthesis leaves without one go to the unit of the nearest named
cell they feed, traced backward through the added buffers. Partitions and
memories stand apart: four partitions of 44,601.08 um², two summary SRAMs of
2,808.96 um² and four alignment memories of 936.32 um².

======================================  =======  =========  ======
unit or kind                            cells    area um²   share
======================================  =======  =========  ======
``u_ingest``                            8,232    1,897.76   32.87%
repair buffers                          9,693    852.78     14.77%
``u_sched``                             4,774    748.25     12.96%
``u_align``                             3,407    560.32     9.70%
``u_zone``                              2,720    441.89     7.65%
hold buffers                            5,439    357.47     6.19%
``u_combine.u_bitmap_queue``            1,362    253.55     4.39%
clock tree                              798      211.06     3.66%
BIST command and fail pipes             394      101.93     1.77%
``u_sched.u_fetch_queue``               378      84.33      1.46%
logic into the partitions               1,273    61.75      1.07%
port buffers                            694      55.21      0.96%
``u_combine``                           272      47.33      0.82%
``u_tap``                               230      39.92      0.69%
``u_mbist``                             189      30.73      0.53%
tie cell copies                         267      11.68      0.20%
logic into the output ports             125      6.07       0.11%
lockup latches                          24       5.58       0.10%
reset and enable registers              18       5.22       0.09%
``u_reset_sync``                        6        0.86       0.01%
logic that feeds no register            1        0.35       0.01%
total                                   40,296   5,774.04   100%
======================================  =======  =========  ======

Hold buffers by the paths they serve
------------------------------------

Every endpoint within 100 ps of its hold check gives its worst path, and
each hold buffer goes to the worst of these paths through it. The 28
buffers at the fast corner that lie on none of them take the worst path
through themselves. A path's slack without its buffers is its slack less
the delay that its runs of hold buffers add between the pins before and
after them. Its skew is the late capture clock less the early launch clock
and less the pessimism of their common clock path. A partition's registers
are clocked at its clock pin plus the insertion delay that its timing view
gives.

======================================  =======  =====  ========  ========  ======  ======
group, fast corner                      buffers  paths  area um²  without   skew    skew
                                                                  worst ps  median  max ps
======================================  =======  =====  ========  ========  ======  ======
scan hops between top registers         3,126    2,372  188.77    -21.50    20.01   43.08
page stream inputs to registers         1,312    1,033  103.15    -15.94    --      --
into the summary SRAMs                  384      257    28.93     -36.39    29.88   49.14
functional, top register to register    364      261    21.30     +1.18     24.01   32.82
partition outputs to top registers      131      66     7.64      +21.83    23.50   26.83
into the alignment memories             116      84     7.32      -28.43    26.12   45.43
``bitmap_tready`` to registers          6        4      0.36      -3.10     --      --
total                                   5,439    4,077  357.47
======================================  =======  =====  ========  ========  ======  ======

No hold buffer serves a path into a partition, neither from a top register
to a partition input nor from a lockup latch to a partition's ``scan_in``,
and none serves a path into a lockup latch. The slow corner sorts the
buffers into the same groups, with 63 fewer on scan hops and 78 more on
functional paths, since its worst paths differ.

A buffer is needed where its path misses the 6 ps margin without it at
either corner. It would not be needed with zero skew where the skew added
back meets the margin. The two runs' ``cells.tsv`` were joined by cell
name::

   awk -F'\t' 'NR==FNR { if (FNR > 1) slow[$1] = $7; next }
     FNR > 1 && $7 != "" { k = ($7 == "needed" || slow[$1] == "needed") ? "needed" :
       ($7 == "met without" && slow[$1] == "met without") ? "met without" : "met at zero skew";
       n[$5 ", " k]++; a[$5 ", " k] += $3 }
     END { for (x in n) printf "%s\t%d\t%.2f\n", x, n[x], a[x] }' slow/cells.tsv fast/cells.tsv

==================================  ==================  ==================  ==================
group                               met without them    met at zero skew    needed
==================================  ==================  ==================  ==================
scan hops between top registers     884, 51.54 um²      2,242, 137.18 um²   0
page stream inputs to registers     330, 21.44 um²      0                   982, 81.72 um²
into the summary SRAMs              57, 3.63 um²        322, 24.83 um²      5, 0.47 um²
functional, register to register    297, 17.36 um²      67, 3.94 um²        0
partition outputs to top registers  131, 7.64 um²       0                   0
into the alignment memories         61, 3.63 um²        45, 2.94 um²        10, 0.74 um²
``bitmap_tready`` to registers      2, 0.12 um²         0                   4, 0.25 um²
all                                 1,762, 105.35 um²   2,676, 168.89 um²   1,001, 83.18 um²
==================================  ==================  ==================  ==================

Cause of the largest group
--------------------------

The core clock arrives at the fast corner as follows (ps, earliest, mean of
the early and late arrivals, latest):

==================================================  =====  ========  ======  ======
sinks                                               count  earliest  mean    latest
==================================================  =====  ========  ======  ======
top registers on the core tree                      2,326  92.15     179.71  204.45
top registers behind clock gates                    5,009  157.29    175.70  200.50
lockup latches                                      24     156.14    172.56  189.25
partition clock pins                                4      65.26     71.00   77.77
partition registers, through the partition's tree   4      160.57    179.69  199.98
memory clock pins                                   10     174.46    194.42  211.97
==================================================  =====  ========  ======  ======

At the slow corner the partitions' registers read 270.84 to 325.34 ps
(mean 297.46) against 267.76 to 337.81 ps for the top's registers (means
299.85 and 300.14). The tree builder takes each partition's insertion delay
from its timing view, so it reaches the partitions' clock pins about 105 ps
early at the fast corner and 180 ps early at the slow one, and their
registers are clocked within 3 ps of the mean of the top's. The clock
arrival at the partitions' pins is therefore not the cause. The only hold
buffers at a partition, the 131 on its selection outputs, all meet the
margin without them at both corners (+21.83 ps at the fast corner).

The cause of the scan hop group is the skew between consecutive scan cells
of the top. The chains are stitched by place alone, so a hop often joins
two registers on different leaves of the tree. On every one of the 2,372
buffered hops the capture register is clocked later than the launch
register, by 12.88 to 43.08 ps at the fast corner on the 1,500 hops that
miss the margin without buffers::

   awk -F'\t' '$1 == "scan hops between top registers" { all++; if ($10 <= 0) early++ }
     $1 == "scan hops between top registers" && $7 < 6 { n++; if (min == "" || $10 < min) min = $10; if ($10 > max) max = $10 }
     END { print all, early + 0, n, min, max }' fast/hold_paths.tsv
   2372 0 1500 12.88 43.08

A hop has no logic, so its data arrives a clock-to-output delay and a short
wire after the launch clock, which does not cover that skew with the 8 ps
hold uncertainty and the margin on top. The first line of ``hold_paths.tsv``::

   scan hops between top registers  u_ingest.g_bank[1].g_column[3].stored[137]$_DFF_P_/QN
     u_ingest.g_bank[0].g_column[0].stored[137]$_DFF_P_/SI  slack 7.78  buffers 1
     chain 15.53  without -7.74  launch 160.85  capture 198.38  skew 28.56

Fixing it at the cause means stitching each chain with the clock in view,
so that no hop is clocked later at its capture end than at its launch end
(hops inside one leaf, or from a register clocked later to one clocked
earlier), or a tree with less skew between the leaves that the chains
cross. Every one of the
3,126 buffers would then go: 2,242 (137.18 um²) are needed only for the
skew, and 884 (51.54 um²) already meet the margin without their buffers on
extracted wires at both corners. That is 188.77 um², and the hold buffers'
share would fall from 6.19% to 3.02% of the top's cell area
((357.47 − 188.77) / (5,774.04 − 188.77)). A skew of up to 10 ps on every
hold path leaves 1,105 buffers under the margin at the fast corner, against
998 at zero skew, so a limit of 10 ps gives nearly all of it. The estimate
keeps each hop's cells and wire and changes only the clock at its ends; a
new stitch must still keep every hop within 40 um and the chains within 2%
of each other, and was not tried.

Balancing the partitions' clock pins against the top's registers would
save at most the 131 buffers on the partitions' outputs, which are not
needed now.

The page stream inputs are the second group, and 982 of their buffers are
needed at either corner. Their hold counts from the clock arrival of the
mean register with a minimum input delay of 0 ps, so an ingest register
clocked later than that mean needs delay, with the 8 ps uncertainty and the
margin on top, on a path that holds only a port buffer and its wire. No
register launches these paths, so the skew test does not apply to them. A
minimum input delay in the port budget of the interface specification would
take most of them out; that was not measured.

Cross-check on estimated wires
------------------------------

A net that loses its buffers has no extracted wire, so the run also takes
every hold buffer out, puts its loads on its input net, and times both
layouts on wires estimated from placement. For the scan hops at the fast
corner, taking the buffers out cost 18.97 ps of slack on average, against
the 21.99 ps of chain delay read on extracted wires, so the slack without
buffers in the tables above leans about 3 ps to the low side. The same
estimate reads the worst scan hop of the routed layout at -19.68 ps even
with its buffers, where extracted wires read +7.78 ps at worst. The worst
hop without its buffers on these wires::

   Startpoint: u_ingest.main_data[21]$_DFF_P_
   Endpoint: u_summary_command.g_stages.stage[6]$_SDFF_PP0_
    11.37  114.99 ^ clkbuf_leaf_8_clk/Y (BUFx12f_ASAP7_75t_L)
    29.67  144.66 ^ u_ingest.u_main_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
     0.90  189.52 ^ u_ingest.main_data[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    36.36  225.87 v u_ingest.main_data[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     0.10  225.97 v u_summary_command.g_stages.stage[6]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
     1.42  254.39 ^ u_summary_command.g_stages.stage[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
           -36.37   slack (VIOLATED)

The flow's hold repair ran on estimates, on placement wires after the
clock tree and on global routes before detailed routing, and these read
more skew than the extracted wires. 1,762 hold buffers (105.35 um², 1.8% of
the top's cell area) meet the margin without them on the extracted wires at
both corners. A pass that takes hold buffers out on extracted wires would
recover them; it was not tried.

Release 1.2
-----------

The script was run again on release 1.2's top (``make THREADS=8 signoff``
at 1484a6f in the working build, sign-off's ``FF.spef`` and ``SS.spef``),
after it learned that repairs may buffer with inverter pairs named
``rebuffer``: it had stopped on 35 such cells. It sorts 28,116 cells of
4,732.08 um², with 1,591 repair buffers (176.59 um²), 625 clock tree cells
(94.51 um²) and 1,606 hold buffers (124.54 um², 2.63%). The hold buffers
serve the page stream inputs (861), scan hops (346), the summary SRAMs
(261), functional paths (85), the alignment memories (49) and the bitmap
ready (4). The worst hold slack in the layout's mode reads 6.57 ps at the
fast corner. ``runs/top_recovery.rst`` compares the two releases.

Not checked
-----------

* Only release 1.0's top was broken down, not the partition.
* Timing was read in the layout's mode at the fast and slow corners, not in
  each sign-off mode nor at the typical corner. The memories' timing rests
  on their typical-only views, so the memory groups are estimates.
* The slack without buffers comes from arrivals on the extracted wires, not
  from an extraction without the buffers; the cross-check above puts its
  error at about 3 ps.
* Which command inside a stage added a repair buffer is known only from the
  names and the stage logs' totals. The 7,360 buffers of timing-driven
  placement are a difference, not a count.
* Numbered logic goes to the unit of the nearest named cell it feeds, which
  puts logic shared by two units into one of them.
* The zero-skew and 10 ps figures are estimates. No stitch, tree or hold
  removal was tried in layout.
