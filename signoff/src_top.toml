include = "signoff/src_top.limits.toml"
design = "designs/src_top.json"

[vars]
results = "build/src_top/flow/results/asap7/src_top/base"
slice_views = "build/src_slice/views"

[files]
synth = "build/src_top/synth/src_top.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/src_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/src_top_shift.sdc"]

[[timing.port]]
name = ["evt_valid", "evt_data*"]
modes = ["shift"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = ["evt_ready"]
modes = ["shift"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["pkt_tvalid", "pkt_tdata*", "pkt_tkeep*", "pkt_tlast", "pkt_tuser*"]
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["pkt_tready"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["alert_valid", "alert_data*"]
modes = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["alert_ready"]
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 25]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 25]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "src_slice"
lef = "$slice_views/src_slice.lef"
gds = "$slice_views/src_slice.gds"
lib = { slow = "$slice_views/src_slice_slow.lib", typical = "$slice_views/src_slice_typical.lib", fast = "$slice_views/src_slice_fast.lib" }

[power]
workload = "test=virus"
# the bump array at 50 um pitch, columns of VDD and VSS alternating: one bump every 50 um along each M9 strap,
# VDD on the straps at x = 76.36 + 100k um and VSS at x = 26.36 + 100k um, as the top's grid script lays them
sources.VDD = [
  ["M9", 76.36, 25.0], ["M9", 76.36, 75.0], ["M9", 76.36, 125.0], ["M9", 76.36, 175.0], ["M9", 76.36, 225.0], ["M9", 76.36, 275.0], ["M9", 76.36, 325.0], ["M9", 76.36, 375.0],
  ["M9", 176.36, 25.0], ["M9", 176.36, 75.0], ["M9", 176.36, 125.0], ["M9", 176.36, 175.0], ["M9", 176.36, 225.0], ["M9", 176.36, 275.0], ["M9", 176.36, 325.0], ["M9", 176.36, 375.0],
  ["M9", 276.36, 25.0], ["M9", 276.36, 75.0], ["M9", 276.36, 125.0], ["M9", 276.36, 175.0], ["M9", 276.36, 225.0], ["M9", 276.36, 275.0], ["M9", 276.36, 325.0], ["M9", 276.36, 375.0],
  ["M9", 376.36, 25.0], ["M9", 376.36, 75.0], ["M9", 376.36, 125.0], ["M9", 376.36, 175.0], ["M9", 376.36, 225.0], ["M9", 376.36, 275.0], ["M9", 376.36, 325.0], ["M9", 376.36, 375.0],
  ["M9", 476.36, 25.0], ["M9", 476.36, 75.0], ["M9", 476.36, 125.0], ["M9", 476.36, 175.0], ["M9", 476.36, 225.0], ["M9", 476.36, 275.0], ["M9", 476.36, 325.0], ["M9", 476.36, 375.0],
  ["M9", 576.36, 25.0], ["M9", 576.36, 75.0], ["M9", 576.36, 125.0], ["M9", 576.36, 175.0], ["M9", 576.36, 225.0], ["M9", 576.36, 275.0], ["M9", 576.36, 325.0], ["M9", 576.36, 375.0],
  ["M9", 676.36, 25.0], ["M9", 676.36, 75.0], ["M9", 676.36, 125.0], ["M9", 676.36, 175.0], ["M9", 676.36, 225.0], ["M9", 676.36, 275.0], ["M9", 676.36, 325.0], ["M9", 676.36, 375.0],
  ["M9", 776.36, 25.0], ["M9", 776.36, 75.0], ["M9", 776.36, 125.0], ["M9", 776.36, 175.0], ["M9", 776.36, 225.0], ["M9", 776.36, 275.0], ["M9", 776.36, 325.0], ["M9", 776.36, 375.0],
]
sources.VSS = [
  ["M9", 26.36, 25.0], ["M9", 26.36, 75.0], ["M9", 26.36, 125.0], ["M9", 26.36, 175.0], ["M9", 26.36, 225.0], ["M9", 26.36, 275.0], ["M9", 26.36, 325.0], ["M9", 26.36, 375.0],
  ["M9", 126.36, 25.0], ["M9", 126.36, 75.0], ["M9", 126.36, 125.0], ["M9", 126.36, 175.0], ["M9", 126.36, 225.0], ["M9", 126.36, 275.0], ["M9", 126.36, 325.0], ["M9", 126.36, 375.0],
  ["M9", 226.36, 25.0], ["M9", 226.36, 75.0], ["M9", 226.36, 125.0], ["M9", 226.36, 175.0], ["M9", 226.36, 225.0], ["M9", 226.36, 275.0], ["M9", 226.36, 325.0], ["M9", 226.36, 375.0],
  ["M9", 326.36, 25.0], ["M9", 326.36, 75.0], ["M9", 326.36, 125.0], ["M9", 326.36, 175.0], ["M9", 326.36, 225.0], ["M9", 326.36, 275.0], ["M9", 326.36, 325.0], ["M9", 326.36, 375.0],
  ["M9", 426.36, 25.0], ["M9", 426.36, 75.0], ["M9", 426.36, 125.0], ["M9", 426.36, 175.0], ["M9", 426.36, 225.0], ["M9", 426.36, 275.0], ["M9", 426.36, 325.0], ["M9", 426.36, 375.0],
  ["M9", 526.36, 25.0], ["M9", 526.36, 75.0], ["M9", 526.36, 125.0], ["M9", 526.36, 175.0], ["M9", 526.36, 225.0], ["M9", 526.36, 275.0], ["M9", 526.36, 325.0], ["M9", 526.36, 375.0],
  ["M9", 626.36, 25.0], ["M9", 626.36, 75.0], ["M9", 626.36, 125.0], ["M9", 626.36, 175.0], ["M9", 626.36, 225.0], ["M9", 626.36, 275.0], ["M9", 626.36, 325.0], ["M9", 626.36, 375.0],
  ["M9", 726.36, 25.0], ["M9", 726.36, 75.0], ["M9", 726.36, 125.0], ["M9", 726.36, 175.0], ["M9", 726.36, 225.0], ["M9", 726.36, 275.0], ["M9", 726.36, 325.0], ["M9", 726.36, 375.0],
]

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement, with a lockup latch ahead of each slice; with scan_en at 0 a slice's scan inputs reach only unselected scan-mux inputs, so they are held at 0 in the comparison"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_slice*"]
reason = "each slice takes both raw resets and releases them through its own reset_sync, which the slice's own run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset and their AND for the ring handshake are released through a two-flop reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.request_toggle", "u_ring_stop.u_core_end.acknowledge_toggle"]
reason = "the toggles of the ring handshake each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.address", "u_ring_stop.write", "u_ring_stop.data", "u_ring_stop.u_core_end.read_data_hold"]
reason = "request and read words of the ring stop are held until the other side has seen the toggle"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ahead of each slice on every scan chain holds the bit through the high phase across the slice's clock skew"

[[allow]]
what = "constant_output"
names = ["alert_data[48]", "alert_data[49]", "alert_data[50]", "alert_data[51]", "alert_data[52]", "alert_data[53]", "alert_data[54]", "alert_data[55]", "alert_data[56]", "alert_data[57]", "alert_data[58]", "alert_data[59]", "alert_data[60]", "alert_data[61]", "alert_data[62]", "alert_data[63]"]
reason = "alert_data[63:48] are reserved and driven at 0"

[[allow]]
what = "unread_input"
names = ["evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]", "evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]", "evt_data[55]", "evt_data[56]", "evt_data[57]", "evt_data[58]", "evt_data[59]", "evt_data[60]", "evt_data[61]", "evt_data[62]", "evt_data[63]"]
reason = "evt_data[63:43] are reserved and ignored"
