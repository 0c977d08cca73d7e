# Lebrija-TSI ECO 1 sign-off configuration
include = "signoff/tsi_eco1.limits.toml"
# The block is large: give every tool three times its usual time
patience = 3
design = "eco/eco1/design.json"

# The workload run again with a check bound into every gate cell, which the
# design's own bench may not reach. The mutant check flattens the block and
# keeps only the cells' names, so the full gate monitor runs in make gating.
[[extra_bench]]
top = "tsi_tb"
files = ["build/eco1/src/tb/tsi_tb.sv", "build/eco1/src/tb/tsi_gate_test_check.sv"]
plusargs = ["+test=workload +seed=1"]

[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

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
reason = "the core reset is asserted at once and released after two edges, in the core domain and, for the ring node's not-ready answer, in the ring domain"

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

# Hand-off views of release 1.2, built by make eco1-handoff and committed by make eco1-handoff-update
[[rebuilt]]
committed = "handoff/eco1/*.lef"
built = "build/eco1/handoff/*.lef"

[[rebuilt]]
committed = "handoff/eco1/*.lib"
built = "build/eco1/handoff/*.lib"

[[rebuilt]]
committed = "handoff/eco1/*.sdc"
built = "build/eco1/handoff/*.sdc"

# Frozen start, written by flow/eco1_frozen.py from the ECO's edit records
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_24754_",
  "_24755_",
  "_24756_",
  "_24757_",
  "_24758_",
  "_24759_",
  "_24760_",
  "_24761_",
  "_24762_",
  "_24763_",
  "_24764_",
  "_24765_",
  "_24766_",
  "_24767_",
  "_24768_",
  "_24769_",
  "_26744_",
  "_26764_",
  "_26774_",
  "_26787_",
  "_26797_",
  "_26812_",
  "_26822_",
  "_26837_",
  "_26846_",
  "_26856_",
  "_26865_",
  "_26875_",
  "_26884_",
  "_26893_",
  "_26902_",
  "_26916_",
  "_26926_",
  "_26936_",
  "_26945_",
  "_26955_",
  "_26964_",
  "_26973_",
  "_26982_",
  "_26995_",
  "_27006_",
  "_27016_",
  "_27027_",
  "_27037_",
  "_27047_",
  "_27056_",
  "_27065_",
  "_28985_",
  "_29001_",
  "_29008_",
  "_29018_",
  "_29025_",
  "_29038_",
  "_29046_",
  "_29057_",
  "_29064_",
  "_29072_",
  "_29080_",
  "_29090_",
  "_29097_",
  "_29105_",
  "_29113_",
  "_29125_",
  "_29132_",
  "_29140_",
  "_29147_",
  "_29155_",
  "_29163_",
  "_29172_",
  "_29180_",
  "_29191_",
  "_29200_",
  "_29209_",
  "_29217_",
  "_29225_",
  "_29233_",
  "_29241_",
  "_29249_",
  "_31070_",
  "_31086_",
  "_31096_",
  "_31108_",
  "_31118_",
  "_31130_",
  "_31139_",
  "_31152_",
  "_31161_",
  "_31171_",
  "_31181_",
  "_31190_",
  "_31198_",
  "_31207_",
  "_31217_",
  "_31230_",
  "_31239_",
  "_31247_",
  "_31255_",
  "_31264_",
  "_31273_",
  "_31283_",
  "_31292_",
  "_31302_",
  "_31311_",
  "_31319_",
  "_31327_",
  "_31335_",
  "_31343_",
  "_31352_",
  "_31361_",
  "_33123_",
  "_33146_",
  "_33155_",
  "_33168_",
  "_33177_",
  "_33189_",
  "_33198_",
  "_33211_",
  "_33221_",
  "_33230_",
  "_33239_",
  "_33249_",
  "_33257_",
  "_33267_",
  "_33276_",
  "_33289_",
  "_33298_",
  "_33306_",
  "_33315_",
  "_33323_",
  "_33331_",
  "_33342_",
  "_33351_",
  "_33362_",
  "_33370_",
  "_33378_",
  "_33386_",
  "_33394_",
  "_33402_",
  "_33411_",
  "_33420_",
  "_33960_",
  "_34075_",
  "_34192_",
  "_34301_",
  "_47387_",
  "_47389_",
  "_47390_",
  "_47391_",
  "_47392_",
  "_47419_",
  "_47446_",
  "_47447_",
  "_47448_",
  "_47449_",
  "_47450_",
  "_47451_",
  "_47452_",
  "_47453_",
  "_47454_",
  "_47455_",
  "_47456_",
  "_47457_",
  "_47458_",
  "_47483_",
  "_47484_",
  "_47485_",
  "_47486_",
  "_47487_",
  "_47488_",
  "_47489_",
  "_47516_",
  "_47517_",
  "_47518_",
  "_47519_",
  "_47520_",
  "_47521_",
  "_47522_",
  "_47547_",
  "_47573_",
  "_47574_",
  "_47575_",
  "_47576_",
  "_47577_",
  "_47578_",
  "_47579_",
  "_47580_",
  "_47581_",
  "_47582_",
  "_47583_",
  "_47611_",
  "_47638_",
  "_47639_",
  "_47640_",
  "_47641_",
  "_47642_",
  "_47643_",
  "fanout13472",
  "fanout13473",
  "fanout13474",
  "fanout13475",
  "fanout13476",
  "fanout13477",
  "fanout13478",
  "fanout13479",
  "fanout13480",
  "fanout13481",
  "fanout13484",
  "fanout13485",
  "fanout13486",
  "fanout13487",
  "fanout13488",
  "fanout13489",
  "hold17014",
  "hold17018",
  "hold17023",
  "hold17026",
  "hold17029",
  "hold17032",
  "hold17035",
  "hold17037",
  "hold17040",
  "hold17043",
  "hold17046",
  "hold17049",
  "hold17052",
  "hold17057",
  "hold17060",
  "hold17064",
  "hold17067",
  "hold17070",
  "hold17073",
  "hold17077",
  "hold17080",
  "hold17084",
  "hold17087",
  "hold17090",
  "hold17092",
  "hold17094",
  "hold17096",
  "hold17099",
  "hold17102",
  "hold17106",
  "hold17110",
  "hold17113",
  "hold17116",
  "hold17118",
  "hold17121",
  "hold17124",
  "hold17127",
  "hold17130",
  "hold17133",
  "hold17136",
  "hold17139",
  "hold17145",
  "hold17153",
  "hold17157",
  "hold17159",
  "hold17165",
  "hold17170",
  "hold17182",
  "hold17186",
  "hold17189",
  "hold17192",
  "hold17195",
  "hold17198",
  "hold17201",
  "hold17205",
  "hold17209",
  "hold17212",
  "hold17219",
  "hold17224",
  "hold17229",
  "hold17232",
  "hold17235",
  "hold17238",
  "hold17241",
  "hold17243",
  "hold17246",
  "hold17252",
  "hold17259",
  "hold17262",
  "hold17264",
  "hold17269",
  "hold17273",
  "hold17281",
  "hold17290",
  "hold17294",
  "hold17299",
  "hold17308",
  "hold17315",
  "hold17318",
  "hold17321",
  "hold17326",
  "hold17329",
  "hold17334",
  "hold17344",
  "hold17347",
  "hold17356",
  "hold17360",
  "hold17367",
  "hold17373",
  "hold17381",
  "hold17401",
  "hold17409",
  "hold18160",
  "hold18166",
  "u_egress.frame_idle_code\\[0\\]$_DFFE_PN1P_",
  "u_egress.frame_idle_code\\[1\\]$_DFFE_PN1P_",
  "u_egress.frame_idle_code\\[2\\]$_DFFE_PN1P_",
  "u_egress.frame_idle_code\\[3\\]$_DFFE_PN1P_",
  "u_egress.frame_idle_code\\[4\\]$_DFFE_PN1P_",
  "u_egress.frame_idle_code\\[5\\]$_DFFE_PN1P_",
  "u_egress.frame_idle_code\\[6\\]$_DFFE_PN1P_",
  "u_egress.frame_idle_code\\[7\\]$_DFFE_PN1P_",
  "u_table_port.idle_code\\[0\\]$_DFFE_PN1P_",
  "u_table_port.idle_code\\[1\\]$_DFFE_PN1P_",
  "u_table_port.idle_code\\[2\\]$_DFFE_PN1P_",
  "u_table_port.idle_code\\[3\\]$_DFFE_PN1P_",
  "u_table_port.idle_code\\[4\\]$_DFFE_PN1P_",
  "u_table_port.idle_code\\[5\\]$_DFFE_PN1P_",
  "u_table_port.idle_code\\[6\\]$_DFFE_PN1P_",
  "u_table_port.idle_code\\[7\\]$_DFFE_PN1P_",
  "wire13493",
  "wire15044",
  "wire8763",
  "wire8764",
  "wire9574",
  "wire9575",
  "wire9576",
]
reason = "the ECO adds 16 registers, IDLE_CODE and its frame copy, whose clock pins join existing leaf nets (clock_tree), and removes the 313 cells of the changed cones that nothing reads any more, with their diodes (placement)"

# No start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted at most twice the 1108 nets whose pins the patch changed
[[goal]]
figure = "nets_rerouted"
max = 2216
# End of the frozen start
