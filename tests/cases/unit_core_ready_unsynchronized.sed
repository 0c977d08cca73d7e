# Read the core reset synchronizer's output as the ready flag, as release 1.4 did
s/\.sync_rst_n  (core_released)/.sync_rst_n  (core_ready)/
/^    tsi_sync_bit u_core_ready_sync ($/,/^    );$/d
