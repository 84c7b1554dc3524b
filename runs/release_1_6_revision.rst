Release 1.6 candidate: the empty-range decision and the top's layout
=====================================================================

The empty-range mend of the release 1.6 candidate (``runs/release_1_6_faults.rst``)
put a third 32-bit compare, the range's low bound against its high bound,
into the zone's one-cycle compare stage, from the operand registers to the
``can_match`` registers. That term depends only on the column command's
bounds, yet it lengthened the stage, and the revised top's worst
crosstalk-aware ends were the ``can_match`` registers. This record gives the
change of the RTL, its tests, the layout runs of the top that followed and
the sign-off and own checks of the result.

The decision bit
----------------

The ingest now compares each range's bounds of a column command as it
stores them, signed where the command says so, with the same five-level
compare tree as the zone, and keeps the result, one bit a range
(``bounds_ordered``), beside the predicate of that bank and column. The bit
is written on the same gated clock edge as the bounds. The zone loads
``range_en`` and that bit into its operand registers with the other
operands, and the can-match test without negate uses it in place of the
third compare. The negate path is unchanged. The partitions' predicate port
is unchanged.

``make compare-stage`` times the compare stage of a synthesized top netlist
at SS with an ideal clock and no wires: the worst arrival at the four
``can_match`` registers, each netlist from the same synthesis script.

=======================================  =================  ==============
netlist                                  worst arrival      registers
=======================================  =================  ==============
candidate 1f707ce, before the mend       584.5 ps           7,368
8ac0236, the mend in the stage           602.0 ps           7,368
e4b0ef2, the stored bit                  556.1 ps           7,386
=======================================  =================  ==============

The first version of the bit compared the bounds with ``<=``, which
synthesis mapped to a chain 15 cells deep: 741.8 ps from ``main_data`` at
placement and -90.3 ps of setup after routing (layout run A below). The
compare tree takes the path to 628.9 ps at placement.

Tests
~~~~~

The ingest's unit bench checks, in every cycle once all eight columns hold
a predicate, that each bit equals the order of its stored bounds (2,024
checks), and sends two commands for one column back to back whose bits
differ: the first unsigned with range 0 empty, the second signed with range
0 in order and range 1 empty. Two planted faults in copies of the RTL
(``UNIT_RTL``) fail it:

=============================================  ===================
planted fault                                  result
=============================================  ===================
bit taken from the previous command's bounds   FAIL, 1,779 errors
(the stored bounds on the write edge)
bit registered a cycle late from the stored    FAIL, 3 errors
bounds
=============================================  ===================

The first error of the first fault reads::

   ERROR cycle 17: bounds order of bank 0 column 0 is 11, its bounds give 01

The zone's unit bench drives the bit from its own predicates. Both unit
benches pass with the simulator of the unit scripts. ``make
bench-coverage-top`` (sign-off's ``lock``, ``design``, ``bench`` and
``coverage`` on the top) passed on the first version of the bit, 16 of 16
bench items, the prune run's empty-range batch and the random swapped
bounds among them; ``make mutants-top`` passed on the final RTL. The whole
sign-off below runs both again.

Layout runs of the top
----------------------

Each run laid out the top from the stage that changed, with the
partition's layout as it was (its database, DEF and GDS stayed equal by
sha256 through every run) and with sign-off's output folder pointed at an
empty folder, so that no stage read an earlier sign-off's parasitics.
Figures are the ECO's own: its extraction, every sign-off mode, setup at SS
against 2 ps and hold at FF against 6 ps. "With coupling" is the router's
timing with the coupling of switching neighbours. Cell area is that of
``make cells-signed-top``, without the spares (38.14 um²), so the sign-off
bound of 5,200 um² is 5,161.9 um² here.

