# CORE AND APB CROSSINGS
# clk and apb_pclk are asynchronous. Every crossing enters a two-flop synchronizer or is data that a synchronized
# handshake qualifies, so its delay is bounded to one core period, the shorter one, instead of timed.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same bound holds from the APB domain into the core, for ENABLE, the request and the register index.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, and the synchronizers and the handshake cover these paths.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Hold has no meaning between asynchronous clocks in this direction either.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
