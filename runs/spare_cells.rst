Spare cells
===========

Release 1.4 adds spare cells at both levels for metal-only ECOs of a later
release. ``flow/common/spares.tcl`` places them right after global
placement, and ``flow/README.rst``, section Spare cells, describes the groups,
their names and their ties. This record gives what each level received,
which checks were run on it and what they read.

Mix
---

The layouts of this branch, built with ``make THREADS=4 gds-part views-part
gds-top``, hold these spares. The tie cells belong to the groups and are
counted apart from the spare cells:

==========  ===========  =========  =====
cell        role         partition  top
==========  ===========  =========  =====
INVx1       inverters    30         48
BUFx2       buffer       15         24
NAND2x1     NAND2        15         24
NOR2x1      NOR2         15         24
AOI21x1     AOI          15         24
AOI22x1     AOI          15         24
OAI21x1     OAI          15         24
OAI22x1     OAI          15         24
AO22x1      MUX2         15         24
DFFHQNx1    flop         15         24
all                      165        264
TIEHIx1     tie          15         24
TIELOx1     tie          15         24
==========  ===========  =========  =====

=========================================  ================  ================
figure                                     partition         top
=========================================  ================  ================
groups, grid pitch                         15, 19.12 um      24, 20.55 um
share of the cells at global placement     1.09% of 15,187   1.13% of 23,333
share of the other cells in the layout     0.99% of 16,674   0.89% of 29,720
area with the tie cells                    20.56 um²         32.89 um²
=========================================  ================  ================

The share falls after placement because repair and the tree add cells.

The flop's clock
----------------

The first trial tied every input of a group, the flop's clock too. The
placed check of CI then failed its timing setup item, which listed the 15
spare flops' clock pins of the partition as unclocked register pins, so the
flop's clock went onto ``clk`` and the tree takes it as a sink. The place
stage leaves the flop free, because the tree builder stops on a dont_touch
sink, and ``clock`` sets it dont_touch after the tree (``clock: 15 spare
flops set dont_touch``, 24 at the top).

Checks
------

On the partition's place stage and the final layouts:

=================================  ==============================================================
check                              result
=================================  ==============================================================
``make placed-check-part``         PASS, timing setup clean
``make floorplan-check-part``      PASS, 3,343 of 3,343 scan flops on chains, utilization 51.1%
                                   (51.0% at 87f72a5)
``make equiv-place-part``          equivalent, 18 s, the placed netlist with its spares
``make early-part``                PASS: lock, placement, exceptions, constrained, sdc
floorplan check of the top         PASS, 17 items, 24 chains of 861 to 863 cells, on ``eco.def``
``make check-scan``                PASS, 6 and 24 chains, no wrong bit
``make check-targets``             spare lines PASS at both levels (below); the top's hold
                                   buffer item FAIL at 4.10%, which ``grid_m7.rst`` describes
``checks/cell_breakdown.tcl``      runs, the spares in a table of their own
=================================  ==============================================================

The spare lines of ``make check-targets``::

   PASS  spare cells sfe_part           165 cells, 30 ties, 20.56 um2, 0.99 %    0.75 to 1.25 % of cells, held and tied
   PASS  spare cells sfe_top            264 cells, 48 ties, 32.89 um2, 0.89 %    0.75 to 1.25 % of cells, held and tied

``tests/faults/spare_faults.tcl`` writes a copy of the partition's database
with three broken spares, and the cell targets fail on it with exit status
1 and one line for each::

   FAIL  spare cells sfe_part           165 cells, 30 ties, 20.56 um2, 0.99 %    0.75 to 1.25 % of cells, held and tied
         spare fault: spare_2_dff/CLK is not on the core clock
         spare fault: spare_4_buf is not dont_touch
         spare fault: spare_7_nand2/A is not tied in its group

``make placed-check-top`` fails on one unconstrained endpoint,
``u_reset_sync.release_first$_DFF_P_/D``. It fails the same way on the top
of 87f72a5, rebuilt without spares in a folder of its own, so it is listed
here and left to the constraints. CI does not run that check. From
release 1.5 the check passes that end, which only ``rst_n`` reaches under
``set_max_delay``, and runs among the own checks (design review row J3).
Release 1.5 also takes 23 of the top's spares for its metal-only revision,
which the spare check exempts by the revision's list
(``runs/metal_revision.rst``).

Timing and area
---------------

The ECO stage's own figures, at SS and FF in every mode:

========================  ==========  =========  ======================
partition layout          setup ps    hold ps    hold buffers
========================  ==========  =========  ======================
87f72a5                   -6.0        +13.2      1,353, 3.21% of area
with spare cells          +8.2        +11.2      1,007, 2.70% of area
========================  ==========  =========  ======================

Every figure moves with the new placement, and the partition's ECO stage
found nothing to fix. The top's figures are in ``grid_m7.rst``, since its
layout changed with the grid as well.

Sign-off, on the partition's final layout with its spares, ``signoff run
signoff/sfe_part.toml --only equiv,structure,constrained,clocks,placement,grid``
(8 min 50 s, ``build/so-part-spares``)::

   PASS  structure    6 of 6 items passed, 26 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  grid         7 of 7 items passed, 148 s
   PASS  clocks       20 of 20 items passed, 527 s
   PASS  constrained  33 of 33 items passed, 527 s

and on the top's, ``signoff run signoff/sfe_top.toml --only
equiv,structure,constrained,clocks,grid`` (30 min, ``build/so-top-spares``)::

   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  clocks       40 of 40 items passed, 1760 s
   PASS  constrained  40 of 40 items passed, 1760 s

Not run
-------

The ``rtl`` and ``crossings`` groups and the bench on the netlists
(``gatesim``) were not run on the spares, and the power breakdown was not
run, since it needs a whole sign-off's folder.
