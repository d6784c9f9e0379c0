# clock trunk pin access
# The detailed router tapers every net with a non-default rule to the default
# width within three tracks of each cell pin, and detailed_route has no option
# to keep the rule there. The trunk segments that it narrowed are drawn again
# at the rule's width, on their track or grown to one side, wherever the wider
# shape keeps the layer's spacing to every shape of another net. A trunk via
# whose enclosure breaks that spacing is exchanged for another two-cut via at
# the same point. A shape that fits neither way is reported and left as it is,
# so that the routed database is still written and the trunk check fails on it.
# The signal nets whose wires stopped a segment are listed in trunk_blockers,
# for the routing stage to route them again around the widened segment.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_reach $dbu
set bucket_size [expr {10 * $dbu}]

proc trunk_nets {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no port $port_name"
  }
  set pad ""
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "no pad on $port_name"
  }
  set nets [list [[$pad findITerm p2c] getNet]]
  set trunk {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      error "the trunk of $port_name ends in an unconnected pin"
    }
    lappend trunk $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $trunk
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# wire decoding
# Every opcode becomes one step, with the junction id of each point and via,
# so that a wire can be encoded again with its branches. The decoder cannot
# hand a patch rectangle to Tcl, so its four offsets are read from the wire's
# opcode stream (opcode 14 and three operands), and only where asked for.
set trunk_opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
  dict set trunk_opcodes [set odb::dbWireDecoder_$name] $name
}

proc wire_steps {wire {patches 1}} {
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set name [dict get $::trunk_opcodes $opcode]
    switch $name {
      PATH {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType] NULL]
      }
      JUNCTION - SHORT - VWIRE {
        lappend steps [list [string tolower $name] [$decoder getLayer] [$decoder getWireType] NULL [$decoder getJunctionValue]]
      }
      RULE {
        if {[lindex $steps end 0] ni {path junction short vwire}} {
          error "[[$wire getNet] getName] changes its rule inside a path"
        }
        lset steps end 3 [$decoder getRule]
      }
      POINT {
        lappend steps [list point {*}[$decoder getPoint] {} [$decoder getJunctionId]]
      }
      POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        lappend steps [list point $x $y $extension [$decoder getJunctionId]]
      }
      VIA {
        lappend steps [list via [$decoder getVia] [$decoder getJunctionId]]
      }
      TECH_VIA {
        lappend steps [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]
      }
      RECT {
        lappend steps [list rect]
      }
      ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      }
      BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      }
    }
  }
  if {$patches && [lsearch -exact -index 0 $steps rect] >= 0} {
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) == 14} {
        lappend offsets [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      }
    }
    set count 0
    set index 0
    foreach step $steps {
      if {[lindex $step 0] eq "rect"} {
        lset steps $index [list rect {*}[lindex $offsets $count]]
        incr count
      }
      incr index
    }
    if {$count != [llength $offsets]} {
      error "[[$wire getNet] getName] has $count patches and [llength $offsets] patch opcodes"
    }
  }
  return $steps
}

