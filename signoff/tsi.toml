# Lebrija-TSI sign-off configuration
include = "signoff/tsi.limits.toml"
# The block is large: give every tool three times its usual time
patience = 3
design = "design.json"

# The workload run again with a check bound into every gate cell, which the
# design's own bench may not reach. The mutant check flattens the block and
# keeps only the cells' names, so the full gate monitor runs in make gating.
[[extra_bench]]
top = "tsi_tb"
files = ["build/src/tb/tsi_tb.sv", "build/src/tb/tsi_gate_test_check.sv"]
plusargs = ["+test=workload +seed=1"]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the ring root mux takes its shift clock from the core trunk, so both are compared with the test inputs low"

# Scan ports in the functional mode, where the chains' ends meet the line budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

# Clock, reset and test inputs
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"

# Every port in scan shift, against clk_scan
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where a scan chain passes from the core domain to the ring domain"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stages", "u_ring.u_core_reset_sync.stages"]
modes = ["func"]
reason = "the core reset is asserted at once and released after two edges by a reset synchronizer in each domain; in the ring domain that synchronizer's output passes two more ring flops, u_ring.u_core_ready_sync, and only their output reaches the ring node's logic"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_sync_ring.stages"]
modes = ["func"]
reason = "the ring reset is asserted at once and released after two ring edges"

# Scan outputs outside shift, ahead of the bridge entries that would
# otherwise take a chain ending on a bridge register
[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out"]
modes = ["func"]
reason = "in the functional mode a scan output only follows the last flop of its chain, and nothing outside samples it; the stitching ends chain 7 on the ring's core reset synchronizer's last stage, u_ring.u_core_reset_sync.stages[1]"

# Ring-to-core bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.bridge_req", "u_table_port.bridge_ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.bridge_write", "u_ring.bridge_address", "u_ring.bridge_wdata"]
reason = "the request word is held while the request is high, and the core loads it only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_table_port.bridge_rdata"]
reason = "the response word is held while the acknowledge is high, and the ring node loads it only after its synchronized acknowledge"

