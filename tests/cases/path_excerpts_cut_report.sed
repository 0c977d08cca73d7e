# Cut the report short inside the first clk_core path, before its slack
# line, as a timer stopped mid-write would leave it
/^Path Group: clk_core$/,${
  /data required time/,$d
}
