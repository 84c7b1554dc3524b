Clock trees and routing of both levels
======================================

These runs took both levels from placement to a routed, filled database and
GDS. Each paragraph gives what a run showed and what the next one changed.
Timing is on extracted wires, read with one corner loaded as sign-off reads
it, unless said otherwise.

Hold in the partition after the tree
------------------------------------

The first partition route repaired 3,611 hold buffers on global routes and
still read -159.1 ps of hold. The route stage had read the constraints
without ``clock_tree_built``, so the ports' delays counted from an ideal
clock while the registers saw the built tree::

   Startpoint: cfg_null_code[15] (input port clocked by clk)
      0.0    0.0   clock network delay (propagated)
    ...
    234.4 ^ load_predicate[143]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -188.0   slack (VIOLATED)

Every stage after the tree now sets ``clock_tree_built`` before it reads the
constraints. The partition then routed clean with +41.4 ps of setup and
+9.9 ps of hold in a session with both corners, but the fast corner alone
read +3.7 ps at the ``page_data`` and ``cfg_`` inputs, since the mean clock
arrival falls on another register there. The hold margin went from 8 ps to
12 ps.

Pins of the mirrored partitions
-------------------------------

The top's first detailed route stopped with DRT-0073: 20 M4 pins of
``u_part0`` had no access point. The north copies stood 6 nm off the top's
M4 tracks and 38 nm off its M6 tracks, and with the kit's offsets no height
keeps both grids symmetric for the copies mirrored in y. Both levels now put
M4's tracks 24 nm off the origin, the north copies on a multiple of 192 nm,
and the memories 12 nm above a multiple of 48 nm.

Markers at the top's north and south edges
------------------------------------------

The next top route left 276 markers (82 end-of-line keep-outs, 75 metal
spacing, 56 shorts) between y = 122.30 and 122.36 um and at y = 0, where the
M5 straps ended against the page, fetch and bitmap pins::

   violation type: Short
     bbox = (222.4320, 122.4850) - (...) on Layer M5

The route stage did not stop, because ``detailed_route -check_only`` returns
no count. The stage now counts the markers of its report and fails on any,
which it did on that database (``route check: 87 violations``). The top's
die now ends on a whole row and its rows and straps stop 1.08 um short of
every edge. The next route ended with no marker in 28 s.

Hold buffers at the top
-----------------------

With BUFx2 cells alone, hold repair added 4,848 buffers after the tree and
2,511 more on the global routes, 622.0 um² or 10.32% of the top's cell area,
over the limit of 10%. Nearly all were behind the page stream inputs: of
1,378 ends that missed hold after the tree, 1,038 came from input ports,
whose minimum delay of 0 counts from the mean clock arrival, so the 5%
derates on the tree's latency of about 300 ps must be covered at each input
register. With the HB delay cells freed for hold repair alone, the top ended
with 4,523 hold cells.

``scan_out`` after the tree
---------------------------

The partition's repair had sized the cells on its ``scan_out`` paths down,
since they met the half-period budget with room to spare, and its routed view
gave 521 ps from the clock pin to ``scan_out[0]``. The top then missed by
63.4 ps at ``scan_out[16]``. The partition's layout now times ``scan_out``
against an output delay of 750 ps, and the view gives 322 ps.

Sign-off timing of the partition
--------------------------------

``signoff run signoff/sfe_part.toml --only slack,electrical`` on the routed
partition passed slack in every mode and corner but failed electrical::

   fail port_buffers: 18 ports meet logic with no buffer or pad between:
        bist_addr[0], bist_addr[1], bist_addr[2], bist_addr[3], bist_addr[4] and 13 more

Both levels now buffer every port and keep the buffers. The next run failed
on slew alone::

   fail slew/func/SS: 2 pins over; worst load_data[156]$_DFF_P_/D 0.3237 ns
        (at most 0.32), input1658/Y 0.3229 ns (at most 0.32)

The route stage now repairs slew and load on the global routes with 10% of
each limit in hand, and the third run passed both groups::

   PASS  electrical   25 of 25 items passed, 219 s
   PASS  slack        72 of 72 items passed, 219 s
   figures: period_ns=1 setup_slack_ns=0.020316 hold_slack_ns=0.003891

The worst setup path is a lane's range compare
(``g_lane[3].u_lane.value_q[3]`` to ``below_high0``) in the at-speed modes
at SS, and the worst hold path an input, ``page_data[79]`` to
``load_data[79]`` at FF, whose launch at the top adds a register's
clock-to-output and a wire in flat timing.

Clock slew at the memories
--------------------------

The project's own checks on these databases passed the scan shift of every
chain of both levels, the four-state reset run on the final netlists and
flat timing (+6.7 ps setup and +5.0 ps hold over five modes at two
corners, on placement estimates), but the clock slew check read up to
62.9 ps at the typical corner on a collar register beside an alignment
memory, over the 60 ps that sign-off allows for ASAP7. The memories' clock
pins, some 25 fF, had been hung straight on the nearest leaf net. Each
memory now has its own twin of that leaf's buffer, and on extracted wires
the worst clock pin slew at typical is 27 ps in the partition and 44 ps at
the top. The fourth sign-off run of the partition passed slack and
electrical at +36.5 ps setup and +8.4 ps hold.

On the final databases of both levels, ``make own-checks`` passed the scan
shift, the four-state reset run and flat timing (+10.6 ps setup at SS and
+3.9 ps hold at FF, on placement estimates, since no sign-off parasitics
were newer than the layout). It failed two items of the floorplan check,
both in the check's reading of a routed database rather than in the layout:
utilization counts the 138,000 filler cells (94.8% for the partition), and
the routing layer item stops on routed wires (``dbWire`` has no
``getShapes``). Both items pass on the placed databases.

Results
-------

==============================  ==============  ==============
figure                          first route     final route
==============================  ==============  ==============
partition setup, slow           +41.4 ps        +36.5 ps
partition hold, fast            +3.7 ps         +8.4 ps
partition hold cells            1,655 (5.5%)    1,207 (3.0%)
partition route markers         0               0
partition electrical            not run         pass
top setup, slow                 -63.4 ps        +19.1 ps
top hold, fast                  +0.6 ps (both)  +3.6 ps
top hold cells                  7,408 (10.3%)   6,456 (7.0%)
top route markers               276             0
worst clock pin slew, typical   62.9 ps (top)   44 ps (top)
==============================  ==============  ==============

The partition's final figures are sign-off's, over its four modes at the
slow, typical and fast corners. The top's come from the layout's mode, one
corner a session on the router's own extraction; the top was not run
through sign-off here. The top's setup fell from +73.6 ps to +19.1 ps with
the memories' own clock buffers; its worst path now ends at an alignment
memory's read address.

Global routing of the final runs leaves no overflow over the layers' full
capacity. Over the adjusted capacity, which keeps a quarter of each layer
for the detailed router, 586 gcell edges of the partition and 5,058 of the
top exceed it by 680 and 5,492 tracks; both detailed routes closed, in 18 s
and 49 s for the whole stage, so the adjustment was kept.

What was not checked here: the top's sign-off, every sign-off group of the
partition but slack and electrical, flat timing across the levels, drc and
lvs on the GDS, and IR drop. All memory timing rests on typical-only Liberty
and is an estimate.
