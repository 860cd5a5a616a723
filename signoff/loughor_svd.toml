include = "signoff/loughor_svd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/orfs/results/asap7/loughor_svd/base/1_2_yosys.v"
odb = "build/flow/orfs/results/asap7/loughor_svd/base/6_final.odb"
gds = "build/flow/orfs/results/asap7/loughor_svd/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The partition stands as its RTL in the bench and gate runs. Its GDS is the one merged
# into the top's, and levels, drc and lvs look for its own passing run on that file.
[[macro]]
name = "svd_partition"
lef = "build/flow/orfs/results/asap7/svd_partition/base/svd_partition.lef"
gds = "build/flow/orfs/results/asap7/svd_partition/base/6_final.gds"
lib = { slow = "build/flow/orfs/results/asap7/svd_partition/base/svd_partition_slow.lib", typical = "build/flow/orfs/results/asap7/svd_partition/base/svd_partition_typ.lib", fast = "build/flow/orfs/results/asap7/svd_partition/base/svd_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/loughor_svd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/loughor_svd/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave answers every selected cycle that it is not already answering, so it never reads the enable"

[[allow]]
what = "unread_input"
names = ["est_data[0]", "est_data[1]", "est_data[16]", "est_data[17]", "est_data[32]", "est_data[33]", "est_data[48]", "est_data[49]"]
reason = "the load scales each 16-bit element by 1/8 with rounding (add 4, drop three bits), so the two low bits of an element cannot change the result"

# APB bridge of svd_regs (pclk to clk and back)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_toggle", "u_regs.core_ack", "u_regs.core_busy"]
reason = "request toggle, its acknowledge and the core's busy flag, each through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_index", "u_regs.req_write", "u_regs.req_wdata"]
reason = "the held request is stable from the toggle to the acknowledge, and the core side takes it only in the access cycle that the synchronized toggle starts"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_error"]
reason = "read data and error flag are held until the next request, apart from a core reset in the three clk cycles after the acknowledge, which turns them into an error, and the APB side takes them only once the synchronized acknowledge equals its toggle, two pclk periods after the acknowledge at the earliest"

# resets, asserted asynchronously and released by reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset port into its two-stage release synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "APB reset port into its two-stage release synchronizer"

# Shift mode holds test_mode at 1, where each reset_sync passes its port straight on, so that
# the tester controls every flop.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypass of both reset synchronizers"

