source [file dirname [info script]]/setup.tcl

read_db $flow_dir/eco1_placed.odb
set ::clock_tree_built 1
read_constraints
source [file dirname [info script]]/rc.tcl

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# nets to route again
# Every signal net on a new, sized or removed cell loses its wires and is
# routed again. No other net is touched.
set names [dict create]
set file [open $flow_dir/eco1_cells.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set names [lindex $line 0] 1
  }
}
close $file
set nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $names [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
set file [open $flow_dir/eco1_removed_nets.txt]
foreach name [split [read $file] "\n"] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL"} {
    dict set nets $name $net
  }
}
close $file
puts "eco routing: [dict size $nets] nets to route again"
set file [open $flow_dir/eco1_nets.txt w]
puts $file [join [lsort [dict keys $nets]] "\n"]
close $file
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# guides
# A database read from disk holds no global routing state, so the global
# route is a full one, with the 1.0 settings and every net in place: the
# guides of the nets to route then allow for the demand of all the others.
set_global_routing_layer_adjustment Metal2 0.65
global_route -congestion_report_file $flow_dir/eco1_congestion.rpt -congestion_iterations 100 -verbose

# held nets
# In its repair iterations the detailed router rips up and moves the wires
# of neighbouring nets. It leaves alone a net whose wire paths are of type
# FIXED (the type inside the wire, not the net's attribute) and takes its
# shapes as obstacles. Every other net is therefore held: its wire is set
# aside and a copy with FIXED paths stands in for it; after routing and
# antenna repair the copies are deleted and the original wires attached
# again, unchanged. (Held as special nets instead, the router stopped with
# DRT-0300, having no access points for their pins.) The clock trunks are
# held with the rest, so they keep the widths of the 1.0 trunk step. The
# placement stage has already moved new cells whose pins lay under held
# wires.
source [file dirname [info script]]/eco1_hold.tcl
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $nets [$net getName]]} {
    hold_net $net
    incr held
  }
}
puts "eco routing: $held nets held"
detailed_route -output_drc $flow_dir/eco1_drc.rpt -droute_end_iter 30 -save_guide_updates -verbose 1

# antennas, while the other nets are still held
# The fillers went back before routing, so they leave the diodes no free
# site: they are taken out around each repair and placed again.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set round 0
while {[check_antennas] > 0 && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $flow_dir/eco1_drc.rpt -droute_end_iter 30 -save_guide_updates -verbose 1
  incr round
}
release_held_nets
puts "eco routing: $held nets released"
check_antennas
global_connect
check_placement -verbose
check_supply_pins
write_db $flow_dir/eco1_routed.odb

# every net with two pins or more has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets have no wires, first [lrange $unrouted 0 4]"
}

# timing on the extracted wires
# Extraction drops the router's patch shapes from the database that it
# reads, so it runs on a copy in a session of its own.
write_db $flow_dir/eco1_extract.odb
set ::env(EXTRACT_DB) $flow_dir/eco1_extract.odb
set ::env(EXTRACT_SPEF) $flow_dir/eco1.spef
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) [file dirname [info script]]/extract.tcl \
  > $flow_dir/logs/extract_eco1.log 2>@1
file delete $flow_dir/eco1_extract.odb
set file [open $flow_dir/eco1.spef]
set text [read $file]
close $file
foreach corner {slow fast} scale {1.12 0.88} {
  set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  if {$scaled eq $text} {
    error "no C_UNIT line in $flow_dir/eco1.spef"
  }
  set file [open $flow_dir/eco1_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $flow_dir/eco1_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# keep-out stays empty
set core [$block getCoreArea]
set side [expr {[$core dx] / 4}]
set keepout [list [expr {[$core xMax] - $side}] [$core yMin] [$core xMax] [expr {[$core yMin] + $side}]]
lassign $keepout x0 y0 x1 y1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isPad] && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
    error "instance [$inst getName] lies in the keep-out"
  }
}
set dbu [$block getDbUnitsPerMicron]
set text [open $flow_dir/keepout.txt w]
puts $text [lmap value $keepout {expr {$value / double($dbu)}}]
close $text

# views
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -include_pwr_gnd $flow_dir/final_lvs.v
write_verilog $flow_dir/final.v
report_design_area
