source [file dirname [info script]]/setup.tcl

read_db $flow_dir/spares_placed.odb
set ::clock_tree_built 1
read_constraints
source [file dirname [info script]]/rc.tcl

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# nets to route again
# The tie nets and the clock leaves that gained a spare flip-flop. No other
# net is touched.
set nets [dict create]
set file [open $flow_dir/spares_nets.txt]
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
puts "spares routing: [dict size $nets] nets to route again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# guides
# A full global route with every net in place, since a database read from
# disk holds no global routing state.
set_global_routing_layer_adjustment Metal2 0.65
global_route -congestion_report_file $flow_dir/spares_congestion.rpt -congestion_iterations 100 -allow_congestion -verbose

# held nets
# As in the 1.1 routing stage, every other net is held by a copy of its wire
# with FIXED paths, so the router neither rips it up nor writes it back, and
# the original wires go back after the antenna repair.
source [file dirname [info script]]/eco1_hold.tcl
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $nets [$net getName]]} {
    hold_net $net
    incr held
  }
}
puts "spares routing: $held nets held"
detailed_route -output_drc $flow_dir/spares_drc.rpt -droute_end_iter 8 -save_guide_updates -verbose 1

# spares that the router cannot reach
# Pin access clears a spare's access points of kept wires, but in dense
# logic a kept wire can still block the way out of a pin, and the router,
# which may not move it, leaves a short there. Each spare under a marker is
# moved to a free place nearby that has the fewest kept Metal2 shapes over
# it and no access point near one, and its nets are routed again.
proc marker_points {file} {
  set points {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lappend points [list [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]]
    }
  }
  close $handle
  return $points
}

proc metal2_shapes {x0 y0 x1 y1} {
  set size $::access_bucket
  set found [dict create]
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      if {![dict exists $::access_shapes $i,$j]} {
        continue
      }
      foreach item [dict get $::access_shapes $i,$j] {
        lassign $item layer name a0 b0 a1 b1
        if {$layer eq "Metal2" && $a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          dict set found "$name $a0 $b0 $a1 $b1" 1
        }
      }
    }
  }
  return [dict size $found]
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
shape_index $::held_nets
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3} {incr round} {
  set points [marker_points $flow_dir/spares_drc.rpt]
  if {[llength $points] == 0} {
    break
  }
  set margin [expr {$dbu / 2}]
  set moving [dict create]
  foreach inst $spares {
    set box [$inst getBBox]
    foreach point $points {
      lassign $point x y
      if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
        dict set moving [$inst getName] $inst
      }
    }
  }
  puts "spares routing: round $round, [llength $points] markers, [dict size $moving] spares under them"
  if {[dict size $moving] == 0} {
    break
  }
  remove_fillers
  set occupied [dict create]
  set bucket [expr {10 * $dbu}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bucket}]} {$i <= ([$box xMax] - 1) / $bucket} {incr i} {
      for {set j [expr {[$box yMin] / $bucket}]} {$j <= ([$box yMax] - 1) / $bucket} {incr j} {
        dict lappend occupied $i,$j $inst
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set i [expr {[$box xMin] / $bucket}]} {$i <= ([$box xMax] - 1) / $bucket} {incr i} {
      for {set j [expr {[$box yMin] / $bucket}]} {$j <= ([$box yMax] - 1) / $bucket} {incr j} {
        dict lappend occupied $i,$j blockage
      }
    }
  }
  set rerouted [dict create]
  dict for {name inst} $moving {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set width [$box getDX]
    set height [$box getDY]
    set here [lsearch -exact -index 0 $rows [$box yMin]]
    set best {}
    for {set r [expr {$here - 10}]} {$r <= $here + 10} {incr r} {
      if {$r < 0 || $r >= [llength $rows]} {
        continue
      }
      lassign [lindex $rows $r] row_y row_x0 row_x1 orient site_width
      if {$orient ne [$inst getOrient]} {
        continue
      }
      set dy [expr {$row_y - [$box yMin]}]
      set reach [expr {40 * $dbu}]
      set first [expr {$row_x0 + (max($x - $reach, $row_x0) - $row_x0 + $site_width - 1) / $site_width * $site_width}]
      for {set cx $first} {$cx + $width <= min($x + $reach + $width, $row_x1)} {incr cx $site_width} {
        set dx [expr {$cx - $x}]
        if {abs($dx) < 4 * $dbu && $dy == 0} {
          continue
        }
        set x0 [expr {[$box xMin] + $dx}]
        set y0 [expr {[$box yMin] + $dy}]
        set x1 [expr {$x0 + $width}]
        set y1 [expr {$y0 + $height}]
        set free 1
        for {set i [expr {$x0 / $bucket}]} {$free && $i <= ($x1 - 1) / $bucket} {incr i} {
          for {set j [expr {$y0 / $bucket}]} {$free && $j <= ($y1 - 1) / $bucket} {incr j} {
            if {![dict exists $occupied $i,$j]} {
              continue
            }
            foreach other [dict get $occupied $i,$j] {
              if {$other eq $inst} {
                continue
              }
              if {$other eq "blockage"} {
                set free 0
                break
              }
              set other_box [$other getBBox]
              if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
                set free 0
                break
              }
            }
          }
        }
        if {!$free} {
          continue
        }
        set cost [list [metal2_shapes $x0 $y0 $x1 $y1] [expr {abs($dx) + abs($dy)}]]
        if {$best ne {} && [lindex $best 0] <= [lindex $cost 0]
            && ([lindex $best 0] < [lindex $cost 0] || [lindex $best 1] <= [lindex $cost 1])} {
          continue
        }
        if {[llength [access_misses [access_points $inst $dx $dy]]] > 0} {
          continue
        }
        set best [list {*}$cost $dx $dy]
      }
    }
    if {$best eq {}} {
      puts "spares routing: $name found no other place"
      continue
    }
    lassign $best shapes distance dx dy
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bucket}]} {$i <= ([$box xMax] - 1) / $bucket} {incr i} {
      for {set j [expr {[$box yMin] / $bucket}]} {$j <= ([$box yMax] - 1) / $bucket} {incr j} {
        dict lappend occupied $i,$j $inst
      }
    }
    puts [format "spares routing: %s moved by (%.2f, %.2f) um to %d kept Metal2 shapes" $name \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] $shapes]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  filler_placement $fillers
  global_connect
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "spares routing: round $round, [dict size $rerouted] nets routed again"
  global_route -congestion_iterations 100 -allow_congestion
  detailed_route -output_drc $flow_dir/spares_drc.rpt -droute_end_iter 8 -save_guide_updates -verbose 1
}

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
  detailed_route -output_drc $flow_dir/spares_drc.rpt -droute_end_iter 8 -save_guide_updates -verbose 1
  incr round
}
release_held_nets
puts "spares routing: $held nets released"
check_antennas
global_connect
check_placement -verbose
check_supply_pins
write_db $flow_dir/spares_routed.odb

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
write_db $flow_dir/spares_extract.odb
set ::env(EXTRACT_DB) $flow_dir/spares_extract.odb
set ::env(EXTRACT_SPEF) $flow_dir/spares.spef
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) [file dirname [info script]]/extract.tcl \
  > $flow_dir/logs/extract_spares.log 2>@1
file delete $flow_dir/spares_extract.odb
set file [open $flow_dir/spares.spef]
set text [read $file]
close $file
foreach corner {slow fast} scale {1.12 0.88} {
  set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  if {$scaled eq $text} {
    error "no C_UNIT line in $flow_dir/spares.spef"
  }
  set file [open $flow_dir/spares_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $flow_dir/spares_$corner.spef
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
