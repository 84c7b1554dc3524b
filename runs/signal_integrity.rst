Signal integrity (release 1.6)
==============================

Release 1.5 was signed off without any timing of coupled wires. This
record gives the crosstalk-aware timing, the grounded screen and the noise
screen on release 1.5's signed layouts, the layout runs that chose release
1.6's settings, and the same analysis on release 1.6's layout. Slack is in
ps; setup is read at SS and hold at FF. The crosstalk-aware timing is the
router's, with the coupling term on and the aggressors' timing windows
deciding what switches together (``make check-crosstalk``).

Release 1.5 before the spin
---------------------------

``make check-crosstalk`` on release 1.5's layouts and sign-off runs
(``build/checks/crosstalk-1.5``, 4 min 31 s on 4 sessions) fails in 22 of
its 28 runs. Every control run, with the term off, equals sign-off's worst
slack within 0.11 ps; the partition's first control was 1.05 ps off, from
the router's reference register for the port budgets, its joint timing of
a gate's inputs and its reference latency at outputs, which the check now
takes as sign-off's timer does.

========  ========================  ==========  =============================  ==========
level     mode                      control     coupled (failing ends)          screen
========  ========================  ==========  =============================  ==========
sfe_part  func, capture, mbist SS   +38.41      -117.58 (433)                  -48.20
sfe_part  every mode FF             +11.47      -10.68 (15)                    -24.80
sfe_top   func, mbist, tap SS       -0.00       -196.37 (1,224)                -195.80
sfe_top   capture SS                -0.00       -196.82 (1,286)                -195.80
sfe_top   func, mbist, tap FF       +5.56       -10.66 (103)                   -38.57
sfe_top   shift FF                  +5.56       -12.96 (144)                   -38.57
flat      func, mbist, tap SS       -0.00       -188.02 (3,187)                -181.16
flat      capture SS                -0.00       -189.05 (3,237)                -181.16
flat      shift FF                  +5.56       -12.63 (156)                   -40.25
========  ========================  ==========  =============================  ==========

The control's -0.00 at the top is the exit lockup latches, which borrow.
The worst ends were the unpacker's aligned word in the partition
(``u_unpack.aligned[45]`` from ``word_q[301]``), the scan input of the
top's scheduler at speed (``scan_in[16]`` to ``u_sched.g_entry[1].started``
SI, every stage of the long channel net about twice as slow), the
partition's page inputs at FF (``load_data[117]``) and, flat, the
partitions' predicate inputs (``u_part2/load_predicate[2]``).

The noise screen of the same layouts (``build/checks/noise-1.5``) read,
against the threshold of 0.34 derived in the specification:

=========  ================  ====  ===============  ===========
level      class             nets  worst SS / FF    over SS/FF
=========  ================  ====  ===============  ===========
partition  clock             213   0.361 / 0.345    1 / 1
partition  reset             13    0.289 / 0.271    0 / 0
partition  test mode         313   0.653 / 0.636    8 / 6
top        clock             845   0.521 / 0.492    14 / 13
top        reset             87    0.552 / 0.532    14 / 12
top        test mode         292   0.552 / 0.533    10 / 7
top        partition input   437   0.726 / 0.725    432 / 432
top        crossing          37    0.187 / 0.169    0 / 0
=========  ================  ====  ===============  ===========

No crossing net came within a tenth of the threshold.

Threshold and keep-out width
----------------------------

The specification's section Signal integrity derives the threshold from
the receivers' noise margins in ngspice (201 receiver pins of release 1.5's
screened nets, ``build/checks/noise/threshold``) and the holding driver,
and gives the test pairs. The figures that decided:

======  ======================================  =====  =========
corner  smallest margin                         k      threshold
======  ======================================  =====  =========
SS      0.219 V, ``OA211x2_ASAP7_75t_L`` C      0.987  0.35
FF      0.258 V, ``OR4x2_ASAP7_75t_L`` A        0.982  0.34
======  ======================================  =====  =========

A pair of 192 um wires across the boundary, with ``W`` empty tracks on each
side, couples 0.41 of its capacitance on M4 at ``W`` = 1 and 0.27 at most
at ``W`` = 2, with the rules' last coupling extended past their table. The
layout's 0.64 um on each side had been set before the pairs were run; it
leaves 1.28 um between the nearest wires, where the rules give no coupling.

Layout runs of the spin
-----------------------

Each run rebuilt the partition and the top from release 1.5's RTL with
IDCODE version 3. The figures are the ECO stage's own coupled timing before
and after its repair, on its own extraction, at the worst scene.

