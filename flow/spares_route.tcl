source [file dirname [info script]]/setup.tcl

# rounds
# The detailed router keeps its own copy of the design between calls in one
# session and does not see wires destroyed or cells moved after its first
# call. A round that moves spares therefore writes its database and ends,
# and the next round routes the spare nets again in a session of its own.
set round [expr {[info exists ::env(SPARES_ROUND)] ? $::env(SPARES_ROUND) : 1}]
set last_round 6
if {$round == 1} {
  read_db $flow_dir/spares_placed.odb
} else {
  read_db $flow_dir/spares_moved_[expr {$round - 1}].odb
}
puts "spares routing: round $round"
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
# The global router takes the wires in the database as used tracks and
# routes only the nets without wires. They are real, so no layer is derated.
# Its overflow iterations push a net out of a full macro channel, and at 100
# iterations a clock leaf between the macros went round the macro column,
# 1.2 mm of guide for 0.1 mm of pins; at 10 the guides stay beside the pins
# and the detailed router mends the small overflow in place.
global_route -congestion_report_file $flow_dir/spares_congestion.rpt -congestion_iterations 10 -allow_congestion -verbose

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
# Five passes reach the plateau; the stubborn-tile passes after them take
# over ten minutes each among the held wires and mend nothing there.
set passes 5
detailed_route -output_drc $flow_dir/spares_drc.rpt -droute_end_iter $passes -save_guide_updates -verbose 1
file copy -force $flow_dir/spares_drc.rpt $flow_dir/spares_drc_$round.rpt

# spares that the router cannot reach
# Pin access clears a spare's access points of kept wires, but in dense
# logic a kept wire can still block the way out of a pin, and the router,
# which may not move it, leaves a short there. Each spare under a marker is
# moved to the free place within 40 um and ten rows (then 120, 250 and 500
# um if there is none, as inside the register blocks packed to 99%) that has the
# fewest kept Metal2 shapes over it and no access point near one, and its
# spare nets are routed again in the next round, up to six rounds. A group
# keeps its other cells, so the distance rule still holds.

# markers of a report as {x y {net names}}
proc marker_sources {file} {
  set markers {}
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names {}
      foreach item [regexp -all -inline {net:\S+} $sources] {
        lappend names [string map {\\ {}} [string range $item 4 end]]
      }
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lappend markers [list [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}] $names]
    }
  }
  close $handle
  return $markers
}

# a point within margin_x across or margin_y above or below the box
proc beside {box x y} {
  expr {$x >= [$box xMin] - $::margin_x && $x <= [$box xMax] + $::margin_x
    && $y >= [$box yMin] - $::margin_y && $y <= [$box yMax] + $::margin_y}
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
set points [marker_sources $flow_dir/spares_drc.rpt]
if {[llength $points] > 0 && $round < $last_round} {
  # a marker within a micron across or a row above or below, where a wire
  # leaving the spare's pins meets a held one
  set margin_x $dbu
  set margin_y [[lindex [$block getRows] 0] getBBox]
  set margin_y [$margin_y dy]
  set moving [dict create]
  foreach inst $spares {
    set box [$inst getBBox]
    foreach point $points {
      lassign $point x y
      if {[beside $box $x $y]} {
        dict set moving [$inst getName] $inst
      }
    }
  }
  # a marker away from every spare, on a wire of a spare net: the spare of
  # that net nearest to it, within 15 um
  set reach [expr {15 * $dbu}]
  foreach marker $points {
    lassign $marker x y names
    set near {}
    foreach inst $spares {
      set box [$inst getBBox]
      if {[beside $box $x $y]} {
        set near {}
        break
      }
      set on_net 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in $names} {
          set on_net 1
        }
      }
      if {!$on_net} {
        continue
      }
      set distance [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y, $y - [$box yMax], 0)}]
      if {$distance <= $reach && ($near eq {} || $distance < [lindex $near 0])} {
        set near [list $distance $inst]
      }
    }
    if {$near ne {}} {
      dict set moving [[lindex $near 1] getName] [lindex $near 1]
    }
  }
  puts "spares routing: round $round, [llength $points] markers, [dict size $moving] spares under them or nearest to them"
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
  set moved 0
  dict for {name inst} $moving {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set width [$box getDX]
    set height [$box getDY]
    set here [lsearch -exact -index 0 $rows [$box yMin]]
    set best {}
    foreach {reach_um reach_rows} {40 10 120 30 250 60 500 120} {
      if {$best ne {}} {
        break
      }
      for {set r [expr {$here - $reach_rows}]} {$r <= $here + $reach_rows} {incr r} {
        if {$r < 0 || $r >= [llength $rows]} {
          continue
        }
        lassign [lindex $rows $r] row_y row_x0 row_x1 orient site_width
        if {$orient ne [$inst getOrient]} {
          continue
        }
        set dy [expr {$row_y - [$box yMin]}]
        set reach [expr {$reach_um * $dbu}]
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
          if {[llength [access_misses [access_points $inst $dx $dy {SIGNAL CLOCK}]]] > 0} {
            continue
          }
          set best [list {*}$cost $dx $dy]
        }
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
    incr moved
  }
  filler_placement $fillers
  global_connect
  if {$moved > 0} {
    # the next round starts from the 1.1 wires and routes every spare net
    release_held_nets
    write_db $flow_dir/spares_moved_$round.odb
    puts "spares routing: round $round moved $moved spares, next round"
    exit
  }
}

# antennas, while the other nets are still held
# The fillers went back before routing, so they leave the diodes no free
# site: they are taken out around each repair and placed again.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $flow_dir/spares_drc.rpt -droute_end_iter $passes -save_guide_updates -verbose 1
  incr antenna_round
}
set markers [llength [marker_sources $flow_dir/spares_drc.rpt]]
release_held_nets
puts "spares routing: $held nets released"

# detours: wire length of each routed net against the half perimeter of its
# pins' cells
set detours {}
dict for {name net} $nets {
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [step_shapes [wire_steps $wire]] {
      lassign $shape layer a0 b0 a1 b1
      set length [expr {$length + max($a1 - $a0, $b1 - $b0)}]
    }
  }
  lappend detours [list [expr {double($length) / $dbu}] [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}] $name]
}
foreach item [lrange [lsort -real -decreasing -index 0 $detours] 0 4] {
  puts [format "spares routing: %s, %.0f um of wire for %.0f um of pins" [lindex $item 2] [lindex $item 0] [lindex $item 1]]
}
check_antennas
global_connect
check_placement -verbose
check_supply_pins
write_db $flow_dir/spares_routed.odb
if {$markers > 0} {
  error "$markers routing markers are left, listed in $flow_dir/spares_drc.rpt"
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
