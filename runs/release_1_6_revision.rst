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

Sign-off and own checks
-----------------------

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
