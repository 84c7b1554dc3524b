Top grid and ECO stage
======================

The last whole sign-off of the top (commit d7e9981, ``signoff_final.rst``)
failed two checks: ``ir`` at 2.27% on VDD and 2.17% on VSS against the top's
2.0%, and ``slack`` on one scan hop in ``u_ingest`` that missed hold by
1.9 ps at FF in every mode. This record covers the power window, the grid
change and the ECO stage that answer them.

Power window
------------

Power and drop are now taken over the steady window of ``+test=workload``,
the pages of its interval figure, which the bench prints as
``power_window_from_ns`` (713.5) and ``power_window_to_ns`` (3728.5) out of
a 4603.5 ns run. Both configurations set ``[power] from_ns`` and ``to_ns``
to them. Runs of ``signoff run --only power,ir`` on the layouts of d7e9981:

=========  =================  ==================  ==============  ===============
level      power, whole run   power, window       drop, whole run drop, window
=========  =================  ==================  ==============  ===============
sfe_part   21.2 mW            21.63 mW            0.16%           0.16%
sfe_top    141.5 mW           142.63 mW           2.27% / 2.17%   2.27% / 2.17%
=========  =================  ==================  ==============  ===============

The top's run counts each partition at the 21.25 mW of the partition's own
last whole run, so its window figure moved only by the top's own cells. The
window adds 2% to the partition, so it changes little of what the top's grid
must gain.

Where the drop built up
-----------------------

Sign-off's current map (``ir/VDD.current.csv``) draws each partition's
current from its fourteen M6 supply pins at the partition's centre
(x = 96.039 um in ``u_part1``), about 1.3 mA a pin in each direction. Each
pin is 0.288 um wide, and the nearest M7 straps stood 5.4 um away on either
side at the 10.8 um pitch, so that stretch of M6 alone took about 9 mV of
the 15.9 mV under ``u_part1``. The rest is the climb through M7 and M8 and
the spread along M9 to the bumps. The alignment memories in the top region
read 15.2 mV (VDD) and 14.7 mV (VSS) by the same climb through M6.

Two grids were judged on the routed top of d7e9981, with only its grid
rebuilt from the same ``pdn`` commands and sign-off's ``--only power,ir``:

======================================  ==============================  ==============================
grid                                    VDD                             VSS
======================================  ==============================  ==============================
M7 at 10.8 um (d7e9981)                 2.27%, 15.9 mV at ``u_part1``   2.17%, 15.2 mV at ``u_part3``
M7 at 10.8 um, 2.7 um over partitions   2.17%, 15.2 mV at an alignment  2.11%, 14.8 mV at an alignment
                                        memory                          memory
M7 at 5.4 um everywhere                 1.84%, 12.9 mV at an alignment  1.67%, 11.7 mV at an alignment
                                        memory                          memory
======================================  ==============================  ==============================

Denser M7 over the partitions alone cured the partitions but left the
memories, so M7 now stands at 5.4 um over the whole die. The top still
routed with one gcell edge over its free tracks at global routing, as
before, and no violation after detailed routing. Each bump now feeds eight
points 2 um apart along every strap under its 16 um pad, in place of four,
since the pad touches the strap over its whole width.
``python3 signoff/power_sources.py --check`` fails ``make signoff`` where the
committed points differ from the grid's; on a copy of the configuration with
one point moved by 0.455 um it printed the differing line and exited 1.

Hold and the ECO stage
----------------------

The route stage repairs hold to 6 ps on global routes. On the d7e9981 top
the routes rebuilt after that repair read +0.41 ps, and detailed routing
with extraction read -1.90 ps on the hop
``u_ingest.g_bank[1].g_column[3].stored[51]`` to
``g_column[0].stored[51]/SI``, the figure sign-off gave. The hold buffers'
own wires are only estimated until the routes are rebuilt. A second repair
on the rebuilt routes was tried: it added 1,800 hold buffers and the next
routes read +1.95 ps, no better, so it was taken out again.

The ECO stage (``flow/LEVEL/eco.tcl``) repairs what is left on extracted
wires. On the d7e9981 top, timed on sign-off's own SPEF:

=====================  ===========  ===========
figure                 before       after
=====================  ===========  ===========
hold, FF, every mode   -1.9 ps      +11.8 ps
setup, SS, every mode  +38.7 ps     +30.0 ps
slew and load misses   0            0
hold buffers added     --           341
nets routed again      --           674, no violation
run time, 8 threads    --           90 s
=====================  ===========  ===========

On the rebuilt top with the new grid, the routed database read +3.71 ps of
hold at FF and +67.6 ps of setup at SS, and the stage said that it had
nothing to fix. The partition's stage had nothing to fix either (setup
+33.2 ps, hold +9.1 ps on its own extraction in every mode).

Whole runs on the rebuilt layouts
---------------------------------

Both levels were rebuilt through ``make`` with the ECO stage and run whole,
the partition first, with the layouts of commit 88ccaa9 and a working tree
that held a first fault list of ``+test=bist_fault``:

==========================  ==========================  ==========================
figure                      sfe_part                    sfe_top
==========================  ==========================  ==========================
setup, SS, every mode       +41.4 ps                    +71.2 ps
hold, FF, every mode        +11.6 ps                    +3.1 ps
drop, VDD / VSS             0.16%                       1.81% / 1.66%, at the
                                                        alignment memories
power, steady window        21.63 mW                    144.1 mW
drc, lvs, routing           pass                        pass
==========================  ==========================  ==========================

The partition's layout came out equal to that of d7e9981. Its run failed
``bench``, ``coverage``, ``mutants`` and ``gatesim`` on that first fault
list, whose fault in an alignment memory sat on a word that the bench's
later traffic reads. The list was corrected before it was committed
(``runs/bist_final_netlist.rst``). The top's run failed only on the pending
rows that it no longer needed, on ``levels`` through the partition's
report, and on ``record``, whose table did not yet hold the window's
figures. ``make check-flat`` on the same layouts read hold at +3.1 ps and
setup at +39.6 ps across both levels. The release figures come from the
clean run in ``signoff_release.rst``.
