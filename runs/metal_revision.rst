Metal-only revision of the top (release 1.5)
============================================

Release 1.5 changes two things on release 1.4's routed top, in metal only:
the 15 self-gated ``sfe_pipe`` register groups (the BIST command and fail
pipes) get the core reset into their clock gates' enable, and the TAP's
IDCODE reads version 2 (``0x25FE0001``). The RTL carries both changes
first (``rtl/wrappers/sfe_pipe.sv``, ``rtl/test/sfe_tap.sv``), and the
revised netlist is proved equal to it. This record gives the plan, the two
attempts and the revised layout's figures from the revision stage. The
sign-off figures are in the release notes.

Base
----

``make release-1.4`` rebuilds release 1.4 from commit 7e3b93e into
``build/releases/1.4`` (330 s on 8 threads). The Makefile copies its top
``eco.odb``, ``eco.def`` and ``eco.v`` into ``build/sfe_top`` as
``base.*``. The stage ``flow/sfe_top/revision.tcl`` opens ``base.odb``,
makes the connections of the plan, routes the changed nets and saves the
signed database under the ECO stage's name (``eco.odb``). It checks that
each listed spare is free (every input on its group's tie net, no output
net) and that no cell was added, removed or changed in master, place or
orientation. No repair runs on the revised database.

Plan
----

``flow/revision/plan.py`` reads the base DEF and writes the two files that
the stage reads, ``flow/sfe_top/revision_spares.tsv`` (the spares taken)
and ``flow/sfe_top/revision_edits.tsv`` (each pin, the net it leaves and
the net it joins). Both are generated and say so. Run it again only if the
base changes.

Each of the 24 spare groups holds two INVx1, BUFx2, NAND2x1, NOR2x1,
AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1 and DFFHQNx1 with a TIEHI and
a TIELO, on a grid of about 20 um over the top region.

Pipe clock gates
~~~~~~~~~~~~~~~~

