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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "u_part*/scan_in*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains, with a lockup latch into each partition, after the first placement, so each partition's scan_in pins are rewired from the top's scan_in ports to the end of a top segment; the RTL ties scan_out low"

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
  ["M9", 22.08, 5.155],
  ["M9", 22.08, 9.155],
  ["M9", 22.08, 13.155],
  ["M9", 22.08, 17.155],
  ["M9", 14.08, 5.155],
  ["M9", 14.08, 9.155],
  ["M9", 14.08, 13.155],
  ["M9", 14.08, 17.155],
  ["M9", 126.08, 5.155],
  ["M9", 126.08, 9.155],
  ["M9", 126.08, 13.155],
  ["M9", 126.08, 17.155],
  ["M9", 118.08, 5.155],
  ["M9", 118.08, 9.155],
  ["M9", 118.08, 13.155],
  ["M9", 118.08, 17.155],
  ["M9", 222.08, 5.155],
  ["M9", 222.08, 9.155],
  ["M9", 222.08, 13.155],
  ["M9", 222.08, 17.155],
  ["M9", 214.08, 5.155],
  ["M9", 214.08, 9.155],
  ["M9", 214.08, 13.155],
  ["M9", 214.08, 17.155],
  ["M9", 326.08, 5.155],
  ["M9", 326.08, 9.155],
  ["M9", 326.08, 13.155],
  ["M9", 326.08, 17.155],
  ["M9", 318.08, 5.155],
  ["M9", 318.08, 9.155],
  ["M9", 318.08, 13.155],
  ["M9", 318.08, 17.155],
  ["M9", 422.08, 5.155],
  ["M9", 422.08, 9.155],
  ["M9", 422.08, 13.155],
  ["M9", 422.08, 17.155],
  ["M9", 414.08, 5.155],
  ["M9", 414.08, 9.155],
  ["M9", 414.08, 13.155],
  ["M9", 414.08, 17.155],
  ["M9", 70.08, 55.155],
  ["M9", 70.08, 59.155],
  ["M9", 70.08, 63.155],
  ["M9", 70.08, 67.155],
  ["M9", 174.08, 55.155],
  ["M9", 174.08, 59.155],
  ["M9", 174.08, 63.155],
  ["M9", 174.08, 67.155],
  ["M9", 166.08, 55.155],
  ["M9", 166.08, 59.155],
  ["M9", 166.08, 63.155],
  ["M9", 166.08, 67.155],
  ["M9", 270.08, 55.155],
  ["M9", 270.08, 59.155],
  ["M9", 270.08, 63.155],
  ["M9", 270.08, 67.155],
  ["M9", 374.08, 55.155],
  ["M9", 374.08, 59.155],
  ["M9", 374.08, 63.155],
  ["M9", 374.08, 67.155],
  ["M9", 366.08, 55.155],
  ["M9", 366.08, 59.155],
  ["M9", 366.08, 63.155],
  ["M9", 366.08, 67.155],
  ["M9", 470.08, 55.155],
  ["M9", 470.08, 59.155],
  ["M9", 470.08, 63.155],
  ["M9", 470.08, 67.155],
  ["M9", 22.08, 105.155],
  ["M9", 22.08, 109.155],
  ["M9", 22.08, 113.155],
  ["M9", 22.08, 117.155],
  ["M9", 14.08, 105.155],
  ["M9", 14.08, 109.155],
  ["M9", 14.08, 113.155],
  ["M9", 14.08, 117.155],
  ["M9", 126.08, 105.155],
  ["M9", 126.08, 109.155],
  ["M9", 126.08, 113.155],
  ["M9", 126.08, 117.155],
  ["M9", 118.08, 105.155],
  ["M9", 118.08, 109.155],
  ["M9", 118.08, 113.155],
  ["M9", 118.08, 117.155],
  ["M9", 222.08, 105.155],
  ["M9", 222.08, 109.155],
  ["M9", 222.08, 113.155],
  ["M9", 222.08, 117.155],
  ["M9", 214.08, 105.155],
  ["M9", 214.08, 109.155],
  ["M9", 214.08, 113.155],
  ["M9", 214.08, 117.155],
  ["M9", 326.08, 105.155],
  ["M9", 326.08, 109.155],
  ["M9", 326.08, 113.155],
  ["M9", 326.08, 117.155],
  ["M9", 318.08, 105.155],
  ["M9", 318.08, 109.155],
  ["M9", 318.08, 113.155],
  ["M9", 318.08, 117.155],
  ["M9", 422.08, 105.155],
  ["M9", 422.08, 109.155],
  ["M9", 422.08, 113.155],
  ["M9", 422.08, 117.155],
  ["M9", 414.08, 105.155],
  ["M9", 414.08, 109.155],
  ["M9", 414.08, 113.155],
  ["M9", 414.08, 117.155],
]
sources.VSS = [
  ["M9", 74.08, 5.155],
  ["M9", 74.08, 9.155],
  ["M9", 74.08, 13.155],
  ["M9", 74.08, 17.155],
  ["M9", 66.08, 5.155],
  ["M9", 66.08, 9.155],
  ["M9", 66.08, 13.155],
  ["M9", 66.08, 17.155],
  ["M9", 170.08, 5.155],
  ["M9", 170.08, 9.155],
  ["M9", 170.08, 13.155],
  ["M9", 170.08, 17.155],
  ["M9", 274.08, 5.155],
  ["M9", 274.08, 9.155],
  ["M9", 274.08, 13.155],
  ["M9", 274.08, 17.155],
  ["M9", 266.08, 5.155],
  ["M9", 266.08, 9.155],
  ["M9", 266.08, 13.155],
  ["M9", 266.08, 17.155],
  ["M9", 370.08, 5.155],
  ["M9", 370.08, 9.155],
  ["M9", 370.08, 13.155],
  ["M9", 370.08, 17.155],
  ["M9", 474.08, 5.155],
  ["M9", 474.08, 9.155],
  ["M9", 474.08, 13.155],
  ["M9", 474.08, 17.155],
  ["M9", 466.08, 5.155],
  ["M9", 466.08, 9.155],
  ["M9", 466.08, 13.155],
  ["M9", 466.08, 17.155],
  ["M9", 26.08, 55.155],
  ["M9", 26.08, 59.155],
  ["M9", 26.08, 63.155],
  ["M9", 26.08, 67.155],
  ["M9", 18.08, 55.155],
  ["M9", 18.08, 59.155],
  ["M9", 18.08, 63.155],
  ["M9", 18.08, 67.155],
  ["M9", 122.08, 55.155],
  ["M9", 122.08, 59.155],
  ["M9", 122.08, 63.155],
  ["M9", 122.08, 67.155],
  ["M9", 114.08, 55.155],
  ["M9", 114.08, 59.155],
  ["M9", 114.08, 63.155],
  ["M9", 114.08, 67.155],
  ["M9", 226.08, 55.155],
  ["M9", 226.08, 59.155],
  ["M9", 226.08, 63.155],
  ["M9", 226.08, 67.155],
  ["M9", 218.08, 55.155],
  ["M9", 218.08, 59.155],
  ["M9", 218.08, 63.155],
  ["M9", 218.08, 67.155],
  ["M9", 322.08, 55.155],
  ["M9", 322.08, 59.155],
  ["M9", 322.08, 63.155],
  ["M9", 322.08, 67.155],
  ["M9", 314.08, 55.155],
  ["M9", 314.08, 59.155],
  ["M9", 314.08, 63.155],
  ["M9", 314.08, 67.155],
  ["M9", 426.08, 55.155],
  ["M9", 426.08, 59.155],
  ["M9", 426.08, 63.155],
  ["M9", 426.08, 67.155],
  ["M9", 418.08, 55.155],
  ["M9", 418.08, 59.155],
  ["M9", 418.08, 63.155],
  ["M9", 418.08, 67.155],
  ["M9", 74.08, 105.155],
  ["M9", 74.08, 109.155],
  ["M9", 74.08, 113.155],
  ["M9", 74.08, 117.155],
  ["M9", 66.08, 105.155],
  ["M9", 66.08, 109.155],
  ["M9", 66.08, 113.155],
  ["M9", 66.08, 117.155],
  ["M9", 170.08, 105.155],
  ["M9", 170.08, 109.155],
  ["M9", 170.08, 113.155],
  ["M9", 170.08, 117.155],
  ["M9", 274.08, 105.155],
  ["M9", 274.08, 109.155],
  ["M9", 274.08, 113.155],
  ["M9", 274.08, 117.155],
  ["M9", 266.08, 105.155],
  ["M9", 266.08, 109.155],
  ["M9", 266.08, 113.155],
  ["M9", 266.08, 117.155],
  ["M9", 370.08, 105.155],
  ["M9", 370.08, 109.155],
  ["M9", 370.08, 113.155],
  ["M9", 370.08, 117.155],
  ["M9", 474.08, 105.155],
  ["M9", 474.08, 109.155],
  ["M9", 474.08, 113.155],
  ["M9", 474.08, 117.155],
  ["M9", 466.08, 105.155],
  ["M9", 466.08, 109.155],
  ["M9", 466.08, 113.155],
  ["M9", 466.08, 117.155],
]
# end of power sources
