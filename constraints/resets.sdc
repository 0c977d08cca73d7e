# Reset inputs

# Both resets are asserted asynchronously and released through two-flop
# synchronizers, so the raw inputs only need a bound on their wire delay. The
# ring node's copy of the core reset then passes two more ring flops, and its
# logic reads only that synchronized copy.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