===  =================================================  =====================  ==================  ===========
run  change                                             ECO result             hold cells          cell area
===  =================================================  =====================  ==================  ===========
A    the bit by ``<=``; ECO with coupling, guard 8 ps,  setup -90.7 ps (the    --                  --
     two passes                                         bit's registers)
B    compare tree                                       setup -60.8 ps after   --                  --
                                                        the second pass
C    a delay-cell swap takes no wider cell              +0.4 / +5.9 ps         5,584, 434.82 um²   5,321.93
D    the route stage keeps each input port's buffer     -35.0 / -11.3 ps       6,104, 471.66 um²   5,317.18
     through setup repair; guard 4 ps
E    as C, guard 4 ps                                   +0.2 / +6.0 ps         5,330, 415.46 um²   5,302.57
F    guard 0 ps, three passes                           -95.1 / +1.7 ps        8,940, 602.55 um²   5,488.70
G    route-stage setup repaired only below -15 ps       -28.6 / +3.7 ps        --                  --
H    ECO hold on sign-off's timing (no coupling),       plain +15.3 / -5.1 ps  --                  --
     guard 4 ps, two passes
I    as H, three passes                                 plain +15.3 / +6.1     3,156, 252.73 um²   5,139.89
                                                        ps; with coupling
                                                        -154.1 / -44.0 ps
J    as I, then two setup passes with coupling          plain +22.2 / +6.2     3,158, 252.95 um²   5,140.34
                                                        ps; with coupling
                                                        -154.4 / -44.0 ps
K    as J, the hold cells that go take the delay cells  plain +25.5 / +6.3     3,100, 251.72 um²   5,139.11
     first                                              ps; with coupling
                                                        +0.6 / -44.1 ps
L    as K, then three hold passes with coupling: the    with coupling -24.1 /  3,974, 278.84 um²   5,166.23
     buffers serving as hold cells become HB1 cells     -24.8 ps after the
     where timing allows, and each end short of 3 ps    hold passes
     gets one delay cell sized to its lack
M    as L, and the coupled nets on the paths of ends    with coupling -47.9 /  --                  --
     short of both get a double-spacing rule, four      -25.1 ps
     passes
N    as L without the rule, four passes, each but the   with coupling -15.4 /  3,958, 277.87 um²   5,165.26
     first taking out the cells that cost their end     -24.7 ps
     setup once routed
O    as N, the cells fill the cell area up to 5,194     with coupling -19.0 /  3,934, 275.78 um²   5,163.17
     um², the ends that lack least first                -43.3 ps
P    as O with the tie cells counted in the area, and   plain +27.8 / +6.4     3,790, 265.60 um²   5,153.01
     the coupled setup passes after the hold passes     ps; with coupling
                                                        +0.9 / -43.8 ps
===  =================================================  =====================  ==================  ===========

Runs L to O ran the ECO alone from run K's routed database, in a build
folder of their own. Run P is the committed layout (36694fd). What the runs
showed:

- In B the ECO's second pass swapped an HB1 delay cell on ``page_tdata[431]``
  for a BUFx2, which is wider, and the legalizer moved it 16.7 um for want
  of room; setup fell from +0.4 to -60.8 ps. A swap now takes no wider cell.
- With coupling the top's ECO closes its own timing (C, E), but the hold
  cells take 415 to 435 um², most of them on the page inputs: 2,851 cells
  on 823 paths in C, whose registers behind the ingest's clock gates take
  the clock 24 ps after the mean arrival that the port delays count from
  (in D, ``main_data[100]`` at 203.0 ps against 179.0 ps at FF). The candidate's
  own flow, rebuilt here from 1f707ce on the same partition, left 5,141.40
  um² with 4,489 hold cells (334.47 um²) and 2,551 repair buffers; run C
  has 3,486 repair buffers, of which 1,124 come from the route stage, which
  began with 931 ends short of setup on the global routes against the
  candidate's 195 (``u_sched.g_entry[*].want_next``, ``u_align.slot_ready``
  and ``u_ingest.high_pending`` the most).
- Keeping the input ports' buffers through the route stage's setup repair
  (D), removing every hold cell beyond the margin (F) or repairing less
  setup on the global routes (G) each made the area or the timing worse;
  F and G left more than 256 ends short of hold, and the ECO's repair as a
  whole added 4,353 and 3,772 hold cells.
