kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["core0_*", "core1_*", "core2_*", "core3_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["fab_din_*", "fab_dout_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["da_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_snoops_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 3000

[[goal]]
figure = "bench_lines_fab_in_per_kcycle"
min = 500

[[goal]]
figure = "bench_lines_fab_out_per_kcycle"
min = 500

[[goal]]
figure = "bench_lines_da_in_per_kcycle"
min = 500

[[goal]]
figure = "bench_lines_da_out_per_kcycle"
min = 500

[[goal]]
figure = "bench_snoop_latency_max"
max = 7

# Outline with the tag banks at 54% utilization: about 416 x 220 um
# (revision B: about 402.8 x 220 um)
[[goal]]
figure = "die_area_um2"
max = 91520
