# Caliper-SFE partition (sfe_part): sign-off configuration

include = "signoff/sfe_part.limits.toml"
design = "designs/sfe_part.json"

[files]
synth = "build/syn/part/net/synth.v"
def = "build/sfe_part/eco.def"
gds = "build/sfe_part/eco.gds"

# Release 1.6 is a base-layer spin of release 1.5, which make release-1.5
# rebuilds from its commit. The pins and the outline stay release 1.5's, so
# that the top and a chip keep their connections to the partition.
[frozen]
start = "build/releases/1.5/build/sfe_part/eco.def"
keep = ["pins", "outline"]

# page buffers, with the project's own model
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# the top's memories, which the partition's bench runs around it
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# port budgets, derived from the top's in constraints/sfe_part.sdc: the top
# registers every partition port next to the edge, so each side of a port
# path gets half the period
[[timing.port]]
name = ["rst_n", "page_*", "cfg_*", "sel_*", "bist_*", "scan_*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads of every port, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# modes, one constraints file read under each
[[mode]]
name = "func"
sdc = ["constraints/sfe_part.sdc"]
vars = { SFE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sfe_part.sdc"]
vars = { SFE_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/sfe_part.sdc"]
vars = { SFE_MODE = "capture" }

[[mode]]
name = "mbist"
sdc = ["constraints/sfe_part.sdc"]
vars = { SFE_MODE = "mbist" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after the first placement; the RTL ties scan_out low"

[power]
# The steady window of +test=workload (specification, Power): first beat
# of the 17th page to that of the 17th from the end, read from the figures
# that the run prints, so that it follows the clock period
from_ns = "power_window_from_ns"
to_ns = "power_window_to_ns"

# Faults of the project's own checks
# Each script damages a built file in sign-off's copy of the project, and
# the own check that runs next must fail with the message given. Both checks
# judge the top as well, so its files are needed too.

# the scan input of the middle flop of chain 3 tied low in the partition's netlist
[[fault]]
name = "scan_link_tied"
build = "tclsh tests/faults/scan_link_tied.tcl"
command = "SIM_THREADS=4 make --no-print-directory THREADS=4 check-scan"
says = "marker never seen"
needs = ["build/sfe_part/eco.v", "build/sfe_top/eco.v"]

# the west page buffer mirrored in the partition's DEF, which the floorplan
# check of the signed layout must catch (the check that check-targets runs
# on each level, here on the partition alone, since check-targets also
# judges the top's hold buffers, a listed miss of release 1.6)
[[fault]]
name = "page_buffer_turned"
build = "tclsh tests/faults/page_buffer_turned.tcl"
command = "make --no-print-directory floorplan-signed-part"
says = "FAIL  page buffer orientation"
needs = ["build/sfe_part/eco.odb", "build/sfe_part/eco.def", "build/sfe_top/eco.odb", "build/sfe_top/eco.def",
  "build/sfe_part/sfe_part_slow.lib", "build/sfe_part/sfe_part_typical.lib", "build/sfe_part/sfe_part_fast.lib"]

# 3,500 BUFx2 named as the ECO's hold fix names its buffers, added to the
# partition's signed database, which the hold-buffer count of the cell
# targets must take as hold cells (on the partition alone, as above)
[[fault]]
name = "eco_hold_buffers"
build = "make --no-print-directory fault-database FAULT=eco_hold_buffers"
command = "make --no-print-directory cells-signed-part"
says = "FAIL  hold buffers sfe_part"
needs = ["build/sfe_part/eco.odb"]