The new enable is the present enable OR the core reset. A group can carry
it three ways: its AO22 as an OR of the enable and the active-high reset
(both other inputs stay on the group's TIEHI), its NOR2 with the same and
its first inverter after it, or its second inverter on the enable and its
NAND2 with ``core_rst_n``. The plan assigns gates to these slots at the
least total wire (Hungarian method), with each spare's output wire counted
twice because an x1 cell drives it. The reset is taken from the nearest pin
of a net of the right polarity within two cells of the synchronizer's
selector ``u_reset_sync.u_bypass``, since the gates see the clock about
120 ps before the registers that the deeper buffers serve.

==============================  ========================  =============  ============  ===========
pipe                            spare                     kind           reset net     routed wire
==============================  ========================  =============  ============  ===========
``g_align_bist[0].u_command``   ``spare_0_mux2``          AO22           ``net15142``  30.0 um
``g_align_bist[1].u_command``   ``spare_4_nor2``, inv0    NOR2 and INV   ``net15143``  16.6 um
``g_align_bist[2].u_command``   ``spare_5_mux2``          AO22           ``net15143``  1.7 um
``g_align_bist[3].u_command``   ``spare_5_nor2``, inv0    NOR2 and INV   ``net15143``  16.4 um
``g_part[0].u_command``         ``spare_20_mux2``         AO22           ``net15140``  10.1 um
``g_part[0].u_fail``            ``spare_16_mux2``         AO22           ``_12580_``   2.6 um
``g_part[1].u_command``         ``spare_0_nor2``, inv0    NOR2 and INV   ``net15142``  8.4 um
``g_part[1].u_fail``            ``spare_2_nor2``, inv0    NOR2 and INV   ``_12580_``   12.0 um
``g_part[2].u_command``         ``spare_23_mux2``         AO22           ``net15140``  5.0 um
``g_part[2].u_fail``            ``spare_3_inv1``, nand2   INV and NAND2  ``_12581_``   8.9 um
``g_part[3].u_command``         ``spare_1_mux2``          AO22           ``net15143``  6.9 um
``g_part[3].u_fail``            ``spare_3_nor2``, inv0    NOR2 and INV   ``_12580_``   13.1 um
``u_align_fail``                ``spare_3_mux2``          AO22           ``_12580_``   19.5 um
``u_summary_command``           ``spare_21_mux2``         AO22           ``net15140``  15.2 um
``u_summary_fail``              ``spare_2_mux2``          AO22           ``_12580_``   6.2 um
==============================  ========================  =============  ============  ===========

Each gate is ``PIPE.g_stages.u_gate.u_cell``. The routed wire is that of the new nets (the spare's output, and between
the two spares where there are two). The enables and the reset nets that
gain a pin are routed again as well; ``build/sfe_top/revision.rpt`` lists
every changed net with its length before and after.

IDCODE
~~~~~~

The TAP's data register captures IDCODE through one gate per bit. Bit 28's
next state is the inverse of an AO221 whose third term is "capture and not
IDCODE", which clears it on capture under any other instruction. That pin
moves to the capture state itself, an existing net, so bit 28 captures 0
under every instruction: no spare is needed. Bit 29 must capture 1 under
IDCODE alone. It takes an OAI21 on "not capture" and "not IDCODE", both
existing nets, with an inverter on its present next state as the third
input, so that it loads "capture and IDCODE" or what it loaded before. Both
are group 2's (``spare_2_oai21``, ``spare_2_inv1``), 8.5 um from the
register, with 7.2 um and 1.5 um of new wire. The architecture's NOR2 and
inverter would give "capture and IDCODE" but no OR with the present next
state, so the OAI21 takes the NOR2's place.

Attempts
--------

============================================  ==================================  ============================
attempt                                       worst setup at the 15 gates (SS)    result
============================================  ==================================  ============================
1. an inverter on each enable and a NAND2     -123.1 ps (``g_align_bist[0]``),    rejected
   with ``core_rst_n`` in one group each,     four gates negative, capture
   reset from the nearest true-polarity pin   mode -16.9 ps
2. AO22, NOR2 or NAND2 slots, reset within    +46.2 ps (``g_part[3].u_command``)  taken
   two cells of the selector
============================================  ==================================  ============================

The first attempt followed the plan's inverter and NAND2 for every gate.
With one NAND2 in each group, the gates clustered near the TAP and the
reset synchronizer took groups up to 44 um away, and four took their reset
from buffers five cells down the tree, where it arrives at 1,054 ps against
a requirement of 1,050 ps at the gate (the gate's clock arrives 118 ps
before the launching flop's). The path::

   u_reset_sync.release_second$_DFF_P_/QN    491.5
   u_reset_sync.u_bypass/Y                   606.0
   load_slew15167/Y                         1054.4
   spare_9_nand2/Y                          1167.7
   g_align_bist[0].u_command...u_cell/ENA   1173.3   required 1050.2   slack -123.1

The second attempt gives each group up to three slots and takes the reset
at most two cells after the selector (arrival 639 to 740 ps in the base).
The figures of the revision stage, on its own extraction, at every gate:

=====================  ===================  ===================
scene                  worst setup (gates)  worst hold (gates)
=====================  ===================  ===================
func, slow             +46.2 ps             +175.5 ps
func, fast             +423.3 ps            +96.1 ps
=====================  ===================  ===================

The whole top reads the same worst figures as the base in every scene:
setup -0.0 ps at SS (the exit lockup latches, which borrow), hold +6.6 ps at
FF.

Frozen figures
--------------

Sign-off's ``frozen`` check (``--only frozen,equiv,rtl,structure`` on the
revised top) passed with ``base_layers``, ``pins`` and ``outline`` kept:
0 cells added, 0 removed, 0 resized, 0 moved, 64 nets rerouted. ``equiv``
and ``rtl`` passed against the revised RTL, and ``make equiv-final-top``
proved the revised netlist equal to the RTL in 31 s.
