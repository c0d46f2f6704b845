set core_period 869.5
set apb_period 10000
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/environment.sdc
source $constraints/drivers.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival clk]
set apb_timing [at_mean_arrival apb_pclk]
source $constraints/core_ports.sdc
source $constraints/apb.sdc
source $constraints/scan.sdc
source $constraints/test_controls.sdc

# ASYNCHRONOUS INPUTS AND CROSSINGS
source $constraints/resets.sdc
source $constraints/crossings.sdc
