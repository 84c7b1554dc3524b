# Caliper-SFE top level (sfe_top), release 1.6, the 1.2 GHz grade: sign-off
# configuration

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

# Release 1.6 is a base-layer spin of release 1.5, which make release-1.5
# rebuilds from its commit. The pins and the outline stay release 1.5's, so
# that a chip that integrated release 1.5 takes release 1.6's views.
[frozen]
start = "build/releases/1.5/build/sfe_top/eco.def"
keep = ["pins", "outline"]

# Release 1.2's cell area bound carries over
[[goal]]
figure = "cell_area_um2"
max = 5200.0

# Engine power over the steady window at 1.2 GHz. Release 1.3's 141.72 mW
# at the same energy a cycle is 170.06 mW. The RTL's clock enables take
# about 1.2 x (20.8 + 2.4) = 27.8 mW off (memory clock edges outside the
# alignment memories' register-driven enables, and register clock pins),
# which leaves about 8 mW for the retiming's registers and SLVT leakage.
[[goal]]
figure = "power_mw"
max = 150.0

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
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after the first placement, with a lockup latch into each partition and a lockup latch and an end flop after it, so each partition's scan_in pins are rewired from the top's scan_in ports to the end of a top segment and are held at 0 for the comparison; the RTL ties scan_out low, and the end flops drive it"

# the only latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands where each chain crosses from the top's clock tree into a partition's and where it comes back"

