source [file dirname [info script]]/setup.tcl

# Release 1.3 routing: only the nets that the patch changed, every other net
# held. Fillers stay where they are and no antenna diode is inserted, since
# either would change the base layers (design review M3): an antenna on a
# new net is mended by a layer jump (repair_antennas -jumper_only), and the
# stage stops on any antenna or routing marker left.
read_db $flow_dir/eco2_patched.odb
set ::clock_tree_built 1
read_constraints
source [file dirname [info script]]/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The guides of the changed nets are drawn on Metal2 to Metal4. The detailed
# router needs the 1.2 range, Metal2 to Metal5, since it stops on the held
# nets' Metal5 guides otherwise (DRT-0155), and it took Metal5 for one net
# (net13477) in run 017. Metal5 changes anyway, because request_data[4]
# loses the Metal5 segment that it had in 1.2. The top metals carry no
# changed net: each routed net is checked for its layers after routing.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set new_layers {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}

# nets to route again, from the patch
set nets [dict create]
set file [open $flow_dir/eco2_nets.txt]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is not in the database"
    }
    dict set nets $name $net
  }
}
close $file
puts "eco2 routing: [dict size $nets] nets to route again"
source [file dirname [info script]]/eco1_hold.tcl

# length of a wire: its segments' lengths, vias not counted
proc wire_length {wire} {
  set length 0
  foreach shape [step_shapes [wire_steps $wire]] {
    lassign $shape layer a0 b0 a1 b1
    if {[$layer getType] eq "ROUTING"} {
      set length [expr {$length + max($a1 - $a0, $b1 - $b0)}]
    }
  }
  return $length
}

set old_length [dict create]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set old_length $name [wire_length $wire]
    odb::dbWire_destroy $wire
  }
}

# guides: the wires in the database are used tracks; as in 1.2, no layer is
# derated and overflow iterations stop at 10
global_route -congestion_report_file $flow_dir/eco2_congestion.rpt -congestion_iterations 10 -allow_congestion -verbose

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# held nets, as in the 1.1 and 1.2 routing stages
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $nets [$net getName]]} {
    hold_net $net
    incr held
  }
}
puts "eco2 routing: $held nets held"
set passes 10
detailed_route -output_drc $flow_dir/eco2_drc.rpt -droute_end_iter $passes -save_guide_updates -verbose 1

# antennas: a layer jump, never a diode; one round, then the stage stops on
# any violation left
proc antenna_violations {} {
  sta::redirect_string_begin
  set count [check_antennas]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  return $count
}
set antennas [antenna_violations]
puts "eco2 routing: $antennas antenna violations after routing"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $flow_dir/eco2_drc.rpt -droute_end_iter $passes -save_guide_updates -verbose 1
  set antennas [antenna_violations]
  puts "eco2 routing: $antennas antenna violations after the layer jumps"
}

# markers of the report
set markers 0
set handle [open $flow_dir/eco2_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {bbox = } $line]} {
    incr markers
  }
}
close $handle
release_held_nets
puts "eco2 routing: $held nets released, $markers routing markers"

# wire of each routed net against the half perimeter of its pins' cells,
# and its layers
set off_layers {}
dict for {name net} $nets {
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set wire [$net getWire]
  set layers {}
  set length 0
  if {$wire ne "NULL"} {
    set length [wire_length $wire]
    foreach step [wire_steps $wire] {
      if {[lindex $step 0] in {path tech_via}} {
        dict set layers [[lindex $step 1] getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    set base [lindex [split $layer _] 0]
    if {$base ni $new_layers} {
      lappend off_layers "$name on $layer"
    }
  }
  set before [expr {[dict exists $old_length $name] ? [format %.1f [expr {[dict get $old_length $name] / double($dbu)}]] : "new"}]
  puts [format "eco2 wire: %s, %.1f um of wire (1.2: %s) for %.1f um of pins, %d pins, on %s" $name \
    [expr {double($length) / $dbu}] $before [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}] \
    [llength [$net getITerms]] [lsort [dict keys $layers]]]
}
global_connect
check_placement -verbose
check_supply_pins
write_db $flow_dir/eco2_routed.odb
if {$antennas > 0} {
  error "$antennas antenna violations are left"
}
if {$markers > 0} {
  error "$markers routing markers are left, listed in $flow_dir/eco2_drc.rpt"
}
if {[llength $off_layers] > 0} {
  error "routed nets leave Metal1 to Metal5: $off_layers"
}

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

# timing on the extracted wires, in a session of its own as in 1.2
write_db $flow_dir/eco2_extract.odb
set ::env(EXTRACT_DB) $flow_dir/eco2_extract.odb
set ::env(EXTRACT_SPEF) $flow_dir/eco2.spef
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) [file dirname [info script]]/extract.tcl \
  > $flow_dir/logs/extract_eco2.log 2>@1
file delete $flow_dir/eco2_extract.odb
set file [open $flow_dir/eco2.spef]
set text [read $file]
close $file
foreach corner {slow fast} scale {1.12 0.88} {
  set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  if {$scaled eq $text} {
    error "no C_UNIT line in $flow_dir/eco2.spef"
  }
  set file [open $flow_dir/eco2_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $flow_dir/eco2_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
# the new paths: through each new net, and into the new register
foreach name {eco2_clear_refused eco2_clear_refused_next eco2_refused_hold eco2_compare_bit4 eco2_read_bit4} {
  puts "eco2 paths through $name"
  report_checks -through [get_nets $name] -path_delay max -format end
  report_checks -through [get_nets $name] -path_delay min -format end
}
report_checks -to [get_pins spare_71_1812_dff2/RESET_B] -path_delay max -format full
report_checks -to [get_pins spare_71_1812_dff2/RESET_B] -path_delay min -format full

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
set text [open $flow_dir/keepout.txt w]
puts $text [lmap value $keepout {expr {$value / double($dbu)}}]
close $text

# views
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -include_pwr_gnd $flow_dir/final_lvs.v
write_verilog $flow_dir/final.v
report_design_area
