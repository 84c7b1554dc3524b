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

===================  ========  =====  ========  =========  ========  ========  =====  =========  ========================
run                  level     stage  WNS ps    TNS ps     hold ps   overflow  DRC    area um²   record
===================  ========  =====  ========  =========  ========  ========  =====  =========  ========================
first placement      sfe_part  place  +69.7     0          --        --        --     5,583      ``place_scan_paths.rst``
first placement      sfe_top   place  -129.9    -1,366.9   --        --        --     50,542     ``place_scan_paths.rst``
scan paths shortened sfe_part  place  +49.2     0          --        --        --     5,586      ``place_scan_paths.rst``
scan paths shortened sfe_top   place  +42.7     0          --        --        --     50,643     ``place_scan_paths.rst``
===================  ========  =====  ========  =========  ========  ========  =====  =========  ========================
