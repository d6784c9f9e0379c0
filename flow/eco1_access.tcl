# shape and access procedures
source [file join [file dirname [info script]] eco1_hold.tcl]

# kept wires
# The routing stage keeps the wire of every net that the change does not
# touch, so a new cell whose access point lies under such a wire could be
# reached only by moving that wire. The caller sets new_insts, the cells that
# may move, and touched, the other nets that are routed again.
set route_nets [dict create]
foreach inst $new_insts {
  if {[catch {$inst getName}]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set route_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  dict set route_nets $name 1
}
set keep_nets {}
foreach net [$block getNets] {
  if {![dict exists $route_nets [$net getName]]} {
    lappend keep_nets $net
  }
}
pin_access
shape_index $keep_nets

# free places: rows, and the boxes of every placed instance and blockage in
# buckets of 10 um
# The fillers must be out before this step, or no site is free.
set occupied_bucket [expr {10 * [$block getDbUnitsPerMicron]}]
set occupied [dict create]
proc occupy {key_name x0 y0 x1 y1} {
  set size $::occupied_bucket
  for {set i [expr {$x0 / $size}]} {$i <= ($x1 - 1) / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= ($y1 - 1) / $size} {incr j} {
      dict lappend ::occupied $i,$j [list $key_name $x0 $y0 $x1 $y1]
    }
  }
}
proc vacate {key_name} {
  dict for {key items} $::occupied {
    set kept [lsearch -all -inline -not -index 0 $items $key_name]
    if {[llength $kept] != [llength $items]} {
      dict set ::occupied $key $kept
    }
  }
}
proc is_free {key_name x0 y0 x1 y1} {
  set size $::occupied_bucket
  for {set i [expr {$x0 / $size}]} {$i <= ($x1 - 1) / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= ($y1 - 1) / $size} {incr j} {
      if {![dict exists $::occupied $i,$j]} {
        continue
      }
      foreach item [dict get $::occupied $i,$j] {
        lassign $item name a0 b0 a1 b1
        if {$name ne $key_name && $a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          return 0
        }
      }
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  occupy [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy "blockage [$blockage getId]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set rows [lsort -integer -index 0 $rows]

# new cells away from kept wires
# A new cell whose access points lie near kept shapes moves to the nearest
# free place in a row of the same orientation where they do not. A cell with
# no such place in reach stays and is reported, since the router may still
# reach its pins.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {24 * $dbu}]
set reach_rows 6
set moved 0
set stuck {}
foreach inst $new_insts {
  if {[catch {$inst getName}]} {
    continue
  }
  set misses [access_misses [access_points $inst]]
  if {[llength $misses] == 0} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set width [$box getDX]
  set orient [$inst getOrient]
  set row_index [lsearch -exact -index 0 $rows [$box yMin]]
  if {$row_index < 0} {
    error "[$inst getName] stands on no row"
  }
  set candidates {}
  for {set r [expr {$row_index - $reach_rows}]} {$r <= $row_index + $reach_rows} {incr r} {
    if {$r < 0 || $r >= [llength $rows]} {
      continue
    }
    lassign [lindex $rows $r] row_y row_x0 row_x1 row_orient site_width row_height
    if {$row_orient ne $orient} {
      continue
    }
    set dy [expr {$row_y - [$box yMin]}]
    set first [expr {$row_x0 + (max($x - $reach_x, $row_x0) - $row_x0 + $site_width - 1) / $site_width * $site_width}]
    for {set cx $first} {$cx + $width <= min($x + $reach_x + $width, $row_x1)} {incr cx $site_width} {
      lappend candidates [list [expr {abs($cx - $x) + abs($dy)}] [expr {$cx - $x}] $dy]
    }
  }
  set done 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance dx dy
    set x0 [expr {[$box xMin] + $dx}]
    set y0 [expr {[$box yMin] + $dy}]
    if {![is_free [$inst getName] $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + [$box getDY]}]]} {
      continue
    }
    if {[llength [access_misses [access_points $inst $dx $dy]]] > 0} {
      continue
    }
    vacate [$inst getName]
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    set box [$inst getBBox]
    occupy [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts [format "eco access: %s moved by (%.2f, %.2f) um, away from %s" [$inst getName] \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] [join [lsort -unique [lmap miss $misses {lindex $miss 1}]] ", "]]
    incr moved
    set done 1
    break
  }
  if {!$done} {
    lappend stuck [$inst getName]
    puts "eco access: [$inst getName] found no free place, kept wires near [join $misses {; }]"
  }
}
puts "eco access: $moved new cells moved, [llength $stuck] left where their pins are covered"
check_placement -verbose
