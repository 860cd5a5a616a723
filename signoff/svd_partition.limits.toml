# svd_partition: one row partition of Loughor-SVD, hardened and placed four times
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 of one partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
