Layout runs
===========

One row for each layout run that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) in the layout's mode, with placement parasitics
and ideal clocks at ``place``. Hold is read at the fast corner once a tree
is built. Overflow is that of global routing, DRC the detailed router's
violations. Area is the router's design area, which at the top counts the
four partitions and the memories. Figures that rest on the SRAMs' typical-only
Liberty are estimates. A dash means that the run did not reach the stage that
gives the figure.

======================  ========  =====  ========  =========  ========  ========  =====  =========  ========================
run                     level     stage  WNS ps    TNS ps     hold ps   overflow  DRC    area um²   record
======================  ========  =====  ========  =========  ========  ========  =====  =========  ========================
first placement         sfe_part  place  +69.7     0          --        --        --     5,583      ``place_scan_paths.rst``
first placement         sfe_top   place  -129.9    -1,366.9   --        --        --     50,542     ``place_scan_paths.rst``
scan paths shortened    sfe_part  place  +49.2     0          --        --        --     5,586      ``place_scan_paths.rst``
scan paths shortened    sfe_top   place  +42.7     0          --        --        --     50,643     ``place_scan_paths.rst``
first route             sfe_part  route  +41.4     0          +3.7      0         0      5,790      ``route_both_levels.rst``
first route             sfe_top   route  --        --         --        --        --     --         ``route_both_levels.rst``
pins on track           sfe_top   route  -63.4     -194.5     +0.6      0         276    51,339     ``route_both_levels.rst``
edges cleared           sfe_top   route  +100.2    0          +4.4      0         0      51,059     ``route_both_levels.rst``
ports buffered          sfe_part  route  +20.3     0          +3.9      0         0      5,733      ``route_both_levels.rst``
ports buffered          sfe_top   route  +73.6     0          +6.5      0         0      51,299     ``route_both_levels.rst``
memory clock twins      sfe_part  route  +36.5     0          +8.4      0         0      5,738      ``route_both_levels.rst``
memory clock twins      sfe_top   route  +19.1     0          +3.6      0         0      51,256     ``route_both_levels.rst``
partition resized       sfe_part  route  +41.4     0          +11.6     0         0      5,745      ``partition_resize.rst``
partition resized       sfe_top   route  +65.4     0          +8.1      0         0      54,175     ``partition_resize.rst``
whole sign-off          sfe_part  final  +41.4     0          +11.6     --        0      5,700      ``signoff_final.rst``
grid widened            sfe_top   final  +43.3     0          -1.9      --        0      --         ``signoff_final.rst``
ECO trial on that top   sfe_top   eco    +30.0     0          +11.8     --        0      --         ``grid_and_eco.rst``
density 0.38            sfe_part  final  +53.0     0          +8.2      --        0      5,733      ``partition_density.rst``
M7 at 5.4 um, ECO       sfe_top   route  +67.6     0          +3.7      --        0      54,216     ``grid_and_eco.rst``
clean make signoff      sfe_part  eco    +41.4     0          +11.6     --        0      5,745      ``signoff_release.rst``
clean make signoff      sfe_top   eco    +71.2     0          +3.1      --        0      --         ``signoff_release.rst``
functional ECO (1.1)    sfe_top   eco    +71.2     0          +3.0      --        0      --         ``functional_eco.rst``
833 ps, 1.3 RTL         sfe_top   eco    -24.1     -47.1      +3.0      --        --     --         ``top_retiming.rst``
833 ps, retimed RTL     sfe_top   eco    -17.5     -27.9      +6.8      --        0      --         ``top_retiming.rst``
before end flops        sfe_part  eco    +2.1      0          +13.0     --        0      5,724      ``scan_out_end_flops.rst``
before end flops        sfe_top   eco    -24.1     -47.1      +3.0      --        0      53,195     ``scan_out_end_flops.rst``
end latch at partition  sfe_top   eco    -20.8     -26.6      +5.0      --        0      53,218     ``scan_out_end_flops.rst``
end latch at west pins  sfe_top   eco    -18.5     -27.8      +10.9     --        0      53,283     ``scan_out_end_flops.rst``
scan_out delay dropped  sfe_part  eco    +20.7     0          +7.5      --        0      5,786      ``scan_out_end_flops.rst``
scan_out delay dropped  sfe_top   eco    -5.7      -22.9      +2.9      --        0      53,234     ``scan_out_end_flops.rst``
833 ps, no spares       sfe_part  eco    -6.0      --         +13.2     --        0      5,724      ``spare_cells.rst``
spare cells             sfe_part  eco    +8.2      0          +11.2     --        0      5,755      ``spare_cells.rst``
833 ps, grid of 1.3     sfe_top   eco    -30.1     --         +4.3      --        --     --         ``grid_m7.rst``
spares, grid of 1.3     sfe_top   eco    -10.3     --         +6.4      --        0      53,242     ``grid_m7.rst``
M7 at 2.7 um            sfe_top   eco    -13.4     --         +6.6      --        0      --         ``grid_m7.rst``
M7, M5 over memories    sfe_top   eco    -26.6     --         +13.0     --        0      53,248     ``grid_m7.rst``
1.4 clean make signoff  sfe_part  eco    +38.3     0          +11.5     --        0      --         ``release_1_4.rst``
1.4 clean make signoff  sfe_top   eco    0.0       0          +5.6      --        0      --         ``release_1_4.rst``
1.4 release run         sfe_part  eco    +38.3     0          +11.5     --        0      --         ``release_1_4.rst``
1.4 release run         sfe_top   eco    0.0       0          +5.6      --        0      --         ``release_1_4.rst``
1.5 revision, plan 1    sfe_top   eco    -123.1    --         +6.6      --        0      --         ``metal_revision.rst``
1.5 revision, plan 2    sfe_top   eco    -0.0      0          +6.6      --        0      --         ``metal_revision.rst``
1.5 timing, plan 2      sfe_top   eco    0.0       0          +5.6      --        --     --         ``metal_revision.rst``
1.5 clean make signoff  sfe_part  eco    +38.3     0          +11.5     --        0      --         ``release_1_5.rst``
1.5 clean make signoff  sfe_top   eco    0.0       0          +5.6      --        0      --         ``release_1_5.rst``
1.5 release run         sfe_part  eco    +38.3     0          +11.5     --        0      --         ``release_1_5.rst``
1.5 release run         sfe_part  eco    +38.3     0          +11.5     --        0      --         ``release_1_5.rst``
1.5 release run         sfe_top   eco    0.0       0          +5.6      --        0      --         ``release_1_5.rst``
1.6 run 1, coupling     sfe_part  eco    -28.3     --         +6.2      0         0      5,907      ``signal_integrity.rst``
1.6 run 2, rules        sfe_part  eco    +12.5     0          +7.4      0         0      5,932      ``signal_integrity.rst``
1.6 run 2, rules        sfe_top   eco    -97.1     --         +2.9      0         0      53,665     ``signal_integrity.rst``
1.6 run 3, bus spaced   sfe_top   route  -182.6    --         --        0         --     53,743     ``signal_integrity.rst``
1.6 run 3b, ECO buffer  sfe_top   eco    -4.8      --         +3.1      0         0      53,652     ``signal_integrity.rst``
1.6 run 4, no HB cells  sfe_part  eco    +25.8     0          +6.1      0         0      6,052      ``signal_integrity.rst``
1.6 run 4, no HB cells  sfe_top   eco    -18.9     --         -11.8     0         0      53,831     ``signal_integrity.rst``
1.6 run 5, ports fixed  sfe_top   eco    -30.6     --         -11.9     0         0      53,436     ``signal_integrity.rst``
1.6 run 6, cell swap    sfe_top   eco    +2.5      0          +3.1      0         0      53,652     ``signal_integrity.rst``
1.6 run 7, hold at ECO  sfe_top   eco    -24.1     --         +3.2      0         0      53,576     ``signal_integrity.rst``
1.6 run 8, hold taken   sfe_top   eco    -40.9     --         +1.2      0         0      53,705     ``signal_integrity.rst``
1.6 run 9, 6 ps hold    sfe_top   eco    +0.9      0          +5.8      0         0      53,652     ``signal_integrity.rst``
1.6 final, guard 8 ps   sfe_top   eco    +3.8      0          +5.7      0         0      --         ``signal_integrity.rst``
1.6 clean make signoff  sfe_part  eco    +65.2     0          +12.3     --        0      --         ``release_1_6.rst``
1.6 clean make signoff  sfe_top   eco    0.0       0          +8.4      --        0      --         ``release_1_6.rst``
======================  ========  =====  ========  =========  ========  ========  =====  =========  ========================