# The SRAMs of the top run on the free clock, so their Liberty figure at 1105.92 MHz (3.1 mW,
# clock pin energy and leakage) already covers full access (3 mW for fakeram_256x64, 2 mW for
# fakeram7_128x64). The shortfall is nil, and macro_mw takes only a positive figure, so it is
# left out. Each partition counts with the power of its own run.
[power]
mode = "func"
# steady state of the workload run, every slot started
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Micro-bumps with 16 um pads land on the M9 straps, which repeat every 21.6 um for each rail.
# Each rail's bumps form a 43.2 um lattice on the M8/M9 crossings of that rail, and the VSS
# lattice sits about half a pitch off the VDD one, so the nearest bumps of the two rails are
# 27 um apart. A coarser array misses the 2% share, because M9 is thin. Each bump is given as
# five points along its strap under the pad. The points are written by scripts/bump_sources.py.
[power.sources]
VDD = [
  ["M9", 7.48, 22.68], ["M9", 7.48, 25.88], ["M9", 7.48, 29.08], ["M9", 7.48, 32.28], ["M9", 7.48, 35.48],
  ["M9", 29.08, 22.68], ["M9", 29.08, 25.88], ["M9", 29.08, 29.08], ["M9", 29.08, 32.28], ["M9", 29.08, 35.48],
  ["M9", 72.28, 22.68], ["M9", 72.28, 25.88], ["M9", 72.28, 29.08], ["M9", 72.28, 32.28], ["M9", 72.28, 35.48],
  ["M9", 115.48, 22.68], ["M9", 115.48, 25.88], ["M9", 115.48, 29.08], ["M9", 115.48, 32.28], ["M9", 115.48, 35.48],
  ["M9", 158.68, 22.68], ["M9", 158.68, 25.88], ["M9", 158.68, 29.08], ["M9", 158.68, 32.28], ["M9", 158.68, 35.48],
  ["M9", 201.88, 22.68], ["M9", 201.88, 25.88], ["M9", 201.88, 29.08], ["M9", 201.88, 32.28], ["M9", 201.88, 35.48],
  ["M9", 245.08, 22.68], ["M9", 245.08, 25.88], ["M9", 245.08, 29.08], ["M9", 245.08, 32.28], ["M9", 245.08, 35.48],
  ["M9", 288.28, 22.68], ["M9", 288.28, 25.88], ["M9", 288.28, 29.08], ["M9", 288.28, 32.28], ["M9", 288.28, 35.48],
  ["M9", 331.48, 22.68], ["M9", 331.48, 25.88], ["M9", 331.48, 29.08], ["M9", 331.48, 32.28], ["M9", 331.48, 35.48],
  ["M9", 374.68, 22.68], ["M9", 374.68, 25.88], ["M9", 374.68, 29.08], ["M9", 374.68, 32.28], ["M9", 374.68, 35.48],
  ["M9", 417.88, 22.68], ["M9", 417.88, 25.88], ["M9", 417.88, 29.08], ["M9", 417.88, 32.28], ["M9", 417.88, 35.48],
  ["M9", 461.08, 22.68], ["M9", 461.08, 25.88], ["M9", 461.08, 29.08], ["M9", 461.08, 32.28], ["M9", 461.08, 35.48],
  ["M9", 504.28, 22.68], ["M9", 504.28, 25.88], ["M9", 504.28, 29.08], ["M9", 504.28, 32.28], ["M9", 504.28, 35.48],
  ["M9", 547.48, 22.68], ["M9", 547.48, 25.88], ["M9", 547.48, 29.08], ["M9", 547.48, 32.28], ["M9", 547.48, 35.48],
  ["M9", 590.68, 22.68], ["M9", 590.68, 25.88], ["M9", 590.68, 29.08], ["M9", 590.68, 32.28], ["M9", 590.68, 35.48],
  ["M9", 633.88, 22.68], ["M9", 633.88, 25.88], ["M9", 633.88, 29.08], ["M9", 633.88, 32.28], ["M9", 633.88, 35.48],
  ["M9", 677.08, 22.68], ["M9", 677.08, 25.88], ["M9", 677.08, 29.08], ["M9", 677.08, 32.28], ["M9", 677.08, 35.48],
  ["M9", 720.28, 22.68], ["M9", 720.28, 25.88], ["M9", 720.28, 29.08], ["M9", 720.28, 32.28], ["M9", 720.28, 35.48],
  ["M9", 763.48, 22.68], ["M9", 763.48, 25.88], ["M9", 763.48, 29.08], ["M9", 763.48, 32.28], ["M9", 763.48, 35.48],
  ["M9", 806.68, 22.68], ["M9", 806.68, 25.88], ["M9", 806.68, 29.08], ["M9", 806.68, 32.28], ["M9", 806.68, 35.48],
  ["M9", 849.88, 22.68], ["M9", 849.88, 25.88], ["M9", 849.88, 29.08], ["M9", 849.88, 32.28], ["M9", 849.88, 35.48],
  ["M9", 7.48, 65.88], ["M9", 7.48, 69.08], ["M9", 7.48, 72.28], ["M9", 7.48, 75.48], ["M9", 7.48, 78.68],
  ["M9", 29.08, 65.88], ["M9", 29.08, 69.08], ["M9", 29.08, 72.28], ["M9", 29.08, 75.48], ["M9", 29.08, 78.68],
  ["M9", 72.28, 65.88], ["M9", 72.28, 69.08], ["M9", 72.28, 72.28], ["M9", 72.28, 75.48], ["M9", 72.28, 78.68],
  ["M9", 115.48, 65.88], ["M9", 115.48, 69.08], ["M9", 115.48, 72.28], ["M9", 115.48, 75.48], ["M9", 115.48, 78.68],
  ["M9", 158.68, 65.88], ["M9", 158.68, 69.08], ["M9", 158.68, 72.28], ["M9", 158.68, 75.48], ["M9", 158.68, 78.68],
  ["M9", 201.88, 65.88], ["M9", 201.88, 69.08], ["M9", 201.88, 72.28], ["M9", 201.88, 75.48], ["M9", 201.88, 78.68],
  ["M9", 245.08, 65.88], ["M9", 245.08, 69.08], ["M9", 245.08, 72.28], ["M9", 245.08, 75.48], ["M9", 245.08, 78.68],
  ["M9", 288.28, 65.88], ["M9", 288.28, 69.08], ["M9", 288.28, 72.28], ["M9", 288.28, 75.48], ["M9", 288.28, 78.68],
  ["M9", 331.48, 65.88], ["M9", 331.48, 69.08], ["M9", 331.48, 72.28], ["M9", 331.48, 75.48], ["M9", 331.48, 78.68],
  ["M9", 374.68, 65.88], ["M9", 374.68, 69.08], ["M9", 374.68, 72.28], ["M9", 374.68, 75.48], ["M9", 374.68, 78.68],
  ["M9", 417.88, 65.88], ["M9", 417.88, 69.08], ["M9", 417.88, 72.28], ["M9", 417.88, 75.48], ["M9", 417.88, 78.68],
  ["M9", 461.08, 65.88], ["M9", 461.08, 69.08], ["M9", 461.08, 72.28], ["M9", 461.08, 75.48], ["M9", 461.08, 78.68],
  ["M9", 504.28, 65.88], ["M9", 504.28, 69.08], ["M9", 504.28, 72.28], ["M9", 504.28, 75.48], ["M9", 504.28, 78.68],
  ["M9", 547.48, 65.88], ["M9", 547.48, 69.08], ["M9", 547.48, 72.28], ["M9", 547.48, 75.48], ["M9", 547.48, 78.68],
  ["M9", 590.68, 65.88], ["M9", 590.68, 69.08], ["M9", 590.68, 72.28], ["M9", 590.68, 75.48], ["M9", 590.68, 78.68],
  ["M9", 633.88, 65.88], ["M9", 633.88, 69.08], ["M9", 633.88, 72.28], ["M9", 633.88, 75.48], ["M9", 633.88, 78.68],
  ["M9", 677.08, 65.88], ["M9", 677.08, 69.08], ["M9", 677.08, 72.28], ["M9", 677.08, 75.48], ["M9", 677.08, 78.68],
  ["M9", 720.28, 65.88], ["M9", 720.28, 69.08], ["M9", 720.28, 72.28], ["M9", 720.28, 75.48], ["M9", 720.28, 78.68],
  ["M9", 763.48, 65.88], ["M9", 763.48, 69.08], ["M9", 763.48, 72.28], ["M9", 763.48, 75.48], ["M9", 763.48, 78.68],
  ["M9", 806.68, 65.88], ["M9", 806.68, 69.08], ["M9", 806.68, 72.28], ["M9", 806.68, 75.48], ["M9", 806.68, 78.68],
  ["M9", 849.88, 65.88], ["M9", 849.88, 69.08], ["M9", 849.88, 72.28], ["M9", 849.88, 75.48], ["M9", 849.88, 78.68],
  ["M9", 7.48, 109.08], ["M9", 7.48, 112.28], ["M9", 7.48, 115.48], ["M9", 7.48, 118.68], ["M9", 7.48, 121.88],
  ["M9", 29.08, 109.08], ["M9", 29.08, 112.28], ["M9", 29.08, 115.48], ["M9", 29.08, 118.68], ["M9", 29.08, 121.88],
  ["M9", 72.28, 109.08], ["M9", 72.28, 112.28], ["M9", 72.28, 115.48], ["M9", 72.28, 118.68], ["M9", 72.28, 121.88],
  ["M9", 115.48, 109.08], ["M9", 115.48, 112.28], ["M9", 115.48, 115.48], ["M9", 115.48, 118.68], ["M9", 115.48, 121.88],
  ["M9", 158.68, 109.08], ["M9", 158.68, 112.28], ["M9", 158.68, 115.48], ["M9", 158.68, 118.68], ["M9", 158.68, 121.88],
  ["M9", 201.88, 109.08], ["M9", 201.88, 112.28], ["M9", 201.88, 115.48], ["M9", 201.88, 118.68], ["M9", 201.88, 121.88],
  ["M9", 245.08, 109.08], ["M9", 245.08, 112.28], ["M9", 245.08, 115.48], ["M9", 245.08, 118.68], ["M9", 245.08, 121.88],
  ["M9", 288.28, 109.08], ["M9", 288.28, 112.28], ["M9", 288.28, 115.48], ["M9", 288.28, 118.68], ["M9", 288.28, 121.88],
  ["M9", 331.48, 109.08], ["M9", 331.48, 112.28], ["M9", 331.48, 115.48], ["M9", 331.48, 118.68], ["M9", 331.48, 121.88],
  ["M9", 374.68, 109.08], ["M9", 374.68, 112.28], ["M9", 374.68, 115.48], ["M9", 374.68, 118.68], ["M9", 374.68, 121.88],
  ["M9", 417.88, 109.08], ["M9", 417.88, 112.28], ["M9", 417.88, 115.48], ["M9", 417.88, 118.68], ["M9", 417.88, 121.88],
  ["M9", 461.08, 109.08], ["M9", 461.08, 112.28], ["M9", 461.08, 115.48], ["M9", 461.08, 118.68], ["M9", 461.08, 121.88],
  ["M9", 504.28, 109.08], ["M9", 504.28, 112.28], ["M9", 504.28, 115.48], ["M9", 504.28, 118.68], ["M9", 504.28, 121.88],
  ["M9", 547.48, 109.08], ["M9", 547.48, 112.28], ["M9", 547.48, 115.48], ["M9", 547.48, 118.68], ["M9", 547.48, 121.88],
  ["M9", 590.68, 109.08], ["M9", 590.68, 112.28], ["M9", 590.68, 115.48], ["M9", 590.68, 118.68], ["M9", 590.68, 121.88],
  ["M9", 633.88, 109.08], ["M9", 633.88, 112.28], ["M9", 633.88, 115.48], ["M9", 633.88, 118.68], ["M9", 633.88, 121.88],
  ["M9", 677.08, 109.08], ["M9", 677.08, 112.28], ["M9", 677.08, 115.48], ["M9", 677.08, 118.68], ["M9", 677.08, 121.88],
  ["M9", 720.28, 109.08], ["M9", 720.28, 112.28], ["M9", 720.28, 115.48], ["M9", 720.28, 118.68], ["M9", 720.28, 121.88],
  ["M9", 763.48, 109.08], ["M9", 763.48, 112.28], ["M9", 763.48, 115.48], ["M9", 763.48, 118.68], ["M9", 763.48, 121.88],
  ["M9", 806.68, 109.08], ["M9", 806.68, 112.28], ["M9", 806.68, 115.48], ["M9", 806.68, 118.68], ["M9", 806.68, 121.88],
  ["M9", 849.88, 109.08], ["M9", 849.88, 112.28], ["M9", 849.88, 115.48], ["M9", 849.88, 118.68], ["M9", 849.88, 121.88],
]
VSS = [
  ["M9", 5.08, 41.88], ["M9", 5.08, 45.08], ["M9", 5.08, 48.28], ["M9", 5.08, 51.48], ["M9", 5.08, 54.68],
  ["M9", 48.28, 41.88], ["M9", 48.28, 45.08], ["M9", 48.28, 48.28], ["M9", 48.28, 51.48], ["M9", 48.28, 54.68],
  ["M9", 91.48, 41.88], ["M9", 91.48, 45.08], ["M9", 91.48, 48.28], ["M9", 91.48, 51.48], ["M9", 91.48, 54.68],
  ["M9", 134.68, 41.88], ["M9", 134.68, 45.08], ["M9", 134.68, 48.28], ["M9", 134.68, 51.48], ["M9", 134.68, 54.68],
  ["M9", 177.88, 41.88], ["M9", 177.88, 45.08], ["M9", 177.88, 48.28], ["M9", 177.88, 51.48], ["M9", 177.88, 54.68],
  ["M9", 221.08, 41.88], ["M9", 221.08, 45.08], ["M9", 221.08, 48.28], ["M9", 221.08, 51.48], ["M9", 221.08, 54.68],
  ["M9", 264.28, 41.88], ["M9", 264.28, 45.08], ["M9", 264.28, 48.28], ["M9", 264.28, 51.48], ["M9", 264.28, 54.68],
  ["M9", 307.48, 41.88], ["M9", 307.48, 45.08], ["M9", 307.48, 48.28], ["M9", 307.48, 51.48], ["M9", 307.48, 54.68],
  ["M9", 350.68, 41.88], ["M9", 350.68, 45.08], ["M9", 350.68, 48.28], ["M9", 350.68, 51.48], ["M9", 350.68, 54.68],
  ["M9", 393.88, 41.88], ["M9", 393.88, 45.08], ["M9", 393.88, 48.28], ["M9", 393.88, 51.48], ["M9", 393.88, 54.68],
  ["M9", 437.08, 41.88], ["M9", 437.08, 45.08], ["M9", 437.08, 48.28], ["M9", 437.08, 51.48], ["M9", 437.08, 54.68],
  ["M9", 480.28, 41.88], ["M9", 480.28, 45.08], ["M9", 480.28, 48.28], ["M9", 480.28, 51.48], ["M9", 480.28, 54.68],
  ["M9", 523.48, 41.88], ["M9", 523.48, 45.08], ["M9", 523.48, 48.28], ["M9", 523.48, 51.48], ["M9", 523.48, 54.68],
  ["M9", 566.68, 41.88], ["M9", 566.68, 45.08], ["M9", 566.68, 48.28], ["M9", 566.68, 51.48], ["M9", 566.68, 54.68],
  ["M9", 609.88, 41.88], ["M9", 609.88, 45.08], ["M9", 609.88, 48.28], ["M9", 609.88, 51.48], ["M9", 609.88, 54.68],
  ["M9", 653.08, 41.88], ["M9", 653.08, 45.08], ["M9", 653.08, 48.28], ["M9", 653.08, 51.48], ["M9", 653.08, 54.68],
  ["M9", 696.28, 41.88], ["M9", 696.28, 45.08], ["M9", 696.28, 48.28], ["M9", 696.28, 51.48], ["M9", 696.28, 54.68],
  ["M9", 739.48, 41.88], ["M9", 739.48, 45.08], ["M9", 739.48, 48.28], ["M9", 739.48, 51.48], ["M9", 739.48, 54.68],
  ["M9", 782.68, 41.88], ["M9", 782.68, 45.08], ["M9", 782.68, 48.28], ["M9", 782.68, 51.48], ["M9", 782.68, 54.68],
  ["M9", 825.88, 41.88], ["M9", 825.88, 45.08], ["M9", 825.88, 48.28], ["M9", 825.88, 51.48], ["M9", 825.88, 54.68],
  ["M9", 847.48, 41.88], ["M9", 847.48, 45.08], ["M9", 847.48, 48.28], ["M9", 847.48, 51.48], ["M9", 847.48, 54.68],
  ["M9", 5.08, 85.08], ["M9", 5.08, 88.28], ["M9", 5.08, 91.48], ["M9", 5.08, 94.68], ["M9", 5.08, 97.88],
  ["M9", 48.28, 85.08], ["M9", 48.28, 88.28], ["M9", 48.28, 91.48], ["M9", 48.28, 94.68], ["M9", 48.28, 97.88],
  ["M9", 91.48, 85.08], ["M9", 91.48, 88.28], ["M9", 91.48, 91.48], ["M9", 91.48, 94.68], ["M9", 91.48, 97.88],
  ["M9", 134.68, 85.08], ["M9", 134.68, 88.28], ["M9", 134.68, 91.48], ["M9", 134.68, 94.68], ["M9", 134.68, 97.88],
  ["M9", 177.88, 85.08], ["M9", 177.88, 88.28], ["M9", 177.88, 91.48], ["M9", 177.88, 94.68], ["M9", 177.88, 97.88],
  ["M9", 221.08, 85.08], ["M9", 221.08, 88.28], ["M9", 221.08, 91.48], ["M9", 221.08, 94.68], ["M9", 221.08, 97.88],
  ["M9", 264.28, 85.08], ["M9", 264.28, 88.28], ["M9", 264.28, 91.48], ["M9", 264.28, 94.68], ["M9", 264.28, 97.88],
  ["M9", 307.48, 85.08], ["M9", 307.48, 88.28], ["M9", 307.48, 91.48], ["M9", 307.48, 94.68], ["M9", 307.48, 97.88],
  ["M9", 350.68, 85.08], ["M9", 350.68, 88.28], ["M9", 350.68, 91.48], ["M9", 350.68, 94.68], ["M9", 350.68, 97.88],
  ["M9", 393.88, 85.08], ["M9", 393.88, 88.28], ["M9", 393.88, 91.48], ["M9", 393.88, 94.68], ["M9", 393.88, 97.88],
  ["M9", 437.08, 85.08], ["M9", 437.08, 88.28], ["M9", 437.08, 91.48], ["M9", 437.08, 94.68], ["M9", 437.08, 97.88],
  ["M9", 480.28, 85.08], ["M9", 480.28, 88.28], ["M9", 480.28, 91.48], ["M9", 480.28, 94.68], ["M9", 480.28, 97.88],
  ["M9", 523.48, 85.08], ["M9", 523.48, 88.28], ["M9", 523.48, 91.48], ["M9", 523.48, 94.68], ["M9", 523.48, 97.88],
  ["M9", 566.68, 85.08], ["M9", 566.68, 88.28], ["M9", 566.68, 91.48], ["M9", 566.68, 94.68], ["M9", 566.68, 97.88],
  ["M9", 609.88, 85.08], ["M9", 609.88, 88.28], ["M9", 609.88, 91.48], ["M9", 609.88, 94.68], ["M9", 609.88, 97.88],
  ["M9", 653.08, 85.08], ["M9", 653.08, 88.28], ["M9", 653.08, 91.48], ["M9", 653.08, 94.68], ["M9", 653.08, 97.88],
  ["M9", 696.28, 85.08], ["M9", 696.28, 88.28], ["M9", 696.28, 91.48], ["M9", 696.28, 94.68], ["M9", 696.28, 97.88],
  ["M9", 739.48, 85.08], ["M9", 739.48, 88.28], ["M9", 739.48, 91.48], ["M9", 739.48, 94.68], ["M9", 739.48, 97.88],
  ["M9", 782.68, 85.08], ["M9", 782.68, 88.28], ["M9", 782.68, 91.48], ["M9", 782.68, 94.68], ["M9", 782.68, 97.88],
  ["M9", 825.88, 85.08], ["M9", 825.88, 88.28], ["M9", 825.88, 91.48], ["M9", 825.88, 94.68], ["M9", 825.88, 97.88],
  ["M9", 847.48, 85.08], ["M9", 847.48, 88.28], ["M9", 847.48, 91.48], ["M9", 847.48, 94.68], ["M9", 847.48, 97.88],
  ["M9", 5.08, 128.28], ["M9", 5.08, 131.48], ["M9", 5.08, 134.68], ["M9", 5.08, 137.88], ["M9", 5.08, 141.08],
  ["M9", 48.28, 128.28], ["M9", 48.28, 131.48], ["M9", 48.28, 134.68], ["M9", 48.28, 137.88], ["M9", 48.28, 141.08],
  ["M9", 91.48, 128.28], ["M9", 91.48, 131.48], ["M9", 91.48, 134.68], ["M9", 91.48, 137.88], ["M9", 91.48, 141.08],
  ["M9", 134.68, 128.28], ["M9", 134.68, 131.48], ["M9", 134.68, 134.68], ["M9", 134.68, 137.88], ["M9", 134.68, 141.08],
  ["M9", 177.88, 128.28], ["M9", 177.88, 131.48], ["M9", 177.88, 134.68], ["M9", 177.88, 137.88], ["M9", 177.88, 141.08],
  ["M9", 221.08, 128.28], ["M9", 221.08, 131.48], ["M9", 221.08, 134.68], ["M9", 221.08, 137.88], ["M9", 221.08, 141.08],
  ["M9", 264.28, 128.28], ["M9", 264.28, 131.48], ["M9", 264.28, 134.68], ["M9", 264.28, 137.88], ["M9", 264.28, 141.08],
  ["M9", 307.48, 128.28], ["M9", 307.48, 131.48], ["M9", 307.48, 134.68], ["M9", 307.48, 137.88], ["M9", 307.48, 141.08],
  ["M9", 350.68, 128.28], ["M9", 350.68, 131.48], ["M9", 350.68, 134.68], ["M9", 350.68, 137.88], ["M9", 350.68, 141.08],
  ["M9", 393.88, 128.28], ["M9", 393.88, 131.48], ["M9", 393.88, 134.68], ["M9", 393.88, 137.88], ["M9", 393.88, 141.08],
  ["M9", 437.08, 128.28], ["M9", 437.08, 131.48], ["M9", 437.08, 134.68], ["M9", 437.08, 137.88], ["M9", 437.08, 141.08],
  ["M9", 480.28, 128.28], ["M9", 480.28, 131.48], ["M9", 480.28, 134.68], ["M9", 480.28, 137.88], ["M9", 480.28, 141.08],
  ["M9", 523.48, 128.28], ["M9", 523.48, 131.48], ["M9", 523.48, 134.68], ["M9", 523.48, 137.88], ["M9", 523.48, 141.08],
  ["M9", 566.68, 128.28], ["M9", 566.68, 131.48], ["M9", 566.68, 134.68], ["M9", 566.68, 137.88], ["M9", 566.68, 141.08],
  ["M9", 609.88, 128.28], ["M9", 609.88, 131.48], ["M9", 609.88, 134.68], ["M9", 609.88, 137.88], ["M9", 609.88, 141.08],
  ["M9", 653.08, 128.28], ["M9", 653.08, 131.48], ["M9", 653.08, 134.68], ["M9", 653.08, 137.88], ["M9", 653.08, 141.08],
  ["M9", 696.28, 128.28], ["M9", 696.28, 131.48], ["M9", 696.28, 134.68], ["M9", 696.28, 137.88], ["M9", 696.28, 141.08],
  ["M9", 739.48, 128.28], ["M9", 739.48, 131.48], ["M9", 739.48, 134.68], ["M9", 739.48, 137.88], ["M9", 739.48, 141.08],
  ["M9", 782.68, 128.28], ["M9", 782.68, 131.48], ["M9", 782.68, 134.68], ["M9", 782.68, 137.88], ["M9", 782.68, 141.08],
  ["M9", 825.88, 128.28], ["M9", 825.88, 131.48], ["M9", 825.88, 134.68], ["M9", 825.88, 137.88], ["M9", 825.88, 141.08],
  ["M9", 847.48, 128.28], ["M9", 847.48, 131.48], ["M9", 847.48, 134.68], ["M9", 847.48, 137.88], ["M9", 847.48, 141.08],
]
