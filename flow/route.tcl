source [file dirname [info script]]/setup.tcl

read_db $flow_dir/groute.odb
set ::clock_tree_built 1
read_constraints
source [file dirname [info script]]/rc.tcl

# detailed routing
# The run stops after 30 rounds. One that has not converged by then is read
# from its report, not left to run.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route \
  -output_drc $flow_dir/route_drc.rpt -droute_end_iter 30 -save_guide_updates -verbose 1

# antennas on the detailed wires
# Global routing left no antenna violation, yet 36 nets broke the ratio on
# the detailed wires. Diodes go beside their gates, and the changed nets are
# routed again in the same session, for at most three rounds.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route \
    -output_drc $flow_dir/route_drc.rpt -droute_end_iter 30 -save_guide_updates -verbose 1
  incr round
}

check_antennas
write_db $flow_dir/route.odb

# extraction and repair on the extracted wires (flow/eco.tcl), then the
# trunk step after the router's last call
source [file dirname [info script]]/eco.tcl

source [file dirname [info script]]/trunk.tcl

# trunk stubs against signal wires
# In run 009 the router drew a data wire at the least spacing to a tapered
# stub of the core_clk trunk, so the stub could not be widened and its
# neighbour broke Metal2 spacing (M2.b) once the stub was drawn at the
# rule. The wires of such nets are removed, the stubs widened into the
# room that they leave, the nets routed again around the wide stubs, and
# the trunk step run once more on what the router then drew.
if {[llength $trunk_blockers] > 0} {
  set blockers [lsort -unique $trunk_blockers]
  global_route -start_incremental
  foreach net $blockers {
    puts "clock trunk: routing [$net getName] again"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  source [file dirname [info script]]/trunk.tcl
  detailed_route \
    -output_drc $flow_dir/route_drc.rpt -droute_end_iter 30 -save_guide_updates -verbose 1
  source [file dirname [info script]]/trunk.tcl
}
check_antennas
write_db $flow_dir/eco.odb
