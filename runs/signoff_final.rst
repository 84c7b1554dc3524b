Last whole sign-off runs
========================

After the first whole runs (``signoff_first.rst``), the partition was
resized for 52% utilization (``partition_resize.rst``), two RTL faults that
the top's run found were fixed, and the top's grid was widened. Both levels
were then rebuilt and run whole with ``--record``, one after the other, at
commit d7e9981: the partition in 11 minutes on 8 threads, the top in 21
minutes on 8 threads.

The partition gives SIGNOFF PASS (27 checks passed, 6 not applicable). The
top gives SIGNOFF FAIL on two checks, ``slack`` and ``ir``, which stand in
``signoff/pending``. Its ``levels`` check passes on the partition's run.

What changed between the runs
-----------------------------

The top's first run failed ``crossings``::

   fail reset/rst_n: rst_n reaches u_align.g_memory[0].u_sram.u_macro.raddr_in[0],
   which is no flip-flop ... and 763 more

A registered enable moved the failure to the registers behind it::

   fail reset/rst_n: rst_n to enable_q: stage 1 of 2 (enable_q) must feed one
   flip-flop of its own clock and nothing else

The reset synchronizer cleared its two flops asynchronously, so the pin's
edge reached every synchronously reset register through logic, and
synthesis had built the ``scan_mode`` bypass as an OA222 with a consensus
term, which kept a timing arc from the pin with ``scan_mode`` held at 0.
The synchronizer now samples the pin in two plain stages and its bypass is
an AO22 and an inverter of the kit (commit 65a1cd1). A rebuilt top then
passed ``crossings`` in an ``--only`` run, 16 of 16.

The top's first run read a static drop of 3.11% on VDD and 2.96% on VSS
against its 2.0%. The M8 and M9 straps went from 1.6 um pairs every 8 um to
2 um pairs (the layers' widest) every 6 um. Pairs every 4 um broke the
1 um spacing that straps over 1 um wide need, in 311 places, and were
dropped before routing finished.

The partitions' ``scan_in`` pins, which the stitch rewires, are held at 0
for the top's equivalence check; ``equiv`` and ``rtl`` pass.

Failures left at the top
------------------------

::

   FAIL  slack  97 of 102 items passed
     fail hold/func/FF: -0.001938 ns (at least 0),
       u_ingest.g_bank[1].g_column[3].stored[51]$_DFF_P_/QN to
       u_ingest.g_bank[1].g_column[0].stored[51]$_DFF_P_/SI;
       1 of 17137 endpoints miss, by 0.001938 ns in all
     (the same endpoint in shift, capture, mbist and tap)
   FAIL  ir  0 of 2 items passed
     fail drop/VDD: 2.2704 % (at most 2), 15.9 mV at u_part1 (96.039, 28.424)
     fail drop/VSS: 2.173 % (at most 2), 15.2 mV at u_part3 (408.321, 28.808)

The hold miss is one scan hop between two configuration registers, which
the layout after the grid change left 1.9 ps short at the fast corner. The
routed database needs a hold buffer on that net as a scripted ECO stage,
which was not written in this pass. The drop is worst at the middle of the
south partitions, the farthest from the M7 straps' landing on the
partitions' M6; the M8 and M9 change took a third off it. Denser M7 over the
partitions, where no top signal runs, is the next change to judge. The
partition's own drop of 0.16% adds to the top's, so the engine reads 2.43%
at the workload against the statement of work's 2.4% (3% at 1.25 times the
peak).

Figures
-------

==========================  ==================  ==================  ==================
figure                      partition           top, first run      top, last run
==========================  ==================  ==================  ==================
verdict                     PASS                FAIL (9 checks)     FAIL (2 checks)
setup slack, worst mode     +41.4 ps            +25.6 ps            +43.3 ps
hold slack, worst mode      +11.6 ps            +2.9 ps             -1.9 ps
static drop, worst rail     0.16%               3.11%               2.27%
power (workload)            21.2 mW             not run             141.5 mW
synthesized cells           13,975              23,985              23,393
placed cells                16,899              not recorded        42,076
cell area                   2,588.1 um²         5,943.2 um²         5,880.1 um²
wire length                 163,384 um          413,970 um          408,766 um
router violations           0                   0                   0
mutants (all, control)      86.7%, 95.0%        pass                93.3%, 80.0%
==========================  ==================  ==================  ==================

Not checked: the SRAMs' timing and power come from their typical-only
Liberty and are estimates, and the macros' GDS is absent from the kit, so
``drc`` and ``lvs`` take them as black boxes.