- Without coupling the ECO takes out 2,688 hold cells and meets sign-off's
  timing at 5,140.3 um² (I, J). The setup passes with coupling in J repair
  15 of the 17 ends that coupling leaves short; the two left are page
  inputs (``main_data[470]``, ``skid_data[470]``) on which an HB1 delay cell
  drives the long net to both registers, so the coupling of that net
  costs 291 ps, and the repair sets them apart. Where the cells that go
  take the delay cells first (K), a buffer is left on such nets, coupled
  setup reads -15.9 ps before the setup passes and +0.6 ps after the first.
- Of the 1,919 BUFx2 to BUFx4 buffers that serve as hold cells (809
  BUFx4, on nets 2.3 um long on average), 1,208 become HB1 delay cells in
  P with the hold and setup through them kept, which takes some 30 um²
  out of the cell area (L to P).
- Sized delay cells bring the page inputs' coupled hold to the margin, but
  the memories' write data and address pins (``u_zone.g_memory[1]``,
  ``u_align.g_memory[*]``), whose long nets from ``u_ingest.main_data``
  couple most, lack up to 44 ps of hold with coupling, and many of them
  have less setup with coupling than a delay cell of that size takes at
  SS. In L the routed cells cost 24 ps of coupled setup at such pins; the
  setup give-back of N takes such cells out again and leaves those ends
  short of hold.
- In M the spacing rule went on 191 nets; their coupling capacitance fell
  from 752.0 to 652.3 fF (13%) while their total rose from 985.7 to
  1,058.3 fF, and coupled setup fell to -47.9 ps. The rule was dropped.
- Padding every end (L, N) leaves the cell area at 5,203.4 to 5,204.4 um²
  with the spares, over the bound. With the cells limited to the bound
  (O, P) the 204 to 230 ends that lack most stay short, so coupled hold
  keeps its worst end (-43.8 ps in P). O counted the cell area without
  its 318 tie cells (13.9 um²) and ended at 5,201.3 um² with the spares;
  P counts them.
- In O the hold passes, after the coupled setup passes, left coupled
  setup at -19.0 ps at ``u_zone.g_memory[1].u_sram.u_macro/addr_in[0]``,
  an end without a cell of the passes on its path, whose neighbours were
  routed again. In P the coupled setup passes come last and take coupled
  setup from -16.0 ps to +0.9 ps.
- Hold with coupling is out of reach of the cell area bound on this routed
  database. On its final stage, before the ECO, the hold cells that could
  go while every end keeps a given coupled hold slack were counted: 794
  at 10 ps, 1,286 at 6 ps and 1,877 at 2 ps; without coupling 2,815 at 10
  ps and 3,607 at 2 ps. Even the 1,877 leave the cell area some 40 um²
  over the bound after run E's repairs, and the coupled hold of every page
  input needs the padding that its late clock asks for.

Sign-off and own checks of run P
--------------------------------

The layout of run P was built at 36694fd in the build folder of the
earlier sign-offs; the partition's ECO ran again there (``flow/eco/eco.tcl``
changed) and wrote a database, DEF and GDS equal by sha256 to those signed
before. The top's noise receivers then needed margins for 40 pins, which
``make noise-threshold`` wrote at 8489e94 (thresholds unchanged, 0.35 at
SS and 0.34 at FF).

Sign-off, one level at a time on that build, ``-j 14``:

- The top at 36694fd, with ``--record``: ``SIGNOFF PASS sfe_top: 31
  passed; not applicable: antenna, rebuilt, record`` (the record's figures
  written to ``runs/signoff.csv``), every mode, faults 5 of 5, ``frozen``
  against release 1.5. Setup 0.0 ps at SS (the exit lockup latches, which
  borrow) and +104.4 ps at FF; hold +2.4 ps at FF and +3.9 ps at SS, at
  ``page_tdata[303]`` to ``u_ingest.skid_data[303]``; cell area
  5,191.15 um² against 5,200; engine power 130.41 mW; drop 1.456% (VDD).
- The partition at 8489e94, run again because its rebuilt database is
  newer than its earlier sign-off's extraction, which the own checks read
  by date: ``SIGNOFF PASS sfe_part: 31 passed; not applicable: antenna,
  rebuilt, levels``, every mode, faults 3 of 3, record 17 of 17.

