include = "signoff/src_slice.limits.toml"
design = "designs/src_slice_eco.json"

[vars]
results = "build/eco/src_slice/flow/results/asap7/src_slice/base"
synth_dir = "build/eco/src_slice/synth"

[files]
synth = "$synth_dir/src_slice.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"


# release 1.4 is release 1.3 with the drop bit and the metal revision wired from spare cells; the synthesized netlist
# above is the changed RTL's
[frozen]
start = "build/src_slice/flow/results/asap7/src_slice/base/6_final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "the change is made in metal only on release 1.3's base layers, which stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/src_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/src_slice_shift.sdc"]

[[timing.port]]
name = ["dist_*", "win_*", "hit_*"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = ["dist_*", "win_*", "hit_*"]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data*"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 25]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 25]

[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# the top's flow table, simulated only in the bench around the slice
[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[power]
workload = "test=virus"
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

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
