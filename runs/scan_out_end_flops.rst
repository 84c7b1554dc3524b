Scan: ``scan_out`` from end flops at the west pins
==================================================

Each top chain used to leave its partition straight for the ``scan_out``
port, so ``scan_out`` was driven by the last flop of a partition chain, up
to 310 um from the west pins. The port is timed at 40% of the period in
func, capture, mbist and tap, which at 833.333 ps leaves 470 ps for the
partition's share, the channel and the port buffer. The partition's layout
therefore timed its ``scan_out`` against an output delay of 625 ps instead
of its constraints' half period, and the path met by 27.8 ps.

Sign-off's timing group on the layout of commit 87f72a5 (both levels laid
out again to ``eco``, run ``so-base-timing``) read, at SS::

   slack  max  output setup  +0.027849  scan_out[13]  u_part2/scan_out[1]
   fail setup/func/SS: -0.024097 ns (at least 0), scan_lockup_4/Q to u_part0/scan_in[4];
        3 of 17142 endpoints miss, by 0.04708 ns in all

The second line is the half-cycle hop from a top segment's lockup latch
into a partition, which this change does not touch.

Fix
---

Each chain now ends in a second lockup latch (``scan_lockup_out_N``) and an
end flop (``scan_end_N``, ``SDFHx1``) on the top's clock, and the end flop
drives ``scan_out`` through its port buffer. The end flop takes the latch's
output on D and SI, so it shifts in capture too. Within a partition the
shorter top segments now go to the longer partition chains, which takes the
chains from 861 to 863 flops to 862 to 863.

The first trial (commit 2e21fa8) placed the latch at the partition's
``scan_out`` pin and the end flop beside the west pins. ``scan_out`` met
with 300 ps to spare, but the latch passes the bit on the falling edge, so
the long hop from it to the end flop had half a cycle (+40.6 ps). That hop also
joins two top cells, and the rule allows a hop over 40 um only across a
partition boundary, so the top's floorplan check failed::

   FAIL  longest scan step in the top       350.0 um                     40 um at most

Commit 86bdea1 puts the latch beside the end flop. The long hop is then
the one out of the partition, which the rule allows and the check does not
count, and the latch lets it run up to its closing edge. The longest step
in the top went back to 21.9 um and the path through the latch to the end
flop met by 245.1 ps.

The end flop also made the partition's tighter output delay unnecessary,
so commit 142e0da removes it and both levels' layouts time ``scan_out``
against the constraints alone. The partition's slow view then gives
``scan_out`` 296 to 446 ps of clock to output at the lightest load, against
262 to 339 ps with the tighter delay, and the path through the latch keeps
138.5 ps at SS. The partition's own closure gains from it.

Results
-------

Sign-off's ``--only timing`` on the top, each run on both levels laid out
again to ``eco`` from the same netlists, and named by its output folder.
Slack in ps, SS for setup and FF for hold, with func, capture, mbist and
tap reading the same figures.

=======================================  ==========  ===========  ===========  ===========
figure                                   before      latch at     latch at     scan_out
                                         (87f72a5)   partition    west pins    delay gone
                                                     (2e21fa8)    (86bdea1)    (142e0da)
=======================================  ==========  ===========  ===========  ===========
``scan_out`` setup                       +27.8       +327.8       +272.8       +326.2
``scan_out`` hold                        +140.7      +46.3        +69.5        +51.8
partition to end flop, setup             --          +40.6        +245.1       +138.5
partition to end flop, hold              --          +36.5        +109.4       +117.6
top worst setup                          -24.1       -20.8        -18.5        -5.7
top worst hold                           +3.0        +5.0         +10.9        +2.9
chain lengths, flops                     861 to 863  862 to 863   862 to 863   862 to 863
longest scan step in the top, um         21.9        350.0        21.9         20.0
sign-off run                             so-base-    so-edge-     so-west-     so-free-
                                         timing      timing       timing       timing
=======================================  ==========  ===========  ===========  ===========

In shift mode every path above has over 4.6 ns in hand. The ``clocks``
check, which holds the registers on port paths near the mean clock arrival,
passed in every run. The worst top setup of the first three runs is the hop
into a partition shown above. In the last it is the partition's own
minimum period, which its slow view gives as 839.0 ps::

   fail min_period/func/SS: -0.005715 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss

That view is written from the ``eco`` stage with placement estimates,
because the view script extracts only a ``route`` or ``final`` stage. With
extracted wires the same partition's minimum period is 820.7 ps (worst
endpoint ``g_lane[1].u_lane.above_low0`` at +12.7 ps), and without the
tighter ``scan_out`` delay its own ECO stage read +12.7 ps in every mode
where it had read +3.1 ps before. The partition's sign-off timing is in
the partition table below.

Sign-off's ``--only timing`` on the partition, before and after the tighter
delay was dropped, passed all eight checks in both runs:

=========================================  ===================  ===================
figure                                     layout at 625 ps     constraints alone
                                           (87f72a5)            (142e0da)
=========================================  ===================  ===================
``scan_out`` setup, against half a period  +193.0 ps            +72.0 ps
worst setup, SS                            +2.1 ps              +20.7 ps
worst hold, FF                             +13.0 ps             +7.5 ps
minimum period, view from estimates        830.9 ps             839.0 ps
minimum period, extracted wires            830.2 ps             820.7 ps
sign-off run                               so-part-base-timing  so-part-timing
=========================================  ===================  ===================

The extracted minimum periods come from a timing session of the layout's
mode on each ``eco`` database with the kit's extraction rules, not from
sign-off.

The shift simulation of ``make check-scan`` passed on the netlists of
commit 86bdea1 and again on those of 142e0da, with 14 chains of 862 flops
and 10 of 863 in the top, each with the length and inversion of the chain
file. On the netlists of 86bdea1 it was also given a chain file with
``scan_end_7`` taken out, and failed there::

   FAIL  chain  7  862 flops (file 861), inverted 0 (file 1), 0 of 929 bits wrong

On the layouts of 142e0da the floorplan check passes at both levels,
``make equiv-final-top`` proves the top's signed netlist equal to the RTL,
and sign-off's ``structure``, ``equiv``, ``rtl`` and ``crossings`` checks
pass on the top (runs ``so-structure`` and ``so-logic``), ``structure``
with 48 listed latches. The three others hold ``scan_en`` and the
partitions' ``scan_in`` at 0 and leave ``scan_out`` out, so the chains
themselves rest on the shift simulation.

Not run
-------

No whole sign-off was run. The gate-level bench, the layout, power and
deck groups and the project's other own checks have not seen the end flops
and latches. Typical corner figures were read but are not listed.

The top's timing still fails at 142e0da, by the partition view's minimum
period above. The hop into a partition that failed before met there by
10.7 ps, but only because the partition's new layout moved its scan inputs,
and nothing in this change holds it.

The top's floorplan check asks for a lockup latch ahead of every partition
only, so it would not notice a chain that leaves a partition without one.
