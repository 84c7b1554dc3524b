Trial of release 1.3's RTL at 833.333 ps
========================================

Release 1.3's RTL was synthesized and laid out at both levels with the
clock at 833.333 ps, on release 1.3's floorplan and flow, at commit 87f72a5
(constraints at the new period, the partition's layout mode with the 80 ps
clock transition limit, and its layout-only ``scan_out`` delay scaled from
750 to 625 ps). Timing was read at SS in func mode with scan flops, clock
gates, OCV and uncertainty in: after placement with ideal clocks and
estimated wires (``checks/worst_paths.tcl``), after the ECO stage with
propagated clocks and the router's extraction (same script), by sign-off's
timing checks (``signoff run ... --only timing``), and flat across both
levels on sign-off's parasitics (``make check-flat``, ``FLAT_WORST=50``).
``checks/path_units.py`` sorted the 50 worst endpoints of each list by unit.

Result
------

The flow's sizing and buffering took up nearly all of the 166.7 ps that the
period lost. The expected shortfall of about 125 ps on each level did not
appear: release 1.3's margins of +41.4 ps (partition) and +59.1 ps (top)
were read after the flow had sized for 1.0 ns, and at 833.333 ps it sized
harder.

==========  ========  =============  ===========  ==============================================
level       placed    ECO stage      sign-off     worst endpoint at sign-off
==========  ========  =============  ===========  ==============================================
partition   +7.5 ps   -7.8 ps        +2.1 ps      a lane's range compare register
top         +18.1 ps  -30.1 ps       -24.1 ps     lockup latch into ``u_part0/scan_in[4]``
flat        --        --             +2.2 ps      ``u_align.g_memory[0]`` read address
==========  ========  =============  ===========  ==============================================

Hold at FF was +13.0 ps in the partition, +3.0 ps at the top and +2.9 ps
flat. The top's sign-off run (34 minutes on the shared machine) missed at three endpoints in func, capture, mbist and tap,
3 of 17,142, by 47.1 ps in all.

By unit and cause
-----------------

=====================================  =========================================  ==========================================
unit                                   paths among the 50 worst                   cause
=====================================  =========================================  ==========================================
partition lanes (``g_lane[*]``)        32 placed, 30 at the ECO stage, most flat  range compare of a 32-bit value against
                                                                                  two bounds into ``above_low``/``below_high``
partition ``u_unpack``                 16 placed                                  value extraction into ``aligned``
partition ``u_page_buffer``            19 at the ECO stage                        the partition's ``rst_n`` input, whose port
                                                                                  buffer hold repair made a delay cell
top, partition ``scan_in``             13 placed, 13 at the ECO stage             lockup latch opens at the falling edge, the
                                                                                  partition's view asks 124 to 130 ps inside
top ``scan_out`` ports                 7 placed, 10 at the ECO stage              up to 310 um of channel at 40% of the period
top ``u_align``                        5 placed, 18 at the ECO stage              the arbiter from the edge registers into an
                                                                                  alignment memory's read address, with an
                                                                                  81 ps hold delay cell at the macro pin
top ``u_combine``                      3 placed, 6 at the ECO stage               ``bitmap_tready`` into the bitmap queue's
                                                                                  head clock gate
top ``u_sched``                        11 placed, 1 at the ECO stage              fetch queue count, column averages
=====================================  =========================================  ==========================================

The placed lists use ideal clocks, so the alignment memories show their
address paths only after the tree is built. There the edge registers that
launch the arbiter are clocked 50.6 ps after the memory (365.4 against
314.8 ps), and hold repair put an 81 ps delay cell on the read address,
since the memories ask 50 ps of hold at every corner. The scan paths are timed in
every mode because a partition's timing view keeps its ``scan_in`` arcs and
the top's ``scan_out`` paths are functional wires.

What follows
------------

The plan keeps the RTL changes to what the review findings ask: the fetch
and bitmap queues' ready paths, the alignment memories' clock gates from
registers only, the memory and register clock enables, and the scan chain
ends. The partition needs no RTL change for timing. Nothing else was tuned
on these lists.

Not run: gate-level simulation, power and the drop at this stage. The
ECO-stage figures rest on the router's own extraction and differ from
sign-off's by a few ps.
