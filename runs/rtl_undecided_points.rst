Undecided points of the top's RTL comparison
=============================================

Sign-off's ``rtl`` check compares the top's routed netlist with the RTL
point by point. In the clean run of release 1.0 it proved every point but
five, which it settled by random simulation instead::

   PASS  rtl          7 of 7 items passed, 569 s
           note: compared only with scan_en = 0, u_part*/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
           note: not a full proof: 5 of 24930 compare points rest on 20000 random cycles (u_align.count_word[2], u_align.count_word[3], u_align.count_word[4] and 2 more)

Its report gives "7366 of 7371 registers' next states proved equal to the
RTL" and "0 differences from the RTL in 64 random runs of 20000 cycles".
``points.txt`` names them as ``u_align.count_word[2]`` to ``[6]``. The
functional ECO of release 1.1 does not touch ``sfe_align``, and its run
leaves the same five points open (``signoff run signoff/sfe_top.toml --only
rtl -j 4`` at commit dcc13df: PASS, 5 of 24934 points on random cycles).

The register
------------

``count_word`` is the match count of one selection word in the alignment
pipeline. It is the 7-bit sum of the eight 4-bit byte counts in
``tally_bytes``, each of which is 0 to 8, so the sum is 0 to 64. It has no
reset and no enable. Synthesis kept all 7 bits and all 32 bits of
``tally_bytes`` under their RTL names and polarity, and merged nothing into
them. The register record of the synthesized netlist gives, for example::

   u_align.count_word[2]   kept   u_align.count_word[2]$_DFF_P_   QN   inverted   -

Between the 32 ``tally_bytes`` flops and the 7 ``count_word`` flops the
synthesized netlist holds 45 cells: a carry-save tree of 25 full-adder
cells, 15 inverters, and an AND2, an AND3, two AO32 and an OA21 at the end.
The routed netlist holds the same 45 logic cells and 42 buffers. Bits 0
and 1 are proved. Bits 2 to 6 come out of the deeper levels of the tree.

Cause
-----

The five points are equal to the RTL for every value of their inputs, so
no invariant and no unreachable state is involved. They stay open because
the check gives each point a fixed solver budget, and that budget is too
small for this adder tree in the comparison that the check builds from the
whole top. The help of the check names this case (a restructured
multiplier) as one that rests on random runs.

Three runs show it:

- The cone was cut out of the synthesized netlist and out of the routed
  netlist and compared with the RTL sum in Yosys, with all 32 inputs free.
  That includes byte counts of 9 to 15, which the design can't produce.
  ABC's ``&fraig -x -C 3000``, the check's own first step, reduced both
  comparisons (581 AND nodes) to a constant 0.
- The check writes what it left open to ``abc.rest.aig`` (614 AND nodes,
  5 open outputs). Its log gives the budget::

     &r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; &w abc.rest.aig; ...

  ``&sat -a -z -C 1000000`` on that file proves all five outputs, with an
  average of 15,131 conflicts on the clean run's file (2.2 s) and 13,237 on
  the files of the two runs made for this record, on release 1.0's and
  1.1's layouts (1.2 s), against the 3,000 that the check allows.
- The equivalence checker proves the whole top equal to the RTL, these
  registers included (below).

Why the whole-top comparison is harder than the cone alone was not
examined, because that is inside the sign-off command.

Why the flow is not changed
---------------------------

The check reads the netlist that it exports from the layout, not the
synthesized one. A run against release 1.0's layout with the 1.1 RTL
failed on ``ports: only in the RTL: tdo_en`` although the synthesized
netlist of that moment had ``tdo_en`` (``signoff run signoff/sfe_top.toml
--only rtl -j 4`` in the working tree before the ECO landed, with the 1.1
RTL in ``rtl/``). Release 1.1 keeps 1.0's layout, so a change of synthesis
would reach this check only if the ECO also replaced the adder tree. Sign-off's ``equiv`` check would then have to match two
different adder trees, and there an undecided point fails. The synthesis
notes also say that no setting picks the form of a sum. The one setting
that leaves out the rewrites that are hardest to prove gave the 1.1 top's
netlist byte for byte (sha256 ``28c28aea…``), so it does not help either.
The RTL of 1.1 may change only in the TAP. No change was made.

Proof outside sign-off
----------------------

The equivalence checker was run by hand on the routed netlist that the
check exported, with the partitions' ``scan_in`` pins put back on the
top's ``scan_in`` ports as in the RTL, ``scan_out`` taken off both designs,
``scan_en`` held at 0 and the tap cells left out, as the placed partition's
job does (``tools/README.rst``). The top's clocks and resets are those of
``make equiv-top``. ``make equiv-final-top`` now runs the same job on
the router's netlist (below).

.. list-table::
   :header-rows: 1
   :widths: 50 20 20 10

   * - netlist
     - RTL
     - result
     - time
   * - 1.0 synthesized (``f39f716e…``), built by ``make THREADS=4
       equiv-top`` in the tree of 967319c
     - 1.0
     - equivalent
     - 13.6 s with synthesis
   * - the same, without the synthesis stages as hints
     - 1.0
     - equivalent
     - 4.8 s
   * - 1.0 routed, as the check exported it (``35666fa3…``)
     - 1.0
     - equivalent
     - 16.9 s
   * - 1.1 routed, after the functional ECO (``c0014ef7…``)
     - 1.1
     - equivalent
     - 18.5 s
   * - 1.0 routed, drivers of ``bitmap_tdata[0]`` and ``[1]`` swapped
     - 1.0
     - no answer (exit 2)
     - 1,800 s
   * - 1.0 routed, partitions' ``scan_in`` tied to 0 in both designs
     - 1.0, bit 4 of ``count_word`` inverted
     - no answer (exit 2)
     - 1,800 s

