include = "signoff/src_top.limits.toml"
design = "designs/src_top_eco.json"

[vars]
results = "build/eco/src_top/flow/results/asap7/src_top/base"
synth_dir = "build/eco/src_top/synth"
slice_views = "build/eco/src_slice/views"

[files]
synth = "$synth_dir/src_top.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"


# release 1.4 is release 1.3 with the drop bit and the metal revision wired from spare cells; the synthesized netlist
# above is the changed RTL's
[frozen]
start = "build/src_top/flow/results/asap7/src_top/base/6_final.def"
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
report = "build/signoff/src_slice_eco/report.json"

[power]
workload = "test=virus"
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"
# the bump array at 50 um pitch, columns of VSS and VDD alternating from x = 26.36 um, rows from y = 25 um; each bump
# is a 20 um pad fed at three points on each of the three M9 straps of its net under it. The lists below are written by
# scripts/bump_sources.py.
sources.VDD = [
  ["M9", 69.693, 19.0], ["M9", 69.693, 25.0], ["M9", 69.693, 31.0], ["M9", 76.360, 19.0], ["M9", 76.360, 25.0], ["M9", 76.360, 31.0], ["M9", 83.027, 19.0], ["M9", 83.027, 25.0], ["M9", 83.027, 31.0],
  ["M9", 69.693, 69.0], ["M9", 69.693, 75.0], ["M9", 69.693, 81.0], ["M9", 76.360, 69.0], ["M9", 76.360, 75.0], ["M9", 76.360, 81.0], ["M9", 83.027, 69.0], ["M9", 83.027, 75.0], ["M9", 83.027, 81.0],
  ["M9", 69.693, 119.0], ["M9", 69.693, 125.0], ["M9", 69.693, 131.0], ["M9", 76.360, 119.0], ["M9", 76.360, 125.0], ["M9", 76.360, 131.0], ["M9", 83.027, 119.0], ["M9", 83.027, 125.0], ["M9", 83.027, 131.0],
  ["M9", 69.693, 169.0], ["M9", 69.693, 175.0], ["M9", 69.693, 181.0], ["M9", 76.360, 169.0], ["M9", 76.360, 175.0], ["M9", 76.360, 181.0], ["M9", 83.027, 169.0], ["M9", 83.027, 175.0], ["M9", 83.027, 181.0],
  ["M9", 69.693, 219.0], ["M9", 69.693, 225.0], ["M9", 69.693, 231.0], ["M9", 76.360, 219.0], ["M9", 76.360, 225.0], ["M9", 76.360, 231.0], ["M9", 83.027, 219.0], ["M9", 83.027, 225.0], ["M9", 83.027, 231.0],
  ["M9", 69.693, 269.0], ["M9", 69.693, 275.0], ["M9", 69.693, 281.0], ["M9", 76.360, 269.0], ["M9", 76.360, 275.0], ["M9", 76.360, 281.0], ["M9", 83.027, 269.0], ["M9", 83.027, 275.0], ["M9", 83.027, 281.0],
  ["M9", 69.693, 319.0], ["M9", 69.693, 325.0], ["M9", 69.693, 331.0], ["M9", 76.360, 319.0], ["M9", 76.360, 325.0], ["M9", 76.360, 331.0], ["M9", 83.027, 319.0], ["M9", 83.027, 325.0], ["M9", 83.027, 331.0],
  ["M9", 69.693, 369.0], ["M9", 69.693, 375.0], ["M9", 69.693, 381.0], ["M9", 76.360, 369.0], ["M9", 76.360, 375.0], ["M9", 76.360, 381.0], ["M9", 83.027, 369.0], ["M9", 83.027, 375.0], ["M9", 83.027, 381.0],
  ["M9", 169.693, 19.0], ["M9", 169.693, 25.0], ["M9", 169.693, 31.0], ["M9", 176.360, 19.0], ["M9", 176.360, 25.0], ["M9", 176.360, 31.0], ["M9", 183.027, 19.0], ["M9", 183.027, 25.0], ["M9", 183.027, 31.0],
  ["M9", 169.693, 69.0], ["M9", 169.693, 75.0], ["M9", 169.693, 81.0], ["M9", 176.360, 69.0], ["M9", 176.360, 75.0], ["M9", 176.360, 81.0], ["M9", 183.027, 69.0], ["M9", 183.027, 75.0], ["M9", 183.027, 81.0],
  ["M9", 169.693, 119.0], ["M9", 169.693, 125.0], ["M9", 169.693, 131.0], ["M9", 176.360, 119.0], ["M9", 176.360, 125.0], ["M9", 176.360, 131.0], ["M9", 183.027, 119.0], ["M9", 183.027, 125.0], ["M9", 183.027, 131.0],
  ["M9", 169.693, 169.0], ["M9", 169.693, 175.0], ["M9", 169.693, 181.0], ["M9", 176.360, 169.0], ["M9", 176.360, 175.0], ["M9", 176.360, 181.0], ["M9", 183.027, 169.0], ["M9", 183.027, 175.0], ["M9", 183.027, 181.0],
  ["M9", 169.693, 219.0], ["M9", 169.693, 225.0], ["M9", 169.693, 231.0], ["M9", 176.360, 219.0], ["M9", 176.360, 225.0], ["M9", 176.360, 231.0], ["M9", 183.027, 219.0], ["M9", 183.027, 225.0], ["M9", 183.027, 231.0],
  ["M9", 169.693, 269.0], ["M9", 169.693, 275.0], ["M9", 169.693, 281.0], ["M9", 176.360, 269.0], ["M9", 176.360, 275.0], ["M9", 176.360, 281.0], ["M9", 183.027, 269.0], ["M9", 183.027, 275.0], ["M9", 183.027, 281.0],
  ["M9", 169.693, 319.0], ["M9", 169.693, 325.0], ["M9", 169.693, 331.0], ["M9", 176.360, 319.0], ["M9", 176.360, 325.0], ["M9", 176.360, 331.0], ["M9", 183.027, 319.0], ["M9", 183.027, 325.0], ["M9", 183.027, 331.0],
  ["M9", 169.693, 369.0], ["M9", 169.693, 375.0], ["M9", 169.693, 381.0], ["M9", 176.360, 369.0], ["M9", 176.360, 375.0], ["M9", 176.360, 381.0], ["M9", 183.027, 369.0], ["M9", 183.027, 375.0], ["M9", 183.027, 381.0],
  ["M9", 269.693, 19.0], ["M9", 269.693, 25.0], ["M9", 269.693, 31.0], ["M9", 276.360, 19.0], ["M9", 276.360, 25.0], ["M9", 276.360, 31.0], ["M9", 283.027, 19.0], ["M9", 283.027, 25.0], ["M9", 283.027, 31.0],
  ["M9", 269.693, 69.0], ["M9", 269.693, 75.0], ["M9", 269.693, 81.0], ["M9", 276.360, 69.0], ["M9", 276.360, 75.0], ["M9", 276.360, 81.0], ["M9", 283.027, 69.0], ["M9", 283.027, 75.0], ["M9", 283.027, 81.0],
  ["M9", 269.693, 119.0], ["M9", 269.693, 125.0], ["M9", 269.693, 131.0], ["M9", 276.360, 119.0], ["M9", 276.360, 125.0], ["M9", 276.360, 131.0], ["M9", 283.027, 119.0], ["M9", 283.027, 125.0], ["M9", 283.027, 131.0],
  ["M9", 269.693, 169.0], ["M9", 269.693, 175.0], ["M9", 269.693, 181.0], ["M9", 276.360, 169.0], ["M9", 276.360, 175.0], ["M9", 276.360, 181.0], ["M9", 283.027, 169.0], ["M9", 283.027, 175.0], ["M9", 283.027, 181.0],
  ["M9", 269.693, 219.0], ["M9", 269.693, 225.0], ["M9", 269.693, 231.0], ["M9", 276.360, 219.0], ["M9", 276.360, 225.0], ["M9", 276.360, 231.0], ["M9", 283.027, 219.0], ["M9", 283.027, 225.0], ["M9", 283.027, 231.0],
  ["M9", 269.693, 269.0], ["M9", 269.693, 275.0], ["M9", 269.693, 281.0], ["M9", 276.360, 269.0], ["M9", 276.360, 275.0], ["M9", 276.360, 281.0], ["M9", 283.027, 269.0], ["M9", 283.027, 275.0], ["M9", 283.027, 281.0],
  ["M9", 269.693, 319.0], ["M9", 269.693, 325.0], ["M9", 269.693, 331.0], ["M9", 276.360, 319.0], ["M9", 276.360, 325.0], ["M9", 276.360, 331.0], ["M9", 283.027, 319.0], ["M9", 283.027, 325.0], ["M9", 283.027, 331.0],
  ["M9", 269.693, 369.0], ["M9", 269.693, 375.0], ["M9", 269.693, 381.0], ["M9", 276.360, 369.0], ["M9", 276.360, 375.0], ["M9", 276.360, 381.0], ["M9", 283.027, 369.0], ["M9", 283.027, 375.0], ["M9", 283.027, 381.0],
  ["M9", 369.693, 19.0], ["M9", 369.693, 25.0], ["M9", 369.693, 31.0], ["M9", 376.360, 19.0], ["M9", 376.360, 25.0], ["M9", 376.360, 31.0], ["M9", 383.027, 19.0], ["M9", 383.027, 25.0], ["M9", 383.027, 31.0],
  ["M9", 369.693, 69.0], ["M9", 369.693, 75.0], ["M9", 369.693, 81.0], ["M9", 376.360, 69.0], ["M9", 376.360, 75.0], ["M9", 376.360, 81.0], ["M9", 383.027, 69.0], ["M9", 383.027, 75.0], ["M9", 383.027, 81.0],
  ["M9", 369.693, 119.0], ["M9", 369.693, 125.0], ["M9", 369.693, 131.0], ["M9", 376.360, 119.0], ["M9", 376.360, 125.0], ["M9", 376.360, 131.0], ["M9", 383.027, 119.0], ["M9", 383.027, 125.0], ["M9", 383.027, 131.0],
  ["M9", 369.693, 169.0], ["M9", 369.693, 175.0], ["M9", 369.693, 181.0], ["M9", 376.360, 169.0], ["M9", 376.360, 175.0], ["M9", 376.360, 181.0], ["M9", 383.027, 169.0], ["M9", 383.027, 175.0], ["M9", 383.027, 181.0],
  ["M9", 369.693, 219.0], ["M9", 369.693, 225.0], ["M9", 369.693, 231.0], ["M9", 376.360, 219.0], ["M9", 376.360, 225.0], ["M9", 376.360, 231.0], ["M9", 383.027, 219.0], ["M9", 383.027, 225.0], ["M9", 383.027, 231.0],
  ["M9", 369.693, 269.0], ["M9", 369.693, 275.0], ["M9", 369.693, 281.0], ["M9", 376.360, 269.0], ["M9", 376.360, 275.0], ["M9", 376.360, 281.0], ["M9", 383.027, 269.0], ["M9", 383.027, 275.0], ["M9", 383.027, 281.0],
  ["M9", 369.693, 319.0], ["M9", 369.693, 325.0], ["M9", 369.693, 331.0], ["M9", 376.360, 319.0], ["M9", 376.360, 325.0], ["M9", 376.360, 331.0], ["M9", 383.027, 319.0], ["M9", 383.027, 325.0], ["M9", 383.027, 331.0],
  ["M9", 369.693, 369.0], ["M9", 369.693, 375.0], ["M9", 369.693, 381.0], ["M9", 376.360, 369.0], ["M9", 376.360, 375.0], ["M9", 376.360, 381.0], ["M9", 383.027, 369.0], ["M9", 383.027, 375.0], ["M9", 383.027, 381.0],
  ["M9", 469.693, 19.0], ["M9", 469.693, 25.0], ["M9", 469.693, 31.0], ["M9", 476.360, 19.0], ["M9", 476.360, 25.0], ["M9", 476.360, 31.0], ["M9", 483.027, 19.0], ["M9", 483.027, 25.0], ["M9", 483.027, 31.0],
  ["M9", 469.693, 69.0], ["M9", 469.693, 75.0], ["M9", 469.693, 81.0], ["M9", 476.360, 69.0], ["M9", 476.360, 75.0], ["M9", 476.360, 81.0], ["M9", 483.027, 69.0], ["M9", 483.027, 75.0], ["M9", 483.027, 81.0],
  ["M9", 469.693, 119.0], ["M9", 469.693, 125.0], ["M9", 469.693, 131.0], ["M9", 476.360, 119.0], ["M9", 476.360, 125.0], ["M9", 476.360, 131.0], ["M9", 483.027, 119.0], ["M9", 483.027, 125.0], ["M9", 483.027, 131.0],
  ["M9", 469.693, 169.0], ["M9", 469.693, 175.0], ["M9", 469.693, 181.0], ["M9", 476.360, 169.0], ["M9", 476.360, 175.0], ["M9", 476.360, 181.0], ["M9", 483.027, 169.0], ["M9", 483.027, 175.0], ["M9", 483.027, 181.0],
  ["M9", 469.693, 219.0], ["M9", 469.693, 225.0], ["M9", 469.693, 231.0], ["M9", 476.360, 219.0], ["M9", 476.360, 225.0], ["M9", 476.360, 231.0], ["M9", 483.027, 219.0], ["M9", 483.027, 225.0], ["M9", 483.027, 231.0],
  ["M9", 469.693, 269.0], ["M9", 469.693, 275.0], ["M9", 469.693, 281.0], ["M9", 476.360, 269.0], ["M9", 476.360, 275.0], ["M9", 476.360, 281.0], ["M9", 483.027, 269.0], ["M9", 483.027, 275.0], ["M9", 483.027, 281.0],
  ["M9", 469.693, 319.0], ["M9", 469.693, 325.0], ["M9", 469.693, 331.0], ["M9", 476.360, 319.0], ["M9", 476.360, 325.0], ["M9", 476.360, 331.0], ["M9", 483.027, 319.0], ["M9", 483.027, 325.0], ["M9", 483.027, 331.0],
  ["M9", 469.693, 369.0], ["M9", 469.693, 375.0], ["M9", 469.693, 381.0], ["M9", 476.360, 369.0], ["M9", 476.360, 375.0], ["M9", 476.360, 381.0], ["M9", 483.027, 369.0], ["M9", 483.027, 375.0], ["M9", 483.027, 381.0],
  ["M9", 569.693, 19.0], ["M9", 569.693, 25.0], ["M9", 569.693, 31.0], ["M9", 576.360, 19.0], ["M9", 576.360, 25.0], ["M9", 576.360, 31.0], ["M9", 583.027, 19.0], ["M9", 583.027, 25.0], ["M9", 583.027, 31.0],
  ["M9", 569.693, 69.0], ["M9", 569.693, 75.0], ["M9", 569.693, 81.0], ["M9", 576.360, 69.0], ["M9", 576.360, 75.0], ["M9", 576.360, 81.0], ["M9", 583.027, 69.0], ["M9", 583.027, 75.0], ["M9", 583.027, 81.0],
  ["M9", 569.693, 119.0], ["M9", 569.693, 125.0], ["M9", 569.693, 131.0], ["M9", 576.360, 119.0], ["M9", 576.360, 125.0], ["M9", 576.360, 131.0], ["M9", 583.027, 119.0], ["M9", 583.027, 125.0], ["M9", 583.027, 131.0],
  ["M9", 569.693, 169.0], ["M9", 569.693, 175.0], ["M9", 569.693, 181.0], ["M9", 576.360, 169.0], ["M9", 576.360, 175.0], ["M9", 576.360, 181.0], ["M9", 583.027, 169.0], ["M9", 583.027, 175.0], ["M9", 583.027, 181.0],
  ["M9", 569.693, 219.0], ["M9", 569.693, 225.0], ["M9", 569.693, 231.0], ["M9", 576.360, 219.0], ["M9", 576.360, 225.0], ["M9", 576.360, 231.0], ["M9", 583.027, 219.0], ["M9", 583.027, 225.0], ["M9", 583.027, 231.0],
  ["M9", 569.693, 269.0], ["M9", 569.693, 275.0], ["M9", 569.693, 281.0], ["M9", 576.360, 269.0], ["M9", 576.360, 275.0], ["M9", 576.360, 281.0], ["M9", 583.027, 269.0], ["M9", 583.027, 275.0], ["M9", 583.027, 281.0],
  ["M9", 569.693, 319.0], ["M9", 569.693, 325.0], ["M9", 569.693, 331.0], ["M9", 576.360, 319.0], ["M9", 576.360, 325.0], ["M9", 576.360, 331.0], ["M9", 583.027, 319.0], ["M9", 583.027, 325.0], ["M9", 583.027, 331.0],
  ["M9", 569.693, 369.0], ["M9", 569.693, 375.0], ["M9", 569.693, 381.0], ["M9", 576.360, 369.0], ["M9", 576.360, 375.0], ["M9", 576.360, 381.0], ["M9", 583.027, 369.0], ["M9", 583.027, 375.0], ["M9", 583.027, 381.0],
  ["M9", 669.693, 19.0], ["M9", 669.693, 25.0], ["M9", 669.693, 31.0], ["M9", 676.360, 19.0], ["M9", 676.360, 25.0], ["M9", 676.360, 31.0], ["M9", 683.027, 19.0], ["M9", 683.027, 25.0], ["M9", 683.027, 31.0],
  ["M9", 669.693, 69.0], ["M9", 669.693, 75.0], ["M9", 669.693, 81.0], ["M9", 676.360, 69.0], ["M9", 676.360, 75.0], ["M9", 676.360, 81.0], ["M9", 683.027, 69.0], ["M9", 683.027, 75.0], ["M9", 683.027, 81.0],
  ["M9", 669.693, 119.0], ["M9", 669.693, 125.0], ["M9", 669.693, 131.0], ["M9", 676.360, 119.0], ["M9", 676.360, 125.0], ["M9", 676.360, 131.0], ["M9", 683.027, 119.0], ["M9", 683.027, 125.0], ["M9", 683.027, 131.0],
  ["M9", 669.693, 169.0], ["M9", 669.693, 175.0], ["M9", 669.693, 181.0], ["M9", 676.360, 169.0], ["M9", 676.360, 175.0], ["M9", 676.360, 181.0], ["M9", 683.027, 169.0], ["M9", 683.027, 175.0], ["M9", 683.027, 181.0],
  ["M9", 669.693, 219.0], ["M9", 669.693, 225.0], ["M9", 669.693, 231.0], ["M9", 676.360, 219.0], ["M9", 676.360, 225.0], ["M9", 676.360, 231.0], ["M9", 683.027, 219.0], ["M9", 683.027, 225.0], ["M9", 683.027, 231.0],
  ["M9", 669.693, 269.0], ["M9", 669.693, 275.0], ["M9", 669.693, 281.0], ["M9", 676.360, 269.0], ["M9", 676.360, 275.0], ["M9", 676.360, 281.0], ["M9", 683.027, 269.0], ["M9", 683.027, 275.0], ["M9", 683.027, 281.0],
  ["M9", 669.693, 319.0], ["M9", 669.693, 325.0], ["M9", 669.693, 331.0], ["M9", 676.360, 319.0], ["M9", 676.360, 325.0], ["M9", 676.360, 331.0], ["M9", 683.027, 319.0], ["M9", 683.027, 325.0], ["M9", 683.027, 331.0],
  ["M9", 669.693, 369.0], ["M9", 669.693, 375.0], ["M9", 669.693, 381.0], ["M9", 676.360, 369.0], ["M9", 676.360, 375.0], ["M9", 676.360, 381.0], ["M9", 683.027, 369.0], ["M9", 683.027, 375.0], ["M9", 683.027, 381.0],
  ["M9", 769.693, 19.0], ["M9", 769.693, 25.0], ["M9", 769.693, 31.0], ["M9", 776.360, 19.0], ["M9", 776.360, 25.0], ["M9", 776.360, 31.0], ["M9", 783.027, 19.0], ["M9", 783.027, 25.0], ["M9", 783.027, 31.0],
  ["M9", 769.693, 69.0], ["M9", 769.693, 75.0], ["M9", 769.693, 81.0], ["M9", 776.360, 69.0], ["M9", 776.360, 75.0], ["M9", 776.360, 81.0], ["M9", 783.027, 69.0], ["M9", 783.027, 75.0], ["M9", 783.027, 81.0],
  ["M9", 769.693, 119.0], ["M9", 769.693, 125.0], ["M9", 769.693, 131.0], ["M9", 776.360, 119.0], ["M9", 776.360, 125.0], ["M9", 776.360, 131.0], ["M9", 783.027, 119.0], ["M9", 783.027, 125.0], ["M9", 783.027, 131.0],
  ["M9", 769.693, 169.0], ["M9", 769.693, 175.0], ["M9", 769.693, 181.0], ["M9", 776.360, 169.0], ["M9", 776.360, 175.0], ["M9", 776.360, 181.0], ["M9", 783.027, 169.0], ["M9", 783.027, 175.0], ["M9", 783.027, 181.0],
  ["M9", 769.693, 219.0], ["M9", 769.693, 225.0], ["M9", 769.693, 231.0], ["M9", 776.360, 219.0], ["M9", 776.360, 225.0], ["M9", 776.360, 231.0], ["M9", 783.027, 219.0], ["M9", 783.027, 225.0], ["M9", 783.027, 231.0],
  ["M9", 769.693, 269.0], ["M9", 769.693, 275.0], ["M9", 769.693, 281.0], ["M9", 776.360, 269.0], ["M9", 776.360, 275.0], ["M9", 776.360, 281.0], ["M9", 783.027, 269.0], ["M9", 783.027, 275.0], ["M9", 783.027, 281.0],
  ["M9", 769.693, 319.0], ["M9", 769.693, 325.0], ["M9", 769.693, 331.0], ["M9", 776.360, 319.0], ["M9", 776.360, 325.0], ["M9", 776.360, 331.0], ["M9", 783.027, 319.0], ["M9", 783.027, 325.0], ["M9", 783.027, 331.0],
  ["M9", 769.693, 369.0], ["M9", 769.693, 375.0], ["M9", 769.693, 381.0], ["M9", 776.360, 369.0], ["M9", 776.360, 375.0], ["M9", 776.360, 381.0], ["M9", 783.027, 369.0], ["M9", 783.027, 375.0], ["M9", 783.027, 381.0],
]
sources.VSS = [
  ["M9", 19.693, 19.0], ["M9", 19.693, 25.0], ["M9", 19.693, 31.0], ["M9", 26.360, 19.0], ["M9", 26.360, 25.0], ["M9", 26.360, 31.0], ["M9", 33.027, 19.0], ["M9", 33.027, 25.0], ["M9", 33.027, 31.0],
  ["M9", 19.693, 69.0], ["M9", 19.693, 75.0], ["M9", 19.693, 81.0], ["M9", 26.360, 69.0], ["M9", 26.360, 75.0], ["M9", 26.360, 81.0], ["M9", 33.027, 69.0], ["M9", 33.027, 75.0], ["M9", 33.027, 81.0],
  ["M9", 19.693, 119.0], ["M9", 19.693, 125.0], ["M9", 19.693, 131.0], ["M9", 26.360, 119.0], ["M9", 26.360, 125.0], ["M9", 26.360, 131.0], ["M9", 33.027, 119.0], ["M9", 33.027, 125.0], ["M9", 33.027, 131.0],
  ["M9", 19.693, 169.0], ["M9", 19.693, 175.0], ["M9", 19.693, 181.0], ["M9", 26.360, 169.0], ["M9", 26.360, 175.0], ["M9", 26.360, 181.0], ["M9", 33.027, 169.0], ["M9", 33.027, 175.0], ["M9", 33.027, 181.0],
  ["M9", 19.693, 219.0], ["M9", 19.693, 225.0], ["M9", 19.693, 231.0], ["M9", 26.360, 219.0], ["M9", 26.360, 225.0], ["M9", 26.360, 231.0], ["M9", 33.027, 219.0], ["M9", 33.027, 225.0], ["M9", 33.027, 231.0],
  ["M9", 19.693, 269.0], ["M9", 19.693, 275.0], ["M9", 19.693, 281.0], ["M9", 26.360, 269.0], ["M9", 26.360, 275.0], ["M9", 26.360, 281.0], ["M9", 33.027, 269.0], ["M9", 33.027, 275.0], ["M9", 33.027, 281.0],
  ["M9", 19.693, 319.0], ["M9", 19.693, 325.0], ["M9", 19.693, 331.0], ["M9", 26.360, 319.0], ["M9", 26.360, 325.0], ["M9", 26.360, 331.0], ["M9", 33.027, 319.0], ["M9", 33.027, 325.0], ["M9", 33.027, 331.0],
  ["M9", 19.693, 369.0], ["M9", 19.693, 375.0], ["M9", 19.693, 381.0], ["M9", 26.360, 369.0], ["M9", 26.360, 375.0], ["M9", 26.360, 381.0], ["M9", 33.027, 369.0], ["M9", 33.027, 375.0], ["M9", 33.027, 381.0],
  ["M9", 119.693, 19.0], ["M9", 119.693, 25.0], ["M9", 119.693, 31.0], ["M9", 126.360, 19.0], ["M9", 126.360, 25.0], ["M9", 126.360, 31.0], ["M9", 133.027, 19.0], ["M9", 133.027, 25.0], ["M9", 133.027, 31.0],
  ["M9", 119.693, 69.0], ["M9", 119.693, 75.0], ["M9", 119.693, 81.0], ["M9", 126.360, 69.0], ["M9", 126.360, 75.0], ["M9", 126.360, 81.0], ["M9", 133.027, 69.0], ["M9", 133.027, 75.0], ["M9", 133.027, 81.0],
  ["M9", 119.693, 119.0], ["M9", 119.693, 125.0], ["M9", 119.693, 131.0], ["M9", 126.360, 119.0], ["M9", 126.360, 125.0], ["M9", 126.360, 131.0], ["M9", 133.027, 119.0], ["M9", 133.027, 125.0], ["M9", 133.027, 131.0],
  ["M9", 119.693, 169.0], ["M9", 119.693, 175.0], ["M9", 119.693, 181.0], ["M9", 126.360, 169.0], ["M9", 126.360, 175.0], ["M9", 126.360, 181.0], ["M9", 133.027, 169.0], ["M9", 133.027, 175.0], ["M9", 133.027, 181.0],
  ["M9", 119.693, 219.0], ["M9", 119.693, 225.0], ["M9", 119.693, 231.0], ["M9", 126.360, 219.0], ["M9", 126.360, 225.0], ["M9", 126.360, 231.0], ["M9", 133.027, 219.0], ["M9", 133.027, 225.0], ["M9", 133.027, 231.0],
  ["M9", 119.693, 269.0], ["M9", 119.693, 275.0], ["M9", 119.693, 281.0], ["M9", 126.360, 269.0], ["M9", 126.360, 275.0], ["M9", 126.360, 281.0], ["M9", 133.027, 269.0], ["M9", 133.027, 275.0], ["M9", 133.027, 281.0],
  ["M9", 119.693, 319.0], ["M9", 119.693, 325.0], ["M9", 119.693, 331.0], ["M9", 126.360, 319.0], ["M9", 126.360, 325.0], ["M9", 126.360, 331.0], ["M9", 133.027, 319.0], ["M9", 133.027, 325.0], ["M9", 133.027, 331.0],
  ["M9", 119.693, 369.0], ["M9", 119.693, 375.0], ["M9", 119.693, 381.0], ["M9", 126.360, 369.0], ["M9", 126.360, 375.0], ["M9", 126.360, 381.0], ["M9", 133.027, 369.0], ["M9", 133.027, 375.0], ["M9", 133.027, 381.0],
  ["M9", 219.693, 19.0], ["M9", 219.693, 25.0], ["M9", 219.693, 31.0], ["M9", 226.360, 19.0], ["M9", 226.360, 25.0], ["M9", 226.360, 31.0], ["M9", 233.027, 19.0], ["M9", 233.027, 25.0], ["M9", 233.027, 31.0],
  ["M9", 219.693, 69.0], ["M9", 219.693, 75.0], ["M9", 219.693, 81.0], ["M9", 226.360, 69.0], ["M9", 226.360, 75.0], ["M9", 226.360, 81.0], ["M9", 233.027, 69.0], ["M9", 233.027, 75.0], ["M9", 233.027, 81.0],
  ["M9", 219.693, 119.0], ["M9", 219.693, 125.0], ["M9", 219.693, 131.0], ["M9", 226.360, 119.0], ["M9", 226.360, 125.0], ["M9", 226.360, 131.0], ["M9", 233.027, 119.0], ["M9", 233.027, 125.0], ["M9", 233.027, 131.0],
  ["M9", 219.693, 169.0], ["M9", 219.693, 175.0], ["M9", 219.693, 181.0], ["M9", 226.360, 169.0], ["M9", 226.360, 175.0], ["M9", 226.360, 181.0], ["M9", 233.027, 169.0], ["M9", 233.027, 175.0], ["M9", 233.027, 181.0],
  ["M9", 219.693, 219.0], ["M9", 219.693, 225.0], ["M9", 219.693, 231.0], ["M9", 226.360, 219.0], ["M9", 226.360, 225.0], ["M9", 226.360, 231.0], ["M9", 233.027, 219.0], ["M9", 233.027, 225.0], ["M9", 233.027, 231.0],
  ["M9", 219.693, 269.0], ["M9", 219.693, 275.0], ["M9", 219.693, 281.0], ["M9", 226.360, 269.0], ["M9", 226.360, 275.0], ["M9", 226.360, 281.0], ["M9", 233.027, 269.0], ["M9", 233.027, 275.0], ["M9", 233.027, 281.0],
  ["M9", 219.693, 319.0], ["M9", 219.693, 325.0], ["M9", 219.693, 331.0], ["M9", 226.360, 319.0], ["M9", 226.360, 325.0], ["M9", 226.360, 331.0], ["M9", 233.027, 319.0], ["M9", 233.027, 325.0], ["M9", 233.027, 331.0],
  ["M9", 219.693, 369.0], ["M9", 219.693, 375.0], ["M9", 219.693, 381.0], ["M9", 226.360, 369.0], ["M9", 226.360, 375.0], ["M9", 226.360, 381.0], ["M9", 233.027, 369.0], ["M9", 233.027, 375.0], ["M9", 233.027, 381.0],
  ["M9", 319.693, 19.0], ["M9", 319.693, 25.0], ["M9", 319.693, 31.0], ["M9", 326.360, 19.0], ["M9", 326.360, 25.0], ["M9", 326.360, 31.0], ["M9", 333.027, 19.0], ["M9", 333.027, 25.0], ["M9", 333.027, 31.0],
  ["M9", 319.693, 69.0], ["M9", 319.693, 75.0], ["M9", 319.693, 81.0], ["M9", 326.360, 69.0], ["M9", 326.360, 75.0], ["M9", 326.360, 81.0], ["M9", 333.027, 69.0], ["M9", 333.027, 75.0], ["M9", 333.027, 81.0],
  ["M9", 319.693, 119.0], ["M9", 319.693, 125.0], ["M9", 319.693, 131.0], ["M9", 326.360, 119.0], ["M9", 326.360, 125.0], ["M9", 326.360, 131.0], ["M9", 333.027, 119.0], ["M9", 333.027, 125.0], ["M9", 333.027, 131.0],
  ["M9", 319.693, 169.0], ["M9", 319.693, 175.0], ["M9", 319.693, 181.0], ["M9", 326.360, 169.0], ["M9", 326.360, 175.0], ["M9", 326.360, 181.0], ["M9", 333.027, 169.0], ["M9", 333.027, 175.0], ["M9", 333.027, 181.0],
  ["M9", 319.693, 219.0], ["M9", 319.693, 225.0], ["M9", 319.693, 231.0], ["M9", 326.360, 219.0], ["M9", 326.360, 225.0], ["M9", 326.360, 231.0], ["M9", 333.027, 219.0], ["M9", 333.027, 225.0], ["M9", 333.027, 231.0],
  ["M9", 319.693, 269.0], ["M9", 319.693, 275.0], ["M9", 319.693, 281.0], ["M9", 326.360, 269.0], ["M9", 326.360, 275.0], ["M9", 326.360, 281.0], ["M9", 333.027, 269.0], ["M9", 333.027, 275.0], ["M9", 333.027, 281.0],
  ["M9", 319.693, 319.0], ["M9", 319.693, 325.0], ["M9", 319.693, 331.0], ["M9", 326.360, 319.0], ["M9", 326.360, 325.0], ["M9", 326.360, 331.0], ["M9", 333.027, 319.0], ["M9", 333.027, 325.0], ["M9", 333.027, 331.0],
  ["M9", 319.693, 369.0], ["M9", 319.693, 375.0], ["M9", 319.693, 381.0], ["M9", 326.360, 369.0], ["M9", 326.360, 375.0], ["M9", 326.360, 381.0], ["M9", 333.027, 369.0], ["M9", 333.027, 375.0], ["M9", 333.027, 381.0],
  ["M9", 419.693, 19.0], ["M9", 419.693, 25.0], ["M9", 419.693, 31.0], ["M9", 426.360, 19.0], ["M9", 426.360, 25.0], ["M9", 426.360, 31.0], ["M9", 433.027, 19.0], ["M9", 433.027, 25.0], ["M9", 433.027, 31.0],
  ["M9", 419.693, 69.0], ["M9", 419.693, 75.0], ["M9", 419.693, 81.0], ["M9", 426.360, 69.0], ["M9", 426.360, 75.0], ["M9", 426.360, 81.0], ["M9", 433.027, 69.0], ["M9", 433.027, 75.0], ["M9", 433.027, 81.0],
  ["M9", 419.693, 119.0], ["M9", 419.693, 125.0], ["M9", 419.693, 131.0], ["M9", 426.360, 119.0], ["M9", 426.360, 125.0], ["M9", 426.360, 131.0], ["M9", 433.027, 119.0], ["M9", 433.027, 125.0], ["M9", 433.027, 131.0],
  ["M9", 419.693, 169.0], ["M9", 419.693, 175.0], ["M9", 419.693, 181.0], ["M9", 426.360, 169.0], ["M9", 426.360, 175.0], ["M9", 426.360, 181.0], ["M9", 433.027, 169.0], ["M9", 433.027, 175.0], ["M9", 433.027, 181.0],
  ["M9", 419.693, 219.0], ["M9", 419.693, 225.0], ["M9", 419.693, 231.0], ["M9", 426.360, 219.0], ["M9", 426.360, 225.0], ["M9", 426.360, 231.0], ["M9", 433.027, 219.0], ["M9", 433.027, 225.0], ["M9", 433.027, 231.0],
  ["M9", 419.693, 269.0], ["M9", 419.693, 275.0], ["M9", 419.693, 281.0], ["M9", 426.360, 269.0], ["M9", 426.360, 275.0], ["M9", 426.360, 281.0], ["M9", 433.027, 269.0], ["M9", 433.027, 275.0], ["M9", 433.027, 281.0],
  ["M9", 419.693, 319.0], ["M9", 419.693, 325.0], ["M9", 419.693, 331.0], ["M9", 426.360, 319.0], ["M9", 426.360, 325.0], ["M9", 426.360, 331.0], ["M9", 433.027, 319.0], ["M9", 433.027, 325.0], ["M9", 433.027, 331.0],
  ["M9", 419.693, 369.0], ["M9", 419.693, 375.0], ["M9", 419.693, 381.0], ["M9", 426.360, 369.0], ["M9", 426.360, 375.0], ["M9", 426.360, 381.0], ["M9", 433.027, 369.0], ["M9", 433.027, 375.0], ["M9", 433.027, 381.0],
  ["M9", 519.693, 19.0], ["M9", 519.693, 25.0], ["M9", 519.693, 31.0], ["M9", 526.360, 19.0], ["M9", 526.360, 25.0], ["M9", 526.360, 31.0], ["M9", 533.027, 19.0], ["M9", 533.027, 25.0], ["M9", 533.027, 31.0],
  ["M9", 519.693, 69.0], ["M9", 519.693, 75.0], ["M9", 519.693, 81.0], ["M9", 526.360, 69.0], ["M9", 526.360, 75.0], ["M9", 526.360, 81.0], ["M9", 533.027, 69.0], ["M9", 533.027, 75.0], ["M9", 533.027, 81.0],
  ["M9", 519.693, 119.0], ["M9", 519.693, 125.0], ["M9", 519.693, 131.0], ["M9", 526.360, 119.0], ["M9", 526.360, 125.0], ["M9", 526.360, 131.0], ["M9", 533.027, 119.0], ["M9", 533.027, 125.0], ["M9", 533.027, 131.0],
  ["M9", 519.693, 169.0], ["M9", 519.693, 175.0], ["M9", 519.693, 181.0], ["M9", 526.360, 169.0], ["M9", 526.360, 175.0], ["M9", 526.360, 181.0], ["M9", 533.027, 169.0], ["M9", 533.027, 175.0], ["M9", 533.027, 181.0],
  ["M9", 519.693, 219.0], ["M9", 519.693, 225.0], ["M9", 519.693, 231.0], ["M9", 526.360, 219.0], ["M9", 526.360, 225.0], ["M9", 526.360, 231.0], ["M9", 533.027, 219.0], ["M9", 533.027, 225.0], ["M9", 533.027, 231.0],
  ["M9", 519.693, 269.0], ["M9", 519.693, 275.0], ["M9", 519.693, 281.0], ["M9", 526.360, 269.0], ["M9", 526.360, 275.0], ["M9", 526.360, 281.0], ["M9", 533.027, 269.0], ["M9", 533.027, 275.0], ["M9", 533.027, 281.0],
  ["M9", 519.693, 319.0], ["M9", 519.693, 325.0], ["M9", 519.693, 331.0], ["M9", 526.360, 319.0], ["M9", 526.360, 325.0], ["M9", 526.360, 331.0], ["M9", 533.027, 319.0], ["M9", 533.027, 325.0], ["M9", 533.027, 331.0],
  ["M9", 519.693, 369.0], ["M9", 519.693, 375.0], ["M9", 519.693, 381.0], ["M9", 526.360, 369.0], ["M9", 526.360, 375.0], ["M9", 526.360, 381.0], ["M9", 533.027, 369.0], ["M9", 533.027, 375.0], ["M9", 533.027, 381.0],
  ["M9", 619.693, 19.0], ["M9", 619.693, 25.0], ["M9", 619.693, 31.0], ["M9", 626.360, 19.0], ["M9", 626.360, 25.0], ["M9", 626.360, 31.0], ["M9", 633.027, 19.0], ["M9", 633.027, 25.0], ["M9", 633.027, 31.0],
  ["M9", 619.693, 69.0], ["M9", 619.693, 75.0], ["M9", 619.693, 81.0], ["M9", 626.360, 69.0], ["M9", 626.360, 75.0], ["M9", 626.360, 81.0], ["M9", 633.027, 69.0], ["M9", 633.027, 75.0], ["M9", 633.027, 81.0],
  ["M9", 619.693, 119.0], ["M9", 619.693, 125.0], ["M9", 619.693, 131.0], ["M9", 626.360, 119.0], ["M9", 626.360, 125.0], ["M9", 626.360, 131.0], ["M9", 633.027, 119.0], ["M9", 633.027, 125.0], ["M9", 633.027, 131.0],
  ["M9", 619.693, 169.0], ["M9", 619.693, 175.0], ["M9", 619.693, 181.0], ["M9", 626.360, 169.0], ["M9", 626.360, 175.0], ["M9", 626.360, 181.0], ["M9", 633.027, 169.0], ["M9", 633.027, 175.0], ["M9", 633.027, 181.0],
  ["M9", 619.693, 219.0], ["M9", 619.693, 225.0], ["M9", 619.693, 231.0], ["M9", 626.360, 219.0], ["M9", 626.360, 225.0], ["M9", 626.360, 231.0], ["M9", 633.027, 219.0], ["M9", 633.027, 225.0], ["M9", 633.027, 231.0],
  ["M9", 619.693, 269.0], ["M9", 619.693, 275.0], ["M9", 619.693, 281.0], ["M9", 626.360, 269.0], ["M9", 626.360, 275.0], ["M9", 626.360, 281.0], ["M9", 633.027, 269.0], ["M9", 633.027, 275.0], ["M9", 633.027, 281.0],
  ["M9", 619.693, 319.0], ["M9", 619.693, 325.0], ["M9", 619.693, 331.0], ["M9", 626.360, 319.0], ["M9", 626.360, 325.0], ["M9", 626.360, 331.0], ["M9", 633.027, 319.0], ["M9", 633.027, 325.0], ["M9", 633.027, 331.0],
  ["M9", 619.693, 369.0], ["M9", 619.693, 375.0], ["M9", 619.693, 381.0], ["M9", 626.360, 369.0], ["M9", 626.360, 375.0], ["M9", 626.360, 381.0], ["M9", 633.027, 369.0], ["M9", 633.027, 375.0], ["M9", 633.027, 381.0],
  ["M9", 719.693, 19.0], ["M9", 719.693, 25.0], ["M9", 719.693, 31.0], ["M9", 726.360, 19.0], ["M9", 726.360, 25.0], ["M9", 726.360, 31.0], ["M9", 733.027, 19.0], ["M9", 733.027, 25.0], ["M9", 733.027, 31.0],
  ["M9", 719.693, 69.0], ["M9", 719.693, 75.0], ["M9", 719.693, 81.0], ["M9", 726.360, 69.0], ["M9", 726.360, 75.0], ["M9", 726.360, 81.0], ["M9", 733.027, 69.0], ["M9", 733.027, 75.0], ["M9", 733.027, 81.0],
  ["M9", 719.693, 119.0], ["M9", 719.693, 125.0], ["M9", 719.693, 131.0], ["M9", 726.360, 119.0], ["M9", 726.360, 125.0], ["M9", 726.360, 131.0], ["M9", 733.027, 119.0], ["M9", 733.027, 125.0], ["M9", 733.027, 131.0],
  ["M9", 719.693, 169.0], ["M9", 719.693, 175.0], ["M9", 719.693, 181.0], ["M9", 726.360, 169.0], ["M9", 726.360, 175.0], ["M9", 726.360, 181.0], ["M9", 733.027, 169.0], ["M9", 733.027, 175.0], ["M9", 733.027, 181.0],
  ["M9", 719.693, 219.0], ["M9", 719.693, 225.0], ["M9", 719.693, 231.0], ["M9", 726.360, 219.0], ["M9", 726.360, 225.0], ["M9", 726.360, 231.0], ["M9", 733.027, 219.0], ["M9", 733.027, 225.0], ["M9", 733.027, 231.0],
  ["M9", 719.693, 269.0], ["M9", 719.693, 275.0], ["M9", 719.693, 281.0], ["M9", 726.360, 269.0], ["M9", 726.360, 275.0], ["M9", 726.360, 281.0], ["M9", 733.027, 269.0], ["M9", 733.027, 275.0], ["M9", 733.027, 281.0],
  ["M9", 719.693, 319.0], ["M9", 719.693, 325.0], ["M9", 719.693, 331.0], ["M9", 726.360, 319.0], ["M9", 726.360, 325.0], ["M9", 726.360, 331.0], ["M9", 733.027, 319.0], ["M9", 733.027, 325.0], ["M9", 733.027, 331.0],
  ["M9", 719.693, 369.0], ["M9", 719.693, 375.0], ["M9", 719.693, 381.0], ["M9", 726.360, 369.0], ["M9", 726.360, 375.0], ["M9", 726.360, 381.0], ["M9", 733.027, 369.0], ["M9", 733.027, 375.0], ["M9", 733.027, 381.0],
  ["M9", 819.693, 19.0], ["M9", 819.693, 25.0], ["M9", 819.693, 31.0], ["M9", 826.360, 19.0], ["M9", 826.360, 25.0], ["M9", 826.360, 31.0], ["M9", 833.027, 19.0], ["M9", 833.027, 25.0], ["M9", 833.027, 31.0],
  ["M9", 819.693, 69.0], ["M9", 819.693, 75.0], ["M9", 819.693, 81.0], ["M9", 826.360, 69.0], ["M9", 826.360, 75.0], ["M9", 826.360, 81.0], ["M9", 833.027, 69.0], ["M9", 833.027, 75.0], ["M9", 833.027, 81.0],
  ["M9", 819.693, 119.0], ["M9", 819.693, 125.0], ["M9", 819.693, 131.0], ["M9", 826.360, 119.0], ["M9", 826.360, 125.0], ["M9", 826.360, 131.0], ["M9", 833.027, 119.0], ["M9", 833.027, 125.0], ["M9", 833.027, 131.0],
  ["M9", 819.693, 169.0], ["M9", 819.693, 175.0], ["M9", 819.693, 181.0], ["M9", 826.360, 169.0], ["M9", 826.360, 175.0], ["M9", 826.360, 181.0], ["M9", 833.027, 169.0], ["M9", 833.027, 175.0], ["M9", 833.027, 181.0],
  ["M9", 819.693, 219.0], ["M9", 819.693, 225.0], ["M9", 819.693, 231.0], ["M9", 826.360, 219.0], ["M9", 826.360, 225.0], ["M9", 826.360, 231.0], ["M9", 833.027, 219.0], ["M9", 833.027, 225.0], ["M9", 833.027, 231.0],
  ["M9", 819.693, 269.0], ["M9", 819.693, 275.0], ["M9", 819.693, 281.0], ["M9", 826.360, 269.0], ["M9", 826.360, 275.0], ["M9", 826.360, 281.0], ["M9", 833.027, 269.0], ["M9", 833.027, 275.0], ["M9", 833.027, 281.0],
  ["M9", 819.693, 319.0], ["M9", 819.693, 325.0], ["M9", 819.693, 331.0], ["M9", 826.360, 319.0], ["M9", 826.360, 325.0], ["M9", 826.360, 331.0], ["M9", 833.027, 319.0], ["M9", 833.027, 325.0], ["M9", 833.027, 331.0],
  ["M9", 819.693, 369.0], ["M9", 819.693, 375.0], ["M9", 819.693, 381.0], ["M9", 826.360, 369.0], ["M9", 826.360, 375.0], ["M9", 826.360, 381.0], ["M9", 833.027, 369.0], ["M9", 833.027, 375.0], ["M9", 833.027, 381.0],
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
