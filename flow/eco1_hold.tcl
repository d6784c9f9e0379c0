# wire decoder of the trunk step
# The procedures that decode wires and turn them into shapes are read from
# flow/trunk.tcl by name, without running the step.
set file [open [file join [file dirname [info script]] trunk.tcl]]
set text [read $file]
close $file
set command ""
set loaded {}
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^proc (\S+) } $command -> name] && $name in {wire_steps segment_box place_box via_boxes step_shapes}} {
      eval $command
      lappend loaded $name
    } elseif {[regexp {^(set trunk_opcodes |foreach name \{PATH )} $command]} {
      eval $command
      lappend loaded opcodes
    }
    set command ""
  }
}
if {[lsort $loaded] ne {opcodes opcodes place_box segment_box step_shapes via_boxes wire_steps}} {
  error "flow/trunk.tcl: the wire decoder was not found whole (read: $loaded)"
}

# held nets
set held_nets {}
set held_wires [dict create]

# A held net keeps its own wire aside and gets a copy of it whose paths are
# of type FIXED: the detailed router reads such a net as fixed, neither rips
# it up nor writes it back, and takes its shapes as obstacles.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set steps [wire_steps $wire]
  $wire detach
  set copy [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $copy
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        lassign $step kind layer type rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer FIXED
        } else {
          $encoder newPath $layer FIXED $rule
        }
      }
      point {
        lassign $step kind x y extension
        if {$extension eq {}} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      tech_via {
        $encoder addTechVia [lindex $step 1]
      }
      rect {
        if {[llength $step] != 5} {
          error "[$net getName]: a patch without its offsets"
        }
        $encoder addRect {*}[lrange $step 1 4]
      }
      default {
        error "[$net getName]: wire step [lindex $step 0] is not handled"
      }
    }
  }
  $encoder end
  dict set ::held_wires [$net getName] [list $wire $copy]
  lappend ::held_nets $net
}

# copies deleted, original wires attached again
proc release_held_nets {} {
  foreach net $::held_nets {
    lassign [dict get $::held_wires [$net getName]] wire copy
    if {[$net getWire] ne $copy} {
      error "[$net getName]: its held copy was replaced during routing"
    }
    odb::dbWire_destroy $copy
    $wire attach $net
    if {[$net getWire] ne $wire} {
      error "[$net getName] was not released whole"
    }
  }
  set ::held_nets {}
  set ::held_wires [dict create]
}

# access points
# The detailed router reaches a cell pin only at the access point that pin
# access chose for it, through a Via1 there. Pin access looks at the cell
# and its neighbours, not at wires, so a kept wire over that point makes a
# short or a spacing error that the router cannot mend without moving the
# kept wire. shape_index puts every Metal1 and Metal2 shape of the kept
# nets (wires, vias and supply wires, but not the Metal1 rails, which pin
# access allows for as the cells' own supply pins) into buckets of 2 um; access_misses
# lists the shapes that come closer to a pin's via than the layer's spacing,
# with the via taken as the largest Metal1 and Metal2 enclosure of any Via1.
proc shape_index {keep_nets} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set ::access_reach [dict create]
  foreach name {Metal1 Metal2} {
    set layer [$tech findLayer $name]
    set half_x 0
    set half_y 0
    foreach via [$tech getVias] {
      if {[[$via getBottomLayer] getName] ne "Metal1" || [[$via getTopLayer] getName] ne "Metal2"} {
        continue
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          set half_x [expr {max($half_x, max(-[$box xMin], [$box xMax]))}]
          set half_y [expr {max($half_y, max(-[$box yMin], [$box yMax]))}]
        }
      }
    }
    set spacing [$layer getSpacing]
    dict set ::access_reach $name [list [expr {$half_x + $spacing - 1}] [expr {$half_y + $spacing - 1}]]
  }
  set ::access_bucket [expr {2 * [$block getDbUnitsPerMicron]}]
  set ::access_shapes [dict create]
  foreach net $keep_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [step_shapes [wire_steps $wire]] {
        index_shape [$net getName] {*}$shape
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach box [via_boxes $via {*}[$sbox getViaXY]] {
            index_shape [$net getName] {*}$box
          }
        } elseif {[[$sbox getTechLayer] getName] ne "Metal1"} {
          index_shape [$net getName] [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }
}

proc index_shape {name layer x0 y0 x1 y1} {
  set layer_name [$layer getName]
  if {$layer_name ni {Metal1 Metal2}} {
    return
  }
  set size $::access_bucket
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      dict lappend ::access_shapes $i,$j [list $layer_name $name $x0 $y0 $x1 $y1]
    }
  }
}

# The access points of an instance's signal pins as {pin x y}, with the
# instance moved by (dx, dy) from where it is. The spare stages pass
# {SIGNAL CLOCK} as types, since a spare flip-flop's clock pin joins a leaf.
proc access_points {inst {dx 0} {dy 0} {types SIGNAL}} {
  set transform [$inst getTransform]
  set orient [$transform getOrient]
  lassign [$transform getOffset] x0 y0
  set points {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni $types} {
      continue
    }
    foreach ap [$iterm getPrefAccessPoints] {
      # the point is in the master's frame
      lassign [place_box $orient [expr {$x0 + $dx}] [expr {$y0 + $dy}] {*}[$ap getPoint] {*}[$ap getPoint]] x y
      lappend points [list [$iterm getName] $x $y]
    }
  }
  return $points
}

# kept shapes that come too close to the vias at the given access points,
# as {pin net layer}
proc access_misses {points} {
  set size $::access_bucket
  set misses {}
  foreach point $points {
    lassign $point pin x y
    set keys {}
    foreach i [list [expr {($x - $size / 2) / $size}] [expr {($x + $size / 2) / $size}]] {
      foreach j [list [expr {($y - $size / 2) / $size}] [expr {($y + $size / 2) / $size}]] {
        lappend keys $i,$j
      }
    }
    foreach key [lsort -unique $keys] {
      if {![dict exists $::access_shapes $key]} {
        continue
      }
      foreach item [dict get $::access_shapes $key] {
        lassign $item layer_name name x0 y0 x1 y1
        lassign [dict get $::access_reach $layer_name] rx ry
        if {$x0 < $x + $rx && $x1 > $x - $rx && $y0 < $y + $ry && $y1 > $y - $ry} {
          lappend misses [list $pin $name $layer_name]
        }
      }
    }
  }
  return [lsort -unique $misses]
}
