Functional ECO of the top
=========================

Release 1.1 adds the output ``tdo_en`` to the TAP: one register on the
falling edge of ``tck``, cleared by ``trst_n``, that is set in Shift-IR and
Shift-DR. The top is not laid out again. Its layout starts from the routed
top of release 1.0 after its ECO stage, the patch goes in, and the rest of the
layout stays where it is (``flow/README.rst``, Functional ECO of the top).
The partition is built by the same stages as in 1.0 and does not change.

The figures below come from ``make THREADS=8 layout-top gds-top views-top``
at commit 5a3fbb0, with the TAP's 1.1 RTL in the working tree, into empty
layout and synthesis folders given by ``PNR_DIR_top``, ``PNR_DIR_part`` and
``SYN_DIR``, and from ``signoff run`` with ``--only`` on a copy of
``signoff/sfe_top.toml`` that points at those folders. At that commit the
base was release 1.0's tree, extracted from commit 967319c and built by its
own Makefile. Commit e8ca2e0 replaced that with the frozen level ``base``,
which this repository's make builds from the frozen RTL and scripts, and with
the RTL change as ``eco/rtl.patch`` applied to a copy. The same commands in
the working build then gave the same files, byte for byte, as listed below.

Base
----

Both bases equal the clean release run byte for byte: the tree of 967319c
built by its own Makefile in 137 s, and the level ``base`` rebuilt at
e8ca2e0 in ``build/sfe_top_base`` (with the constraints of release 1.1, whose
clock transition limit the layout's mode leaves out, and its ECO script).

=======================  ================================================================
file                     sha256, base builds and release run alike
=======================  ================================================================
top ``eco.def``          ``e7b4cf476367f4665d6e0c1f3ef796d1b8d8d509eafb1e119f55baa5b0052ff7``
top ``eco.v``            ``c5717007a57907135793f9db9ec6db4e7e3a44210b8d5fa24a848a5b706b0c75``
top ``eco.odb``          ``f78e6b55dcc274b2fc831a0c8147c83491e282b254eb1262b93b7a2c6f4e90e2``
top synthesized netlist  ``f39f716e28355999ece1e0283dade548c493c912660b1678e1eccb736468d35e``
=======================  ================================================================

The ECO's ``functional_eco.def``, ``eco.def`` and ``eco.v`` from the frozen
base equal those from the extracted tree.

Patch
-----

Synthesis of the 1.1 RTL changes hundreds of gate types and every generated
name, so ``flow/eco/functional_patch.py`` compares the two netlists by
function. It found the 17,771 compare points of 1.0 unchanged, 15,601 of them
by an exhaustive check of their cones and 2,170 by 4,096 random patterns
only, and 5 new points: the port ``tdo_en`` and the data, clock, set and
clear inputs of ``u_tap.tdo_en$_DFF_NN0_``. Five 1.0 signals serve the new
cones, each proved equal exhaustively. No cell is removed.

==========================  ===============================  ==============================
new cell                    master                           inputs
==========================  ===============================  ==============================
``u_tap.tdo_en$_DFF_NN0_``  ``DFFASRHQNx1_ASAP7_75t_R``      D from ``eco_40093``; clock,
                                                             set and reset from the nearest
                                                             TAP register of the same driver
``eco_40093``               ``AND2x2_ASAP7_75t_R``           ``u_tap.state[2]`` and the 1.0
                                                             gate ``_35079_``
``eco_24293``               ``INVx1_ASAP7_75t_R``            the new register, drives
                                                             ``tdo_en``
==========================  ===============================  ==============================

You can see the script find a change. With one gate of the 1.1 netlist,
``_25591_``, turned from ``AND2x2`` into ``OR2x2`` by ``sed``, it reported
444 changed compare points (the write enable, read enable and addresses of
``u_align.g_memory[0]`` among them) and a patch of 739 new cells, ``eco_25591``
an ``OR2x2_ASAP7_75t_R`` first among them, and 725 removed ones::

   functional_patch: 17771 compare points in both netlists, 444 changed, 5 new, 0 gone
   functional_patch: 739 new cells, 528 reused signals, 725 cells removed; ...

The script reports only what simulation and the exhaustive checks show.
The routed result was compared with the 1.1 synthesized netlist by
sign-off's ``equiv`` check, which passed, so the 2,170 points that rest on
simulation hold in the layout too.

Layout
------

``functional_eco`` placed ``tdo_en`` on M4 at y = 59.544 um, 0.384 um from
``tdo``. The places nearer on the 96 nm pin pitch of that edge hold ``tdi``,
``tck`` and scan pins. A ``BUFx3_ASAP7_75t_R`` like that of ``tdo`` drives
the port. The register took the clock net ``_21481_`` of
``u_tap.instruction[0]`` and the reset and set nets of ``u_tap.bist_start``.
217 fillers were removed around the four new cells, which moved at most
1.13 um in legalization, and 197 were placed again. Nine nets lost their
wires and were routed again with no violation in 5 s: the four new nets and
``_06045_``, ``_19000_``, ``_21481_``, ``net10499`` and ``net167``.

The ECO stage then found the new 250 um wire from ``eco_24293`` to the port
buffer over the slew limit (768 ps against 320 ps) and buffered it with five
``BUFx2`` cells along the channel. Its repair also buffered two 1.0 nets,
``_06756_`` and ``net9891``, with four cells, and resized ``rebuffer9891``,
although the extracted wires held them within their limits. The repair
judges them on global-route estimates. ``flow/eco/layout_changes.py``
compares the base's ``eco.def`` with each result:

=================================  ====================  ===================
item                               after functional_eco  after the ECO stage
=================================  ====================  ===================
1.0 cells in their place           43,584 of 43,584      43,584 of 43,584
1.0 cells resized                  0                     1
cells added                        4                     13
1.0 nets with unchanged wiring     41,794 of 41,803      41,791 of 41,803
                                   (99.978%)             (99.971%)
1.0 nets with changed pins         5                     7
1.0 nets moved by the router only  4                     5
nets added                         4                     13
ports                              704 kept, 1 added     704 kept, 1 added
=================================  ====================  ===================

The router moved the wires of ``_07523_``, ``_09539_``, ``net8375`` and
``trst_n`` to make way, and in the ECO stage also ``net3795``.

.. image:: ../doc/images/sfe_top_functional_eco.png
   :width: 640
   :alt: the new cells beside the TAP, highlighted, with the rerouted nets

The picture shows 26 x 20 um of the top region around the new cells
(highlighted) with the nine nets that were routed again. It was made by
``flow/eco/region_picture.tcl`` under ``openroad -gui`` with
``QT_QPA_PLATFORM=offscreen``, ``PICTURE_AREA="186 2 212 22"`` and
``PICTURE_RESOLUTION=0.03``.

Timing
------

The ECO stage's own timing on extracted wires, worst slack in ps, before the
ECO (1.0's ECO stage) and after the functional ECO and its repair:

===============  ==============  ==============  ==============
scene            1.0 setup/hold  functional ECO  after repair
===============  ==============  ==============  ==============
func SS          67.6 / 36.5     67.6 / 36.5     67.6 / 36.5
func FF          244.5 / 3.7     244.5 / 3.7     244.5 / 3.7
shift SS         3,444.9 / 36.5  3,338.1 / 36.5  3,396.7 / 36.5
shift FF         3,723.4 / 3.7   3,676.2 / 3.7   3,702.6 / 3.7
capture, mbist,  as func         as func         as func
tap
slew and load    0               2               0
===============  ==============  ==============  ==============

Sign-off's ``slack`` and ``electrical`` checks passed on the result, setup
+71.2 ps and hold +3.0 ps over every mode and corner (1.0: +71.2 ps and
+3.1 ps), and so did ``equiv``, ``rtl``, ``structure``, ``placement`` and
``routing``. The ``rtl`` check still rests on random cycles for the same 5
points as in 1.0, now of 24,934.

Two faults of the ECO stage came to light here and are fixed in
``flow/eco/eco.tcl``. Its count of slew and load violations read the limit
report, which only prints, so the count was always 0 and the 1.0 stage never
saw such a miss: it now asks the timer. And a repair for the two slew misses
alone put 1,056 hold buffers into the top, because the hold repair also pads
ends that meet hold narrowly; setup and hold are now repaired only where a
scene misses its margin. With both fixes the partition's ECO stage found
nothing to fix, and its ``eco.odb`` and ``eco.def`` are unchanged.

Partition
---------

The partition's files of the base build and of the 1.1 build:

================================  ==========================  =======
file                              sha256, first 16 digits     1.1
================================  ==========================  =======
RTL, each of its 10 files         equal file by file          same
synthesized netlist               ``4d85660c2f53dd37``        same
``eco.def``                       ``02a9d39f0e03e68b``        same
``eco.odb``                       ``c31c38a637629a9d``        same
``eco.v``                         ``5bcdd52d08c5a3cd``        same
``sfe_part.lef``                  ``0e92e9b57804e772``        same
``sfe_part.sdc``                  ``6315adafe712fd9d``        same
``sfe_part_slow.lib``             ``9a0a6601c16ff015``        same
``sfe_part_typical.lib``          ``c930087532dee503``        same
``sfe_part_fast.lib``             ``c3baa2e44e62687f``        same
``eco.gds``, dates zeroed         ``756b9f4c41be7f16``        same
================================  ==========================  =======

The GDS is not byte-identical: the stream carries the time at which it was
written in its library and structure records, and 532 bytes differ. With
those dates zeroed (``flow/eco/gds_hash.py``) the GDS of the base build, of
the 1.1 build and of the release run are equal.

Both counting scripts were seen to fail on bad input. ``layout_changes.py``
counted 43,583 cells in place and 1 moved when ``u_tap.tdo$_DFF_NN0_`` was
shifted by one site in a copy of the base DEF, and stopped with exit 1 on a
DEF cut after 100 lines ("has no COMPONENTS section"). ``gds_hash.py``
stopped with exit 1 on a text file ("does not begin with a GDS header") and
on the partition's GDS cut at 2 MB ("bad record").

Step times
----------

==========================  ======
step                        time
==========================  ======
base (whole 1.0 build)      137 s
functional patch            15 s
functional_eco              5 s
ECO stage with repair       25 s
top GDS                     68 s
sign-off slack, electrical  227 s
==========================  ======

Not run
-------

The whole sign-off of the top was not run, nor its ``drc``, ``lvs``,
``antenna``, ``ir``, ``power`` and ``clocks`` checks, nor the project's own
checks on this layout. The constraints of 1.1 (a clock transition limit)
were not yet in place. ``make floorplan-check-top`` and
``placed-check-top`` have no placed top of their own any more, since the
top's placement happens in the base build.
