# CORE RESET
# rst_n is asynchronous and a two-flop synchronizer samples it as data, so it is bounded to one core period instead
# of timed against clk. In test mode it bypasses the synchronizer, and those paths keep the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_clocks clk]
# An asynchronous input has no hold relation to clk, and the synchronizer covers its timing.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]

# APB RESET
# apb_presetn is asynchronous and enters the APB domain's two-flop synchronizer, so it is bounded to one APB period.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn] -to [get_clocks apb_pclk]
# An asynchronous input has no hold relation to apb_pclk, and the synchronizer covers its timing.
set_false_path -hold -from [get_ports apb_presetn] -to [get_clocks apb_pclk]