# Feed points where the chip's TopMetal2 straps cross the TopMetal1 pins,
# written by signoff/feed_points.py
[power.sources]
VDD = [
  ["TopMetal1", 69.80, 37.50], ["TopMetal1", 69.80, 187.50], ["TopMetal1", 69.80, 337.50], ["TopMetal1", 69.80, 487.50],
  ["TopMetal1", 69.80, 637.50], ["TopMetal1", 69.80, 787.50], ["TopMetal1", 69.80, 937.50], ["TopMetal1", 69.80, 1087.50],
  ["TopMetal1", 69.80, 1237.50], ["TopMetal1", 69.80, 1387.50], ["TopMetal1", 159.80, 37.50], ["TopMetal1", 159.80, 187.50],
  ["TopMetal1", 159.80, 337.50], ["TopMetal1", 159.80, 487.50], ["TopMetal1", 159.80, 637.50], ["TopMetal1", 159.80, 787.50],
  ["TopMetal1", 159.80, 937.50], ["TopMetal1", 159.80, 1087.50], ["TopMetal1", 159.80, 1237.50], ["TopMetal1", 159.80, 1387.50],
  ["TopMetal1", 249.80, 37.50], ["TopMetal1", 249.80, 187.50], ["TopMetal1", 249.80, 337.50], ["TopMetal1", 249.80, 487.50],
  ["TopMetal1", 249.80, 637.50], ["TopMetal1", 249.80, 787.50], ["TopMetal1", 249.80, 937.50], ["TopMetal1", 249.80, 1087.50],
  ["TopMetal1", 249.80, 1237.50], ["TopMetal1", 249.80, 1387.50], ["TopMetal1", 339.80, 37.50], ["TopMetal1", 339.80, 187.50],
  ["TopMetal1", 339.80, 337.50], ["TopMetal1", 339.80, 487.50], ["TopMetal1", 339.80, 637.50], ["TopMetal1", 339.80, 787.50],
  ["TopMetal1", 339.80, 937.50], ["TopMetal1", 339.80, 1087.50], ["TopMetal1", 339.80, 1237.50], ["TopMetal1", 339.80, 1387.50],
  ["TopMetal1", 429.80, 37.50], ["TopMetal1", 429.80, 187.50], ["TopMetal1", 429.80, 337.50], ["TopMetal1", 429.80, 487.50],
  ["TopMetal1", 429.80, 637.50], ["TopMetal1", 429.80, 787.50], ["TopMetal1", 429.80, 937.50], ["TopMetal1", 429.80, 1087.50],
  ["TopMetal1", 429.80, 1237.50], ["TopMetal1", 429.80, 1387.50], ["TopMetal1", 519.80, 37.50], ["TopMetal1", 519.80, 187.50],
  ["TopMetal1", 519.80, 337.50], ["TopMetal1", 519.80, 487.50], ["TopMetal1", 519.80, 637.50], ["TopMetal1", 519.80, 787.50],
  ["TopMetal1", 519.80, 937.50], ["TopMetal1", 519.80, 1087.50], ["TopMetal1", 519.80, 1237.50], ["TopMetal1", 519.80, 1387.50],
  ["TopMetal1", 609.80, 37.50], ["TopMetal1", 609.80, 187.50], ["TopMetal1", 609.80, 337.50], ["TopMetal1", 609.80, 487.50],
  ["TopMetal1", 609.80, 637.50], ["TopMetal1", 609.80, 787.50], ["TopMetal1", 609.80, 937.50], ["TopMetal1", 609.80, 1087.50],
  ["TopMetal1", 609.80, 1237.50], ["TopMetal1", 609.80, 1387.50], ["TopMetal1", 699.80, 37.50], ["TopMetal1", 699.80, 187.50],
  ["TopMetal1", 699.80, 337.50], ["TopMetal1", 699.80, 487.50], ["TopMetal1", 699.80, 637.50], ["TopMetal1", 699.80, 787.50],
  ["TopMetal1", 699.80, 937.50], ["TopMetal1", 699.80, 1087.50], ["TopMetal1", 699.80, 1237.50], ["TopMetal1", 699.80, 1387.50],
  ["TopMetal1", 789.80, 37.50], ["TopMetal1", 789.80, 187.50], ["TopMetal1", 789.80, 337.50], ["TopMetal1", 789.80, 487.50],
  ["TopMetal1", 789.80, 637.50], ["TopMetal1", 789.80, 787.50], ["TopMetal1", 789.80, 937.50], ["TopMetal1", 789.80, 1087.50],
  ["TopMetal1", 789.80, 1237.50], ["TopMetal1", 789.80, 1387.50], ["TopMetal1", 879.80, 37.50], ["TopMetal1", 879.80, 187.50],
  ["TopMetal1", 879.80, 337.50], ["TopMetal1", 879.80, 487.50], ["TopMetal1", 879.80, 637.50], ["TopMetal1", 879.80, 787.50],
  ["TopMetal1", 879.80, 937.50], ["TopMetal1", 879.80, 1087.50], ["TopMetal1", 879.80, 1237.50], ["TopMetal1", 879.80, 1387.50],
  ["TopMetal1", 969.80, 37.50], ["TopMetal1", 969.80, 187.50], ["TopMetal1", 969.80, 337.50], ["TopMetal1", 969.80, 487.50],
  ["TopMetal1", 969.80, 637.50], ["TopMetal1", 969.80, 787.50], ["TopMetal1", 969.80, 937.50], ["TopMetal1", 969.80, 1087.50],
  ["TopMetal1", 969.80, 1237.50], ["TopMetal1", 969.80, 1387.50], ["TopMetal1", 1059.80, 37.50], ["TopMetal1", 1059.80, 187.50],
  ["TopMetal1", 1059.80, 337.50], ["TopMetal1", 1059.80, 487.50], ["TopMetal1", 1059.80, 637.50], ["TopMetal1", 1059.80, 787.50],
  ["TopMetal1", 1059.80, 937.50], ["TopMetal1", 1059.80, 1087.50], ["TopMetal1", 1059.80, 1237.50], ["TopMetal1", 1059.80, 1387.50],
  ["TopMetal1", 1149.80, 37.50], ["TopMetal1", 1149.80, 187.50], ["TopMetal1", 1149.80, 337.50], ["TopMetal1", 1149.80, 487.50],
  ["TopMetal1", 1149.80, 637.50], ["TopMetal1", 1149.80, 787.50], ["TopMetal1", 1149.80, 937.50], ["TopMetal1", 1149.80, 1087.50],
  ["TopMetal1", 1149.80, 1237.50], ["TopMetal1", 1149.80, 1387.50], ["TopMetal1", 1239.80, 37.50], ["TopMetal1", 1239.80, 187.50],
  ["TopMetal1", 1239.80, 337.50], ["TopMetal1", 1239.80, 487.50], ["TopMetal1", 1239.80, 637.50], ["TopMetal1", 1239.80, 787.50],
  ["TopMetal1", 1239.80, 937.50], ["TopMetal1", 1239.80, 1087.50], ["TopMetal1", 1239.80, 1237.50], ["TopMetal1", 1239.80, 1387.50],
  ["TopMetal1", 1329.80, 37.50], ["TopMetal1", 1329.80, 187.50], ["TopMetal1", 1329.80, 337.50], ["TopMetal1", 1329.80, 487.50],
  ["TopMetal1", 1329.80, 637.50], ["TopMetal1", 1329.80, 787.50], ["TopMetal1", 1329.80, 937.50], ["TopMetal1", 1329.80, 1087.50],
  ["TopMetal1", 1329.80, 1237.50], ["TopMetal1", 1329.80, 1387.50], ["TopMetal1", 1419.80, 37.50], ["TopMetal1", 1419.80, 187.50],
  ["TopMetal1", 1419.80, 337.50], ["TopMetal1", 1419.80, 487.50], ["TopMetal1", 1419.80, 637.50], ["TopMetal1", 1419.80, 787.50],
  ["TopMetal1", 1419.80, 937.50], ["TopMetal1", 1419.80, 1087.50], ["TopMetal1", 1419.80, 1237.50], ["TopMetal1", 1419.80, 1387.50],
  ["TopMetal1", 1509.80, 37.50], ["TopMetal1", 1509.80, 187.50], ["TopMetal1", 1509.80, 337.50], ["TopMetal1", 1509.80, 487.50],
  ["TopMetal1", 1509.80, 637.50], ["TopMetal1", 1509.80, 787.50], ["TopMetal1", 1509.80, 937.50], ["TopMetal1", 1509.80, 1087.50],
  ["TopMetal1", 1509.80, 1237.50], ["TopMetal1", 1509.80, 1387.50], ["TopMetal1", 1599.80, 37.50], ["TopMetal1", 1599.80, 187.50],
  ["TopMetal1", 1599.80, 337.50], ["TopMetal1", 1599.80, 487.50], ["TopMetal1", 1599.80, 637.50], ["TopMetal1", 1599.80, 787.50],
  ["TopMetal1", 1599.80, 937.50], ["TopMetal1", 1599.80, 1087.50], ["TopMetal1", 1599.80, 1237.50], ["TopMetal1", 1599.80, 1387.50],
  ["TopMetal1", 1689.80, 37.50], ["TopMetal1", 1689.80, 187.50], ["TopMetal1", 1689.80, 337.50], ["TopMetal1", 1689.80, 487.50],
  ["TopMetal1", 1689.80, 637.50], ["TopMetal1", 1689.80, 787.50], ["TopMetal1", 1689.80, 937.50], ["TopMetal1", 1689.80, 1087.50],
  ["TopMetal1", 1689.80, 1237.50], ["TopMetal1", 1689.80, 1387.50], ["TopMetal1", 1779.80, 37.50], ["TopMetal1", 1779.80, 187.50],
  ["TopMetal1", 1779.80, 337.50], ["TopMetal1", 1779.80, 487.50], ["TopMetal1", 1779.80, 637.50], ["TopMetal1", 1779.80, 787.50],
  ["TopMetal1", 1779.80, 937.50], ["TopMetal1", 1779.80, 1087.50], ["TopMetal1", 1779.80, 1237.50], ["TopMetal1", 1779.80, 1387.50],
  ["TopMetal1", 1869.80, 37.50], ["TopMetal1", 1869.80, 187.50], ["TopMetal1", 1869.80, 337.50], ["TopMetal1", 1869.80, 487.50],
  ["TopMetal1", 1869.80, 637.50], ["TopMetal1", 1869.80, 787.50], ["TopMetal1", 1869.80, 937.50], ["TopMetal1", 1869.80, 1087.50],
  ["TopMetal1", 1869.80, 1237.50], ["TopMetal1", 1869.80, 1387.50], ["TopMetal1", 1959.80, 37.50], ["TopMetal1", 1959.80, 187.50],
  ["TopMetal1", 1959.80, 337.50], ["TopMetal1", 1959.80, 487.50], ["TopMetal1", 1959.80, 637.50], ["TopMetal1", 1959.80, 787.50],
  ["TopMetal1", 1959.80, 937.50], ["TopMetal1", 1959.80, 1087.50], ["TopMetal1", 1959.80, 1237.50], ["TopMetal1", 1959.80, 1387.50],
  ["TopMetal1", 2049.80, 37.50], ["TopMetal1", 2049.80, 187.50], ["TopMetal1", 2049.80, 337.50], ["TopMetal1", 2049.80, 487.50],
  ["TopMetal1", 2049.80, 637.50], ["TopMetal1", 2049.80, 787.50], ["TopMetal1", 2049.80, 937.50], ["TopMetal1", 2049.80, 1087.50],
  ["TopMetal1", 2049.80, 1237.50], ["TopMetal1", 2049.80, 1387.50], ["TopMetal1", 2139.80, 37.50], ["TopMetal1", 2139.80, 187.50],
  ["TopMetal1", 2139.80, 337.50], ["TopMetal1", 2139.80, 487.50], ["TopMetal1", 2139.80, 637.50], ["TopMetal1", 2139.80, 787.50],
  ["TopMetal1", 2139.80, 937.50], ["TopMetal1", 2139.80, 1087.50], ["TopMetal1", 2139.80, 1237.50], ["TopMetal1", 2139.80, 1387.50],
  ["TopMetal1", 2229.80, 37.50], ["TopMetal1", 2229.80, 187.50], ["TopMetal1", 2229.80, 337.50], ["TopMetal1", 2229.80, 487.50],
  ["TopMetal1", 2229.80, 637.50], ["TopMetal1", 2229.80, 787.50], ["TopMetal1", 2229.80, 937.50], ["TopMetal1", 2229.80, 1087.50],
  ["TopMetal1", 2229.80, 1237.50], ["TopMetal1", 2229.80, 1387.50],
]
VSS = [
  ["TopMetal1", 24.80, 112.50], ["TopMetal1", 24.80, 262.50], ["TopMetal1", 24.80, 412.50], ["TopMetal1", 24.80, 562.50],
  ["TopMetal1", 24.80, 712.50], ["TopMetal1", 24.80, 862.50], ["TopMetal1", 24.80, 1012.50], ["TopMetal1", 24.80, 1162.50],
  ["TopMetal1", 24.80, 1312.50], ["TopMetal1", 24.80, 1462.50], ["TopMetal1", 114.80, 112.50], ["TopMetal1", 114.80, 262.50],
  ["TopMetal1", 114.80, 412.50], ["TopMetal1", 114.80, 562.50], ["TopMetal1", 114.80, 712.50], ["TopMetal1", 114.80, 862.50],
  ["TopMetal1", 114.80, 1012.50], ["TopMetal1", 114.80, 1162.50], ["TopMetal1", 114.80, 1312.50], ["TopMetal1", 114.80, 1462.50],
  ["TopMetal1", 204.80, 112.50], ["TopMetal1", 204.80, 262.50], ["TopMetal1", 204.80, 412.50], ["TopMetal1", 204.80, 562.50],
  ["TopMetal1", 204.80, 712.50], ["TopMetal1", 204.80, 862.50], ["TopMetal1", 204.80, 1012.50], ["TopMetal1", 204.80, 1162.50],
  ["TopMetal1", 204.80, 1312.50], ["TopMetal1", 204.80, 1462.50], ["TopMetal1", 294.80, 112.50], ["TopMetal1", 294.80, 262.50],
  ["TopMetal1", 294.80, 412.50], ["TopMetal1", 294.80, 562.50], ["TopMetal1", 294.80, 712.50], ["TopMetal1", 294.80, 862.50],
  ["TopMetal1", 294.80, 1012.50], ["TopMetal1", 294.80, 1162.50], ["TopMetal1", 294.80, 1312.50], ["TopMetal1", 294.80, 1462.50],
  ["TopMetal1", 384.80, 112.50], ["TopMetal1", 384.80, 262.50], ["TopMetal1", 384.80, 412.50], ["TopMetal1", 384.80, 562.50],
  ["TopMetal1", 384.80, 712.50], ["TopMetal1", 384.80, 862.50], ["TopMetal1", 384.80, 1012.50], ["TopMetal1", 384.80, 1162.50],
  ["TopMetal1", 384.80, 1312.50], ["TopMetal1", 384.80, 1462.50], ["TopMetal1", 474.80, 112.50], ["TopMetal1", 474.80, 262.50],
  ["TopMetal1", 474.80, 412.50], ["TopMetal1", 474.80, 562.50], ["TopMetal1", 474.80, 712.50], ["TopMetal1", 474.80, 862.50],
  ["TopMetal1", 474.80, 1012.50], ["TopMetal1", 474.80, 1162.50], ["TopMetal1", 474.80, 1312.50], ["TopMetal1", 474.80, 1462.50],
  ["TopMetal1", 564.80, 112.50], ["TopMetal1", 564.80, 262.50], ["TopMetal1", 564.80, 412.50], ["TopMetal1", 564.80, 562.50],
  ["TopMetal1", 564.80, 712.50], ["TopMetal1", 564.80, 862.50], ["TopMetal1", 564.80, 1012.50], ["TopMetal1", 564.80, 1162.50],
  ["TopMetal1", 564.80, 1312.50], ["TopMetal1", 564.80, 1462.50], ["TopMetal1", 654.80, 112.50], ["TopMetal1", 654.80, 262.50],
  ["TopMetal1", 654.80, 412.50], ["TopMetal1", 654.80, 562.50], ["TopMetal1", 654.80, 712.50], ["TopMetal1", 654.80, 862.50],
  ["TopMetal1", 654.80, 1012.50], ["TopMetal1", 654.80, 1162.50], ["TopMetal1", 654.80, 1312.50], ["TopMetal1", 654.80, 1462.50],
  ["TopMetal1", 744.80, 112.50], ["TopMetal1", 744.80, 262.50], ["TopMetal1", 744.80, 412.50], ["TopMetal1", 744.80, 562.50],
  ["TopMetal1", 744.80, 712.50], ["TopMetal1", 744.80, 862.50], ["TopMetal1", 744.80, 1012.50], ["TopMetal1", 744.80, 1162.50],
  ["TopMetal1", 744.80, 1312.50], ["TopMetal1", 744.80, 1462.50], ["TopMetal1", 834.80, 112.50], ["TopMetal1", 834.80, 262.50],
  ["TopMetal1", 834.80, 412.50], ["TopMetal1", 834.80, 562.50], ["TopMetal1", 834.80, 712.50], ["TopMetal1", 834.80, 862.50],
  ["TopMetal1", 834.80, 1012.50], ["TopMetal1", 834.80, 1162.50], ["TopMetal1", 834.80, 1312.50], ["TopMetal1", 834.80, 1462.50],
  ["TopMetal1", 924.80, 112.50], ["TopMetal1", 924.80, 262.50], ["TopMetal1", 924.80, 412.50], ["TopMetal1", 924.80, 562.50],
  ["TopMetal1", 924.80, 712.50], ["TopMetal1", 924.80, 862.50], ["TopMetal1", 924.80, 1012.50], ["TopMetal1", 924.80, 1162.50],
  ["TopMetal1", 924.80, 1312.50], ["TopMetal1", 924.80, 1462.50], ["TopMetal1", 1014.80, 112.50], ["TopMetal1", 1014.80, 262.50],
  ["TopMetal1", 1014.80, 412.50], ["TopMetal1", 1014.80, 562.50], ["TopMetal1", 1014.80, 712.50], ["TopMetal1", 1014.80, 862.50],
  ["TopMetal1", 1014.80, 1012.50], ["TopMetal1", 1014.80, 1162.50], ["TopMetal1", 1014.80, 1312.50], ["TopMetal1", 1014.80, 1462.50],
  ["TopMetal1", 1104.80, 112.50], ["TopMetal1", 1104.80, 262.50], ["TopMetal1", 1104.80, 412.50], ["TopMetal1", 1104.80, 562.50],
  ["TopMetal1", 1104.80, 712.50], ["TopMetal1", 1104.80, 862.50], ["TopMetal1", 1104.80, 1012.50], ["TopMetal1", 1104.80, 1162.50],
  ["TopMetal1", 1104.80, 1312.50], ["TopMetal1", 1104.80, 1462.50], ["TopMetal1", 1194.80, 112.50], ["TopMetal1", 1194.80, 262.50],
  ["TopMetal1", 1194.80, 412.50], ["TopMetal1", 1194.80, 562.50], ["TopMetal1", 1194.80, 712.50], ["TopMetal1", 1194.80, 862.50],
  ["TopMetal1", 1194.80, 1012.50], ["TopMetal1", 1194.80, 1162.50], ["TopMetal1", 1194.80, 1312.50], ["TopMetal1", 1194.80, 1462.50],
  ["TopMetal1", 1284.80, 112.50], ["TopMetal1", 1284.80, 262.50], ["TopMetal1", 1284.80, 412.50], ["TopMetal1", 1284.80, 562.50],
  ["TopMetal1", 1284.80, 712.50], ["TopMetal1", 1284.80, 862.50], ["TopMetal1", 1284.80, 1012.50], ["TopMetal1", 1284.80, 1162.50],
  ["TopMetal1", 1284.80, 1312.50], ["TopMetal1", 1284.80, 1462.50], ["TopMetal1", 1374.80, 112.50], ["TopMetal1", 1374.80, 262.50],
  ["TopMetal1", 1374.80, 412.50], ["TopMetal1", 1374.80, 562.50], ["TopMetal1", 1374.80, 712.50], ["TopMetal1", 1374.80, 862.50],
  ["TopMetal1", 1374.80, 1012.50], ["TopMetal1", 1374.80, 1162.50], ["TopMetal1", 1374.80, 1312.50], ["TopMetal1", 1374.80, 1462.50],
  ["TopMetal1", 1464.80, 112.50], ["TopMetal1", 1464.80, 262.50], ["TopMetal1", 1464.80, 412.50], ["TopMetal1", 1464.80, 562.50],
  ["TopMetal1", 1464.80, 712.50], ["TopMetal1", 1464.80, 862.50], ["TopMetal1", 1464.80, 1012.50], ["TopMetal1", 1464.80, 1162.50],
  ["TopMetal1", 1464.80, 1312.50], ["TopMetal1", 1464.80, 1462.50], ["TopMetal1", 1554.80, 112.50], ["TopMetal1", 1554.80, 262.50],
  ["TopMetal1", 1554.80, 412.50], ["TopMetal1", 1554.80, 562.50], ["TopMetal1", 1554.80, 712.50], ["TopMetal1", 1554.80, 862.50],
  ["TopMetal1", 1554.80, 1012.50], ["TopMetal1", 1554.80, 1162.50], ["TopMetal1", 1554.80, 1312.50], ["TopMetal1", 1554.80, 1462.50],
  ["TopMetal1", 1644.80, 112.50], ["TopMetal1", 1644.80, 262.50], ["TopMetal1", 1644.80, 412.50], ["TopMetal1", 1644.80, 562.50],
  ["TopMetal1", 1644.80, 712.50], ["TopMetal1", 1644.80, 862.50], ["TopMetal1", 1644.80, 1012.50], ["TopMetal1", 1644.80, 1162.50],
  ["TopMetal1", 1644.80, 1312.50], ["TopMetal1", 1644.80, 1462.50], ["TopMetal1", 1734.80, 112.50], ["TopMetal1", 1734.80, 262.50],
  ["TopMetal1", 1734.80, 412.50], ["TopMetal1", 1734.80, 562.50], ["TopMetal1", 1734.80, 712.50], ["TopMetal1", 1734.80, 862.50],
  ["TopMetal1", 1734.80, 1012.50], ["TopMetal1", 1734.80, 1162.50], ["TopMetal1", 1734.80, 1312.50], ["TopMetal1", 1734.80, 1462.50],
  ["TopMetal1", 1824.80, 112.50], ["TopMetal1", 1824.80, 262.50], ["TopMetal1", 1824.80, 412.50], ["TopMetal1", 1824.80, 562.50],
  ["TopMetal1", 1824.80, 712.50], ["TopMetal1", 1824.80, 862.50], ["TopMetal1", 1824.80, 1012.50], ["TopMetal1", 1824.80, 1162.50],
  ["TopMetal1", 1824.80, 1312.50], ["TopMetal1", 1824.80, 1462.50], ["TopMetal1", 1914.80, 112.50], ["TopMetal1", 1914.80, 262.50],
  ["TopMetal1", 1914.80, 412.50], ["TopMetal1", 1914.80, 562.50], ["TopMetal1", 1914.80, 712.50], ["TopMetal1", 1914.80, 862.50],
  ["TopMetal1", 1914.80, 1012.50], ["TopMetal1", 1914.80, 1162.50], ["TopMetal1", 1914.80, 1312.50], ["TopMetal1", 1914.80, 1462.50],
  ["TopMetal1", 2004.80, 112.50], ["TopMetal1", 2004.80, 262.50], ["TopMetal1", 2004.80, 412.50], ["TopMetal1", 2004.80, 562.50],
  ["TopMetal1", 2004.80, 712.50], ["TopMetal1", 2004.80, 862.50], ["TopMetal1", 2004.80, 1012.50], ["TopMetal1", 2004.80, 1162.50],
  ["TopMetal1", 2004.80, 1312.50], ["TopMetal1", 2004.80, 1462.50], ["TopMetal1", 2094.80, 112.50], ["TopMetal1", 2094.80, 262.50],
  ["TopMetal1", 2094.80, 412.50], ["TopMetal1", 2094.80, 562.50], ["TopMetal1", 2094.80, 712.50], ["TopMetal1", 2094.80, 862.50],
  ["TopMetal1", 2094.80, 1012.50], ["TopMetal1", 2094.80, 1162.50], ["TopMetal1", 2094.80, 1312.50], ["TopMetal1", 2094.80, 1462.50],
  ["TopMetal1", 2184.80, 112.50], ["TopMetal1", 2184.80, 262.50], ["TopMetal1", 2184.80, 412.50], ["TopMetal1", 2184.80, 562.50],
  ["TopMetal1", 2184.80, 712.50], ["TopMetal1", 2184.80, 862.50], ["TopMetal1", 2184.80, 1012.50], ["TopMetal1", 2184.80, 1162.50],
  ["TopMetal1", 2184.80, 1312.50], ["TopMetal1", 2184.80, 1462.50],
]

# Hand-off views, built by make handoff and committed by make handoff-update
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/*.sdc"

# Power targets of release 1.3, on the workload, from the plan's power
# recovery of the clock network
[[goal]]
figure = "clock_power_mw"
max = 4.0

[[goal]]
figure = "power_mw"
max = 11.0
