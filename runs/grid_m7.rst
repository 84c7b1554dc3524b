Top grid over the partitions and the alignment memories
=======================================================

At 1.2 GHz the macros and the logic draw 1.2 times the current of the
1.0 GHz grade, so the top's 1.80% of release 1.3 was expected near 2.16%,
over its 2.0% share of the specification's limit. The grid had M7 pairs
every 5.4 um over the whole die. Release 1.0's record
(``grid_and_eco.rst``) had named denser M7 over the partitions, where no top
signal runs, as the next step. This record measures where the drop now
stands, strengthens the grid there and shows the drop before and after.

Runs
----

Both layouts were built with ``make THREADS=4 gds-part views-part gds-top``,
the first at 87f72a5 (release 1.4's clocks, no spare cells, the old grid),
the second with this branch's spare cells and grid. Each was judged with
``signoff run ... --only power,ir``, which simulates the workload on the
final netlist and solves the static drop of each rail from the bump feed
points.

The committed configuration of the top takes a partition's power from the
partition's own whole sign-off run, and no such run was made here, so its
runs counted the partitions at what their Liberty states, which is nothing.
Those runs went to ``build/so-ir-before`` and ``build/so-ir-after``. For the
figures that matter the partition's power was first measured alone with
``signoff run signoff/sfe_part.toml --only power`` on 87f72a5's partition
(25.846 mW over the steady window), and both top runs were repeated on a
working copy of the configuration under ``build/so-config`` that adds
``macro_mw.sfe_part = 25.846`` to ``[power]``, the figure that a whole
partition run would give. The copy is not committed. Those runs went to
``build/so-ir-before-parts`` and ``build/so-ir-after-parts``.

Where the drop was
------------------

Before the change, with the partitions counted, the alignment memories
were the worst points of both rails, and the partitions followed some
3 mV behind:

=================  =============  =============
point              VDD, mV        VSS, mV
=================  =============  =============
alignment memory   6.9 to 15.1    6.5 to 13.8
partitions         10.3 to 12.0   9.9 to 12.0
summary memories   2.8 to 3.5     2.8 to 3.4
=================  =============  =============

Sign-off's current table (``ir/VDD.current.csv``) shows how an alignment
memory's 9.4 mA reaches the grid. It leaves the memory's M4 rails through
one cut at each crossing with an M5 strap, up to 0.38 mA a cut at
``u_align.g_memory[2]``, and climbs to M6 through one cut at each M5 and M6
crossing, up to 0.65 mA a cut. At 11.8 ohm a cut those two steps alone take
up to 4.4 and 7.6 mV. At the core grid's pitch four M5 straps of each net
crossed a memory, and one M7 pair.

Changes
-------

Both changes are macro grids in ``flow/sfe_top/pdn.tcl``:

- Over each partition, M7 pairs every 2.7 um in place of 5.4 um, landed on
  its M6 supply pins and joined to M8. The grid spans the partition's supply
  pins rather than its outline. Over the outline, the straps of the south
  partitions reached the die's edge and became 284 supply pins on M7, and
  the floorplan check failed with ``FAIL  supply pin layer  M7,M9  M9``.
- Over each alignment memory, M5 pairs every 1.08 um in place of 2.16 um,
  which doubles the cuts of both steps above, and M7 pairs every 2.7 um, so
  that three pairs cross it. The offsets keep the M5 straps at least
  0.22 um from the memory's pin edge in either orientation.

A first change with the denser M7 alone over both kinds of macro gained
little at the memories, so the M5 straps followed.

Results
-------

===================================  ==============  ==============  ========  ===========================
run                                  VDD             VSS             power     worst point
===================================  ==============  ==============  ========  ===========================
before, partitions at nothing        2.143%, 15.0    1.958%, 13.7    65.3 mW   ``u_align.g_memory[2]``
before                               2.151%, 15.1    1.964%, 13.7    168.7 mW  ``u_align.g_memory[2]``
M7 at 2.7 um over both               2.075%, 14.5    1.961%, 13.7    169.0 mW  ``u_align.g_memory[2]``
M7 and M5 over the memories (final)  1.847%, 12.9    1.819%, 12.7    169.1 mW  ``u_align.g_memory[2]``
after, partitions at nothing         1.839%, 12.9    1.814%, 12.7    65.7 mW   ``u_align.g_memory[2]``
===================================  ==============  ==============  ========  ===========================

The drops are in mV after the share, and the limit is 2.0% (14 mV). The
final run's lines from sign-off::

   PASS  ir           2 of 2 items passed
     drop/VDD: 1.847 % (at most 2), 12.9 mV at u_align.g_memory[2].u_sram.u_macro (258.358, 15.036)
     drop/VSS: 1.8186 % (at most 2), 12.7 mV at u_align.g_memory[1].u_sram.u_macro (245.992, 15.036)

Each macro's drop at its supply pins, in mV, before and after:

==================  ============  ============  ============  ============
macro               VDD before    VDD after     VSS before    VSS after
==================  ============  ============  ============  ============
alignment [0]       6.94          4.65          13.55         11.85
alignment [1]       12.22         10.62         13.75         12.73
alignment [2]       15.06         12.93         12.23         10.55
alignment [3]       14.17         12.31         6.47          4.38
``u_part0``         10.28         10.71         12.02         9.91
``u_part1``         10.51         11.39         12.02         9.57
``u_part2``         12.03         9.68          9.90          10.91
``u_part3``         11.95         9.78          9.88          10.64
==================  ============  ============  ============  ============

The memories gained 1.0 to 2.3 mV. At ``u_align.g_memory[2]`` the largest
cut currents fell to 0.29 and 0.50 mA (3.4 and 5.9 mV), by less than the
doubled crossings suggest, because the current still gathers at the cuts
nearest the M6 and M7 straps, and the M8 and M9 spread around the memories
is unchanged. The partitions' worst point went from 12.03 to
11.39 mV. The denser M7 takes each partition's current to M8 at twice the
crossings, but the figures of single partitions moved by up to 2.4 mV
either way, and the west column's VDD rose by 0.4 and 0.9 mV. This record
does not explain that rise.

Drop maps
---------

Each map shows VDD above and VSS below, from blue at no drop to red at
14 mV, the top's share, and white above it. A pixel is 0.5 um and takes the
worst cell in it. Each macro is filled with the drop at its supply pins,
and grey pixels hold no cell. Before, with the partitions counted:

.. image:: ../doc/images/sfe_top_drop_before.png

After:

.. image:: ../doc/images/sfe_top_drop_after.png

``flow/common/drop_map.py`` draws them from each run's
``ir/NET.voltage.csv`` and the DEF that the run judged::

   $PYTHON_EXE flow/common/drop_map.py --ir build/so-ir-after-parts/ir \
     --def build/so-ir-after-parts/layout/final.def --lef build/sfe_part/sfe_part.lef \
     --lef $PLATFORM_DIR/lef/fakeram_256x128.lef --lef $PLATFORM_DIR/lef/fakeregfile_64x64.lef \
     --out doc/images/sfe_top_drop_after.png

Routing and the rest of the layout
----------------------------------

The router's check found no violation at either level. Top signals on M7
over the partitions went from 4.9 um on one net to 11.5 um on four, and on
M7 over the alignment memories from 416 to 256 um. Top signals use 999 um
of M5 over those memories. The closest M7 straps stand 0.48 um apart and the
closest M5 straps 0.072 um, as in the core grid. The supply pins stay on M9
alone, and ``power_sources.py --check`` still finds the committed feed
points, since M9 is unchanged.

The ECO stage's own figures of the top, at SS and FF in every mode, moved
as the whole layout did:

=============================  ==========  =========  =============
top layout                     setup ps    hold ps    hold buffers
=============================  ==========  =========  =============
87f72a5                        -30.1       +4.3       1,636
spare cells, old grid          -10.3       +6.4       1,839
M7 at 2.7 um over both         -13.4       +6.6       2,027
final                          -26.6       +13.0      2,806
=============================  ==========  =========  =============

In the final top, setup repair put a clock inverter (``CKINVDCx20``) on the
path from ``u_part3``'s ``scan_out[4]`` to ``scan_out[22]``. The floorplan
check's chain walk passed plain inverters only and stopped there (``after
307 elements the chain from scan_in[22] goes to 0 places``), and the cell
breakdown called the cell one of no known kind. Both now take clock
inverters as inverters, and a copy of that DEF with the inverter's load cut
still fails the chain item.

The final top's hold buffers take 4.10% of its cell area, over the 4.0%
that ``make check-targets`` holds the top to. The cell breakdown puts 810
of them on scan hops between top registers, where the tree's skew reaches
67 ps, against 286 with the first change. The tree is built again at every
layout and its skew moves with it, and closing timing at 1.2 GHz is open
work, so this is listed rather than mended here.

Not run
-------

Sign-off's ``grid`` group passed on the final top (7 of 7 items, in the run
that ``spare_cells.rst`` gives). No whole sign-off was run. The deck's DRC
and LVS were not run on the new grid, so the via arrays of the new macro grids, which keep the core grid's
cut pitches, are judged by the router's check alone. ``make
floorplan-match`` compares the supply grid with release 1.1's and must now
differ. It was not run, since release 1.1's build was not made here. The
partition's own drop, 0.4% at most, does not depend on the top's grid and
was not run again.
