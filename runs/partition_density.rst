Partition placement density
===========================

The partition is placed at a target density of 0.60, but its rows are only
about a third full. The placer reports it at the start and the end of
global placement::

   [INFO GPL-0019] Utilization:                    31.725 %
   [INFO GPL-0023] Placement target density:       0.6000
   [INFO GPL-1004] Minimum Feasible Density        0.3301 (cell_area / free_area)

The cells therefore gather where the timing pulls them, toward the page
buffers and the east pins, and the west fifth of the core holds only taps
and end caps. The concern was that the lanes' current then gathers near the
page buffers and raises the IR drop there. A second layout at a density of
0.38, the placer's utilization with about six points of margin, was routed
and compared with the flow's own.

Runs
----

Both layouts start from the same grid database (``pdn.odb`` of the partition
built for the whole sign-off in ``signoff_final.rst``) and run the stages
place, clock, route and finish on 4 threads, from copies of the flow scripts
that differ in ``place_density`` alone. The run at 0.60 reproduced that
sign-off's final DEF exactly, so its sign-off timing is taken from that run.
Power and IR drop of both were read with ``--only power,ir`` on a copy of the
partition's sign-off configuration whose files point at each layout, and
timing of the 0.38 layout with ``--only slack,electrical``. Both runs passed
those groups. Power is taken over the workload's steady window, so it reads
above the 21.25 mW of the whole sign-off, which took the whole run.

The pictures come from ``flow/common/picture.tcl`` on each placed DEF at
0.25 um a pixel. At 0.60 the west fifth is empty:

.. image:: ../doc/images/sfe_part_density_060.png

At 0.38 the logic spreads over the whole width:

.. image:: ../doc/images/sfe_part_density_038.png

The share of each tenth of the core's rows that the placed cells fill,
from the west edge:

=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
density  1       2       3       4       5       6       7       8       9       10
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
0.60     0.6%    3.1%    45.8%   53.7%   47.9%   41.8%   43.8%   47.5%   39.2%   47.5%
0.38     25.3%   35.7%   35.3%   37.1%   34.3%   30.2%   35.1%   33.4%   22.2%   40.0%
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Results
-------

==========================================  =======================  =======================
figure                                      0.60                     0.38
==========================================  =======================  =======================
placed wire length (half perimeter)         137,691 um               169,841 um
placed setup, layout mode                   +34.0 ps                 +26.0 ps
clock tree latency at SS                    206 to 219 ps            221 to 236 ps
clock tree wire                             4,958 um                 6,147 um
hold buffers                                1,246, 3.30% of area     1,017, 2.44% of area
utilization, floorplan check                52.1%                    51.9%
routed wire length                          163,384 um               194,961 um
route markers                               0                        0
routed setup at SS, layout mode             +1.1 ps                  +10.9 ps
routed hold at FF, layout mode              +8.2 ps                  +11.2 ps
sign-off setup, every mode                  +41.4 ps                 +53.0 ps
sign-off hold, every mode                   +11.6 ps                 +8.2 ps
power, steady window                        21.63 mW                 21.83 mW
IR drop, worst rail                         0.162% (1.131 mV)        0.161% (1.128 mV)
worst drop at a standard cell               1.02 mV                  0.80 mV
longest scan step                           19.3 um                  25.6 um
==========================================  =======================  =======================

The layout mode times ``scan_out`` against an output delay of 750 ps, so its
worst setup paths all end there, which the spread placement happened to
shorten. Sign-off's setup paths differ: at 0.60 from ``rst_n`` to a page
buffer collar, at 0.38 inside a lane (``value_q`` to ``below_high0``).

The drop does not move, because its worst node is a page buffer's own
supply pin in both layouts, and the page buffers take 13.8 mW of the
partition's 21.8 mW::

   u_page_buffer.g_memory\[1\].u_memory.u_macro,VDD,M1,158.9150,34.4280,0.698869   (0.60)
   u_page_buffer.g_memory\[1\].u_memory.u_macro,VDD,M1,158.9150,34.4280,0.698872   (0.38)

Spreading the logic lowered the worst drop at a standard cell, which at 0.60
lies in the port strip east of the buffers, from 1.02 to 0.80 mV, but it
was smaller than the drop at the buffers' pins in both layouts. The longer
wires cost 0.16 mW of switching and 0.11 mW of clock power.

Sign-off read 3.4 ps less hold at 0.38, at the input ports. Its worst hold
path there runs from ``cfg_null_code[23]`` to ``load_predicate[151]`` at FF,
where the input delay counts from the registers' mean clock arrival (110.5
ps) and the capturing register is clocked at 136.7 ps::

   0.1493   data arrival time
   0.1411   data required time
   0.0082   slack (MET)

That reading depends on which register the mean arrival falls on in each
session, and the layout's own session with both corners put the two
densities the other way round: its worst hold at 0.60 was a port path
(``page_data[130]`` to ``load_data[130]``, +8.2 ps), while at 0.38 every port
path read over +11.2 ps. Hold between registers was the same at both
densities (+11.8 and +11.7 ps at FF in the router's session with that corner
alone). On the setup side, the worst path between registers gained 6.9 ps
(``g_lane[3]`` at +46.1 ps against ``g_lane[2]`` at +53.0 ps), and the
``rst_n`` paths that bound setup at 0.60 read at least +53.0 ps at 0.38.

Decision
--------

The density stays at 0.60. The IR drop, which the lower density was to
relieve, is set by the page buffers and does not change, and it lies far
under the limit either way. The timing comparison is mixed: the lower
density gains setup that was already met with 41 ps in hand, and sign-off
reads 3.4 ps less hold on the partition's thinnest margin, which flat timing
across both levels reads another 4 to 6 ps lower. It also adds 19% of
routed wire and 0.9% of power, and it would need new views, a new top and a
whole sign-off of both levels.

Not checked
-----------

On the 0.38 layout only these sign-off groups were run: power, ir, slack
and electrical. Placement, routing, drc, lvs, gatesim, equivalence, clocks
and the rest were not, nor were its views, a top built on them, or flat
timing. The router's own check found no marker, and the project's floorplan
check and cell targets passed on its final DEF. Power, IR drop and timing at
the page buffers rest on the SRAMs' typical-only Liberty and are estimates.
Only one other density was tried.
