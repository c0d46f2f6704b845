set core_period 869.5
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/environment.sdc
source $constraints/drivers.sdc

# OUTPUT SLEW
# An output buffer left far from its pin gives the pin the slew of the wire inside the slice, which
# the top then loads further: done_stamp[2] reached 380 ps at the top against the libraries' 320.
# The flow holds the outputs to 250 ps, so that a buffer drives each pin from near it.
set_max_transition 250 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival clk]
source $constraints/partition.sdc
source $constraints/scan.sdc
source $constraints/test_controls.sdc

# PORT HOLD
# The inputs lose about 6 ps of hold from the flow's extraction to sign-off, 1 ps more than the
# internal ends, so the flow times them 1 ps harder (design specification, Hold margins).
set_input_delay {*}$core_timing -min -1 $slice_inputs
