# Caliper-SFE top level (sfe_top): sign-off configuration

include = "signoff/sfe_top.limits.toml"
design = "designs/sfe_top.json"

# 110,000 cells flat: every tool gets three times its time
patience = 3

# where the partition's views are found
[vars]
part_views = "build/sfe_part"

[files]
synth = "build/syn/top/net/synth.v"
def = "build/sfe_top/final.def"
gds = "build/sfe_top/final.gds"

# the hardened partition, placed four times
[[macro]]
name = "sfe_part"
lef = "$part_views/sfe_part.lef"
gds = "$part_views/final.gds"
lib = { slow = "$part_views/sfe_part_slow.lib", typical = "$part_views/sfe_part_typical.lib", fast = "$part_views/sfe_part_fast.lib" }

# memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# modes, one constraints file read under each
[[mode]]
name = "func"
sdc = ["constraints/sfe_top.sdc"]
vars = { SFE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sfe_top.sdc"]
vars = { SFE_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/sfe_top.sdc"]
vars = { SFE_MODE = "capture" }

[[mode]]
name = "mbist"
sdc = ["constraints/sfe_top.sdc"]
vars = { SFE_MODE = "mbist" }

[[mode]]
name = "tap"
sdc = ["constraints/sfe_top.sdc"]
vars = { SFE_MODE = "tap" }

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains, with a lockup latch into each partition, after the first placement, so each partition's scan_in pins are rewired from the top's scan_in ports to the end of a top segment and are held at 0 for the comparison; the RTL ties scan_out low"

# the only latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands where each chain crosses from the top's clock tree into a partition's"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode takes the core reset straight from the pin in shift and capture, so that the tester controls it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside pin, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, which clears the TAP flops asynchronously; its release leaves the TAP in Test-Logic-Reset, from which only tck edges with tms low move it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
reason = "BIST start bit from the TAP, taken into clk by the sequencer's start synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.busy"]
reason = "BIST done and busy, taken into tck by the TAP's synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass", "u_mbist.fail_map"]
reason = "pass and the failing-macro map are loaded only as done rises and are captured in tck only while the synchronized done is high"

