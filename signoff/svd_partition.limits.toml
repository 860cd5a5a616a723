# svd_partition: one row partition of Loughor-SVD, hardened and placed four times
kind = "block"
kit = "asap7"
cells = 44000                  # planned size of one partition, corrected after trial synthesis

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

[[goal]]
figure = "die_area_um2"
max = 21600                    # frozen outline, 170.86 x 126.36 um at 52% starting utilization
