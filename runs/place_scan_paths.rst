Placement: scan paths at the top
================================

The first placement of the top missed the placed target of -50 ps at the
slow corner by a wide margin, while the partition met it. Every failing
endpoint but four was a scan port path::

   -129.9  u_part2/scan_en <- scan_en
   -128.4  u_part3/scan_en <- scan_en
   -108.5  u_part0/scan_en <- scan_en
   -103.6  u_part1/scan_en <- scan_en
    -94.0  scan_out[18] <- u_part3/scan_out[0]
    -88.6  scan_out[12] <- u_part2/scan_out[0]
    ...
    -44.7  u_zone.can_match[1]$_SDFFE_PP0P_/D <- u_zone.column[0]$_SDFFE_PP0P_/QN

The design area of 85% that the placement reports counts the four
partitions as fixed cells in the core. The top region itself held 5,049 um²
of placed cells in 9,027 um² of free rows (56%), so utilization was not the
cause.

Cause
-----

``scan_en`` was timed at 1 GHz in the layout's mode, with its input delay of
400 ps and the partition view's setup of 358 ps at its ``scan_en`` pin, which
is that of the partition's own buffer tree to 3,350 SE pins. No sign-off mode
has that case: shift mode leaves ``scan_en`` free at a 10 ns period, and every
other mode holds it at 0.

``scan_out`` is driven by the last flop of a partition chain, which is a
functional flop, so the path is timed at speed in every mode but shift. In
the view its clock-to-output was 200 to 330 ps, because a chain can end up
to 140 um from the partition's pins, the pins sat at the far end of the
inner edge from the channel, and the flop drove the top's wire unbuffered.
The top then ran the net up to 310 um along the channel to the west edge on
the default layers.

The ``u_zone`` path was 25 levels of logic from the column select through
two 32-bit compares. It is in the RTL, and the top's RTL now registers one
column's operands and compares them in the next cycle (commit 4f5447c).

Fix
---

- The layout's mode of the top's constraints gives paths from ``scan_en`` ten
  core cycles, with hold on the launching edge, as shift mode does.
- The partition puts its scan pins just north of the clock pins, next to the
  channel side of the inner edge, buffers its outputs at the edge, and keeps
  its ``scan_out`` nets on M5 and M6.
- The top keeps its ``scan_out`` nets on M6 and M7.
- The top's scan walk also tries columns of 128 to 320 flops, since with the
  new RTL the old sizes left a 43.5 um step in the top.

The partition's chains were also dealt from one walk so that all six would
end at the pin edge, but the long steps of the walk then added up (41.5 to
47.5 um) against the 40 um limit, and that change was dropped.

Results
-------

Slow corner, ideal clocks, placement parasitics:

==============================  ==============  ==============
figure                          before          after
==============================  ==============  ==============
top WNS                         -129.9 ps       +42.7 ps
top TNS                         -1,366.9 ps     0
top worst ``scan_out`` path     -94.0 ps        +42.7 ps
partition WNS                   +69.7 ps        +49.2 ps
partition utilization           54.3%           54.3%
top longest scan step           39.4 um         19.9 um
partition longest scan step     28.1 um         22.5 um
==============================  ==============  ==============

The before figures are from the top's RTL before commit 4f5447c, the after
figures from that commit. The partition lost 20 ps because its new view
changed the walk and so the placement of the flops. Its worst path is now
the page buffer's scan address (``u_page_buffer.scan_step[0]`` to
``scan_end[13]``).

The floorplan check passes at both levels. The lockup latches' supply pins
are now joined after stitching, and a placement stage stops on any supply
pin left open. Clock trees, hold and extracted parasitics were not part of
this run, so ``scan_out`` at speed must be read again after the tree, when
the partitions' insertion delay enters both sides of the path.
