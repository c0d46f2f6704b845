set core_period 10000
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# SCAN SHIFT MODE
# The tester holds scan_en high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high for the whole test.
set_case_analysis 1 [get_ports test_mode]

source $constraints/environment.sdc
source $constraints/drivers.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival clk]
source $constraints/partition.sdc
source $constraints/scan.sdc