``make own-checks`` after both (``THREADS=14``), beside the figures of run K
on the same build before:

=====================================  ==================================  ==================================
figure                                 run K (92c6328)                     run P (36694fd)
=====================================  ==================================  ==================================
flat hold, SS and FF                   -12.1 ps (4 ends), -1.2 ps (5)      -9.4 ps, -0.4 ps (1 end,
                                                                           ``skid_data[303]``)
coupled setup, top, every mode         0.0 ps (latches)                    0.0 ps (latches)
coupled hold, top, func FF             -41.9 ps, 879 ends                  -41.7 ps, 245 ends
coupled hold, top, shift FF            -44.5 ps, 996 ends                  -44.3 ps, 310 ends
coupled setup, flat, func SS           -21.7 ps, 9 ends                    -21.8 ps, 9 ends (-23.0 ps in
                                                                           capture)
coupled hold, flat, func FF            -39.3 ps, 906 ends                  -39.1 ps, 344 ends
top hold ends failing the grounded     23 to 42                            21 to 40
screen alone without a reason
noise screen failures                  721 (40 receivers without margin)   681
partition, coupled                     +7.0 ps setup, +6.1 ps hold         the same
=====================================  ==================================  ==================================

Of the 245 top ends short of coupled hold in func, 206 are memory pins
(112 ``u_zone`` write data, 65 ``u_align`` write data, 13 ``u_zone``
address, 10 ``u_align`` read address and 6 others) and 39 page input
registers. The one flat hold end left is a page input whose delay cell the
hold passes took out again for its coupled setup.

``make check-targets`` fails on two own targets: the top's hold cells take
5.15% of its cell area (3,790 cells, 265.60 of 5,153.01 um², spares apart;
4.90% in run K) against the project's 4.0%, and the placed count is
104,922 (4 x 18,042 + 32,754), 7.82% over the plan. ``make
check-reset-paths`` passes: capture setup +59.4 ps at SS and +248.0 ps at
FF, hold +73.6 ps at SS and +21.9 ps at FF; shift setup over 5.5 ns; 317
ends. The BIST on the final netlists at eight phases, scan shift, the
unknown start, the fault benches and the placed and floorplan checks pass.

``make own-checks`` ends with ``own-checks: FAIL at check-flat
check-crosstalk check-targets``; each miss is a row of ``signoff/pending``.
.ci/run on a fresh clone of 8489e94, with an empty ``HOME``, passed in
683 s on 15 threads, beside the partition's sign-off.

``make THREADS=14 handoff`` at 1f24c57 on the same build passed with 0
items failed in 346 s: the hand-off's slack is within 0.7 ps of the top's
sign-off and 1.3 ps of the partition's, and the top's SPEF files hold
1,449,700 coupling capacitances each.

Where the short ends came from: runs Q to W
-------------------------------------------

