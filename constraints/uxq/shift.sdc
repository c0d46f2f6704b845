set core_period 10000
set apb_period 10000
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# SCAN SHIFT MODE
# The tester holds scan_en high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high for the whole test, so the resets come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

source $constraints/environment.sdc
source $constraints/drivers.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival clk]
set apb_timing [at_mean_arrival apb_pclk]
source $constraints/tester.sdc
source $constraints/apb.sdc
source $constraints/scan.sdc

# ASYNCHRONOUS INPUTS AND CROSSINGS
source $constraints/resets.sdc
source $constraints/crossings.sdc
