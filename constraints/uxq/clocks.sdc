# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB CLOCK
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 26 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TYPICAL-ONLY SRAMS
# These macros have a typical view only, so their delays carry 10% each way at every corner. The key
# and stamp SRAMs sit inside the slices, so their library is loaded only where the slices are timed
# flat or by sign-off, and where it is absent they have no cells to derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]
set slice_srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $slice_srams] > 0} {
  set_timing_derate -cell_delay -early 0.90 $slice_srams
  set_timing_derate -cell_delay -late 1.10 $slice_srams
}
