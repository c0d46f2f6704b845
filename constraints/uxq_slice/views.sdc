set core_period 869.5
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/environment.sdc

# PORT BUDGETS
# No driving cell here, since the timing model would count its delay into every arc of the view.
source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival clk]
source $constraints/partition.sdc
source $constraints/scan.sdc
source $constraints/test_controls.sdc
