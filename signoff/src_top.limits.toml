kind = "block"
kit = "asap7"
cells = 60000

[limits]
size_ratio = 1.0
ir_drop_pct = 1.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["evt_valid", "evt_data*"]
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = ["evt_ready"]
modes = ["func"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["pkt_tvalid", "pkt_tdata*", "pkt_tkeep*", "pkt_tlast", "pkt_tuser*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["pkt_tready"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["alert_valid", "alert_data*"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["alert_ready"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeram_256x64 = 1.6

[[goal]]
figure = "bench_sustained_events_per_kcycle"
min = 1000

[[goal]]
figure = "bench_sustained_packet_gbps"
min = 200

# outline at RTL freeze: 63% utilization with macros counted, 840.672 x 422.820 um
[[goal]]
figure = "die_area_um2"
max = 355453