======  =====================================================  ==============  ==============
run     change                                                 partition       top
======  =====================================================  ==============  ==============
1       coupling term in every stage                           -15.2 to -28.3  --
2       clock rule, keep-outs, long-net spacing, price 10      +12.5 / +7.4    -29.0 to -97.1
3       page bus cones double spaced (2,816 nets)              +12.5           -182.6 at GR
3b      as 2, the ECO's hold cell a BUFx2                      +12.5 / +7.4    -4.8 / +3.1
4       hold repair with buffers alone                         +25.8 / +6.1    -18.9 / -11.8
5       as 3b, port delays kept from growing                   +9.7 / +10.4    -30.6 / -11.9
6       as 3b, delay cells on short paths swapped              +12.5 / +7.4    +2.5 / +3.1
7       as 6, no hold repair before detailed routing           as 6            -24.1 / +3.2
8       as 6, the ECO takes out hold cells not needed          +15.9 / +7.4    -40.9 / +1.2
9       as 6, the top's ECO holds 6 ps of hold                 +12.5 / +7.4    +0.9 / +5.8
10      as 9, the top's ECO takes out unneeded hold cells      +12.5 / +7.4    +3.5 / -0.8
        (guard 4 ps, 927 cells)
final   as 10 with a guard of 8 ps (557 cells)                 +12.5 / +7.4    +3.8 / +5.7
======  =====================================================  ==============  ==============

- Run 1 closed the partition's coupled timing to -15 ps, but its ECO put
  ``HB1xp67`` delay cells before ends short of hold, whose slow edge the
  term slows again: -28.3 ps after the ECO.
- Run 2's first partition put the keep-out on every layer of the east edge,
  and the router left 444 violations at the pins; the east strip now blocks
  only the vertical layers. Its first top left 20 violations at the scan
  pins of the west edge inside the channel strips, which now stop 2 um short
  of it. Repair at 10% of area for 1% of the period took the partition to
  +12.5 ps.
- On run 2's top, one ``HB1xp67`` before ``u_ingest.skid_data[253]`` cost
  83 ps of setup under coupling (54 ps in the cell, 29 ps on its wire). Run
  3b's ECO uses a ``BUFx2`` instead.
- Run 3 spaced every net from the page pins to the ingest registers. Global
  routing read -182.6 ps, with 1,042 gcell edges over their adjusted
  capacity; dropped.
- Run 4 barred the delay cells from hold repair. The top then took 2,150
  hold buffers on the global routes alone, and setup fell to -58.5 ps before
  the ECO; dropped.
- Run 5 kept the port delays from growing with a missed clock in repair, as
  the router's guide advises for delays in ps; the top read -30.6 ps;
  dropped.
- Run 6 swaps a delay cell on a path still short of setup for a ``BUFx2``
  where the end's hold keeps its margin (``u_ingest.skid_data[211]``:
  ``hold33358``), and is the layout that the spin keeps. Runs 3b and 6
  repeat exactly at 6 and at 8 threads.
- Runs 7 and 8 each tried to cut the top's hold cells (below). Both moved
  the top's result far, run 8 through the partition's changed views alone;
  dropped.
- On run 6's top, ``make check-crosstalk`` read one scan end of the top at
  -0.05 ps of coupled hold on sign-off's extraction, 3.2 ps under the ECO's
  own figure. Run 9's ECO holds 6 ps, as the partition's does, and puts a
  buffer before each of the 124 ends short of it.
- Run 9's top read 5,219.2 um² of cell area at sign-off, over its bound
  of 5,200. The final ECO takes out the hold cells that the extracted
  wires do not need: those where the worst hold path through the cell, in
  every fast scene, keeps the margin and a guard without the cell's delay.
  With a guard of 4 ps (run 10) the 927 cells taken out and the rerouted
  nets left coupled hold at -0.8 ps; with 8 ps, 557 go, 145 ends get a
  buffer, and the top reads 5,179.55 um² at sign-off.

Release 1.6's layout
--------------------

``make check-crosstalk`` on release 1.6's clean build, with sign-off's
extractions (``build/checks/crosstalk-rerun`` of the clean build, at
e51e92f):

========  ========================  ==========  ==========  ============================  ==========
level     mode                      control     sign-off    coupled (failing ends)        screen
========  ========================  ==========  ==========  ============================  ==========
sfe_part  func, capture, mbist SS   +65.26      +65.24      +6.99                         +1.31
sfe_part  every mode FF             +12.33      +12.32      +6.13                         -22.15
sfe_top   func, capture, mbist,     -0.00       0.00        -0.00 (latches, met)          -19.52
          tap SS
