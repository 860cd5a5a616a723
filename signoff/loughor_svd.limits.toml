# loughor_svd: top level of the Loughor-SVD node, with four svd_partition blocks
kind = "block"
kit = "asap7"
cells = 46000                  # planned size of the top's own logic, corrected after trial synthesis

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9042             # 1105.92 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func"]
input_ns = [0.0, 0.5]          # chain PCS at the die edge
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.32]         # channel estimator
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["wm_*"]
modes = ["func"]
input_ns = [0.0, 0.36]         # weight memory
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]          # APB, against pclk
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]                   # scan ports, and every port in shift mode
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_pair_step_cycles"
max = 32

[[goal]]
figure = "bench_sweep_cycles"
max = 3840

[[goal]]
figure = "bench_chain_latency_cycles"
max = 4

[[goal]]
figure = "die_area_um2"
max = 128000                   # frozen outline, 862.72 x 148.36 um