# rst_n in shift and capture, where scan_mode passes it to the core reset
# and the constraints time it as a scan input: the scan ports' budget
[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_pct = [0, 40]

# crossings
# In shift and capture rst_n is a clocked input of the tester (constraints,
# Resets), so it is no crossing there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "outside pin that changes at any time, sampled in both directions by the two-stage reset synchronizer"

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
# of the 17th page to that of the 17th from the end, read from the figures
# that the run prints, so that it follows the clock period
from_ns = "power_window_from_ns"
to_ns = "power_window_to_ns"
# power sources: written by signoff/power_sources.py from the top's power grid
sources.VDD = [
  ["M9", 29.08, 6.045],
  ["M9", 29.08, 8.045],
  ["M9", 29.08, 10.045],
  ["M9", 29.08, 12.045],
  ["M9", 29.08, 14.045],
  ["M9", 29.08, 16.045],
  ["M9", 29.08, 18.045],
  ["M9", 29.08, 20.045],
  ["M9", 23.08, 6.045],
  ["M9", 23.08, 8.045],
  ["M9", 23.08, 10.045],
  ["M9", 23.08, 12.045],
  ["M9", 23.08, 14.045],
  ["M9", 23.08, 16.045],
  ["M9", 23.08, 18.045],
  ["M9", 23.08, 20.045],
  ["M9", 131.08, 6.045],
  ["M9", 131.08, 8.045],
  ["M9", 131.08, 10.045],
  ["M9", 131.08, 12.045],
  ["M9", 131.08, 14.045],
  ["M9", 131.08, 16.045],
  ["M9", 131.08, 18.045],
  ["M9", 131.08, 20.045],
  ["M9", 125.08, 6.045],
  ["M9", 125.08, 8.045],
  ["M9", 125.08, 10.045],
  ["M9", 125.08, 12.045],
  ["M9", 125.08, 14.045],
  ["M9", 125.08, 16.045],
  ["M9", 125.08, 18.045],
  ["M9", 125.08, 20.045],
  ["M9", 233.08, 6.045],
  ["M9", 233.08, 8.045],
  ["M9", 233.08, 10.045],
  ["M9", 233.08, 12.045],
  ["M9", 233.08, 14.045],
  ["M9", 233.08, 16.045],
  ["M9", 233.08, 18.045],
  ["M9", 233.08, 20.045],
  ["M9", 227.08, 6.045],
  ["M9", 227.08, 8.045],
  ["M9", 227.08, 10.045],
  ["M9", 227.08, 12.045],
  ["M9", 227.08, 14.045],
  ["M9", 227.08, 16.045],
  ["M9", 227.08, 18.045],
  ["M9", 227.08, 20.045],
  ["M9", 221.08, 6.045],
  ["M9", 221.08, 8.045],
  ["M9", 221.08, 10.045],
  ["M9", 221.08, 12.045],
  ["M9", 221.08, 14.045],
  ["M9", 221.08, 16.045],
  ["M9", 221.08, 18.045],
  ["M9", 221.08, 20.045],
  ["M9", 329.08, 6.045],
  ["M9", 329.08, 8.045],
  ["M9", 329.08, 10.045],
  ["M9", 329.08, 12.045],
  ["M9", 329.08, 14.045],
  ["M9", 329.08, 16.045],
  ["M9", 329.08, 18.045],
  ["M9", 329.08, 20.045],
  ["M9", 323.08, 6.045],
  ["M9", 323.08, 8.045],
  ["M9", 323.08, 10.045],
  ["M9", 323.08, 12.045],
  ["M9", 323.08, 14.045],
  ["M9", 323.08, 16.045],
  ["M9", 323.08, 18.045],
  ["M9", 323.08, 20.045],
  ["M9", 431.08, 6.045],
  ["M9", 431.08, 8.045],
  ["M9", 431.08, 10.045],
  ["M9", 431.08, 12.045],
  ["M9", 431.08, 14.045],
  ["M9", 431.08, 16.045],
  ["M9", 431.08, 18.045],
  ["M9", 431.08, 20.045],
  ["M9", 425.08, 6.045],
  ["M9", 425.08, 8.045],
  ["M9", 425.08, 10.045],
  ["M9", 425.08, 12.045],
  ["M9", 425.08, 14.045],
  ["M9", 425.08, 16.045],
  ["M9", 425.08, 18.045],
  ["M9", 425.08, 20.045],
  ["M9", 83.08, 56.045],
  ["M9", 83.08, 58.045],
  ["M9", 83.08, 60.045],
  ["M9", 83.08, 62.045],
  ["M9", 83.08, 64.045],
  ["M9", 83.08, 66.045],
  ["M9", 83.08, 68.045],
  ["M9", 83.08, 70.045],
  ["M9", 77.08, 56.045],
  ["M9", 77.08, 58.045],
  ["M9", 77.08, 60.045],
  ["M9", 77.08, 62.045],
  ["M9", 77.08, 64.045],
  ["M9", 77.08, 66.045],
  ["M9", 77.08, 68.045],
  ["M9", 77.08, 70.045],
  ["M9", 71.08, 56.045],
  ["M9", 71.08, 58.045],
  ["M9", 71.08, 60.045],
  ["M9", 71.08, 62.045],
  ["M9", 71.08, 64.045],
  ["M9", 71.08, 66.045],
  ["M9", 71.08, 68.045],
  ["M9", 71.08, 70.045],
  ["M9", 179.08, 56.045],
  ["M9", 179.08, 58.045],
  ["M9", 179.08, 60.045],
  ["M9", 179.08, 62.045],
  ["M9", 179.08, 64.045],
  ["M9", 179.08, 66.045],
  ["M9", 179.08, 68.045],
  ["M9", 179.08, 70.045],
  ["M9", 173.08, 56.045],
  ["M9", 173.08, 58.045],
  ["M9", 173.08, 60.045],
  ["M9", 173.08, 62.045],
  ["M9", 173.08, 64.045],
  ["M9", 173.08, 66.045],
  ["M9", 173.08, 68.045],
  ["M9", 173.08, 70.045],
  ["M9", 281.08, 56.045],
  ["M9", 281.08, 58.045],
  ["M9", 281.08, 60.045],
  ["M9", 281.08, 62.045],
  ["M9", 281.08, 64.045],
  ["M9", 281.08, 66.045],
  ["M9", 281.08, 68.045],
  ["M9", 281.08, 70.045],
  ["M9", 275.08, 56.045],
  ["M9", 275.08, 58.045],
  ["M9", 275.08, 60.045],
  ["M9", 275.08, 62.045],
  ["M9", 275.08, 64.045],
  ["M9", 275.08, 66.045],
  ["M9", 275.08, 68.045],
  ["M9", 275.08, 70.045],
  ["M9", 383.08, 56.045],
  ["M9", 383.08, 58.045],
  ["M9", 383.08, 60.045],
  ["M9", 383.08, 62.045],
  ["M9", 383.08, 64.045],
  ["M9", 383.08, 66.045],
  ["M9", 383.08, 68.045],
  ["M9", 383.08, 70.045],
  ["M9", 377.08, 56.045],
  ["M9", 377.08, 58.045],
  ["M9", 377.08, 60.045],
  ["M9", 377.08, 62.045],
  ["M9", 377.08, 64.045],
  ["M9", 377.08, 66.045],
  ["M9", 377.08, 68.045],
  ["M9", 377.08, 70.045],
  ["M9", 371.08, 56.045],
  ["M9", 371.08, 58.045],
  ["M9", 371.08, 60.045],
  ["M9", 371.08, 62.045],
  ["M9", 371.08, 64.045],
  ["M9", 371.08, 66.045],
  ["M9", 371.08, 68.045],
  ["M9", 371.08, 70.045],
  ["M9", 479.08, 56.045],
  ["M9", 479.08, 58.045],
  ["M9", 479.08, 60.045],
  ["M9", 479.08, 62.045],
  ["M9", 479.08, 64.045],
  ["M9", 479.08, 66.045],
  ["M9", 479.08, 68.045],
  ["M9", 479.08, 70.045],
  ["M9", 473.08, 56.045],
  ["M9", 473.08, 58.045],
  ["M9", 473.08, 60.045],
  ["M9", 473.08, 62.045],
  ["M9", 473.08, 64.045],
  ["M9", 473.08, 66.045],
  ["M9", 473.08, 68.045],
  ["M9", 473.08, 70.045],
  ["M9", 29.08, 106.045],
  ["M9", 29.08, 108.045],
  ["M9", 29.08, 110.045],
  ["M9", 29.08, 112.045],
  ["M9", 29.08, 114.045],
  ["M9", 29.08, 116.045],
  ["M9", 29.08, 118.045],
  ["M9", 29.08, 120.045],
  ["M9", 23.08, 106.045],
  ["M9", 23.08, 108.045],
  ["M9", 23.08, 110.045],
  ["M9", 23.08, 112.045],
  ["M9", 23.08, 114.045],
  ["M9", 23.08, 116.045],
  ["M9", 23.08, 118.045],
  ["M9", 23.08, 120.045],
  ["M9", 131.08, 106.045],
  ["M9", 131.08, 108.045],
  ["M9", 131.08, 110.045],
  ["M9", 131.08, 112.045],
  ["M9", 131.08, 114.045],
  ["M9", 131.08, 116.045],
  ["M9", 131.08, 118.045],
  ["M9", 131.08, 120.045],
  ["M9", 125.08, 106.045],
  ["M9", 125.08, 108.045],
  ["M9", 125.08, 110.045],
  ["M9", 125.08, 112.045],
  ["M9", 125.08, 114.045],
  ["M9", 125.08, 116.045],
  ["M9", 125.08, 118.045],
  ["M9", 125.08, 120.045],
  ["M9", 233.08, 106.045],
  ["M9", 233.08, 108.045],
  ["M9", 233.08, 110.045],
  ["M9", 233.08, 112.045],
  ["M9", 233.08, 114.045],
  ["M9", 233.08, 116.045],
  ["M9", 233.08, 118.045],
  ["M9", 233.08, 120.045],
  ["M9", 227.08, 106.045],
  ["M9", 227.08, 108.045],
  ["M9", 227.08, 110.045],
  ["M9", 227.08, 112.045],
  ["M9", 227.08, 114.045],
  ["M9", 227.08, 116.045],
  ["M9", 227.08, 118.045],
  ["M9", 227.08, 120.045],
  ["M9", 221.08, 106.045],
  ["M9", 221.08, 108.045],
  ["M9", 221.08, 110.045],
  ["M9", 221.08, 112.045],
  ["M9", 221.08, 114.045],
  ["M9", 221.08, 116.045],
  ["M9", 221.08, 118.045],
  ["M9", 221.08, 120.045],
  ["M9", 329.08, 106.045],
  ["M9", 329.08, 108.045],
  ["M9", 329.08, 110.045],
  ["M9", 329.08, 112.045],
  ["M9", 329.08, 114.045],
  ["M9", 329.08, 116.045],
  ["M9", 329.08, 118.045],
  ["M9", 329.08, 120.045],
  ["M9", 323.08, 106.045],
  ["M9", 323.08, 108.045],
  ["M9", 323.08, 110.045],
  ["M9", 323.08, 112.045],
  ["M9", 323.08, 114.045],
  ["M9", 323.08, 116.045],
  ["M9", 323.08, 118.045],
  ["M9", 323.08, 120.045],
  ["M9", 431.08, 106.045],
  ["M9", 431.08, 108.045],
  ["M9", 431.08, 110.045],
  ["M9", 431.08, 112.045],
  ["M9", 431.08, 114.045],
  ["M9", 431.08, 116.045],
  ["M9", 431.08, 118.045],
  ["M9", 431.08, 120.045],
  ["M9", 425.08, 106.045],
  ["M9", 425.08, 108.045],
  ["M9", 425.08, 110.045],
  ["M9", 425.08, 112.045],
  ["M9", 425.08, 114.045],
  ["M9", 425.08, 116.045],
  ["M9", 425.08, 118.045],
  ["M9", 425.08, 120.045],
]
sources.VSS = [
  ["M9", 80.08, 6.045],
  ["M9", 80.08, 8.045],
  ["M9", 80.08, 10.045],
  ["M9", 80.08, 12.045],
  ["M9", 80.08, 14.045],
  ["M9", 80.08, 16.045],
  ["M9", 80.08, 18.045],
  ["M9", 80.08, 20.045],
  ["M9", 74.08, 6.045],
  ["M9", 74.08, 8.045],
  ["M9", 74.08, 10.045],
  ["M9", 74.08, 12.045],
  ["M9", 74.08, 14.045],
  ["M9", 74.08, 16.045],
  ["M9", 74.08, 18.045],
  ["M9", 74.08, 20.045],
  ["M9", 182.08, 6.045],
  ["M9", 182.08, 8.045],
  ["M9", 182.08, 10.045],
  ["M9", 182.08, 12.045],
  ["M9", 182.08, 14.045],
  ["M9", 182.08, 16.045],
  ["M9", 182.08, 18.045],
  ["M9", 182.08, 20.045],
  ["M9", 176.08, 6.045],
  ["M9", 176.08, 8.045],
  ["M9", 176.08, 10.045],
  ["M9", 176.08, 12.045],
  ["M9", 176.08, 14.045],
  ["M9", 176.08, 16.045],
  ["M9", 176.08, 18.045],
  ["M9", 176.08, 20.045],
  ["M9", 170.08, 6.045],
  ["M9", 170.08, 8.045],
  ["M9", 170.08, 10.045],
  ["M9", 170.08, 12.045],
  ["M9", 170.08, 14.045],
  ["M9", 170.08, 16.045],
  ["M9", 170.08, 18.045],
  ["M9", 170.08, 20.045],
  ["M9", 284.08, 6.045],
  ["M9", 284.08, 8.045],
  ["M9", 284.08, 10.045],
  ["M9", 284.08, 12.045],
  ["M9", 284.08, 14.045],
  ["M9", 284.08, 16.045],
  ["M9", 284.08, 18.045],
  ["M9", 284.08, 20.045],
  ["M9", 278.08, 6.045],
  ["M9", 278.08, 8.045],
  ["M9", 278.08, 10.045],
  ["M9", 278.08, 12.045],
  ["M9", 278.08, 14.045],
  ["M9", 278.08, 16.045],
  ["M9", 278.08, 18.045],
  ["M9", 278.08, 20.045],
  ["M9", 272.08, 6.045],
  ["M9", 272.08, 8.045],
  ["M9", 272.08, 10.045],
  ["M9", 272.08, 12.045],
  ["M9", 272.08, 14.045],
  ["M9", 272.08, 16.045],
  ["M9", 272.08, 18.045],
  ["M9", 272.08, 20.045],
  ["M9", 380.08, 6.045],
  ["M9", 380.08, 8.045],
  ["M9", 380.08, 10.045],
  ["M9", 380.08, 12.045],
  ["M9", 380.08, 14.045],
  ["M9", 380.08, 16.045],
  ["M9", 380.08, 18.045],
  ["M9", 380.08, 20.045],
  ["M9", 374.08, 6.045],
  ["M9", 374.08, 8.045],
  ["M9", 374.08, 10.045],
  ["M9", 374.08, 12.045],
  ["M9", 374.08, 14.045],
  ["M9", 374.08, 16.045],
  ["M9", 374.08, 18.045],
  ["M9", 374.08, 20.045],
  ["M9", 482.08, 6.045],
  ["M9", 482.08, 8.045],
  ["M9", 482.08, 10.045],
  ["M9", 482.08, 12.045],
  ["M9", 482.08, 14.045],
  ["M9", 482.08, 16.045],
  ["M9", 482.08, 18.045],
  ["M9", 482.08, 20.045],
  ["M9", 476.08, 6.045],
  ["M9", 476.08, 8.045],
  ["M9", 476.08, 10.045],
  ["M9", 476.08, 12.045],
  ["M9", 476.08, 14.045],
  ["M9", 476.08, 16.045],
  ["M9", 476.08, 18.045],
  ["M9", 476.08, 20.045],
  ["M9", 470.08, 6.045],
  ["M9", 470.08, 8.045],
  ["M9", 470.08, 10.045],
  ["M9", 470.08, 12.045],
  ["M9", 470.08, 14.045],
  ["M9", 470.08, 16.045],
  ["M9", 470.08, 18.045],
  ["M9", 470.08, 20.045],
  ["M9", 32.08, 56.045],
  ["M9", 32.08, 58.045],
  ["M9", 32.08, 60.045],
  ["M9", 32.08, 62.045],
  ["M9", 32.08, 64.045],
  ["M9", 32.08, 66.045],
  ["M9", 32.08, 68.045],
  ["M9", 32.08, 70.045],
  ["M9", 26.08, 56.045],
  ["M9", 26.08, 58.045],
  ["M9", 26.08, 60.045],
  ["M9", 26.08, 62.045],
  ["M9", 26.08, 64.045],
  ["M9", 26.08, 66.045],
  ["M9", 26.08, 68.045],
  ["M9", 26.08, 70.045],
  ["M9", 20.08, 56.045],
  ["M9", 20.08, 58.045],
  ["M9", 20.08, 60.045],
  ["M9", 20.08, 62.045],
  ["M9", 20.08, 64.045],
  ["M9", 20.08, 66.045],
  ["M9", 20.08, 68.045],
  ["M9", 20.08, 70.045],
  ["M9", 134.08, 56.045],
  ["M9", 134.08, 58.045],
  ["M9", 134.08, 60.045],
  ["M9", 134.08, 62.045],
  ["M9", 134.08, 64.045],
  ["M9", 134.08, 66.045],
  ["M9", 134.08, 68.045],
  ["M9", 134.08, 70.045],
  ["M9", 128.08, 56.045],
  ["M9", 128.08, 58.045],
  ["M9", 128.08, 60.045],
  ["M9", 128.08, 62.045],
  ["M9", 128.08, 64.045],
  ["M9", 128.08, 66.045],
  ["M9", 128.08, 68.045],
  ["M9", 128.08, 70.045],
  ["M9", 122.08, 56.045],
  ["M9", 122.08, 58.045],
  ["M9", 122.08, 60.045],
  ["M9", 122.08, 62.045],
  ["M9", 122.08, 64.045],
  ["M9", 122.08, 66.045],
  ["M9", 122.08, 68.045],
  ["M9", 122.08, 70.045],
  ["M9", 230.08, 56.045],
  ["M9", 230.08, 58.045],
  ["M9", 230.08, 60.045],
  ["M9", 230.08, 62.045],
  ["M9", 230.08, 64.045],
  ["M9", 230.08, 66.045],
  ["M9", 230.08, 68.045],
  ["M9", 230.08, 70.045],
  ["M9", 224.08, 56.045],
  ["M9", 224.08, 58.045],
  ["M9", 224.08, 60.045],
  ["M9", 224.08, 62.045],
  ["M9", 224.08, 64.045],
  ["M9", 224.08, 66.045],
  ["M9", 224.08, 68.045],
  ["M9", 224.08, 70.045],
  ["M9", 332.08, 56.045],
  ["M9", 332.08, 58.045],
  ["M9", 332.08, 60.045],
  ["M9", 332.08, 62.045],
  ["M9", 332.08, 64.045],
  ["M9", 332.08, 66.045],
  ["M9", 332.08, 68.045],
  ["M9", 332.08, 70.045],
  ["M9", 326.08, 56.045],
  ["M9", 326.08, 58.045],
  ["M9", 326.08, 60.045],
  ["M9", 326.08, 62.045],
  ["M9", 326.08, 64.045],
  ["M9", 326.08, 66.045],
  ["M9", 326.08, 68.045],
  ["M9", 326.08, 70.045],
  ["M9", 320.08, 56.045],
  ["M9", 320.08, 58.045],
  ["M9", 320.08, 60.045],
  ["M9", 320.08, 62.045],
  ["M9", 320.08, 64.045],
  ["M9", 320.08, 66.045],
  ["M9", 320.08, 68.045],
  ["M9", 320.08, 70.045],
  ["M9", 434.08, 56.045],
  ["M9", 434.08, 58.045],
  ["M9", 434.08, 60.045],
  ["M9", 434.08, 62.045],
  ["M9", 434.08, 64.045],
  ["M9", 434.08, 66.045],
  ["M9", 434.08, 68.045],
  ["M9", 434.08, 70.045],
  ["M9", 428.08, 56.045],
  ["M9", 428.08, 58.045],
  ["M9", 428.08, 60.045],
  ["M9", 428.08, 62.045],
  ["M9", 428.08, 64.045],
  ["M9", 428.08, 66.045],
  ["M9", 428.08, 68.045],
  ["M9", 428.08, 70.045],
  ["M9", 422.08, 56.045],
  ["M9", 422.08, 58.045],
  ["M9", 422.08, 60.045],
  ["M9", 422.08, 62.045],
  ["M9", 422.08, 64.045],
  ["M9", 422.08, 66.045],
  ["M9", 422.08, 68.045],
  ["M9", 422.08, 70.045],
  ["M9", 80.08, 106.045],
  ["M9", 80.08, 108.045],
  ["M9", 80.08, 110.045],
  ["M9", 80.08, 112.045],
  ["M9", 80.08, 114.045],
  ["M9", 80.08, 116.045],
  ["M9", 80.08, 118.045],
  ["M9", 80.08, 120.045],
  ["M9", 74.08, 106.045],
  ["M9", 74.08, 108.045],
  ["M9", 74.08, 110.045],
  ["M9", 74.08, 112.045],
  ["M9", 74.08, 114.045],
  ["M9", 74.08, 116.045],
  ["M9", 74.08, 118.045],
  ["M9", 74.08, 120.045],
  ["M9", 182.08, 106.045],
  ["M9", 182.08, 108.045],
  ["M9", 182.08, 110.045],
  ["M9", 182.08, 112.045],
  ["M9", 182.08, 114.045],
  ["M9", 182.08, 116.045],
  ["M9", 182.08, 118.045],
  ["M9", 182.08, 120.045],
  ["M9", 176.08, 106.045],
  ["M9", 176.08, 108.045],
  ["M9", 176.08, 110.045],
  ["M9", 176.08, 112.045],
  ["M9", 176.08, 114.045],
  ["M9", 176.08, 116.045],
  ["M9", 176.08, 118.045],
  ["M9", 176.08, 120.045],
  ["M9", 170.08, 106.045],
  ["M9", 170.08, 108.045],
  ["M9", 170.08, 110.045],
  ["M9", 170.08, 112.045],
  ["M9", 170.08, 114.045],
  ["M9", 170.08, 116.045],
  ["M9", 170.08, 118.045],
  ["M9", 170.08, 120.045],
  ["M9", 284.08, 106.045],
  ["M9", 284.08, 108.045],
  ["M9", 284.08, 110.045],
  ["M9", 284.08, 112.045],
  ["M9", 284.08, 114.045],
  ["M9", 284.08, 116.045],
  ["M9", 284.08, 118.045],
  ["M9", 284.08, 120.045],
  ["M9", 278.08, 106.045],
  ["M9", 278.08, 108.045],
  ["M9", 278.08, 110.045],
  ["M9", 278.08, 112.045],
  ["M9", 278.08, 114.045],
  ["M9", 278.08, 116.045],
  ["M9", 278.08, 118.045],
  ["M9", 278.08, 120.045],
  ["M9", 272.08, 106.045],
  ["M9", 272.08, 108.045],
  ["M9", 272.08, 110.045],
  ["M9", 272.08, 112.045],
  ["M9", 272.08, 114.045],
  ["M9", 272.08, 116.045],
  ["M9", 272.08, 118.045],
  ["M9", 272.08, 120.045],
  ["M9", 380.08, 106.045],
  ["M9", 380.08, 108.045],
  ["M9", 380.08, 110.045],
  ["M9", 380.08, 112.045],
  ["M9", 380.08, 114.045],
  ["M9", 380.08, 116.045],
  ["M9", 380.08, 118.045],
  ["M9", 380.08, 120.045],
  ["M9", 374.08, 106.045],
  ["M9", 374.08, 108.045],
  ["M9", 374.08, 110.045],
  ["M9", 374.08, 112.045],
  ["M9", 374.08, 114.045],
  ["M9", 374.08, 116.045],
  ["M9", 374.08, 118.045],
  ["M9", 374.08, 120.045],
  ["M9", 482.08, 106.045],
  ["M9", 482.08, 108.045],
  ["M9", 482.08, 110.045],
  ["M9", 482.08, 112.045],
  ["M9", 482.08, 114.045],
  ["M9", 482.08, 116.045],
  ["M9", 482.08, 118.045],
  ["M9", 482.08, 120.045],
  ["M9", 476.08, 106.045],
  ["M9", 476.08, 108.045],
  ["M9", 476.08, 110.045],
  ["M9", 476.08, 112.045],
  ["M9", 476.08, 114.045],
  ["M9", 476.08, 116.045],
  ["M9", 476.08, 118.045],
  ["M9", 476.08, 120.045],
  ["M9", 470.08, 106.045],
  ["M9", 470.08, 108.045],
  ["M9", 470.08, 110.045],
  ["M9", 470.08, 112.045],
  ["M9", 470.08, 114.045],
  ["M9", 470.08, 116.045],
  ["M9", 470.08, 118.045],
  ["M9", 470.08, 120.045],
]
# end of power sources

# Faults of the project's own checks
# Each script damages a built file or a source in sign-off's copy of the
# project, and the own check that runs next must fail with the message given.

# fetch_valid's output buffer loses its input in the top's netlist
[[fault]]
name = "output_open"
build = "tclsh tests/faults/output_open.tcl"
command = "SIM_THREADS=4 make --no-print-directory THREADS=4 check-xprop"
says = "FAIL  fetch_valid"
needs = ["build/sfe_top/eco.v", "build/sfe_part/eco.v"]

# a chain of 16 delay cells into u_part0/page_first in the top's netlist,
# which the flat check's setup must catch; the copy has no sign-off
# parasitics, so the flat check estimates the wires, and its hold on
# estimated wires reads 1.2 ps short at one end of release 1.6's layout
# (+8.4 ps on the extracted ones), so the fault judges setup alone
[[fault]]
name = "partition_pin_delay"
build = "tclsh tests/faults/partition_pin_delay.tcl"
command = "FLAT_CHECKS=setup make --no-print-directory THREADS=4 check-flat"
says = "FAIL  setup func slow"
needs = ["build/sfe_top/eco.odb", "build/sfe_top/eco.v", "build/sfe_part/eco.odb", "build/sfe_part/eco.v",
  "build/sfe_part/sfe_part_slow.lib"]

# the BIST fail flag of summary memory u_zone.g_memory[1] stuck at 0 in the
# top's netlist; of the check's runs it takes the pattern, which the check
# requires, and the one that plants a fault in every macro
[[fault]]
name = "fail_flag_stuck"
build = "tclsh tests/faults/fail_flag_stuck.tcl"
command = "BIST_RUNS='pattern every_macro' make --no-print-directory THREADS=4 check-bist"
says = "failing-macro map read"
needs = ["build/sfe_top/eco.v", "build/sfe_part/eco.v"]

# bit 4 of each selection word's match count inverted in the RTL of the
# alignment unit, which release 1.1's twelve runs passed; the order test
# must see a fetch leave the pass-rate order
[[fault]]
name = "count_word_bit4"
build = "tclsh tests/faults/count_bit_inverted.tcl count_word 4"
command = "FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} BENCH_RUNS=+test=prune,order SIM_THREADS=4 tests/bench/run_sim.sh"
says = "of the pass-rate order"

# one bump feed point of the top's grid moved by 0.455 um
[[fault]]
name = "feed_point_moved"
build = "tclsh tests/faults/feed_point_moved.tcl"
command = "python3 signoff/power_sources.py --check build/sfe_top/power_sources.tsv signoff/sfe_top.toml"
says = "differ from the grid's"

# one net between two cells left out of the partition's slow parasitics in the
# hand-off. It runs at release only, because the check takes three minutes on
# each copy and needs the hand-off that make handoff collects. The check is
# held to the sign-off reports that the hand-off copied, since a run empties
# its own report folder before the faults are planted.
[[fault]]
name = "handoff_net_dropped"
build = "tclsh tests/faults/handoff_net_dropped.tcl"
command = "make --no-print-directory THREADS=4 HANDOFF_SIGNOFF_part=build/handoff/signoff/sfe_part HANDOFF_SIGNOFF_top=build/handoff/signoff/sfe_top handoff-check"
says = "1 loaded nets unannotated or partly annotated"
needs = ["build/handoff/sfe_part/*", "build/handoff/sfe_top/*", "build/handoff/signoff/sfe_part/*", "build/handoff/signoff/sfe_top/*"]
release = true