sfe_top   func, mbist, tap FF       +8.40       +8.37       +3.62                         -15.40
sfe_top   shift FF                  +8.40       +8.37       +2.53                         -15.40
flat      func, mbist, tap SS       -0.00       -0.00       -14.83 (12)                   -12.24
flat      capture SS                -0.00       -0.00       -15.18 (12)                   -12.24
flat      shift FF                  +8.40       +8.40       +4.22                         -18.14
========  ========================  ==========  ==========  ============================  ==========

Each level alone meets the crosstalk-aware timing in every mode. Flat, 12
ends fail at SS in the four at-speed modes, all in the partitions'
``load_predicate`` input registers, from the top's
``u_ingest.config_predicate`` (worst ``u_part0/load_predicate[35]``,
-15.2 ps in capture mode). The victim is the partition input net itself: ``cfg_high1[11]``
from the top's ``rebuffer16283`` to the partition's ``rebuffer10``, 13.85 of
21.75 fF coupled, 117 ps slower with the term, which the partition's own run
reads with its input delay's windows and the top's with the partition's
uncoupled view. It is a listed miss. Every end that fails the screen alone
is listed with its reason in ``checks/crosstalk_screen.tsv``: all are hold
at FF but 24 setup ends of the top's page and bitmap inputs at SS, and the
crosstalk-aware timing meets at each of them.

The noise screen of release 1.6's clean build (17 s), after the receiver
pins that the new layout brings were simulated (236 pins; the threshold
stays 0.34):

=========  ================  ====  ===============  ===========  =============
level      class             nets  worst SS / FF    over SS/FF   1.5 over SS
=========  ================  ====  ===============  ===========  =============
partition  clock             207   0.271 / 0.252    0 / 0        1
partition  reset             14    0.472 / 0.454    2 / 2        0
partition  test mode         304   0.670 / 0.646    11 / 11      8
top        clock             833   0.616 / 0.609    14 / 10      14
top        reset             143   0.604 / 0.600    19 / 18      14
top        test mode         460   0.562 / 0.552    12 / 8       10
top        partition input   344   0.707 / 0.704    339 / 339    432
top        crossing          37    0.368 / 0.334    2 / 0        0
=========  ================  ====  ===============  ===========  =============

The partition's clock nets all came under the threshold, the top's leaf
nets did not: the worst, ``clknet_leaf_89_clk``, keeps the default rule as
a leaf. Four crossing nets fail: the failing-map bits 7, 8 and 9 from
``u_mbist.fail_map`` to ``u_tap.map_held`` (NOR2x1 drivers, 0.32 to 0.35 at
SS) and the BIST start from ``u_tap.bist_start`` to the start synchronizer
(NAND2x1, 0.37 at SS). Each is a net of about 1 fF in all, whose 0.3 fF of
coupling is a large share; the threshold takes ``k`` at the holders'
Liberty loads (0.98), where a net this small gives its holder a time
constant of a few ps against the aggressors' edges. The screen's 791
failures have no listed cure; they are a listed miss.

Clock rule
----------

=========  ====================================  ==============================
level      nets with a spacing rule              global-route edges over their
                                                 adjusted capacity (tracks)
