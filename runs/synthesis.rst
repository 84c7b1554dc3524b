Synthesis trials
================

These runs size the partition's lane count and give the first figures of
both levels. Every run used ``tools/synth.tcl`` on the slow corner (SS,
0.63 V, 100 C) with the LVT and RVT cells, no SLVT, the constraints of the
layout's mode and the cells that ``DONT_USE`` bars. Registers keep their RTL
names, so the counts include registers that a free synthesis would merge.
Cell counts include the macros, and areas include the macros' Liberty area
(1,517.4 um² for each ``fakeram7_64x256``), which is a typical-only view, so
every slack below is an estimate.

Lane count
----------

You run a trial at another lane count from a copy of the package, outside
the repository, so that the committed RTL stays as it is::

   mkdir -p build/syn/lanes4/rtl build/syn/lanes4/net
   sed 's/parameter int LANES = [0-9]*;/parameter int LANES = 4;/' rtl/sfe_pkg.sv \
     > build/syn/lanes4/rtl/sfe_pkg.sv

and then run the synthesis script as ``make synth-part`` does, with
``SYN_FILES`` naming the copy in place of ``rtl/sfe_pkg.sv`` and ``SYN_OUT``
set to ``build/syn/lanes4/net``. The partition's RTL was that of commit
6dfb75e.

=======  ======  =========  =========  =====================  ==================
LANES    cells   registers  area um²   estimate at 1000 ps    worst slack, ideal
=======  ======  =========  =========  =====================  ==================
4        9,770   2,915      4,570.7    met, 4 ps to spare     -82.3 ps
6        12,049  3,129      4,866.3    met, 3 ps to spare     -97.6 ps
8        13,984  3,343      5,120.9    met, 1 ps to spare     -95.9 ps
=======  ======  =========  =========  =====================  ==================

The estimate counts wires, a clock tree and the buffers that placement adds.
The worst slack of ``report_checks`` takes ideal clocks and unbuffered
high-fanout nets, so it reads worse. At the plan's maximum of 8 lanes the
partition comes to about 14,000 cells, well short of its estimate of
24,000. LANES = 8 is therefore the count nearest that estimate, and the
package already sets it. The whole design then holds about 4 x 13,900 +
23,500 = 79,000 cells, against the 110,000 of the statement of work.

Both levels at LANES = 8
------------------------

``make synth-part synth-top`` at commit 352d66d, in which the layout's mode
no longer times ``scan_mode`` at speed:

=========  ======  =========  =========  ==========================  ==================
level      cells   registers  area um²   estimate at 1000 ps         worst slack, ideal
=========  ======  =========  =========  ==========================  ==================
sfe_part   13,928  3,343      5,118.4    met, 1 ps to spare          -79.5 ps
sfe_top    23,549  7,046      7,330.1    missed by 6 ps (see below)  +3.6 ps
=========  ======  =========  =========  ==========================  ==================

The top's count is its own, with the partition as a black box, and is 1.7
times its estimate of 14,000. The size check allows 1.5 times the locked
28,000, so 42,000.

Before that commit the top's worst path ran from ``scan_mode`` through the
reset bypass of ``sfe_reset_sync`` and a 47-load gate into
``u_mbist.bist_addr[4]`` at -8.2 ps. Every sign-off mode holds ``scan_mode``
by case analysis, so the layout's mode now takes no path from it.

Worst paths
-----------

In the partition the latest paths run from the unpacker's container-width
registers (``u_unpack.g_field[3].field_container[5]``, 37 loads, 388 ps of
slew unbuffered) through the field multiplexers into ``u_unpack.field[97]``
and its neighbours, about 1,040 ps against 959 ps. Placement buffers these
nets: after the flow's ``place`` stage the partition's worst setup slack is
+69.7 ps (ideal clocks, placement parasitics, slow corner), on a lane's
range compare from ``g_lane[6].u_lane.value_q[2]`` to
``g_lane[6].u_lane.below_high1``.

In the top the estimate's latest path is the TAP's start bit,
``u_tap.bist_start`` (falling edge of ``tck``) into
``u_mbist.u_start_sync.metastable``. The constraints bound that crossing
at one core cycle, 1000 ps, with the clock latency ignored, and the
synthesis estimate appears to time it as an edge-to-edge path of one clock
instead. ``report_checks`` on the same constraints finds no negative slack.
The next paths are the scheduler's selectivity averages
(``u_sched.average[*]``) with about 26 ps to spare.

What was not run
----------------

No run used SLVT cells, since the estimate met the clock without them. No
layout has yet been timed with a built clock tree or extracted parasitics.
