# MACROS
[[macro]]
name = "keymatch_way"
lef = "build/keymatch_way/abstract/keymatch_way.lef"
gds = "build/keymatch_way/final.gds"
lib = { slow = "build/keymatch_way/abstract/keymatch_way_SS.lib", typical = "build/keymatch_way/abstract/keymatch_way_TT.lib", fast = "build/keymatch_way/abstract/keymatch_way_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/keymatch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keymatch.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/keymatch.bist.sdc"]

# SCAN PORTS IN FUNCTION MODES
# Scan data carries nothing outside shift. Its ports take the same share of the period outside as
# in shift (20%), so that their wires to the south edge keep a bound that sign-off accepts.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.128]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.128]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# OTHER PORTS
# Reset, test controls, ready and BIST status take the key and result budgets, and every port
# takes the scan budget in shift mode.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.255]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# RESET
# rst_n is the one asynchronous input. It clears both flops of the synchronizer at once and is
# released through them. No test mode bypasses or gates it, and both flops stay off the chains.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift", "bist"]
reason = "the test modes keep the functional reset path through u_reset_sync, with no bypass"

# POWER
# The supplies come in through bumps of 16 um on a 40 um grid for each rail, the rails staggered by
# half a pitch (build/keymatch/reports/bumps.txt). A pad lands on the two M9 straps of its rail
# beneath it, and each strap is fed at two points 8 um apart under the pad. On the same grid and
# load, a feed every 2 um along the pad reads 0.1 points less on each rail, and a single point per
# strap 0.2 points more. The workload's run is named by its plusargs, seed included.
[power]
workload = "test=workload,seed=1"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# FEED POINTS
# Derived from the grid stage (flow/top/2_pdn.tcl), which writes the pads to bumps.txt and a point
# every 4 um along each strap under a pad to power_sources.toml, both in build/keymatch/reports.
# The lists feed each of those straps at two points instead, 4 um above and below the pad's
# centre, and make top_feed_points fails when they differ. After a change to the grid or the
# bumps, replace both lists with the output of
#   python3 scripts/check_feed_points.py --print signoff/keymatch.setup.toml \
#     build/keymatch/reports/power_sources.toml build/keymatch/reports/bumps.txt
sources.VDD = [
  ["M9", 15.5, 16.37], ["M9", 15.5, 24.37], ["M9", 25.5, 16.37], ["M9", 25.5, 24.37],
  ["M9", 15.5, 56.37], ["M9", 15.5, 64.37], ["M9", 25.5, 56.37], ["M9", 25.5, 64.37],
  ["M9", 15.5, 96.37], ["M9", 15.5, 104.37], ["M9", 25.5, 96.37], ["M9", 25.5, 104.37],
  ["M9", 15.5, 136.37], ["M9", 15.5, 144.37], ["M9", 25.5, 136.37], ["M9", 25.5, 144.37],
  ["M9", 15.5, 176.37], ["M9", 15.5, 184.37], ["M9", 25.5, 176.37], ["M9", 25.5, 184.37],
  ["M9", 15.5, 216.37], ["M9", 15.5, 224.37], ["M9", 25.5, 216.37], ["M9", 25.5, 224.37],
  ["M9", 15.5, 256.37], ["M9", 15.5, 264.37], ["M9", 25.5, 256.37], ["M9", 25.5, 264.37],
  ["M9", 15.5, 296.37], ["M9", 15.5, 304.37], ["M9", 25.5, 296.37], ["M9", 25.5, 304.37],
  ["M9", 55.5, 16.37], ["M9", 55.5, 24.37], ["M9", 65.5, 16.37], ["M9", 65.5, 24.37],
  ["M9", 55.5, 56.37], ["M9", 55.5, 64.37], ["M9", 65.5, 56.37], ["M9", 65.5, 64.37],
  ["M9", 55.5, 96.37], ["M9", 55.5, 104.37], ["M9", 65.5, 96.37], ["M9", 65.5, 104.37],
  ["M9", 55.5, 136.37], ["M9", 55.5, 144.37], ["M9", 65.5, 136.37], ["M9", 65.5, 144.37],
  ["M9", 55.5, 176.37], ["M9", 55.5, 184.37], ["M9", 65.5, 176.37], ["M9", 65.5, 184.37],
  ["M9", 55.5, 216.37], ["M9", 55.5, 224.37], ["M9", 65.5, 216.37], ["M9", 65.5, 224.37],
  ["M9", 55.5, 256.37], ["M9", 55.5, 264.37], ["M9", 65.5, 256.37], ["M9", 65.5, 264.37],
  ["M9", 55.5, 296.37], ["M9", 55.5, 304.37], ["M9", 65.5, 296.37], ["M9", 65.5, 304.37],
  ["M9", 95.5, 16.37], ["M9", 95.5, 24.37], ["M9", 105.5, 16.37], ["M9", 105.5, 24.37],
  ["M9", 95.5, 56.37], ["M9", 95.5, 64.37], ["M9", 105.5, 56.37], ["M9", 105.5, 64.37],
  ["M9", 95.5, 96.37], ["M9", 95.5, 104.37], ["M9", 105.5, 96.37], ["M9", 105.5, 104.37],
  ["M9", 95.5, 136.37], ["M9", 95.5, 144.37], ["M9", 105.5, 136.37], ["M9", 105.5, 144.37],
  ["M9", 95.5, 176.37], ["M9", 95.5, 184.37], ["M9", 105.5, 176.37], ["M9", 105.5, 184.37],
  ["M9", 95.5, 216.37], ["M9", 95.5, 224.37], ["M9", 105.5, 216.37], ["M9", 105.5, 224.37],
  ["M9", 95.5, 256.37], ["M9", 95.5, 264.37], ["M9", 105.5, 256.37], ["M9", 105.5, 264.37],
  ["M9", 95.5, 296.37], ["M9", 95.5, 304.37], ["M9", 105.5, 296.37], ["M9", 105.5, 304.37],
  ["M9", 135.5, 16.37], ["M9", 135.5, 24.37], ["M9", 145.5, 16.37], ["M9", 145.5, 24.37],
  ["M9", 135.5, 56.37], ["M9", 135.5, 64.37], ["M9", 145.5, 56.37], ["M9", 145.5, 64.37],
  ["M9", 135.5, 96.37], ["M9", 135.5, 104.37], ["M9", 145.5, 96.37], ["M9", 145.5, 104.37],
  ["M9", 135.5, 136.37], ["M9", 135.5, 144.37], ["M9", 145.5, 136.37], ["M9", 145.5, 144.37],
  ["M9", 135.5, 176.37], ["M9", 135.5, 184.37], ["M9", 145.5, 176.37], ["M9", 145.5, 184.37],
  ["M9", 135.5, 216.37], ["M9", 135.5, 224.37], ["M9", 145.5, 216.37], ["M9", 145.5, 224.37],
  ["M9", 135.5, 256.37], ["M9", 135.5, 264.37], ["M9", 145.5, 256.37], ["M9", 145.5, 264.37],
  ["M9", 135.5, 296.37], ["M9", 135.5, 304.37], ["M9", 145.5, 296.37], ["M9", 145.5, 304.37],
  ["M9", 175.5, 16.37], ["M9", 175.5, 24.37], ["M9", 185.5, 16.37], ["M9", 185.5, 24.37],
  ["M9", 175.5, 56.37], ["M9", 175.5, 64.37], ["M9", 185.5, 56.37], ["M9", 185.5, 64.37],
  ["M9", 175.5, 96.37], ["M9", 175.5, 104.37], ["M9", 185.5, 96.37], ["M9", 185.5, 104.37],
  ["M9", 175.5, 136.37], ["M9", 175.5, 144.37], ["M9", 185.5, 136.37], ["M9", 185.5, 144.37],
  ["M9", 175.5, 176.37], ["M9", 175.5, 184.37], ["M9", 185.5, 176.37], ["M9", 185.5, 184.37],
  ["M9", 175.5, 216.37], ["M9", 175.5, 224.37], ["M9", 185.5, 216.37], ["M9", 185.5, 224.37],
  ["M9", 175.5, 256.37], ["M9", 175.5, 264.37], ["M9", 185.5, 256.37], ["M9", 185.5, 264.37],
  ["M9", 175.5, 296.37], ["M9", 175.5, 304.37], ["M9", 185.5, 296.37], ["M9", 185.5, 304.37],
  ["M9", 215.5, 16.37], ["M9", 215.5, 24.37], ["M9", 225.5, 16.37], ["M9", 225.5, 24.37],
  ["M9", 215.5, 56.37], ["M9", 215.5, 64.37], ["M9", 225.5, 56.37], ["M9", 225.5, 64.37],
  ["M9", 215.5, 96.37], ["M9", 215.5, 104.37], ["M9", 225.5, 96.37], ["M9", 225.5, 104.37],
  ["M9", 215.5, 136.37], ["M9", 215.5, 144.37], ["M9", 225.5, 136.37], ["M9", 225.5, 144.37],
  ["M9", 215.5, 176.37], ["M9", 215.5, 184.37], ["M9", 225.5, 176.37], ["M9", 225.5, 184.37],
  ["M9", 215.5, 216.37], ["M9", 215.5, 224.37], ["M9", 225.5, 216.37], ["M9", 225.5, 224.37],
  ["M9", 215.5, 256.37], ["M9", 215.5, 264.37], ["M9", 225.5, 256.37], ["M9", 225.5, 264.37],
  ["M9", 215.5, 296.37], ["M9", 215.5, 304.37], ["M9", 225.5, 296.37], ["M9", 225.5, 304.37],
  ["M9", 255.5, 16.37], ["M9", 255.5, 24.37], ["M9", 265.5, 16.37], ["M9", 265.5, 24.37],
  ["M9", 255.5, 56.37], ["M9", 255.5, 64.37], ["M9", 265.5, 56.37], ["M9", 265.5, 64.37],
  ["M9", 255.5, 96.37], ["M9", 255.5, 104.37], ["M9", 265.5, 96.37], ["M9", 265.5, 104.37],
  ["M9", 255.5, 136.37], ["M9", 255.5, 144.37], ["M9", 265.5, 136.37], ["M9", 265.5, 144.37],
  ["M9", 255.5, 176.37], ["M9", 255.5, 184.37], ["M9", 265.5, 176.37], ["M9", 265.5, 184.37],
  ["M9", 255.5, 216.37], ["M9", 255.5, 224.37], ["M9", 265.5, 216.37], ["M9", 265.5, 224.37],
  ["M9", 255.5, 256.37], ["M9", 255.5, 264.37], ["M9", 265.5, 256.37], ["M9", 265.5, 264.37],
  ["M9", 255.5, 296.37], ["M9", 255.5, 304.37], ["M9", 265.5, 296.37], ["M9", 265.5, 304.37],
  ["M9", 295.5, 16.37], ["M9", 295.5, 24.37], ["M9", 305.5, 16.37], ["M9", 305.5, 24.37],
  ["M9", 295.5, 56.37], ["M9", 295.5, 64.37], ["M9", 305.5, 56.37], ["M9", 305.5, 64.37],
  ["M9", 295.5, 96.37], ["M9", 295.5, 104.37], ["M9", 305.5, 96.37], ["M9", 305.5, 104.37],
  ["M9", 295.5, 136.37], ["M9", 295.5, 144.37], ["M9", 305.5, 136.37], ["M9", 305.5, 144.37],
  ["M9", 295.5, 176.37], ["M9", 295.5, 184.37], ["M9", 305.5, 176.37], ["M9", 305.5, 184.37],
  ["M9", 295.5, 216.37], ["M9", 295.5, 224.37], ["M9", 305.5, 216.37], ["M9", 305.5, 224.37],
  ["M9", 295.5, 256.37], ["M9", 295.5, 264.37], ["M9", 305.5, 256.37], ["M9", 305.5, 264.37],
  ["M9", 295.5, 296.37], ["M9", 295.5, 304.37], ["M9", 305.5, 296.37], ["M9", 305.5, 304.37],
  ["M9", 335.5, 16.37], ["M9", 335.5, 24.37], ["M9", 345.5, 16.37], ["M9", 345.5, 24.37],
  ["M9", 335.5, 56.37], ["M9", 335.5, 64.37], ["M9", 345.5, 56.37], ["M9", 345.5, 64.37],
  ["M9", 335.5, 96.37], ["M9", 335.5, 104.37], ["M9", 345.5, 96.37], ["M9", 345.5, 104.37],
  ["M9", 335.5, 136.37], ["M9", 335.5, 144.37], ["M9", 345.5, 136.37], ["M9", 345.5, 144.37],
  ["M9", 335.5, 176.37], ["M9", 335.5, 184.37], ["M9", 345.5, 176.37], ["M9", 345.5, 184.37],
  ["M9", 335.5, 216.37], ["M9", 335.5, 224.37], ["M9", 345.5, 216.37], ["M9", 345.5, 224.37],
  ["M9", 335.5, 256.37], ["M9", 335.5, 264.37], ["M9", 345.5, 256.37], ["M9", 345.5, 264.37],
  ["M9", 335.5, 296.37], ["M9", 335.5, 304.37], ["M9", 345.5, 296.37], ["M9", 345.5, 304.37],
  ["M9", 375.5, 16.37], ["M9", 375.5, 24.37], ["M9", 385.5, 16.37], ["M9", 385.5, 24.37],
  ["M9", 375.5, 56.37], ["M9", 375.5, 64.37], ["M9", 385.5, 56.37], ["M9", 385.5, 64.37],
  ["M9", 375.5, 96.37], ["M9", 375.5, 104.37], ["M9", 385.5, 96.37], ["M9", 385.5, 104.37],
  ["M9", 375.5, 136.37], ["M9", 375.5, 144.37], ["M9", 385.5, 136.37], ["M9", 385.5, 144.37],
  ["M9", 375.5, 176.37], ["M9", 375.5, 184.37], ["M9", 385.5, 176.37], ["M9", 385.5, 184.37],
  ["M9", 375.5, 216.37], ["M9", 375.5, 224.37], ["M9", 385.5, 216.37], ["M9", 385.5, 224.37],
  ["M9", 375.5, 256.37], ["M9", 375.5, 264.37], ["M9", 385.5, 256.37], ["M9", 385.5, 264.37],
  ["M9", 375.5, 296.37], ["M9", 375.5, 304.37], ["M9", 385.5, 296.37], ["M9", 385.5, 304.37],
  ["M9", 415.5, 16.37], ["M9", 415.5, 24.37], ["M9", 425.5, 16.37], ["M9", 425.5, 24.37],
  ["M9", 415.5, 56.37], ["M9", 415.5, 64.37], ["M9", 425.5, 56.37], ["M9", 425.5, 64.37],
  ["M9", 415.5, 96.37], ["M9", 415.5, 104.37], ["M9", 425.5, 96.37], ["M9", 425.5, 104.37],
  ["M9", 415.5, 136.37], ["M9", 415.5, 144.37], ["M9", 425.5, 136.37], ["M9", 425.5, 144.37],
  ["M9", 415.5, 176.37], ["M9", 415.5, 184.37], ["M9", 425.5, 176.37], ["M9", 425.5, 184.37],
  ["M9", 415.5, 216.37], ["M9", 415.5, 224.37], ["M9", 425.5, 216.37], ["M9", 425.5, 224.37],
  ["M9", 415.5, 256.37], ["M9", 415.5, 264.37], ["M9", 425.5, 256.37], ["M9", 425.5, 264.37],
  ["M9", 415.5, 296.37], ["M9", 415.5, 304.37], ["M9", 425.5, 296.37], ["M9", 425.5, 304.37],
  ["M9", 455.5, 16.37], ["M9", 455.5, 24.37], ["M9", 465.5, 16.37], ["M9", 465.5, 24.37],
  ["M9", 455.5, 56.37], ["M9", 455.5, 64.37], ["M9", 465.5, 56.37], ["M9", 465.5, 64.37],
  ["M9", 455.5, 96.37], ["M9", 455.5, 104.37], ["M9", 465.5, 96.37], ["M9", 465.5, 104.37],
  ["M9", 455.5, 136.37], ["M9", 455.5, 144.37], ["M9", 465.5, 136.37], ["M9", 465.5, 144.37],
  ["M9", 455.5, 176.37], ["M9", 455.5, 184.37], ["M9", 465.5, 176.37], ["M9", 465.5, 184.37],
  ["M9", 455.5, 216.37], ["M9", 455.5, 224.37], ["M9", 465.5, 216.37], ["M9", 465.5, 224.37],
  ["M9", 455.5, 256.37], ["M9", 455.5, 264.37], ["M9", 465.5, 256.37], ["M9", 465.5, 264.37],
  ["M9", 455.5, 296.37], ["M9", 455.5, 304.37], ["M9", 465.5, 296.37], ["M9", 465.5, 304.37],
  ["M9", 495.5, 16.37], ["M9", 495.5, 24.37], ["M9", 505.5, 16.37], ["M9", 505.5, 24.37],
  ["M9", 495.5, 56.37], ["M9", 495.5, 64.37], ["M9", 505.5, 56.37], ["M9", 505.5, 64.37],
  ["M9", 495.5, 96.37], ["M9", 495.5, 104.37], ["M9", 505.5, 96.37], ["M9", 505.5, 104.37],
  ["M9", 495.5, 136.37], ["M9", 495.5, 144.37], ["M9", 505.5, 136.37], ["M9", 505.5, 144.37],
  ["M9", 495.5, 176.37], ["M9", 495.5, 184.37], ["M9", 505.5, 176.37], ["M9", 505.5, 184.37],
  ["M9", 495.5, 216.37], ["M9", 495.5, 224.37], ["M9", 505.5, 216.37], ["M9", 505.5, 224.37],
  ["M9", 495.5, 256.37], ["M9", 495.5, 264.37], ["M9", 505.5, 256.37], ["M9", 505.5, 264.37],
  ["M9", 495.5, 296.37], ["M9", 495.5, 304.37], ["M9", 505.5, 296.37], ["M9", 505.5, 304.37],
  ["M9", 535.5, 16.37], ["M9", 535.5, 24.37], ["M9", 545.5, 16.37], ["M9", 545.5, 24.37],
  ["M9", 535.5, 56.37], ["M9", 535.5, 64.37], ["M9", 545.5, 56.37], ["M9", 545.5, 64.37],
  ["M9", 535.5, 96.37], ["M9", 535.5, 104.37], ["M9", 545.5, 96.37], ["M9", 545.5, 104.37],
  ["M9", 535.5, 136.37], ["M9", 535.5, 144.37], ["M9", 545.5, 136.37], ["M9", 545.5, 144.37],
  ["M9", 535.5, 176.37], ["M9", 535.5, 184.37], ["M9", 545.5, 176.37], ["M9", 545.5, 184.37],
  ["M9", 535.5, 216.37], ["M9", 535.5, 224.37], ["M9", 545.5, 216.37], ["M9", 545.5, 224.37],
  ["M9", 535.5, 256.37], ["M9", 535.5, 264.37], ["M9", 545.5, 256.37], ["M9", 545.5, 264.37],
  ["M9", 535.5, 296.37], ["M9", 535.5, 304.37], ["M9", 545.5, 296.37], ["M9", 545.5, 304.37],
  ["M9", 575.5, 16.37], ["M9", 575.5, 24.37], ["M9", 585.5, 16.37], ["M9", 585.5, 24.37],
  ["M9", 575.5, 56.37], ["M9", 575.5, 64.37], ["M9", 585.5, 56.37], ["M9", 585.5, 64.37],
  ["M9", 575.5, 96.37], ["M9", 575.5, 104.37], ["M9", 585.5, 96.37], ["M9", 585.5, 104.37],
  ["M9", 575.5, 136.37], ["M9", 575.5, 144.37], ["M9", 585.5, 136.37], ["M9", 585.5, 144.37],
  ["M9", 575.5, 176.37], ["M9", 575.5, 184.37], ["M9", 585.5, 176.37], ["M9", 585.5, 184.37],
  ["M9", 575.5, 216.37], ["M9", 575.5, 224.37], ["M9", 585.5, 216.37], ["M9", 585.5, 224.37],
  ["M9", 575.5, 256.37], ["M9", 575.5, 264.37], ["M9", 585.5, 256.37], ["M9", 585.5, 264.37],
  ["M9", 575.5, 296.37], ["M9", 575.5, 304.37], ["M9", 585.5, 296.37], ["M9", 585.5, 304.37],
  ["M9", 615.5, 16.37], ["M9", 615.5, 24.37], ["M9", 625.5, 16.37], ["M9", 625.5, 24.37],
  ["M9", 615.5, 56.37], ["M9", 615.5, 64.37], ["M9", 625.5, 56.37], ["M9", 625.5, 64.37],
  ["M9", 615.5, 96.37], ["M9", 615.5, 104.37], ["M9", 625.5, 96.37], ["M9", 625.5, 104.37],
  ["M9", 615.5, 136.37], ["M9", 615.5, 144.37], ["M9", 625.5, 136.37], ["M9", 625.5, 144.37],
  ["M9", 615.5, 176.37], ["M9", 615.5, 184.37], ["M9", 625.5, 176.37], ["M9", 625.5, 184.37],
  ["M9", 615.5, 216.37], ["M9", 615.5, 224.37], ["M9", 625.5, 216.37], ["M9", 625.5, 224.37],
  ["M9", 615.5, 256.37], ["M9", 615.5, 264.37], ["M9", 625.5, 256.37], ["M9", 625.5, 264.37],
  ["M9", 615.5, 296.37], ["M9", 615.5, 304.37], ["M9", 625.5, 296.37], ["M9", 625.5, 304.37],
  ["M9", 655.5, 16.37], ["M9", 655.5, 24.37], ["M9", 665.5, 16.37], ["M9", 665.5, 24.37],
  ["M9", 655.5, 56.37], ["M9", 655.5, 64.37], ["M9", 665.5, 56.37], ["M9", 665.5, 64.37],
  ["M9", 655.5, 96.37], ["M9", 655.5, 104.37], ["M9", 665.5, 96.37], ["M9", 665.5, 104.37],
  ["M9", 655.5, 136.37], ["M9", 655.5, 144.37], ["M9", 665.5, 136.37], ["M9", 665.5, 144.37],
  ["M9", 655.5, 176.37], ["M9", 655.5, 184.37], ["M9", 665.5, 176.37], ["M9", 665.5, 184.37],
  ["M9", 655.5, 216.37], ["M9", 655.5, 224.37], ["M9", 665.5, 216.37], ["M9", 665.5, 224.37],
  ["M9", 655.5, 256.37], ["M9", 655.5, 264.37], ["M9", 665.5, 256.37], ["M9", 665.5, 264.37],
  ["M9", 655.5, 296.37], ["M9", 655.5, 304.37], ["M9", 665.5, 296.37], ["M9", 665.5, 304.37],
  ["M9", 695.5, 16.37], ["M9", 695.5, 24.37], ["M9", 705.5, 16.37], ["M9", 705.5, 24.37],
  ["M9", 695.5, 56.37], ["M9", 695.5, 64.37], ["M9", 705.5, 56.37], ["M9", 705.5, 64.37],
  ["M9", 695.5, 96.37], ["M9", 695.5, 104.37], ["M9", 705.5, 96.37], ["M9", 705.5, 104.37],
  ["M9", 695.5, 136.37], ["M9", 695.5, 144.37], ["M9", 705.5, 136.37], ["M9", 705.5, 144.37],
  ["M9", 695.5, 176.37], ["M9", 695.5, 184.37], ["M9", 705.5, 176.37], ["M9", 705.5, 184.37],
  ["M9", 695.5, 216.37], ["M9", 695.5, 224.37], ["M9", 705.5, 216.37], ["M9", 705.5, 224.37],
  ["M9", 695.5, 256.37], ["M9", 695.5, 264.37], ["M9", 705.5, 256.37], ["M9", 705.5, 264.37],
  ["M9", 695.5, 296.37], ["M9", 695.5, 304.37], ["M9", 705.5, 296.37], ["M9", 705.5, 304.37],
]
sources.VSS = [
  ["M9", 30.5, 36.37], ["M9", 30.5, 44.37], ["M9", 40.5, 36.37], ["M9", 40.5, 44.37],
  ["M9", 30.5, 76.37], ["M9", 30.5, 84.37], ["M9", 40.5, 76.37], ["M9", 40.5, 84.37],
  ["M9", 30.5, 116.37], ["M9", 30.5, 124.37], ["M9", 40.5, 116.37], ["M9", 40.5, 124.37],
  ["M9", 30.5, 156.37], ["M9", 30.5, 164.37], ["M9", 40.5, 156.37], ["M9", 40.5, 164.37],
  ["M9", 30.5, 196.37], ["M9", 30.5, 204.37], ["M9", 40.5, 196.37], ["M9", 40.5, 204.37],
  ["M9", 30.5, 236.37], ["M9", 30.5, 244.37], ["M9", 40.5, 236.37], ["M9", 40.5, 244.37],
  ["M9", 30.5, 276.37], ["M9", 30.5, 284.37], ["M9", 40.5, 276.37], ["M9", 40.5, 284.37],
  ["M9", 30.5, 316.37], ["M9", 30.5, 324.37], ["M9", 40.5, 316.37], ["M9", 40.5, 324.37],
  ["M9", 70.5, 36.37], ["M9", 70.5, 44.37], ["M9", 80.5, 36.37], ["M9", 80.5, 44.37],
  ["M9", 70.5, 76.37], ["M9", 70.5, 84.37], ["M9", 80.5, 76.37], ["M9", 80.5, 84.37],
  ["M9", 70.5, 116.37], ["M9", 70.5, 124.37], ["M9", 80.5, 116.37], ["M9", 80.5, 124.37],
  ["M9", 70.5, 156.37], ["M9", 70.5, 164.37], ["M9", 80.5, 156.37], ["M9", 80.5, 164.37],
  ["M9", 70.5, 196.37], ["M9", 70.5, 204.37], ["M9", 80.5, 196.37], ["M9", 80.5, 204.37],
  ["M9", 70.5, 236.37], ["M9", 70.5, 244.37], ["M9", 80.5, 236.37], ["M9", 80.5, 244.37],
  ["M9", 70.5, 276.37], ["M9", 70.5, 284.37], ["M9", 80.5, 276.37], ["M9", 80.5, 284.37],
  ["M9", 70.5, 316.37], ["M9", 70.5, 324.37], ["M9", 80.5, 316.37], ["M9", 80.5, 324.37],
  ["M9", 110.5, 36.37], ["M9", 110.5, 44.37], ["M9", 120.5, 36.37], ["M9", 120.5, 44.37],
  ["M9", 110.5, 76.37], ["M9", 110.5, 84.37], ["M9", 120.5, 76.37], ["M9", 120.5, 84.37],
  ["M9", 110.5, 116.37], ["M9", 110.5, 124.37], ["M9", 120.5, 116.37], ["M9", 120.5, 124.37],
  ["M9", 110.5, 156.37], ["M9", 110.5, 164.37], ["M9", 120.5, 156.37], ["M9", 120.5, 164.37],
  ["M9", 110.5, 196.37], ["M9", 110.5, 204.37], ["M9", 120.5, 196.37], ["M9", 120.5, 204.37],
  ["M9", 110.5, 236.37], ["M9", 110.5, 244.37], ["M9", 120.5, 236.37], ["M9", 120.5, 244.37],
  ["M9", 110.5, 276.37], ["M9", 110.5, 284.37], ["M9", 120.5, 276.37], ["M9", 120.5, 284.37],
  ["M9", 110.5, 316.37], ["M9", 110.5, 324.37], ["M9", 120.5, 316.37], ["M9", 120.5, 324.37],
  ["M9", 150.5, 36.37], ["M9", 150.5, 44.37], ["M9", 160.5, 36.37], ["M9", 160.5, 44.37],
  ["M9", 150.5, 76.37], ["M9", 150.5, 84.37], ["M9", 160.5, 76.37], ["M9", 160.5, 84.37],
  ["M9", 150.5, 116.37], ["M9", 150.5, 124.37], ["M9", 160.5, 116.37], ["M9", 160.5, 124.37],
  ["M9", 150.5, 156.37], ["M9", 150.5, 164.37], ["M9", 160.5, 156.37], ["M9", 160.5, 164.37],
  ["M9", 150.5, 196.37], ["M9", 150.5, 204.37], ["M9", 160.5, 196.37], ["M9", 160.5, 204.37],
  ["M9", 150.5, 236.37], ["M9", 150.5, 244.37], ["M9", 160.5, 236.37], ["M9", 160.5, 244.37],
  ["M9", 150.5, 276.37], ["M9", 150.5, 284.37], ["M9", 160.5, 276.37], ["M9", 160.5, 284.37],
  ["M9", 150.5, 316.37], ["M9", 150.5, 324.37], ["M9", 160.5, 316.37], ["M9", 160.5, 324.37],
  ["M9", 190.5, 36.37], ["M9", 190.5, 44.37], ["M9", 200.5, 36.37], ["M9", 200.5, 44.37],
  ["M9", 190.5, 76.37], ["M9", 190.5, 84.37], ["M9", 200.5, 76.37], ["M9", 200.5, 84.37],
  ["M9", 190.5, 116.37], ["M9", 190.5, 124.37], ["M9", 200.5, 116.37], ["M9", 200.5, 124.37],
  ["M9", 190.5, 156.37], ["M9", 190.5, 164.37], ["M9", 200.5, 156.37], ["M9", 200.5, 164.37],
  ["M9", 190.5, 196.37], ["M9", 190.5, 204.37], ["M9", 200.5, 196.37], ["M9", 200.5, 204.37],
  ["M9", 190.5, 236.37], ["M9", 190.5, 244.37], ["M9", 200.5, 236.37], ["M9", 200.5, 244.37],
  ["M9", 190.5, 276.37], ["M9", 190.5, 284.37], ["M9", 200.5, 276.37], ["M9", 200.5, 284.37],
  ["M9", 190.5, 316.37], ["M9", 190.5, 324.37], ["M9", 200.5, 316.37], ["M9", 200.5, 324.37],
  ["M9", 230.5, 36.37], ["M9", 230.5, 44.37], ["M9", 240.5, 36.37], ["M9", 240.5, 44.37],
  ["M9", 230.5, 76.37], ["M9", 230.5, 84.37], ["M9", 240.5, 76.37], ["M9", 240.5, 84.37],
  ["M9", 230.5, 116.37], ["M9", 230.5, 124.37], ["M9", 240.5, 116.37], ["M9", 240.5, 124.37],
  ["M9", 230.5, 156.37], ["M9", 230.5, 164.37], ["M9", 240.5, 156.37], ["M9", 240.5, 164.37],
  ["M9", 230.5, 196.37], ["M9", 230.5, 204.37], ["M9", 240.5, 196.37], ["M9", 240.5, 204.37],
  ["M9", 230.5, 236.37], ["M9", 230.5, 244.37], ["M9", 240.5, 236.37], ["M9", 240.5, 244.37],
  ["M9", 230.5, 276.37], ["M9", 230.5, 284.37], ["M9", 240.5, 276.37], ["M9", 240.5, 284.37],
  ["M9", 230.5, 316.37], ["M9", 230.5, 324.37], ["M9", 240.5, 316.37], ["M9", 240.5, 324.37],
  ["M9", 270.5, 36.37], ["M9", 270.5, 44.37], ["M9", 280.5, 36.37], ["M9", 280.5, 44.37],
  ["M9", 270.5, 76.37], ["M9", 270.5, 84.37], ["M9", 280.5, 76.37], ["M9", 280.5, 84.37],
  ["M9", 270.5, 116.37], ["M9", 270.5, 124.37], ["M9", 280.5, 116.37], ["M9", 280.5, 124.37],
  ["M9", 270.5, 156.37], ["M9", 270.5, 164.37], ["M9", 280.5, 156.37], ["M9", 280.5, 164.37],
  ["M9", 270.5, 196.37], ["M9", 270.5, 204.37], ["M9", 280.5, 196.37], ["M9", 280.5, 204.37],
  ["M9", 270.5, 236.37], ["M9", 270.5, 244.37], ["M9", 280.5, 236.37], ["M9", 280.5, 244.37],
  ["M9", 270.5, 276.37], ["M9", 270.5, 284.37], ["M9", 280.5, 276.37], ["M9", 280.5, 284.37],
  ["M9", 270.5, 316.37], ["M9", 270.5, 324.37], ["M9", 280.5, 316.37], ["M9", 280.5, 324.37],
  ["M9", 310.5, 36.37], ["M9", 310.5, 44.37], ["M9", 320.5, 36.37], ["M9", 320.5, 44.37],
  ["M9", 310.5, 76.37], ["M9", 310.5, 84.37], ["M9", 320.5, 76.37], ["M9", 320.5, 84.37],
  ["M9", 310.5, 116.37], ["M9", 310.5, 124.37], ["M9", 320.5, 116.37], ["M9", 320.5, 124.37],
  ["M9", 310.5, 156.37], ["M9", 310.5, 164.37], ["M9", 320.5, 156.37], ["M9", 320.5, 164.37],
  ["M9", 310.5, 196.37], ["M9", 310.5, 204.37], ["M9", 320.5, 196.37], ["M9", 320.5, 204.37],
  ["M9", 310.5, 236.37], ["M9", 310.5, 244.37], ["M9", 320.5, 236.37], ["M9", 320.5, 244.37],
  ["M9", 310.5, 276.37], ["M9", 310.5, 284.37], ["M9", 320.5, 276.37], ["M9", 320.5, 284.37],
  ["M9", 310.5, 316.37], ["M9", 310.5, 324.37], ["M9", 320.5, 316.37], ["M9", 320.5, 324.37],
  ["M9", 350.5, 36.37], ["M9", 350.5, 44.37], ["M9", 360.5, 36.37], ["M9", 360.5, 44.37],
  ["M9", 350.5, 76.37], ["M9", 350.5, 84.37], ["M9", 360.5, 76.37], ["M9", 360.5, 84.37],
  ["M9", 350.5, 116.37], ["M9", 350.5, 124.37], ["M9", 360.5, 116.37], ["M9", 360.5, 124.37],
  ["M9", 350.5, 156.37], ["M9", 350.5, 164.37], ["M9", 360.5, 156.37], ["M9", 360.5, 164.37],
  ["M9", 350.5, 196.37], ["M9", 350.5, 204.37], ["M9", 360.5, 196.37], ["M9", 360.5, 204.37],
  ["M9", 350.5, 236.37], ["M9", 350.5, 244.37], ["M9", 360.5, 236.37], ["M9", 360.5, 244.37],
  ["M9", 350.5, 276.37], ["M9", 350.5, 284.37], ["M9", 360.5, 276.37], ["M9", 360.5, 284.37],
  ["M9", 350.5, 316.37], ["M9", 350.5, 324.37], ["M9", 360.5, 316.37], ["M9", 360.5, 324.37],
  ["M9", 390.5, 36.37], ["M9", 390.5, 44.37], ["M9", 400.5, 36.37], ["M9", 400.5, 44.37],
  ["M9", 390.5, 76.37], ["M9", 390.5, 84.37], ["M9", 400.5, 76.37], ["M9", 400.5, 84.37],
  ["M9", 390.5, 116.37], ["M9", 390.5, 124.37], ["M9", 400.5, 116.37], ["M9", 400.5, 124.37],
  ["M9", 390.5, 156.37], ["M9", 390.5, 164.37], ["M9", 400.5, 156.37], ["M9", 400.5, 164.37],
  ["M9", 390.5, 196.37], ["M9", 390.5, 204.37], ["M9", 400.5, 196.37], ["M9", 400.5, 204.37],
  ["M9", 390.5, 236.37], ["M9", 390.5, 244.37], ["M9", 400.5, 236.37], ["M9", 400.5, 244.37],
  ["M9", 390.5, 276.37], ["M9", 390.5, 284.37], ["M9", 400.5, 276.37], ["M9", 400.5, 284.37],
  ["M9", 390.5, 316.37], ["M9", 390.5, 324.37], ["M9", 400.5, 316.37], ["M9", 400.5, 324.37],
  ["M9", 430.5, 36.37], ["M9", 430.5, 44.37], ["M9", 440.5, 36.37], ["M9", 440.5, 44.37],
  ["M9", 430.5, 76.37], ["M9", 430.5, 84.37], ["M9", 440.5, 76.37], ["M9", 440.5, 84.37],
  ["M9", 430.5, 116.37], ["M9", 430.5, 124.37], ["M9", 440.5, 116.37], ["M9", 440.5, 124.37],
  ["M9", 430.5, 156.37], ["M9", 430.5, 164.37], ["M9", 440.5, 156.37], ["M9", 440.5, 164.37],
  ["M9", 430.5, 196.37], ["M9", 430.5, 204.37], ["M9", 440.5, 196.37], ["M9", 440.5, 204.37],
  ["M9", 430.5, 236.37], ["M9", 430.5, 244.37], ["M9", 440.5, 236.37], ["M9", 440.5, 244.37],
  ["M9", 430.5, 276.37], ["M9", 430.5, 284.37], ["M9", 440.5, 276.37], ["M9", 440.5, 284.37],
  ["M9", 430.5, 316.37], ["M9", 430.5, 324.37], ["M9", 440.5, 316.37], ["M9", 440.5, 324.37],
  ["M9", 470.5, 36.37], ["M9", 470.5, 44.37], ["M9", 480.5, 36.37], ["M9", 480.5, 44.37],
  ["M9", 470.5, 76.37], ["M9", 470.5, 84.37], ["M9", 480.5, 76.37], ["M9", 480.5, 84.37],
  ["M9", 470.5, 116.37], ["M9", 470.5, 124.37], ["M9", 480.5, 116.37], ["M9", 480.5, 124.37],
  ["M9", 470.5, 156.37], ["M9", 470.5, 164.37], ["M9", 480.5, 156.37], ["M9", 480.5, 164.37],
  ["M9", 470.5, 196.37], ["M9", 470.5, 204.37], ["M9", 480.5, 196.37], ["M9", 480.5, 204.37],
  ["M9", 470.5, 236.37], ["M9", 470.5, 244.37], ["M9", 480.5, 236.37], ["M9", 480.5, 244.37],
  ["M9", 470.5, 276.37], ["M9", 470.5, 284.37], ["M9", 480.5, 276.37], ["M9", 480.5, 284.37],
  ["M9", 470.5, 316.37], ["M9", 470.5, 324.37], ["M9", 480.5, 316.37], ["M9", 480.5, 324.37],
  ["M9", 510.5, 36.37], ["M9", 510.5, 44.37], ["M9", 520.5, 36.37], ["M9", 520.5, 44.37],
  ["M9", 510.5, 76.37], ["M9", 510.5, 84.37], ["M9", 520.5, 76.37], ["M9", 520.5, 84.37],
  ["M9", 510.5, 116.37], ["M9", 510.5, 124.37], ["M9", 520.5, 116.37], ["M9", 520.5, 124.37],
  ["M9", 510.5, 156.37], ["M9", 510.5, 164.37], ["M9", 520.5, 156.37], ["M9", 520.5, 164.37],
  ["M9", 510.5, 196.37], ["M9", 510.5, 204.37], ["M9", 520.5, 196.37], ["M9", 520.5, 204.37],
  ["M9", 510.5, 236.37], ["M9", 510.5, 244.37], ["M9", 520.5, 236.37], ["M9", 520.5, 244.37],
  ["M9", 510.5, 276.37], ["M9", 510.5, 284.37], ["M9", 520.5, 276.37], ["M9", 520.5, 284.37],
  ["M9", 510.5, 316.37], ["M9", 510.5, 324.37], ["M9", 520.5, 316.37], ["M9", 520.5, 324.37],
  ["M9", 550.5, 36.37], ["M9", 550.5, 44.37], ["M9", 560.5, 36.37], ["M9", 560.5, 44.37],
  ["M9", 550.5, 76.37], ["M9", 550.5, 84.37], ["M9", 560.5, 76.37], ["M9", 560.5, 84.37],
  ["M9", 550.5, 116.37], ["M9", 550.5, 124.37], ["M9", 560.5, 116.37], ["M9", 560.5, 124.37],
  ["M9", 550.5, 156.37], ["M9", 550.5, 164.37], ["M9", 560.5, 156.37], ["M9", 560.5, 164.37],
  ["M9", 550.5, 196.37], ["M9", 550.5, 204.37], ["M9", 560.5, 196.37], ["M9", 560.5, 204.37],
  ["M9", 550.5, 236.37], ["M9", 550.5, 244.37], ["M9", 560.5, 236.37], ["M9", 560.5, 244.37],
  ["M9", 550.5, 276.37], ["M9", 550.5, 284.37], ["M9", 560.5, 276.37], ["M9", 560.5, 284.37],
  ["M9", 550.5, 316.37], ["M9", 550.5, 324.37], ["M9", 560.5, 316.37], ["M9", 560.5, 324.37],
  ["M9", 590.5, 36.37], ["M9", 590.5, 44.37], ["M9", 600.5, 36.37], ["M9", 600.5, 44.37],
  ["M9", 590.5, 76.37], ["M9", 590.5, 84.37], ["M9", 600.5, 76.37], ["M9", 600.5, 84.37],
  ["M9", 590.5, 116.37], ["M9", 590.5, 124.37], ["M9", 600.5, 116.37], ["M9", 600.5, 124.37],
  ["M9", 590.5, 156.37], ["M9", 590.5, 164.37], ["M9", 600.5, 156.37], ["M9", 600.5, 164.37],
  ["M9", 590.5, 196.37], ["M9", 590.5, 204.37], ["M9", 600.5, 196.37], ["M9", 600.5, 204.37],
  ["M9", 590.5, 236.37], ["M9", 590.5, 244.37], ["M9", 600.5, 236.37], ["M9", 600.5, 244.37],
  ["M9", 590.5, 276.37], ["M9", 590.5, 284.37], ["M9", 600.5, 276.37], ["M9", 600.5, 284.37],
  ["M9", 590.5, 316.37], ["M9", 590.5, 324.37], ["M9", 600.5, 316.37], ["M9", 600.5, 324.37],
  ["M9", 630.5, 36.37], ["M9", 630.5, 44.37], ["M9", 640.5, 36.37], ["M9", 640.5, 44.37],
  ["M9", 630.5, 76.37], ["M9", 630.5, 84.37], ["M9", 640.5, 76.37], ["M9", 640.5, 84.37],
  ["M9", 630.5, 116.37], ["M9", 630.5, 124.37], ["M9", 640.5, 116.37], ["M9", 640.5, 124.37],
  ["M9", 630.5, 156.37], ["M9", 630.5, 164.37], ["M9", 640.5, 156.37], ["M9", 640.5, 164.37],
  ["M9", 630.5, 196.37], ["M9", 630.5, 204.37], ["M9", 640.5, 196.37], ["M9", 640.5, 204.37],
  ["M9", 630.5, 236.37], ["M9", 630.5, 244.37], ["M9", 640.5, 236.37], ["M9", 640.5, 244.37],
  ["M9", 630.5, 276.37], ["M9", 630.5, 284.37], ["M9", 640.5, 276.37], ["M9", 640.5, 284.37],
  ["M9", 630.5, 316.37], ["M9", 630.5, 324.37], ["M9", 640.5, 316.37], ["M9", 640.5, 324.37],
  ["M9", 670.5, 36.37], ["M9", 670.5, 44.37], ["M9", 680.5, 36.37], ["M9", 680.5, 44.37],
  ["M9", 670.5, 76.37], ["M9", 670.5, 84.37], ["M9", 680.5, 76.37], ["M9", 680.5, 84.37],
  ["M9", 670.5, 116.37], ["M9", 670.5, 124.37], ["M9", 680.5, 116.37], ["M9", 680.5, 124.37],
  ["M9", 670.5, 156.37], ["M9", 670.5, 164.37], ["M9", 680.5, 156.37], ["M9", 680.5, 164.37],
  ["M9", 670.5, 196.37], ["M9", 670.5, 204.37], ["M9", 680.5, 196.37], ["M9", 680.5, 204.37],
  ["M9", 670.5, 236.37], ["M9", 670.5, 244.37], ["M9", 680.5, 236.37], ["M9", 680.5, 244.37],
  ["M9", 670.5, 276.37], ["M9", 670.5, 284.37], ["M9", 680.5, 276.37], ["M9", 680.5, 284.37],
  ["M9", 670.5, 316.37], ["M9", 670.5, 324.37], ["M9", 680.5, 316.37], ["M9", 680.5, 324.37],
  ["M9", 710.5, 36.37], ["M9", 710.5, 44.37], ["M9", 720.5, 36.37], ["M9", 720.5, 44.37],
  ["M9", 710.5, 76.37], ["M9", 710.5, 84.37], ["M9", 720.5, 76.37], ["M9", 720.5, 84.37],
  ["M9", 710.5, 116.37], ["M9", 710.5, 124.37], ["M9", 720.5, 116.37], ["M9", 720.5, 124.37],
  ["M9", 710.5, 156.37], ["M9", 710.5, 164.37], ["M9", 720.5, 156.37], ["M9", 720.5, 164.37],
  ["M9", 710.5, 196.37], ["M9", 710.5, 204.37], ["M9", 720.5, 196.37], ["M9", 720.5, 204.37],
  ["M9", 710.5, 236.37], ["M9", 710.5, 244.37], ["M9", 720.5, 236.37], ["M9", 720.5, 244.37],
  ["M9", 710.5, 276.37], ["M9", 710.5, 284.37], ["M9", 720.5, 276.37], ["M9", 720.5, 284.37],
  ["M9", 710.5, 316.37], ["M9", 710.5, 324.37], ["M9", 720.5, 316.37], ["M9", 720.5, 324.37],
]

# RELEASE 1.2 POWER
# Eight partitions at their own sign-off power with a clock gate per macro, and the top's own cells:
# planned at about 425 mW, against 692.2 mW at release 1.1 (runs/release_1_2.rst). The goal holds at
# both tops.
[[goal]]
figure = "power_mw"
max = 445