The top's first route stopped in detailed routing on partition pins without
an access point, so it gave no figures. From ``route`` on, setup is read at
SS and hold at FF, each corner alone, on extracted wires. The rows
memory clock twins (partition) and partition resized (both levels) are
sign-off's own figures over every mode, the others the layout's mode on the
router's extraction, and the ``final`` rows of the whole sign-off and the
grid widening and the two ``eco`` rows of the clean run are sign-off's whole
runs (area there is the partition's cells and macros; the top's run gives
no design area). The ECO trial is the ECO stage's own timing in every mode
on sign-off's parasitics, and the row density 0.38 is sign-off's ``--only
slack,electrical`` on that trial layout, as is the row functional ECO
(1.1). The row M7 at 5.4 um gives the ECO stage's figures before it found nothing to fix. The two rows at 833 ps and the six rows of
``scan_out_end_flops.rst`` are sign-off's ``--only timing`` over every mode,
at 833.333 ps, with the partition's views of one layout, and the router's
area at ``route``. The six rows of release 1.4's spare cells and grid, at a
clock of 833.333 ps, give the ECO stage's own worst slack over every mode
after its repair, and area there is the router's design area at global
routing. The two rows of release 1.4's clean run are sign-off's whole runs
at 305024b, whose top setup of 0.0 ps is that of the exit lockup latches,
which borrow; the clean run at 7e3b93e gave the same figures. The two rows
of release 1.4's release run are sign-off's ``--release`` runs on that
clean run's build at 7e3b93e. Overflow counts gcell edges over the layers' full capacity. The
release 1.5 rows are of the top's metal-only revision of release 1.4's
routed top: the two plan rows give the revision stage's own timing over
every mode on its extraction (plan 1's worst end is a revised clock gate,
plan 2's the exit lockup latches, with the gates at +46.2 ps or more), the
timing row sign-off's ``--only`` timing checks of plan 2, the clean run
rows sign-off's whole runs at 801deab, and the three release run rows
the partition's ``--release`` run on that build at 793dd5b and both
levels' ``--release`` runs on the same build at d15669d, which is release
1.5.
The 1.6 run rows give the ECO's own timing with the coupling of switching
neighbours on its own extraction, where setup and hold are the worst scene
after the ECO (run 3 its global-route figure); overflow counts gcell edges
over their real capacity, none in every run. The 1.6 clean rows give
sign-off's plain timing: the partition's run at a8cd27c and the top's at
65f0541 on the same build.