# power sources: written by signoff/power_sources.py from the top's power grid
[power]
sources.VDD = [
  ["M9", 30.08, 7.045],
  ["M9", 30.08, 11.045],
  ["M9", 30.08, 15.045],
  ["M9", 30.08, 19.045],
  ["M9", 22.08, 7.045],
  ["M9", 22.08, 11.045],
  ["M9", 22.08, 15.045],
  ["M9", 22.08, 19.045],
  ["M9", 134.08, 7.045],
  ["M9", 134.08, 11.045],
  ["M9", 134.08, 15.045],
  ["M9", 134.08, 19.045],
  ["M9", 126.08, 7.045],
  ["M9", 126.08, 11.045],
  ["M9", 126.08, 15.045],
  ["M9", 126.08, 19.045],
  ["M9", 230.08, 7.045],
  ["M9", 230.08, 11.045],
  ["M9", 230.08, 15.045],
  ["M9", 230.08, 19.045],
  ["M9", 222.08, 7.045],
  ["M9", 222.08, 11.045],
  ["M9", 222.08, 15.045],
  ["M9", 222.08, 19.045],
  ["M9", 334.08, 7.045],
  ["M9", 334.08, 11.045],
  ["M9", 334.08, 15.045],
  ["M9", 334.08, 19.045],
  ["M9", 326.08, 7.045],
  ["M9", 326.08, 11.045],
  ["M9", 326.08, 15.045],
  ["M9", 326.08, 19.045],
  ["M9", 430.08, 7.045],
  ["M9", 430.08, 11.045],
  ["M9", 430.08, 15.045],
  ["M9", 430.08, 19.045],
  ["M9", 422.08, 7.045],
  ["M9", 422.08, 11.045],
  ["M9", 422.08, 15.045],
  ["M9", 422.08, 19.045],
  ["M9", 78.08, 57.045],
  ["M9", 78.08, 61.045],
  ["M9", 78.08, 65.045],
  ["M9", 78.08, 69.045],
  ["M9", 70.08, 57.045],
  ["M9", 70.08, 61.045],
  ["M9", 70.08, 65.045],
  ["M9", 70.08, 69.045],
  ["M9", 182.08, 57.045],
  ["M9", 182.08, 61.045],
  ["M9", 182.08, 65.045],
  ["M9", 182.08, 69.045],
  ["M9", 174.08, 57.045],
  ["M9", 174.08, 61.045],
  ["M9", 174.08, 65.045],
  ["M9", 174.08, 69.045],
  ["M9", 278.08, 57.045],
  ["M9", 278.08, 61.045],
  ["M9", 278.08, 65.045],
  ["M9", 278.08, 69.045],
  ["M9", 270.08, 57.045],
  ["M9", 270.08, 61.045],
  ["M9", 270.08, 65.045],
  ["M9", 270.08, 69.045],
  ["M9", 382.08, 57.045],
  ["M9", 382.08, 61.045],
  ["M9", 382.08, 65.045],
  ["M9", 382.08, 69.045],
  ["M9", 374.08, 57.045],
  ["M9", 374.08, 61.045],
  ["M9", 374.08, 65.045],
  ["M9", 374.08, 69.045],
  ["M9", 478.08, 57.045],
  ["M9", 478.08, 61.045],
  ["M9", 478.08, 65.045],
  ["M9", 478.08, 69.045],
  ["M9", 470.08, 57.045],
  ["M9", 470.08, 61.045],
  ["M9", 470.08, 65.045],
  ["M9", 470.08, 69.045],
  ["M9", 30.08, 107.045],
  ["M9", 30.08, 111.045],
  ["M9", 30.08, 115.045],
  ["M9", 30.08, 119.045],
  ["M9", 22.08, 107.045],
  ["M9", 22.08, 111.045],
  ["M9", 22.08, 115.045],
  ["M9", 22.08, 119.045],
  ["M9", 134.08, 107.045],
  ["M9", 134.08, 111.045],
  ["M9", 134.08, 115.045],
  ["M9", 134.08, 119.045],
  ["M9", 126.08, 107.045],
  ["M9", 126.08, 111.045],
  ["M9", 126.08, 115.045],
  ["M9", 126.08, 119.045],
  ["M9", 230.08, 107.045],
  ["M9", 230.08, 111.045],
  ["M9", 230.08, 115.045],
  ["M9", 230.08, 119.045],
  ["M9", 222.08, 107.045],
  ["M9", 222.08, 111.045],
  ["M9", 222.08, 115.045],
  ["M9", 222.08, 119.045],
  ["M9", 334.08, 107.045],
  ["M9", 334.08, 111.045],
  ["M9", 334.08, 115.045],
  ["M9", 334.08, 119.045],
  ["M9", 326.08, 107.045],
  ["M9", 326.08, 111.045],
  ["M9", 326.08, 115.045],
  ["M9", 326.08, 119.045],
  ["M9", 430.08, 107.045],
  ["M9", 430.08, 111.045],
  ["M9", 430.08, 115.045],
  ["M9", 430.08, 119.045],
  ["M9", 422.08, 107.045],
  ["M9", 422.08, 111.045],
  ["M9", 422.08, 115.045],
  ["M9", 422.08, 119.045],
]
sources.VSS = [
  ["M9", 82.08, 7.045],
  ["M9", 82.08, 11.045],
  ["M9", 82.08, 15.045],
  ["M9", 82.08, 19.045],
  ["M9", 74.08, 7.045],
  ["M9", 74.08, 11.045],
  ["M9", 74.08, 15.045],
  ["M9", 74.08, 19.045],
  ["M9", 178.08, 7.045],
  ["M9", 178.08, 11.045],
  ["M9", 178.08, 15.045],
  ["M9", 178.08, 19.045],
  ["M9", 170.08, 7.045],
  ["M9", 170.08, 11.045],
  ["M9", 170.08, 15.045],
  ["M9", 170.08, 19.045],
  ["M9", 282.08, 7.045],
  ["M9", 282.08, 11.045],
  ["M9", 282.08, 15.045],
  ["M9", 282.08, 19.045],
  ["M9", 274.08, 7.045],
  ["M9", 274.08, 11.045],
  ["M9", 274.08, 15.045],
  ["M9", 274.08, 19.045],
  ["M9", 378.08, 7.045],
  ["M9", 378.08, 11.045],
  ["M9", 378.08, 15.045],
  ["M9", 378.08, 19.045],
  ["M9", 370.08, 7.045],
  ["M9", 370.08, 11.045],
  ["M9", 370.08, 15.045],
  ["M9", 370.08, 19.045],
  ["M9", 482.08, 7.045],
  ["M9", 482.08, 11.045],
  ["M9", 482.08, 15.045],
  ["M9", 482.08, 19.045],
  ["M9", 474.08, 7.045],
  ["M9", 474.08, 11.045],
  ["M9", 474.08, 15.045],
  ["M9", 474.08, 19.045],
  ["M9", 34.08, 57.045],
  ["M9", 34.08, 61.045],
  ["M9", 34.08, 65.045],
  ["M9", 34.08, 69.045],
  ["M9", 26.08, 57.045],
  ["M9", 26.08, 61.045],
  ["M9", 26.08, 65.045],
  ["M9", 26.08, 69.045],
  ["M9", 130.08, 57.045],
  ["M9", 130.08, 61.045],
  ["M9", 130.08, 65.045],
  ["M9", 130.08, 69.045],
  ["M9", 122.08, 57.045],
  ["M9", 122.08, 61.045],
  ["M9", 122.08, 65.045],
  ["M9", 122.08, 69.045],
  ["M9", 234.08, 57.045],
  ["M9", 234.08, 61.045],
  ["M9", 234.08, 65.045],
  ["M9", 234.08, 69.045],
  ["M9", 226.08, 57.045],
  ["M9", 226.08, 61.045],
  ["M9", 226.08, 65.045],
  ["M9", 226.08, 69.045],
  ["M9", 330.08, 57.045],
  ["M9", 330.08, 61.045],
  ["M9", 330.08, 65.045],
  ["M9", 330.08, 69.045],
  ["M9", 322.08, 57.045],
  ["M9", 322.08, 61.045],
  ["M9", 322.08, 65.045],
  ["M9", 322.08, 69.045],
  ["M9", 434.08, 57.045],
  ["M9", 434.08, 61.045],
  ["M9", 434.08, 65.045],
  ["M9", 434.08, 69.045],
  ["M9", 426.08, 57.045],
  ["M9", 426.08, 61.045],
  ["M9", 426.08, 65.045],
  ["M9", 426.08, 69.045],
  ["M9", 82.08, 107.045],
  ["M9", 82.08, 111.045],
  ["M9", 82.08, 115.045],
  ["M9", 82.08, 119.045],
  ["M9", 74.08, 107.045],
  ["M9", 74.08, 111.045],
  ["M9", 74.08, 115.045],
  ["M9", 74.08, 119.045],
  ["M9", 178.08, 107.045],
  ["M9", 178.08, 111.045],
  ["M9", 178.08, 115.045],
  ["M9", 178.08, 119.045],
  ["M9", 170.08, 107.045],
  ["M9", 170.08, 111.045],
  ["M9", 170.08, 115.045],
  ["M9", 170.08, 119.045],
  ["M9", 282.08, 107.045],
  ["M9", 282.08, 111.045],
  ["M9", 282.08, 115.045],
  ["M9", 282.08, 119.045],
  ["M9", 274.08, 107.045],
  ["M9", 274.08, 111.045],
  ["M9", 274.08, 115.045],
  ["M9", 274.08, 119.045],
  ["M9", 378.08, 107.045],
  ["M9", 378.08, 111.045],
  ["M9", 378.08, 115.045],
  ["M9", 378.08, 119.045],
  ["M9", 370.08, 107.045],
  ["M9", 370.08, 111.045],
  ["M9", 370.08, 115.045],
  ["M9", 370.08, 119.045],
  ["M9", 482.08, 107.045],
  ["M9", 482.08, 111.045],
  ["M9", 482.08, 115.045],
  ["M9", 482.08, 119.045],
  ["M9", 474.08, 107.045],
  ["M9", 474.08, 111.045],
  ["M9", 474.08, 115.045],
  ["M9", 474.08, 119.045],
]
# end of power sources
