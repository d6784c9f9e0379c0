# The macro pin step on the flow's global route with a slew target of
# 0.1 ns, which no drive strength reaches: the step must stop with an error.
source [file dirname [info script]]/../../flow/setup.tcl
source [file dirname [info script]]/../../flow/macro_pins.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
source [file dirname [info script]]/../../flow/rc.tcl
estimate_parasitics -global_routing
repair_macro_pin_drivers 0.1
