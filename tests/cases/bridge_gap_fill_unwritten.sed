# Keep gap_fill at its reset value on a write of IDLE_CODE
s/^                gap_fill <= request_wdata\[8\];$/                gap_fill <= 1'b0;/