# A point without an extension of its own extends the segment by half the
# path's width.
proc segment_box {x0 y0 e0 x1 y1 e1 width} {
  set half [expr {$width / 2}]
  if {$e0 eq {}} {
    set e0 $half
  }
  if {$e1 eq {}} {
    set e1 $half
  }
  if {$x0 == $x1} {
    if {$y0 > $y1} {
      lassign [list $y0 $e0 $y1 $e1] y1 e1 y0 e0
    }
    return [list [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $half}] [expr {$y1 + $e1}]]
  }
  if {$x0 > $x1} {
    lassign [list $x0 $e0 $x1 $e1] x1 e1 x0 e0
  }
  return [list [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $half}]]
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Shapes of decoded steps as {layer xmin ymin xmax ymax}. A path starts at
# its layer's width or its rule's, and goes on after a via on the via's
# other layer at the rule's width there.
proc step_shapes {steps} {
  set shapes {}
  set layer NULL
  set point {}
  foreach step $steps {
    switch [lindex $step 0] {
      path - junction - short - vwire {
        lassign $step kind layer type rule
        set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
        set ndr [expr {$rule eq "NULL" ? "NULL" : [$rule getNonDefaultRule]}]
        set point {}
      }
      point {
        lassign $step kind x y extension
        if {[llength $point] == 3 && ([lindex $point 0] != $x || [lindex $point 1] != $y)} {
          lappend shapes [list $layer {*}[segment_box {*}$point $x $y $extension $width]]
        }
        set point [list $x $y $extension]
      }
      via - tech_via {
        set via [lindex $step 1]
        lassign $point x y
        lappend shapes {*}[via_boxes $via $x $y]
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        if {$ndr ne "NULL" && [$ndr getLayerRule $layer] ne "NULL"} {
          set width [[$ndr getLayerRule $layer] getWidth]
        }
        set point [list $x $y {}]
      }
      rect {
        if {[llength $step] == 5} {
          lassign $step kind dx0 dy0 dx1 dy1
          lassign $point x y
          lappend shapes [list $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
            [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
        }
      }
    }
  }
  return $shapes
}

# shape buckets
# Shapes near the trunk are kept in square buckets of 10 um as
# {layer_name net_name xmin ymin xmax ymax}, and all others are dropped.
proc buckets {box} {
  lassign $box x0 y0 x1 y1
  set size $::bucket_size
  set keys {}
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

proc near_trunk {box} {
  foreach key [buckets $box] {
    if {[dict exists $::trunk_buckets $key]} {
      return 1
    }
  }
  return 0
}

proc keep_shape {layer_name net_name box} {
  foreach key [buckets $box] {
    if {[dict exists $::trunk_buckets $key]} {
      dict lappend ::trunk_buckets $key [list $layer_name $net_name {*}$box]
    }
  }
}

# instance shapes in the master's frame, moved to the instance's place
proc place_box {orient dx dy x0 y0 x1 y1} {
  switch $orient {
    R0 {set box [list $x0 $y0 $x1 $y1]}
    R90 {set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1]}
    R180 {set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]]}
    R270 {set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]]}
    MY {set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]}
    MX {set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]]}
    MXR90 {set box [list $y0 $x0 $y1 $x1]}
    MYR90 {set box [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]]}
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# Wires, supply wires, pins, cell obstructions and routing blockages. Pins
# of no net and obstructions carry the name of their instance, so that they
# count as another net for every trunk net.
proc collect_shapes {block} {
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set steps [wire_steps $wire 0]
      set shapes [step_shapes $steps]
      if {[lsearch -exact -index 0 $steps rect] >= 0} {
        foreach shape $shapes {
          if {[near_trunk [lrange $shape 1 4]]} {
            set shapes [step_shapes [wire_steps $wire]]
            break
          }
        }
      }
      foreach shape $shapes {
        keep_shape [[lindex $shape 0] getName] $name [lrange $shape 1 4]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![near_trunk [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach box [via_boxes $via {*}[$sbox getViaXY]] {
            keep_shape [[lindex $box 0] getName] $name [lrange $box 1 4]
          }
        } else {
          keep_shape [[$sbox getTechLayer] getName] $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }

  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {![near_trunk [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]} {
      continue
    }
    set transform [$inst getTransform]
    set orient [$transform getOrient]
    lassign [$transform getOffset] dx dy
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      set net [[$inst findITerm [$mterm getName]] getNet]
      set name [expr {$net eq "NULL" ? "[$inst getName]/[$mterm getName]" : [$net getName]}]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            keep_shape [[$box getTechLayer] getName] $name \
              [place_box $orient $dx $dy [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        keep_shape [[$box getTechLayer] getName] "[$inst getName] obstruction" \
          [place_box $orient $dx $dy [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    keep_shape [[$box getTechLayer] getName] blockage [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The least margin of a box to the shapes of other nets on its layer. On a
# routing layer the spacing comes from the layer's table for the wider of
# the two shapes and their parallel run, on a cut layer it is the layer's
# own. A box that touches or overlaps such a shape has a margin of minus the
# spacing.
proc spacing_margin {layer box net_name} {
  lassign $box x0 y0 x1 y1
  set reach $::trunk_reach
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set layer_name [$layer getName]
  set routing [expr {[$layer getType] eq "ROUTING"}]
  set shapes {}
  foreach key [buckets [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]] {
    if {[dict exists $::trunk_buckets $key]} {
      lappend shapes {*}[dict get $::trunk_buckets $key]
    }
  }
  set margin $reach
  set nearest {}
  foreach shape $shapes {
    lassign $shape name net u0 v0 u1 v1
    if {$name ne $layer_name || $net eq $net_name} {
      continue
    }
    set gap_x [expr {max($u0 - $x1, $x0 - $u1)}]
    set gap_y [expr {max($v0 - $y1, $y0 - $v1)}]
    if {$gap_x <= 0 && $gap_y <= 0} {
      set distance 0
      set run [expr {min(-$gap_x, -$gap_y)}]
    } elseif {$gap_y <= 0} {
      set distance $gap_x
      set run [expr {-$gap_y}]
    } elseif {$gap_x <= 0} {
      set distance $gap_y
      set run [expr {-$gap_x}]
    } else {
      set distance [expr {int(ceil(hypot($gap_x, $gap_y)))}]
      set run 0
    }
    if {$distance >= $reach} {
      continue
    }
    if {$routing} {
      set required [$layer findV55Spacing [expr {max($width, min($u1 - $u0, $v1 - $v0))}] $run]
    } else {
      set required [$layer getSpacing]
    }
    set slack [expr {$distance > 0 ? $distance - $required : -$required}]
    if {$slack < $margin} {
      set margin $slack
      set nearest $net
    }
  }
  return [list $margin $nearest]
}

proc margin_text {margin nearest} {
  if {$nearest eq {}} {
    return "no shape of another net within [microns $::trunk_reach] um"
  }
  if {$margin < 0} {
    return "[microns [expr {-$margin}]] um short of spacing to $nearest"
  }
  return "[microns $margin] um over spacing to $nearest"
}

proc via_margin {via x y net_name} {
  set worst {}
  foreach box [via_boxes $via $x $y] {
    lassign [spacing_margin [lindex $box 0] [lrange $box 1 4] $net_name] margin nearest
    if {$worst eq {} || $margin < [lindex $worst 0]} {
      set worst [list $margin $nearest [[lindex $box 0] getName]]
    }
  }
  return $worst
}

proc two_cut_vias {via} {
  set choices {}
  foreach candidate [[[ord::get_db] getTech] getVias] {
    if {[$candidate getBottomLayer] ne [$via getBottomLayer] || [$candidate getTopLayer] ne [$via getTopLayer]} {
      continue
    }
    set cuts 0
    foreach box [$candidate getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        incr cuts
      }
    }
    if {$cuts >= 2} {
      lappend choices $candidate
    }
  }
  return $choices
}

# narrowed segments and trunk vias
# A narrowed segment is a path of one straight segment without a rule, on a
# layer that the net's rule widens. Its candidates are the rule's width on
# the same track and then the same width grown to either side from one edge
# of the narrow wire. Each keeps the narrow wire's footprint covered, and so
# its connections.
set trunk {}
foreach clock {core_clk bus_clk} {
  lappend trunk {*}[trunk_nets $clock]
}
set trunk_windows {}
set plans {}
set misses 0
set trunk_blockers {}
foreach net $trunk {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL" || [$net getWire] eq "NULL"} {
    puts "clock trunk: [$net getName] has no rule or no routing"
    incr misses
    continue
  }
  set steps [wire_steps [$net getWire]]
  set segments {}
  set vias {}
  set point {}
  set index 0
  foreach step $steps {
    set kind [lindex $step 0]
    if {$kind eq "point"} {
      set point [lrange $step 1 2]
    } elseif {$kind in {via tech_via}} {
      foreach box [via_boxes [lindex $step 1] {*}$point] {
        lappend trunk_windows [lrange $box 1 4]
      }
      lappend vias [list $index {*}$point]
    } elseif {$kind eq "path" && [lindex $step 3] eq "NULL" && [$ndr getLayerRule [lindex $step 1]] ne "NULL"} {
      set layer [lindex $step 1]
      set layer_rule [$ndr getLayerRule $layer]
      set points {}
      foreach later [lrange $steps [expr {$index + 1}] end] {
        if {[lindex $later 0] ne "point"} {
          break
        }
        lappend points [lrange $later 1 3]
      }
      set next [lindex $steps [expr {$index + 1 + [llength $points]}] 0]
      lassign $points first last
      lassign $first x0 y0 e0
      lassign $last x1 y1 e1
      if {[llength $points] > 2 || ([llength $points] == 2 && $next in {via tech_via}) || ([llength $points] == 2 && $x0 != $x1 && $y0 != $y1)} {
        puts "clock trunk: [$net getName] has a narrowed [$layer getName] path of [llength $points] points from ([microns $x0], [microns $y0]) that is not redrawn"
        incr misses
      } elseif {[llength $points] == 2} {
        set grow [expr {([$layer_rule getWidth] - [$layer getWidth]) / 2}]
        set candidates {}
        foreach shift [list 0 $grow [expr {-$grow}]] {
          if {$x0 == $x1} {
            set moved [list [expr {$x0 + $shift}] $y0 $e0 [expr {$x1 + $shift}] $y1 $e1]
          } else {
            set moved [list $x0 [expr {$y0 + $shift}] $e0 $x1 [expr {$y1 + $shift}] $e1]
          }
          set box [segment_box {*}$moved [$layer_rule getWidth]]
          lappend candidates [list $shift $moved $box]
          lappend trunk_windows $box
        }
        lappend segments [list $index $layer_rule $candidates]
      }
    }
    incr index
  }
  lappend plans [list $net $steps $segments $vias]
}

set trunk_buckets {}
foreach window $trunk_windows {
  lassign $window x0 y0 x1 y1
  foreach key [buckets [list [expr {$x0 - $trunk_reach}] [expr {$y0 - $trunk_reach}] [expr {$x1 + $trunk_reach}] [expr {$y1 + $trunk_reach}]]] {
    dict set trunk_buckets $key {}
  }
}
collect_shapes $block
set count 0
dict for {key shapes} $trunk_buckets {
  incr count [llength $shapes]
}
puts "clock trunk: [llength $trunk] nets, $count shapes kept in [dict size $trunk_buckets] buckets around them"

# choices and encoding
# A chosen shape joins the buckets at once, so that the next trunk net keeps
# its spacing to it. After a junction the encoder starts at the junction's
# own point, so the point that the decoder repeats there is not added again.
set widened 0
set replaced 0
foreach plan $plans {
  lassign $plan net steps segments vias
  set name [$net getName]

  foreach segment $segments {
    lassign $segment index layer_rule candidates
    set layer [lindex $steps $index 1]
    set chosen {}
    set best {}
    foreach candidate $candidates {
      lassign [spacing_margin $layer [lindex $candidate 2] $name] margin nearest
      if {$margin >= 0} {
        set chosen $candidate
        break
      }
      if {$best eq {} || $margin > [lindex $best 0]} {
        set best [list $margin $nearest]
      }
    }
    if {$chosen eq {}} {
      lassign [lindex $candidates 0 1] x0 y0
      puts "clock trunk: $name [$layer getName] segment at ([microns $x0], [microns $y0]) stays narrow, at best [margin_text {*}$best]"
      incr misses
      set blocker [$block findNet [lindex $best 1]]
      if {$blocker ne "NULL" && [$blocker getSigType] eq "SIGNAL" && [$blocker getWire] ne "NULL"} {
        lappend trunk_blockers $blocker
      }
      continue
    }
    lassign $chosen shift moved box
    lassign $moved x0 y0 e0 x1 y1 e1
    lset steps $index 3 $layer_rule
    lset steps [expr {$index + 1}] [list point $x0 $y0 $e0 [lindex $steps [expr {$index + 1}] 4]]
    lset steps [expr {$index + 2}] [list point $x1 $y1 $e1 [lindex $steps [expr {$index + 2}] 4]]
    keep_shape [$layer getName] $name $box
    puts "clock trunk: $name [$layer getName] ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1]) at [microns [$layer_rule getWidth]] um, moved [microns $shift] um, [margin_text $margin $nearest]"
    incr widened
  }

  foreach entry $vias {
    lassign $entry index x y
    set via [lindex $steps $index 1]
    lassign [via_margin $via $x $y $name] margin nearest layer_name
    if {$margin >= 0} {
      continue
    }
    set chosen {}
    foreach candidate [two_cut_vias $via] {
      lassign [via_margin $candidate $x $y $name] candidate_margin candidate_nearest
      if {$candidate_margin >= 0} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq {}} {
      puts "clock trunk: $name [$via getName] at ([microns $x], [microns $y]) is [margin_text $margin $nearest] on $layer_name, and no other two-cut via fits"
      incr misses
      continue
    }
    lset steps $index 0 tech_via
    lset steps $index 1 $chosen
    foreach box [via_boxes $chosen $x $y] {
      keep_shape [[lindex $box 0] getName] $name [lrange $box 1 4]
    }
    puts "clock trunk: $name [$via getName] at ([microns $x], [microns $y]) is [margin_text $margin $nearest] on $layer_name, replaced by [$chosen getName] with [margin_text $candidate_margin $candidate_nearest]"
    incr replaced
  }

  set junctions {}
  set implicit {}
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        lassign $step kind layer type rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      junction - short - vwire {
        lassign $step kind layer type rule junction
        set implicit [dict get $junctions $junction]
        set arguments [expr {$kind eq "junction" ? [list $implicit $type] : [list $implicit $layer $type]}]
        if {$rule ne "NULL"} {
          lappend arguments $rule
        }
        $encoder [dict get {junction newPath short newPathShort vwire newPathVirtualWire} $kind] {*}$arguments
      }
      point {
        lassign $step kind x y extension id
        if {$implicit ne {}} {
          dict set junctions $id $implicit
          set implicit {}
        } elseif {$extension eq {}} {
          dict set junctions $id [$encoder addPoint $x $y]
        } else {
          dict set junctions $id [$encoder addPoint $x $y $extension]
        }
      }
      via {
        dict set junctions [lindex $step 2] [$encoder addVia [lindex $step 1]]
      }
      tech_via {
        dict set junctions [lindex $step 2] [$encoder addTechVia [lindex $step 1]]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
    }
  }
  $encoder end
}

puts "clock trunk: $widened segments widened to the rule, $replaced vias exchanged, $misses misses"