Run P's route stage began with 931 ends short of setup on the global
routes, against 195 for the candidate's own commit rebuilt with its own
flow, and its ECO had no room left under the cell area bound. These runs
were made on a new machine from the committed files (the partition's
database, DEF and GDS rebuilt equal by sha256 to those signed before:
``2f3b5e4f``, ``a0c7c0ea``, ``f7e3b737``). Each laid out the top's stages
from the floorplan on, with 8 threads and with sign-off's output folder
pointed at an empty folder. The revision changed the netlist (the stored
bit, e4b0ef2) and the constraints (``rst_n`` timed through the reset
selector in shift, capture and the layout's mode, d17be1a), and the runs
took each apart. "Short ends" are the route stage's count before its
setup repair; cell areas at the route stage are the router's design area
(macros in) and the hold cells' area (``holdN`` and ``eco_hold_N``).

===  ==============================  ==========================  ===========  ===========  ==========
run  netlist synthesized with        layout's mode times         short ends   hold cells   design area
     ``rst_n``'s scan paths          them                                     at route     at route
===  ==============================  ==========================  ===========  ===========  ==========
Q    timed (d5e4e11, run P again)    yes                         931          451.2 um²    53,818 um²
--   the candidate, 1f707ce          no (its constraints)        195          365.1 um²    53,652 um²
R    not timed                       no                          470          343.7 um²    53,679 um²
S    not timed                       from the clock stage on     997          455.7 um²    53,767 um²
T    timed                           no                          647          432.6 um²    53,706 um²
U    not timed                       yes                         1,363        345.6 um²    53,695 um²
===  ==============================  ==========================  ===========  ===========  ==========

Run Q repeated run P: its ECO's figures were equal to P's (plain +27.8 /
+6.4 ps, coupled +0.9 / -43.8 ps, 204 to 230 ends left out for the cell
area bound). What the runs showed:

- Leaving ``rst_n``'s scan paths out of the layout's mode is not open to
  the layout. In R, whose ECO ended at 5,068 um² with no end left out for
  the bound, capture setup from ``rst_n`` read -112.8 ps after the route
  stage (``checks/reset_paths.tcl`` on ``route.odb``) and -30.4 ps after the
  ECO, at the partitions' command-stage clock gates, whose clock comes
  early. Timed only from the clock stage on (S), those paths read -365.9 ps
  when first timed and -43.2 ps after the route stage.
- The hold cells follow the netlist. Under the same layout constraints,
  the netlist mapped with those paths timed carried 432.6 to 451.2 um² of
  hold cells through the route stage (Q, T), the one mapped without them
  343.7 to 345.6 um² (R, U). The two netlists differ in a few hundred
  cells of some 23,900; the count of short ends moves with the placement
  and does not follow either change alone. The constraints now give
  synthesis (``SFE_SYNTHESIS`` set) ``rst_n`` bounded as in func mode, and
  the layout times the paths as before (a3ab5dc): run U's netlist.
- Giving spare setup back as area (the router's power recovery, sizing
  down without threshold swaps) on run P's routed database freed 76 to
  100 um², but the router took the repair back with coupling in the
  timing, and without coupling it left coupled setup at -136.5 ps (kept
  40 ps of plain slack). It was dropped.

The ECO then ran on run U's routed database, with the settings of 36694fd
(U) and with the two changes of 5bdc0f4 (V, W). Figures are the ECO's own,
coupled setup at SS and coupled hold at FF; ends short of 3 ps of coupled
hold in func at FF were counted on the saved database.

===  ================================================  =================  ==========  ===============
run  ECO                                               coupled setup /    ends short  cell area after
                                                       hold               of hold     the hold passes
===  ================================================  =================  ==========  ===============
U    36694fd's: plain repair, coupled hold passes,     -2.3 / -32.7 ps    --          5,128.98 um²
     coupled setup passes
V    coupled setup passes before the hold passes too   -2.3 / -31.7 ps    84          5,129.29 um²
W    as V, and an HB1 that costs its end the setup     -2.5 / -31.8 ps    36          5,137.03 um²
     margin becomes a BUFx2 before it goes
===  ================================================  =================  ==========  ===============

- With room under the bound, the hold passes of U and V still took 138 to
  150 delay cells out again in each pass for the setup of their ends.
  Most stood before the memories' input pins, which with some 5 fF on
  the net made an HB1 cost more than the 60 ps of setup that those ends
  had at SS. A BUFx2 there costs less setup for less hold (W).
- The ends still short in W are memory pins whose setup and hold with
  coupling leave less than a delay cell between them (the collars' test
  address, write and enable of ``u_zone.g_memory[0]``: coupled setup 22
  to 54 ps, hold -20 to -31 ps), write data behind ``u_ingest.main_data``
  whose padding the later passes took out again, and two page inputs.
- The ECO's worst coupled setup, -2.5 ps at SS in capture, is the path from
  ``page_tvalid`` through one gate to the ingest's main clock gate, whose
  clock arrives 175 ps before the mean arrival that the port delay counts
  from; the coupling of the page inputs' neighbours costs it some 33 ps.
- Run V was signed for parasitics and slack alone (``signoff run --only
  parasitics,slack``) and judged by the own checks: ``make check-flat``
  passed (+16.3 ps at SS, +5.0 ps at FF), and ``make check-crosstalk``
  gave the top's coupled setup 0.0 ps at the latches and hold -32.2 ps
  (71 ends), and the flat coupled setup -69.4 ps at 19 ends, the paths from
  ``u_ingest.config_predicate`` into the partitions' ``load_predicate``
  registers, which the top's ECO times to the partitions' pins on their
  timing models without the coupling inside or beside them.

Run W is the committed layout (5bdc0f4); ``make`` rebuilt it in the build
folder of the sign-offs below with a DEF equal by sha256 to run W's own
(``18b228c0``).

Sign-off and own checks of run W
--------------------------------

On that build, ``signoff run signoff/sfe_top.toml -j 11 --record`` at
5bdc0f4 ran in all five modes in 5,881 s, beside the own checks::

   SIGNOFF FAIL sfe_top (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, record

Faults passed 5 of 5, ``frozen`` held release 1.5's pins and outline, and
the run wrote its figures to ``runs/signoff.csv`` (cell area 5,136.9 um²).
``levels`` read::

   fail sfe_part: no run of its own has judged this GDS; see 'signoff help levels'

The partition's database, DEF and GDS are those signed at 8489e94 (equal
by sha256), but no whole sign-off of the partition ran on this build, for
want of time; ``signoff run signoff/sfe_part.toml --only parasitics,slack``
passed there (72 items; setup +65.2 ps at SS, hold +12.3 ps at FF). The
top's timing in its sign-off: setup 0.0 ps at SS (the exit latches) and
+119.5 ps at FF as the flat check reads it, hold +5.0 ps at FF (at
``u_zone.g_memory[0]``) and +18.3 ps at SS; ``make check-targets`` counts
5,098.76 um² without the spares.

The own checks ran on the same build with the partition's parasitics from
that run (dated after its database, which the ECO stage had written again
unchanged):

==================================  =============================================
check                               result
==================================  =============================================
``check-flat``                      PASS: setup 0.0 ps (latches), hold +4.6 ps at
                                    FF and +16.1 ps at SS
``check-reset-paths``               PASS: capture setup +54.3 ps at SS and
                                    +250.7 ps at FF, hold +67.4 ps at SS and
                                    +27.8 ps at FF; 317 ends
``check-crosstalk``, timing         FAIL: partition +7.0 / +6.1 ps; top setup
                                    0.0 ps (latches), hold -32.5 ps (35 ends;
                                    -33.2 ps, 72 ends in shift); flat setup
                                    -69.0 ps (-70.5 ps in capture, 20 ends), hold
                                    -29.3 ps (-31.1 ps in shift); 24 to 27 top and
                                    flat hold ends fail the grounded screen alone
                                    without a listed reason
``check-crosstalk``, noise          FAIL: 690 failures without a cure, 548 of them
                                    partition inputs (at 02d48e3, after ``make
                                    noise-threshold`` wrote margins for the new
                                    receivers; thresholds unchanged)
``check-targets``                   FAIL: top hold cells 4.49% (3,387 cells,
                                    229.11 of 5,098.76 um², spares apart), placed
                                    104,264 (+7.14%); spares, SLVT and the 80 ps
                                    clock-pin slew pass (top 78.3 ps at SS at
                                    ``clkbuf_memory_4/A``, partition 64.2 ps)
the others                          PASS: ``check-scan``, ``check-xprop``,
                                    ``check-bist`` (final netlists, 8 phases),
                                    ``check-bist-pattern``, ``check-count-faults``,
                                    ``check-reset-faults``, ``check-unknown-start``,
                                    the placed and floorplan checks of both levels
                                    and ``floorplan-match``
==================================  =============================================

Against run P the top's coupled hold misses on 35 ends instead of 245, by
32.5 ps instead of 41.7 ps, the flat hold without coupling meets, the cell
area is ~55 um² lower and the hold cells take 4.49% instead of 5.15%; the
flat coupled setup is worse (-70.5 ps against -23.0 ps) and the top's
clock-pin slew rose from 68.6 ps to 78.3 ps, over release 1.5's 73.7 ps.

.ci/run on a fresh clone of 5bdc0f4, with an empty ``HOME`` and
``THREADS=4`` beside the top's sign-off, passed in 2,085 s, package
installation included.
