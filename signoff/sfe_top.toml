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
def = "build/sfe_top/eco.def"
gds = "build/sfe_top/eco.gds"

# the hardened partition, placed four times
[[macro]]
name = "sfe_part"
lef = "$part_views/sfe_part.lef"
gds = "$part_views/eco.gds"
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

[power]
# The steady window of +test=workload (specification, Power): first beat
# of the 17th page to that of the 17th from the end, as the run prints them
# (FIGURE power_window_from_ns and power_window_to_ns).
from_ns = 713.5
to_ns = 3728.5
# power sources: written by signoff/power_sources.py from the top's power grid
sources.VDD = [
  ["M9", 29.08, 7.045],
  ["M9", 29.08, 11.045],
  ["M9", 29.08, 15.045],
  ["M9", 29.08, 19.045],
  ["M9", 23.08, 7.045],
  ["M9", 23.08, 11.045],
  ["M9", 23.08, 15.045],
  ["M9", 23.08, 19.045],
  ["M9", 131.08, 7.045],
  ["M9", 131.08, 11.045],
  ["M9", 131.08, 15.045],
  ["M9", 131.08, 19.045],
  ["M9", 125.08, 7.045],
  ["M9", 125.08, 11.045],
  ["M9", 125.08, 15.045],
  ["M9", 125.08, 19.045],
  ["M9", 233.08, 7.045],
  ["M9", 233.08, 11.045],
  ["M9", 233.08, 15.045],
  ["M9", 233.08, 19.045],
  ["M9", 227.08, 7.045],
  ["M9", 227.08, 11.045],
  ["M9", 227.08, 15.045],
  ["M9", 227.08, 19.045],
  ["M9", 221.08, 7.045],
  ["M9", 221.08, 11.045],
  ["M9", 221.08, 15.045],
  ["M9", 221.08, 19.045],
  ["M9", 329.08, 7.045],
  ["M9", 329.08, 11.045],
  ["M9", 329.08, 15.045],
  ["M9", 329.08, 19.045],
  ["M9", 323.08, 7.045],
  ["M9", 323.08, 11.045],
  ["M9", 323.08, 15.045],
  ["M9", 323.08, 19.045],
  ["M9", 431.08, 7.045],
  ["M9", 431.08, 11.045],
  ["M9", 431.08, 15.045],
  ["M9", 431.08, 19.045],
  ["M9", 425.08, 7.045],
  ["M9", 425.08, 11.045],
  ["M9", 425.08, 15.045],
  ["M9", 425.08, 19.045],
  ["M9", 83.08, 57.045],
  ["M9", 83.08, 61.045],
  ["M9", 83.08, 65.045],
  ["M9", 83.08, 69.045],
  ["M9", 77.08, 57.045],
  ["M9", 77.08, 61.045],
  ["M9", 77.08, 65.045],
  ["M9", 77.08, 69.045],
  ["M9", 71.08, 57.045],
  ["M9", 71.08, 61.045],
  ["M9", 71.08, 65.045],
  ["M9", 71.08, 69.045],
  ["M9", 179.08, 57.045],
  ["M9", 179.08, 61.045],
  ["M9", 179.08, 65.045],
  ["M9", 179.08, 69.045],
  ["M9", 173.08, 57.045],
  ["M9", 173.08, 61.045],
  ["M9", 173.08, 65.045],
  ["M9", 173.08, 69.045],
  ["M9", 281.08, 57.045],
  ["M9", 281.08, 61.045],
  ["M9", 281.08, 65.045],
  ["M9", 281.08, 69.045],
  ["M9", 275.08, 57.045],
  ["M9", 275.08, 61.045],
  ["M9", 275.08, 65.045],
  ["M9", 275.08, 69.045],
  ["M9", 383.08, 57.045],
  ["M9", 383.08, 61.045],
  ["M9", 383.08, 65.045],
  ["M9", 383.08, 69.045],
  ["M9", 377.08, 57.045],
  ["M9", 377.08, 61.045],
  ["M9", 377.08, 65.045],
  ["M9", 377.08, 69.045],
  ["M9", 371.08, 57.045],
  ["M9", 371.08, 61.045],
  ["M9", 371.08, 65.045],
  ["M9", 371.08, 69.045],
  ["M9", 479.08, 57.045],
  ["M9", 479.08, 61.045],
  ["M9", 479.08, 65.045],
  ["M9", 479.08, 69.045],
  ["M9", 473.08, 57.045],
  ["M9", 473.08, 61.045],
  ["M9", 473.08, 65.045],
  ["M9", 473.08, 69.045],
  ["M9", 29.08, 107.045],
  ["M9", 29.08, 111.045],
  ["M9", 29.08, 115.045],
  ["M9", 29.08, 119.045],
  ["M9", 23.08, 107.045],
  ["M9", 23.08, 111.045],
  ["M9", 23.08, 115.045],
  ["M9", 23.08, 119.045],
  ["M9", 131.08, 107.045],
  ["M9", 131.08, 111.045],
  ["M9", 131.08, 115.045],
  ["M9", 131.08, 119.045],
  ["M9", 125.08, 107.045],
  ["M9", 125.08, 111.045],
  ["M9", 125.08, 115.045],
  ["M9", 125.08, 119.045],
  ["M9", 233.08, 107.045],
  ["M9", 233.08, 111.045],
  ["M9", 233.08, 115.045],
  ["M9", 233.08, 119.045],
  ["M9", 227.08, 107.045],
  ["M9", 227.08, 111.045],
  ["M9", 227.08, 115.045],
  ["M9", 227.08, 119.045],
  ["M9", 221.08, 107.045],
  ["M9", 221.08, 111.045],
  ["M9", 221.08, 115.045],
  ["M9", 221.08, 119.045],
  ["M9", 329.08, 107.045],
  ["M9", 329.08, 111.045],
  ["M9", 329.08, 115.045],
  ["M9", 329.08, 119.045],
  ["M9", 323.08, 107.045],
  ["M9", 323.08, 111.045],
  ["M9", 323.08, 115.045],
  ["M9", 323.08, 119.045],
  ["M9", 431.08, 107.045],
  ["M9", 431.08, 111.045],
  ["M9", 431.08, 115.045],
  ["M9", 431.08, 119.045],
  ["M9", 425.08, 107.045],
  ["M9", 425.08, 111.045],
  ["M9", 425.08, 115.045],
  ["M9", 425.08, 119.045],
]
sources.VSS = [
  ["M9", 80.08, 7.045],
  ["M9", 80.08, 11.045],
  ["M9", 80.08, 15.045],
  ["M9", 80.08, 19.045],
  ["M9", 74.08, 7.045],
  ["M9", 74.08, 11.045],
  ["M9", 74.08, 15.045],
  ["M9", 74.08, 19.045],
  ["M9", 182.08, 7.045],
  ["M9", 182.08, 11.045],
  ["M9", 182.08, 15.045],
  ["M9", 182.08, 19.045],
  ["M9", 176.08, 7.045],
  ["M9", 176.08, 11.045],
  ["M9", 176.08, 15.045],
  ["M9", 176.08, 19.045],
  ["M9", 170.08, 7.045],
  ["M9", 170.08, 11.045],
  ["M9", 170.08, 15.045],
  ["M9", 170.08, 19.045],
  ["M9", 284.08, 7.045],
  ["M9", 284.08, 11.045],
  ["M9", 284.08, 15.045],
  ["M9", 284.08, 19.045],
  ["M9", 278.08, 7.045],
  ["M9", 278.08, 11.045],
  ["M9", 278.08, 15.045],
  ["M9", 278.08, 19.045],
  ["M9", 272.08, 7.045],
  ["M9", 272.08, 11.045],
  ["M9", 272.08, 15.045],
  ["M9", 272.08, 19.045],
  ["M9", 380.08, 7.045],
  ["M9", 380.08, 11.045],
  ["M9", 380.08, 15.045],
  ["M9", 380.08, 19.045],
  ["M9", 374.08, 7.045],
  ["M9", 374.08, 11.045],
  ["M9", 374.08, 15.045],
  ["M9", 374.08, 19.045],
  ["M9", 482.08, 7.045],
  ["M9", 482.08, 11.045],
  ["M9", 482.08, 15.045],
  ["M9", 482.08, 19.045],
  ["M9", 476.08, 7.045],
  ["M9", 476.08, 11.045],
  ["M9", 476.08, 15.045],
  ["M9", 476.08, 19.045],
  ["M9", 470.08, 7.045],
  ["M9", 470.08, 11.045],
  ["M9", 470.08, 15.045],
  ["M9", 470.08, 19.045],
  ["M9", 32.08, 57.045],
  ["M9", 32.08, 61.045],
  ["M9", 32.08, 65.045],
  ["M9", 32.08, 69.045],
  ["M9", 26.08, 57.045],
  ["M9", 26.08, 61.045],
  ["M9", 26.08, 65.045],
  ["M9", 26.08, 69.045],
  ["M9", 20.08, 57.045],
  ["M9", 20.08, 61.045],
  ["M9", 20.08, 65.045],
  ["M9", 20.08, 69.045],
  ["M9", 134.08, 57.045],
  ["M9", 134.08, 61.045],
  ["M9", 134.08, 65.045],
  ["M9", 134.08, 69.045],
  ["M9", 128.08, 57.045],
  ["M9", 128.08, 61.045],
  ["M9", 128.08, 65.045],
  ["M9", 128.08, 69.045],
  ["M9", 122.08, 57.045],
  ["M9", 122.08, 61.045],
  ["M9", 122.08, 65.045],
  ["M9", 122.08, 69.045],
  ["M9", 230.08, 57.045],
  ["M9", 230.08, 61.045],
  ["M9", 230.08, 65.045],
  ["M9", 230.08, 69.045],
  ["M9", 224.08, 57.045],
  ["M9", 224.08, 61.045],
  ["M9", 224.08, 65.045],
  ["M9", 224.08, 69.045],
  ["M9", 332.08, 57.045],
  ["M9", 332.08, 61.045],
  ["M9", 332.08, 65.045],
  ["M9", 332.08, 69.045],
  ["M9", 326.08, 57.045],
  ["M9", 326.08, 61.045],
  ["M9", 326.08, 65.045],
  ["M9", 326.08, 69.045],
  ["M9", 320.08, 57.045],
  ["M9", 320.08, 61.045],
  ["M9", 320.08, 65.045],
  ["M9", 320.08, 69.045],
  ["M9", 434.08, 57.045],
  ["M9", 434.08, 61.045],
  ["M9", 434.08, 65.045],
  ["M9", 434.08, 69.045],
  ["M9", 428.08, 57.045],
  ["M9", 428.08, 61.045],
  ["M9", 428.08, 65.045],
  ["M9", 428.08, 69.045],
  ["M9", 422.08, 57.045],
  ["M9", 422.08, 61.045],
  ["M9", 422.08, 65.045],
  ["M9", 422.08, 69.045],
  ["M9", 80.08, 107.045],
  ["M9", 80.08, 111.045],
  ["M9", 80.08, 115.045],
  ["M9", 80.08, 119.045],
  ["M9", 74.08, 107.045],
  ["M9", 74.08, 111.045],
  ["M9", 74.08, 115.045],
  ["M9", 74.08, 119.045],
  ["M9", 182.08, 107.045],
  ["M9", 182.08, 111.045],
  ["M9", 182.08, 115.045],
  ["M9", 182.08, 119.045],
  ["M9", 176.08, 107.045],
  ["M9", 176.08, 111.045],
  ["M9", 176.08, 115.045],
  ["M9", 176.08, 119.045],
  ["M9", 170.08, 107.045],
  ["M9", 170.08, 111.045],
  ["M9", 170.08, 115.045],
  ["M9", 170.08, 119.045],
  ["M9", 284.08, 107.045],
  ["M9", 284.08, 111.045],
  ["M9", 284.08, 115.045],
  ["M9", 284.08, 119.045],
  ["M9", 278.08, 107.045],
  ["M9", 278.08, 111.045],
  ["M9", 278.08, 115.045],
  ["M9", 278.08, 119.045],
  ["M9", 272.08, 107.045],
  ["M9", 272.08, 111.045],
  ["M9", 272.08, 115.045],
  ["M9", 272.08, 119.045],
  ["M9", 380.08, 107.045],
  ["M9", 380.08, 111.045],
  ["M9", 380.08, 115.045],
  ["M9", 380.08, 119.045],
  ["M9", 374.08, 107.045],
  ["M9", 374.08, 111.045],
  ["M9", 374.08, 115.045],
  ["M9", 374.08, 119.045],
  ["M9", 482.08, 107.045],
  ["M9", 482.08, 111.045],
  ["M9", 482.08, 115.045],
  ["M9", 482.08, 119.045],
  ["M9", 476.08, 107.045],
  ["M9", 476.08, 111.045],
  ["M9", 476.08, 115.045],
  ["M9", 476.08, 119.045],
  ["M9", 470.08, 107.045],
  ["M9", 470.08, 111.045],
  ["M9", 470.08, 115.045],
  ["M9", 470.08, 119.045],
]
# end of power sources
