# The front end leaves the black-boxed slice's generate variable on each instance as a parameter,
# which no netlist reader downstream accepts
setparam -unset plane t:zfe_slice
