Top retiming at 833.333 ps
==========================

Release 1.3's RTL, laid out at the 1.2 GHz grade's period, missed at
sign-off on two scan lockup paths and on one functional path, ``bitmap_tready``
into the bitmap queue's head clock gate (-4.9 ps), and kept only +8.6 ps at
an alignment memory's read address. The retimed RTL keeps every functional
endpoint of the top positive at sign-off, with at least +23.8 ps, and
leaves only the lockup paths, which belong to the scan work. No register
was added on the short-circuit loop and no stage on the BIST pipes. The
function, the ports' cycle behaviour and the loop's assertion are
unchanged, and equivalence, the unit benches and the top bench pass.

Runs
----

Every layout is the top alone, with the partition's views from one
partition layout of commit 1f1ce36 (the partition's RTL did not change),
built with ``make THREADS=3 views-part layout-top`` and ``make THREADS=3
gds-top``. Sign-off's figures come from ``signoff run signoff/sfe_top.toml
--only timing -j 3`` into its own folder, and the path groups from its
endpoint list at SS in func mode (``timing/func/SS``). The groups on the
router's extraction come from ``checks/named_paths.tcl`` on the layout's
``eco`` stage, run by the router as the layout stages are (the make
variable ``PNR``, with ``-exit``)::

   CHECK_REPORT=build/measure/NAME SFE_MODE=func NUM_CORES=3 \
     $PNR -exit checks/named_paths.tcl

=============  ==================================================  =====================
run            RTL and layout                                      sign-off folder
=============  ==================================================  =====================
before         commit 1f1ce36, release 1.3's RTL at 833.333 ps     ``build/so-timing-before``
intermediate   commit 86a7df8: queues with next states from        ``build/so-timing-rtl2``
               registers, slot check merged, one-hot grant, the
               bitmap port register off its gate
after          commit f52d9a8: the select in kit AND-OR cells      ``build/so-timing``
               (767b8d4), the fetch queue's placement region
               (d4ef1a8), the bitmap port register's gate back
=============  ==================================================  =====================

The layout of the before run reproduces the trial of the specification,
section 1.2 GHz grade, to the picosecond on the router's extraction.

Causes
------

``bitmap_tready`` is given 500 ps of input delay, which leaves 303.3 ps
inside the top. In release 1.3 it reached the enable of the bitmap queue's
head clock gate, whose clock arrives 157 ps before the mean, so the gate's
65.6 ps enable setup left 80.8 ps for the input buffer and one gate::

   357.40  357.40   clock network delay (propagated)
   500.00  857.40 ^ input external delay
    21.88  884.51 ^ input15758/Y (BUFx12f_ASAP7_75t_L)
     2.45  943.99 ^ u_combine.u_bitmap_queue.u_head_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   200.39 1033.73   clock network delay (propagated)
   -65.57  938.16   library setup time
             -5.83   slack (VIOLATED)

``fetch_ready`` passed the count's two full adders before the count
register (+55.7 ps), and ``page_tvalid`` two gates before the ingest's main
clock gate (+36.9 ps).

Cycle 1 of the loop ran from the edge registers through the eligibility
of each word (edge valid, first-word flag, slot open, record head settled),
the priority of last words, the binary choice and its fanout of over a
hundred to the word muxes, and then the address mux to the memory pins.
Two inverters with fanouts of 22 and 28 sat on the path, and
``u_align.g_edge[3].valid`` to ``g_memory[0]...raddr_in[5]`` took 729 ps
with clock-to-output.

Fixes
-----

Both output queues compute each next state twice from registers and the
push, for a head that leaves and one that stays, with the reset applied to
both, and ``load`` (``!out_valid || ready``) picks one at the last gate. The
head register's clock gate opens from registers and the push alone. With
the intermediate RTL synthesis had folded the select back into both
choices, with up to nine gates from ``fetch_ready`` to a pointer on the
router's extraction, so the select is now a wrapper of kit AND-OR cells
(``sfe_select``), which synthesis keeps. A region 24 um deep at the north
edge over the fetch pins holds the fetch queue, whose 173 cells had sat up
to 70 um towards the scheduler. After the change the path reads::

   857.67 ^ input external delay
   894.27 ^ hold20901/Y (HB1xp67_ASAP7_75t_R)
   965.01 ^ remap21942/Y (NAND2x2_ASAP7_75t_L)
   1038.24 ^ rebuffer19536/Y (INVx1_ASAP7_75t_L)
   1064.46 ^ u_combine.u_bitmap_queue.u_head_select.g_bit[73].u_cell/Y (AO22x1_ASAP7_75t_L)
   1075.19 required at out_data[73]
   10.70   slack (MET), router's extraction

The ingest's enables take ``page_tvalid`` last in the RTL. Synthesis keeps
it one gate from the skid gate and two from the main gate.

In the alignment unit the slot check and the record-head check are one
register, loaded in the cycle before from the slot table and the record
heads, and the word is picked one-hot, so that the memory address and
column pass AND-OR gates while the binary choice drives the word muxes. A
new assertion requires that no word is taken in the cycle in which its
partition's record is retired, since the word reads its record head when
it is taken. No bench run fires it. In a copy of the RTL that retires the
record at every word, not only at the last, it fires in the unit bench's
``mixed`` run at 915 ns (``UNIT_RTL`` set to the copy).

One step was tried and taken back. The intermediate run took the bitmap
queue's port register off its clock gate, on the reading that the gate's
leaves made the register's clock early. Without the gate the register's
clock still arrived 54 ps before the mean (283.8 against 337.7 ps), so the
early clock comes from where the register sits, and commit f52d9a8 gives
the gate back.

Before and after
----------------

Worst setup slack of each group at SS in func mode (ps). The memories'
figures rest on their typical-only Liberty and are estimates.

=======================================  ==========  ============  =========  ==============
group                                    before      intermediate  after      after, router
=======================================  ==========  ============  =========  ==============
``fetch_ready``                          +57.2       +26.9         +132.8     +120.7
``page_tvalid``                          +39.4       +28.6         +35.0      +22.4
``bitmap_tready``                        -4.9        +13.9         +23.8      +10.7
alignment memories, read address/enable  +8.6        +67.5         +62.6      +54.0
alignment memories, write pins           +41.3       +39.3         +44.1      +32.6
alignment memories, read data to alive   +69.1       +101.7        +53.8      +46.7
top, worst functional endpoint           -4.9        +13.9         +23.8      +10.7
top, worst endpoint                      -24.1       -33.8         -17.5      --
endpoints that miss                      3           3             2          --
=======================================  ==========  ============  =========  ==============

Cycle 2 (the memories' read data to the alive flag) did not change in
the RTL. It lost 15.3 ps at sign-off between the before and after
layouts, where the intermediate one had gained 32.6 ps, so its figure
moves with the placement of the logic around the fixed memories.

The ten worst endpoints after, from sign-off (ps)::

   -17.5  u_part0/scan_in[4]                          <- scan_lockup_4/Q
   -10.4  u_part2/scan_in[4]                          <- scan_lockup_16/Q
    +4.0  u_part1/scan_in[4]                          <- scan_lockup_10/Q
    +6.1  u_part2/scan_in[0]                          <- scan_lockup_12/Q
   +13.4  u_part3/scan_in[4]                          <- scan_lockup_22/Q
   +23.8  u_combine.u_bitmap_queue.out_data[73]/D     <- bitmap_tready
   +24.0  u_combine.u_bitmap_queue.out_data[75]/D     <- bitmap_tready
   +25.5  u_part3/scan_in[0]                          <- scan_lockup_18/Q
   +26.6  u_combine.u_bitmap_queue.out_data[1]/D      <- bitmap_tready
   +27.0  u_ingest.g_bank[1].g_column[0].stored[170]/SI <- scan_in[14]

BIST reach
----------

Each hop of the BIST pipes, on the router's extraction of the after run,
in func and mbist mode alike (ps):

==========================================  ==========  ==========
hop                                         before      after
==========================================  ==========  ==========
inside the sequencer                        +121.6      +107.3
top pipe into a partition's command port    +392.5      +384.5
partition's fail port into the top pipe     +357.8      +331.1
summary pipe into its collars               +572.8      +581.2
alignment pipes into their collars          +563.2      +540.7
summary collars' fail flags                 +415.0      +419.4
alignment collars' fail flags               +476.7      +373.9
fail flags into the sequencer's map         +267.6      +243.4
==========================================  ==========  ==========

Every hop keeps far more than the 30 ps that the plan set for an extra
stage, so none is added and ``LATENCY`` stays 10.

Cost
----

===================================  ==========  ==========
figure                               before      after
===================================  ==========  ==========
synthesis, cells                     23,343      23,615
synthesis, registers                 7,372       7,368
synthesis, area um²                  7,375.3     7,406.4
routed top, own cells                28,517      29,292
routed top, own cell area um²        4,752.39    4,836.75
placed worst slack, layout mode      +18.1       +17.7
===================================  ==========  ==========

The routed figures count the top's own cells without taps, fill and
macros, from the ``eco`` stage's database.

Checks
------

All checks below ran on commit f52d9a8.

``make THREADS=3 synth-top equiv-top`` proved the netlist equivalent to
the RTL (the equivalence check ended with exit 0). ``tests/unit/run.sh`` passed with ``THREADS=3``:
test logic 35 of 35, partition 21 of 21, top 46 of 46, among them the new
``tb_out_queue`` runs and the contention runs at a longest loop of 7
cycles. ``tests/bench/run_sim.sh`` passed 12 of 12 runs with a page
interval of 31.74 cycles, and ``tests/bench/run_lanes4.sh`` read 31.74
cycles against 32.0.

``signoff run signoff/sfe_top.toml --only lock,design,bench,coverage,mutants
-j 3 --out build/so-func-top`` passed all five checks in 34 minutes:

==================  =====================================================
check               result
==================  =====================================================
bench               16 of 16, page interval 31.74 cycles
coverage            lines 99.355% (1,232 of 1,240), branches 98.965%
                    (478 of 483), at least 90%
mutants, all        93.333%, 28 of 30 caught, 2 proved equivalent, 1 set
                    aside, at least 85%
mutants, control    85%, 17 of 20 caught, at least 70%
==================  =====================================================

Two of the all draw's mutants survived. Number 7, ``ce`` of a summary
memory stuck at 1, is the survivor top 7 of the run record of the mutant
survivors. Number 17 is new and lies in the new wrapper: the select of bit
10 of the fetch queue's head stuck at 1 at the AND-OR cell's pin ``A1``.
Bit 10 then ORs the next entry into the held one while ``fetch_ready``
holds the head and another request waits, and no run of the top bench
showed the difference. ``tb_out_queue`` fails on it at cycle 42 (fetch data
``0d09e764``, expected ``0d09e364``), with the mutant planted by hand in a
copy of the wrapper. The three survivors of the control draw (91, 93 and
101) lie in the partition's selection packer and page buffer, whose RTL
did not change.

Not met or not run
------------------

- Sign-off's ``slack`` check still fails in func, capture, mbist and tap
  mode on two lockup latches into a partition's ``scan_in`` (-17.5 and
  -10.4 ps), as before the change. They belong to the scan work.
- The after run's ``electrical`` check fails on five pins of one net,
  ``u_zone.high0[22]``'s output with six loads, at 321.2 ps against the
  320 ps slew limit. The zone's RTL did not change, and the before and
  intermediate runs passed that check, so the net is a layout outcome that
  the ECO stage's repair left.
- The bitmap port register's clock arrives 54 to 63 ps before the mean in
  every run, and the layout's hold repair put a 33 to 36 ps hold buffer on
  ``bitmap_tready`` in the after run. Without both the path would keep
  about 100 ps more. Both are the layout's.
- The other timing checks (``parasitics``, ``corners``, ``clocks``,
  ``constrained``, ``exceptions``, ``sdc``) passed in all three runs.
  Hold keeps +3.0 ps before and +6.8 ps after, at FF.
- The partition's own sign-off checks (bench, mutants) were not run,
  since its RTL did not change.
- The partition was not laid out again, and its BIST hop from its edge
  register to the collars was not measured here.
- Power was not run. The head registers of both queues keep their gates,
  and the body entries now load on every push, also one that passes to the
  port register, which is about one write in each 32 cycles.