=========  ====================================  ==============================
partition  release 1.5: 7 (the builder's own);   1.5: 335 (375); 1.6: 493 (561)
           1.6: 48
top        release 1.5: 288 (the builder's       1.5: 582 (588); 1.6: 1,902
           own); 1.6: 269                        (1,917)
=========  ====================================  ==============================

Every such edge still had free tracks, and detailed routing ended with no
violation at either level. In the top region, 119 um wide between the
partitions, the edges over their adjusted capacity after the last global
route lie as follows, in columns of 20 um from the west partitions' inner
edge (x = 192.6 um) and rows of 21 um from the south edge
(``congestion.rpt`` of release 1.5's top, which is release 1.4's, and of
release 1.6's):

===========  ====================================  =======================================
rows (um)    release 1.5, columns west to east     release 1.6, columns west to east
===========  ====================================  =======================================
105 to 126   14, 115, 21, 0, 46, 15                63, 301, 22, 0, 146, 25
84 to 105    29, 70, 0, 0, 34, 22                  66, 249, 0, 0, 183, 33
63 to 84     22, 57, 0, 0, 11, 21                  91, 109, 0, 0, 141, 45
42 to 63     44, 10, 0, 0, 4, 7                    33, 86, 0, 0, 39, 28
21 to 42     0, 13, 3, 0, 1, 0                     5, 127, 0, 1, 4, 2
0 to 21      0, 8, 11, 0, 0, 0                     0, 13, 25, 0, 0, 0
===========  ====================================  =======================================

The rise is in the second column from each row of partitions, 20 to 40 um
inside the top region, where the port registers' strips meet the page and
configuration buses, and not in the keep-outs' own column. It costs no
violation, but it is where the top's repair has least room. The tree builder's own rule had covered
about half of the levels at release 1.5, so the top's inner nets already
carried it; the partition's did not. Clock-pin slew at SS is 64.7 ps in the
partition (release 1.5: 55.7 ps) and 70.1 ps in the top on estimated wires
(release 1.5: 73.7 ps). The partition's worst pin is its tree's root
buffer, which the builder placed 66 um from the ``clk`` pin, where release
1.5's stood 2.9 um from it; that rise is a listed miss.

Hold cells and placed cells
---------------------------

Coupled hold at FF took the top from release 1.5's 2,113 hold cells to
4,900 before the ECO, 1,797 of them on the ingest unit's inputs, whose
page inputs' hold then read 15 to 27 ps over its margin once extracted: the
repairs before detailed routing work on estimated wires, which coupling
makes pessimistic. Three attempts missed the top's bound of 4.0% of cell
area: hold repair with buffers alone (run 4), hold left to the ECO (run 7,
6,249 cells) and the ECO taking out the cells that the extracted wires do
not need (run 8, where the partition did so too and the top's result moved
far; the final ECO does it at the top alone). The top stands at 6.30%
(4,344 cells) and the partition at 3.59%, under the specification's 10% at
both. The placed count is 4 x 18,042 + 32,792 = 104,960, 7.86% over the
plan's 97,312; both are listed misses.

Circuit simulation of the worst victims
---------------------------------------

``make check-victims`` (``checks/victims/``) times the worst setup path of
each level in func mode at SS twice in the router, with the coupling term
on and off. A stage runs from a driver's input to the next cell's input on
the path, and its coupling delay is its delay with the term on less its
delay with the term off. The three stages with the largest coupling delay
over both levels are simulated in ngspice 45, each in a deck that
``checks/victims/victim_deck.py`` writes: the victim's driver and every
receiver from the kit's cell netlists on the victim's RC network from
sign-off's SS extraction; every neighbour that couples at least 0.2% of the
victim's capacitance and has a timing window, with its own driver and RC
network, and the couplings among these nets kept (92% to 97% of each
victim's coupling); the other couplings grounded; the kit's SS models at
0.63 V and 100 C. Every aggressor switches the way that slows the victim,
and its time is swept across the victim's edge, once held inside its window
from the crosstalk-aware timing and once with every aggressor aligned. The
stage delay runs from the driver input's 50% point to the receiver input's
last 50% crossing.

On release 1.5's layouts (``build/checks/victims/paths-1``, 13 min 49 s on
two threads), in ps:

=============  ===============================  ======  =============  =====  ========  ========  ========  =====
victim         driver, receiver                 length  Cc / Ctot      aggr.  router    ngspice,  ngspice,  ratio
                                                (um)    (fF)                            windows   aligned
=============  ===============================  ======  =============  =====  ========  ========  ========  =====
``_01352_``    ``word_q[301]`` QN (SDFHx1),     38.4    5.77 / 8.49    22     113.1     76.8      78.1      1.45
(partition)    ``_16792_`` A2 (OAI22x1)
``net16259``   ``load_slew16283`` (BUFx5),      123.3   10.90 / 21.22  40     71.8      0.3       25.4      2.83
(top)          ``started`` SI (SDFHx1)
``net16367``   ``rebuffer16391`` (INVx2),       81.0    6.56 / 12.28   18     59.8      7.2       42.0      1.42
(top)          ``load_slew16283`` (BUFx5)
=============  ===============================  ======  =============  =====  ========  ========  ========  =====

The router's column is its coupling delay, and the ratio is that figure
over the aligned simulation. With every aggressor held still, the decks
read the uncoupled stages at 152.6, 103.7 and 77.4 ps against the router's
156.8, 104.7 and 87.7 ps; ``net16367``'s INVx2 has an 86 ps input, where the
deck's linear ramp reads the cell 10 ps faster than its table. On the top's
path the victim's late edge comes after its neighbours have switched:
``net16259`` switches at 1,250 ps and its neighbours' latest window closes
at 1,083 ps, while the router counts any neighbour whose window meets the
victim net's own, from its earliest to its latest arrival, and delays the
late edge by the full amount.

With ``VICTIM_PATHS=40`` (``paths-40``) three stages of other top paths
carry more coupling delay. Two were simulated: ``_06421_``, router 155.4 ps
against 68.7 ps aligned (2.26 times), and ``_08649_``, 144.1 ps against
43.4 ps (3.32 times). The deck of ``net16225`` did not converge, because
the solver stops at the start of one aggressor driver's input ramp
(``input16040``), and that run was stopped after 10 of its 34 sweep points.
On all five stages the router's coupling delay exceeds the simulated one,
by 1.42 to 3.32 times, so on these stages the crosstalk-aware timing is not
optimistic.

The top's straps over the partition
-----------------------------------

``make check-straps`` (``checks/straps/``) maps each M7 supply strap of the
top over a partition copy into the copy's own coordinates, lays the straps
on the partition's VDD and VSS, extracts the whole partition with OpenROAD's
extractor and the platform's rules at sign-off's coupling threshold of
0.1 fF, and compares each net's capacitance with the extraction without
straps, which equals sign-off's partition parasitics within 0.001% on all
17,982 nets of release 1.5. Each copy lies under 142 straps, 0.544 um wide
at 1.35 um steps; the copies placed N and FS see the same positions, those
placed FN and S see them 0.59 um further east. The straps of release 1.6's
top equal release 1.5's byte for byte.

=====================  =======  =======  =====  ======  ========  ========  ==========  ==========
layout                 copies   M6 nets  max %  90th %  median %  over 1%   setup SS    hold FF
=====================  =======  =======  =====  ======  ========  ========  ==========  ==========
release 1.5            none     --       --     --      --        --        +38.77      +10.15
release 1.5            N, FS    2,371    9.93   3.18    0.43      807, 801  +38.75      +10.19
release 1.5            FN, S    2,371    12.56  3.93    0.52      916, 906  +38.78      +10.15
release 1.6 candidate  none     --       --     --      --        --        +69.35      +13.03
release 1.6 candidate  N, FS    2,196    8.77   2.95    0.58      825, 824  +68.66      +13.03
release 1.6 candidate  FN, S    2,196    10.36  3.63    0.69      922       +69.45      +13.04
=====================  =======  =======  =====  ======  ========  ========  ==========  ==========

The slack columns come from sessions without sign-off's via resistances,
so only their differences count: the straps move the worst slack by 0.7 ps
at most. The figures count wire capacitance only; 97 to 115 nets read up to
3.5% lower under the straps, where the rules' coupling to their neighbours
drops by more than the straps add. Every copy has M6 nets that the straps
move by more than 1%, so by the plan's rule they belong in the partition's
extraction. Release 1.6's partition extraction still leaves them out: the
straps' places differ between the copies' orientations, and the
partition's own grid has no M7. It is a listed miss.

What failed or went unchecked
-----------------------------

- The flat crosstalk-aware setup of 12 partition inputs (-15.3 ps), the
  partition's clock-pin slew against release 1.5's, the top's hold cells
  and the placed count are listed misses.
- The noise screen's nets over the threshold have no cure yet; they are
  listed with the screen's figures.
- The router's coupling term goes by wire capacitance and places, not by
  the routed wires, so the keep-outs and the clock rule show in the noise
  screen and the grounded screen, not in the crosstalk-aware timing.
- The partition's extraction leaves out the top's M7 straps, which move
  up to 12.6% of an M6 net's wire capacitance.

- Only setup at SS in func mode was simulated. No hold victim at FF and no
  other mode was.
- The victims come from the worst paths of each level, not from the
  crosstalk check's list of victims.
- Neighbours under 0.2% of a victim's capacitance, and neighbours without a
  timing window, were grounded (3% to 8% of each victim's coupling).
- 9 of ``_01352_``'s 22 aggressors are SRAM read outputs, driven by ideal
  ramps.
- In the worst runs every aggressor edge landed within 12 ps of its aim, but
  for one register aggressor of ``net16367`` (0.03 fF), which the deck
  clocks at its earliest time and which landed 20 ps late.
- Release 1.6's layout was not simulated in ngspice.
- The straps' figures count wire capacitance only, without pins, so the
  change of each net's load is smaller than they show. The extractor's
  tables lower 97 to 115 M6 nets by up to 3.5% under the straps, where their
  coupling to their neighbours drops by more than the straps add.
- Neither script judges its figures. Each fails where it cannot run, which
  was seen once for each: the victims run with the top's parasitics missing
  (``victims: no .../sfe_top/parasitics/SS.spef``), the victims table on a
  simulation log cut after 11 of 17 runs (``victims: 11 of 17 windows runs
  in .../run.log``), the straps run with the partition's DEF given for the
  top's (``FAIL  setup: ODB-0421``), and the straps comparison on a cut SPEF
  file (``the two extractions hold other nets (17982 and 9630)``).