Both bad inputs failed, since the project's equivalence recipe fails on
exit 2 as on a difference, but neither gave a counterexample. The tied form
of the job also proved the good 1.0 netlist (18.0 s). The 1.0 netlist
synthesized in the tree of 967319c equals the release's byte for byte.

The proof as a make target
--------------------------

``make equiv-final-top`` proves the top's signed netlist, ``eco.v`` of its
layout folder, equal to the RTL of the design file, which for release 1.1
is the patched copy in ``build/eco/src``. It reads the router's own netlist
of the ECO stage, not the copy that sign-off exports. ``scan_out`` is taken
off the reference and off a copy of the netlist, and
``checks/rtl_scan_inputs.py`` puts each partition's ``scan_in`` pins in the
copy on the top ports that the reference gives them. The job holds
``scan_en`` at 0, leaves out the tap cells and takes no synthesis stages as
hints. The target is stamped by the content of the netlist, the RTL, the
script and the job, and it fails on every exit of the checker but 0, so no
answer fails as a difference does.

Both runs were made at commit f7be9b2, beside a sign-off run of the top::

   make STAGES_top= THREADS=4 CHECK_DIR=GOOD equiv-final-top
   make STAGES_top= PNR_DIR_top=BAD THREADS=4 CHECK_DIR=FAILED equiv-final-top

``STAGES_top=`` makes make take the routed top as it stands, so that it
checks and rebuilds no layout stage before the proof. The folder ``BAD``
holds a copy of ``eco.v`` in which the output buffer of ``fetch_valid``
(``output11627``, ``BUFx3``) is an ``INVx3``, and an empty ``eco.odb``.

.. list-table::
   :header-rows: 1
   :widths: 40 40 10 10

   * - netlist
     - result
     - target
     - checker
   * - 1.1 signed (``f587f89c…``)
     - equivalent, 2,911 compare points (128 of them outputs)
     - 26.3 s
     - 24.6 s
   * - the same, ``fetch_valid`` inverted at its output buffer
     - not equivalent, a counterexample at ``fetch_valid`` in frame 5
       (exit 1)
     - 45.6 s
     - 43.8 s

The failing run ends with the recipe's line::

   equivalence: exit 1, not proved

A second ``make equiv-final-top`` with nothing changed ran nothing
(0.7 s). The registers are not paired in this job, so ``count_word`` is
proved through its effect on the compare points, the outputs and the pins
of the partitions and memories, and not as a point of its own.

The script was seen to fail on the partition's netlist, which holds no
partition instance::

   scan inputs: not in the netlist: u_part0, u_part1, u_part2, u_part3

Bench runs that reach the register
----------------------------------

``tests/bench/run_count_cover.sh`` runs the twelve bench runs of the design
file in the simulator with the seeds of ``run_sim.sh``, with a cover of
``count_word`` bound into ``sfe_align``. It counts the values that the
register takes while ``count_valid`` is high, from the first reset on. It
was run with ``SIM_THREADS=2`` in a copy of the tree of 967319c with the
two files added. Every run ended in ``BENCH PASS``.

=================  ======  =======================
run                words   values reached, of 65
=================  ======  =======================
workload           1,024   1 (64 only)
widths             2,624   65
prune              816     51
stalls             776     63
batches            1,536   49
slots              640     26
resets             689     55
crossing           1,360   65
bist               144     42
bist_fault         128     43
random, seed 1     2,784   65
random, seed 2     2,064   65
=================  ======  =======================

All values from 0 to 64, and so both values of each of bits 2 to 6, are
reached in ``+test=widths``, ``+test=crossing`` and both random runs. At
commit dcc13df, with release 1.1's design file, the same four runs reach
all 65 values.

No bench checks the value, though. ``count_word`` feeds only the pass-rate
averages that set a group's column order, and that order depends on timing
(the interface specification, section Fetches), so the bench checks only
that each fetch names a live column that the group has not yet fetched.
With bit 4 of ``count_word`` inverted in the RTL, every one of the twelve
runs still ended in ``BENCH PASS``, while the cover counted 5 to 1,024
words above 64 in each run. The unit benches don't check ``rate_count``
either. The five points are therefore covered by the equivalence checker's
proofs above and by the check's random runs, which compare the netlist
with the RTL cycle by cycle, and not by the bench.

Not done
--------

- The comparison that the sign-off check builds was not analysed beyond
  its log and its ``abc.rest.aig``.
- Other synthesis settings, such as barring the full-adder cells, were not
  tried, because each changes the top's netlist far beyond ``sfe_align``.
- No RTL form of the sum that the check could decide was tried.
- ``make equiv-final-top`` is not part of ``make signoff`` or CI, and it
  was not run on release 1.0's top, whose RTL is not the design file's.
