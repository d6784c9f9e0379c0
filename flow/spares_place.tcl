source [file dirname [info script]]/setup.tcl

# start: the 1.1 final database, fillers out
read_db $::env(SPARES_START)
set ::clock_tree_built 1
read_constraints
source [file dirname [info script]]/rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
write_db $flow_dir/spares_start.odb

# group contents
# Four tie-low cells, because the 28 data, select and scan inputs of a group
# would give one tie cell more than Liberty's fanout limit of 8.
set group_cells {
  dff1 sg13g2_sdfrbpq_1 dff2 sg13g2_sdfrbpq_1 mux1 sg13g2_mux2_2
  nand1 sg13g2_nand2_2 nand2 sg13g2_nand2_2 nor1 sg13g2_nor2_2 nor2 sg13g2_nor2_2
  aoi1 sg13g2_a21oi_2 oai1 sg13g2_o21ai_1 xor1 sg13g2_xor2_1 buf1 sg13g2_buf_4
  inv1 sg13g2_inv_2 inv2 sg13g2_inv_2
  tielo1 sg13g2_tielo tielo2 sg13g2_tielo tielo3 sg13g2_tielo tielo4 sg13g2_tielo tiehi1 sg13g2_tiehi
}
set tied_low_pins {A B A0 A1 S A2 B1 D SCD SCE}
set tie_fanout 7

# logic cells and forbidden boxes
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set logic {}
set forbidden {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$master getType] eq "CORE" && [$master getName] ne "sg13g2_antennanp"} {
    lappend logic [centre [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set side [expr {[$core dx] / 4}]
lappend forbidden [list [expr {[$core xMax] - $side}] [$core yMin] [$core xMax] [expr {[$core yMin] + $side}]]
puts "spares: [llength $logic] logic cells"

# buckets of 25 um for distance queries
set bucket [expr {25 * $dbu}]
proc bucket_add {name x y item} {
  upvar #0 $name table
  dict lappend table [expr {$x / $::bucket}],[expr {$y / $::bucket}] $item
}
proc bucket_near {name x y radius} {
  upvar #0 $name table
  set items {}
  for {set i [expr {($x - $radius) / $::bucket}]} {$i <= ($x + $radius) / $::bucket} {incr i} {
    for {set j [expr {($y - $radius) / $::bucket}]} {$j <= ($y + $radius) / $::bucket} {incr j} {
      if {[dict exists $table $i,$j]} {
        lappend items {*}[dict get $table $i,$j]
      }
    }
  }
  return $items
}
set logic_index [dict create]
set index 0
foreach point $logic {
  bucket_add logic_index {*}$point $index
  incr index
}

# free sites
# Each row keeps its occupied spans, so that a query walks the few rows
# around a point.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [lindex $rows 0 5]
set site_width [lindex $rows 0 4]
set row_y0 [lindex $rows 0 0]
set spans [dict create]
proc occupy_box {x0 y0 x1 y1} {
  for {set r [expr {max(0, ($y0 - $::row_y0) / $::row_height)}]} {$r < [llength $::rows]} {incr r} {
    set row_y [lindex $::rows $r 0]
    if {$row_y >= $y1} {
      break
    }
    if {$row_y + $::row_height > $y0} {
      dict lappend ::spans $r [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  occupy_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach item $forbidden {
  occupy_box {*}$item
}

# nearest free place for a cell of the given width, site-aligned, in rows
# within reach of (x, y)
proc free_place {x y width reach} {
  set best {}
  set first [expr {max(0, ($y - $reach - $::row_y0) / $::row_height)}]
  set last [expr {min([llength $::rows] - 1, ($y + $reach - $::row_y0) / $::row_height)}]
  for {set r $first} {$r <= $last} {incr r} {
    lassign [lindex $::rows $r] row_y row_x0 row_x1 orient
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    set taken {}
    if {[dict exists $::spans $r]} {
      set taken [lsort -integer -index 0 [dict get $::spans $r]]
    }
    set gaps {}
    set from $row_x0
    foreach span $taken {
      lassign $span a b
      if {$a > $from} {
        lappend gaps [list $from $a]
      }
      set from [expr {max($from, $b)}]
    }
    lappend gaps [list $from $row_x1]
    foreach gap $gaps {
      lassign $gap a b
      set a [expr {$row_x0 + ($a - $row_x0 + $::site_width - 1) / $::site_width * $::site_width}]
      set b [expr {$row_x0 + ($b - $width - $row_x0) / $::site_width * $::site_width}]
      if {$b < $a} {
        continue
      }
      set cx [expr {$x - $width / 2}]
      set cx [expr {$row_x0 + ($cx - $row_x0) / $::site_width * $::site_width}]
      set cx [expr {min(max($cx, $a), $b)}]
      set distance [expr {abs($cx + $width / 2 - $x) + $dy}]
      if {$distance <= $reach && ($best eq {} || $distance < [lindex $best 0])} {
        set best [list $distance $r $cx $orient]
      }
    }
  }
  return $best
}

proc forbidden_at {x y} {
  foreach item $::forbidden {
    lassign $item x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return [expr {$x < [$::core xMin] || $x >= [$::core xMax] || $y < [$::core yMin] || $y >= [$::core yMax]}]
}

# room for a whole group within 25 um of the point: free row length, and
# gaps wide enough for a flip-flop
proc group_room {x y} {
  set reach [expr {25 * $::dbu}]
  set free 0
  set wide 0
  set first [expr {max(0, ($y - $reach - $::row_y0) / $::row_height)}]
  set last [expr {min([llength $::rows] - 1, ($y + $reach - $::row_y0) / $::row_height)}]
  for {set r $first} {$r <= $last} {incr r} {
    lassign [lindex $::rows $r] row_y row_x0 row_x1
    set a [expr {max($row_x0, $x - $reach)}]
    set b [expr {min($row_x1, $x + $reach)}]
    if {$b <= $a} {
      continue
    }
    set taken {}
    if {[dict exists $::spans $r]} {
      set taken [lsort -integer -index 0 [dict get $::spans $r]]
    }
    set from $a
    foreach span [concat $taken [list [list $b $b]]] {
      lassign $span s0 s1
      set gap [expr {min($s0, $b) - $from}]
      if {$gap > 0} {
        incr free $gap
        if {$gap >= $::flop_width} {
          incr wide
        }
      }
      set from [expr {max($from, $s1)}]
      if {$from >= $b} {
        break
      }
    }
  }
  return [list $free $wide]
}

# anchors
# A grid of 150 um over the core. A point with no logic cell within the
# planning radius is dropped; one over a macro, a blockage or the keep-out,
# or without room for a group, moves to the nearest point with room on a
# 10 um lattice. The planning radius leaves 15 um of the 125 um rule for
# the spread of a group's cells.
set pitch [expr {150 * $dbu}]
set radius [expr {110 * $dbu}]
set group_width 0
foreach {kind master_name} $group_cells {
  incr group_width [[$db findMaster $master_name] getWidth]
}
set room_needed [expr {$group_width / 2}]
set flop_width [[$db findMaster sg13g2_sdfrbpq_1] getWidth]
proc has_room {x y} {
  if {[forbidden_at $x $y]} {
    return 0
  }
  lassign [group_room $x $y] free wide
  expr {$free >= $::room_needed && $wide >= 2}
}
proc nearest_room {x y reach} {
  set step [expr {10 * $::dbu}]
  set best {}
  for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
    for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
      set distance [expr {hypot($dx, $dy)}]
      if {$distance > $reach || ($best ne {} && $distance >= [lindex $best 0])} {
        continue
      }
      if {[has_room [expr {$x + $dx}] [expr {$y + $dy}]]} {
        set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return [lrange $best 1 2]
}
proc covered_count {x y} {
  set count 0
  foreach index [bucket_near logic_index $x $y $::radius] {
    if {![dict exists $::covered $index]} {
      lassign [lindex $::logic $index] cx cy
      if {hypot($cx - $x, $cy - $y) <= $::radius} {
        incr count
      }
    }
  }
  return $count
}
proc cover {x y} {
  foreach index [bucket_near logic_index $x $y $::radius] {
    lassign [lindex $::logic $index] cx cy
    if {hypot($cx - $x, $cy - $y) <= $::radius} {
      dict set ::covered $index 1
    }
  }
}

set anchors {}
set covered [dict create]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[covered_count $x $y] == 0} {
      continue
    }
    if {![has_room $x $y]} {
      set point [nearest_room $x $y [expr {$pitch / 2}]]
      if {$point eq {}} {
        continue
      }
      lassign $point x y
    }
    lappend anchors [list $x $y grid]
    cover $x $y
  }
}
puts "spares: [llength $anchors] grid anchors"

# extra anchors where logic is still out of reach: beside the keep-out, the
# macros and in the channels of the macro column
# Each takes the point with room, within the radius of the first uncovered
# cell, that reaches the most uncovered cells. Inside a block of registers
# packed to 99% there is no such point, so a point with a quarter of the
# room is taken there, and its group spreads further.
set step [expr {10 * $dbu}]
for {set index 0} {$index < [llength $logic]} {incr index} {
  if {[dict exists $covered $index]} {
    continue
  }
  lassign [lindex $logic $index] cx cy
  set best {}
  set best_dense {}
  for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
    for {set dy -$radius} {$dy <= $radius} {incr dy $step} {
      if {hypot($dx, $dy) > $radius} {
        continue
      }
      set x [expr {$cx + $dx}]
      set y [expr {$cy + $dy}]
      if {[forbidden_at $x $y]} {
        continue
      }
      lassign [group_room $x $y] free wide
      if {$free < $room_needed / 4} {
        continue
      }
      set count [covered_count $x $y]
      if {$free >= $room_needed && $wide >= 2} {
        if {$best eq {} || $count > [lindex $best 0]} {
          set best [list $count $x $y extra]
        }
      } elseif {$best_dense eq {} || $count > [lindex $best_dense 0]} {
        set best_dense [list $count $x $y dense]
      }
    }
  }
  if {$best eq {}} {
    set best $best_dense
  }
  if {$best eq {}} {
    error "no room for a spare group within reach of the logic cell at [lindex $logic $index]"
  }
  lassign $best count x y kind
  lappend anchors [list $x $y $kind]
  cover $x $y
}
puts "spares: [llength $anchors] anchors, [llength [lsearch -all -index 2 $anchors extra]] extra,\
  [llength [lsearch -all -index 2 $anchors dense]] in dense logic"

# groups in free sites around their anchors
# A cell goes to the nearest free site within 60 um, or twice or four times
# that in dense logic, where the flip-flops find no gap near the anchor.
set spare_insts {}
set groups {}
set reach [expr {60 * $dbu}]
foreach anchor $anchors {
  lassign $anchor x y
  set group "spare_[expr {($y - $row_y0) / $row_height}]_[expr {($x - [$core xMin]) / $site_width}]"
  set members [dict create]
  foreach {kind master_name} $group_cells {
    set master [$db findMaster $master_name]
    set place {}
    foreach scale {1 2 4} {
      set place [free_place $x $y [$master getWidth] [expr {$scale * $reach}]]
      if {$place ne {}} {
        break
      }
    }
    if {$place eq {}} {
      error "$group: no free place for $kind within 240 um"
    }
    lassign $place distance r cx orient
    set inst [odb::dbInst_create $block $master ${group}_$kind]
    $inst setOrient $orient
    $inst setLocation $cx [lindex $rows $r 0]
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    occupy_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    dict set members $kind $inst
    lappend spare_insts $inst
  }
  lappend groups [list $group $members]
}
global_connect
puts "spares: [llength $groups] groups, [llength $spare_insts] cells placed"
write_db $flow_dir/spares_inserted.odb

# ties
# Each tie-low cell takes the seven nearest inputs that no other has taken,
# so that every input hangs on a short branch of its own. A tie net is named
# after its cell with _net added: a net named as an instance makes the
# extracted node names (net:node) read as that instance's pins.
proc inst_centre {inst} {
  centre [$inst getBBox]
}
set tie_nets {}
foreach item $groups {
  lassign $item group members
  set low_pins {}
  set high_pins {}
  dict for {kind inst} $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        lappend high_pins $iterm
      } elseif {$pin in $::tied_low_pins} {
        lappend low_pins $iterm
      }
    }
  }
  set tie [dict get $members tiehi1]
  set net [odb::dbNet_create $block ${group}_tiehi1_net]
  [$tie findITerm L_HI] connect $net
  foreach iterm $high_pins {
    $iterm connect $net
  }
  lappend tie_nets $net
  foreach kind {tielo1 tielo2 tielo3 tielo4} {
    set tie [dict get $members $kind]
    set net [odb::dbNet_create $block ${group}_${kind}_net]
    [$tie findITerm L_LO] connect $net
    lappend tie_nets $net
    lassign [inst_centre $tie] tx ty
    set ranked {}
    foreach iterm $low_pins {
      lassign [inst_centre [$iterm getInst]] px py
      lappend ranked [list [expr {abs($px - $tx) + abs($py - $ty)}] $iterm]
    }
    set taken [lrange [lsort -integer -index 0 $ranked] 0 [expr {$tie_fanout - 1}]]
    foreach pick $taken {
      set iterm [lindex $pick 1]
      $iterm connect $net
      set low_pins [lsearch -all -inline -not -exact $low_pins $iterm]
    }
  }
  if {[llength $low_pins] > 0} {
    error "$group: [llength $low_pins] inputs left without a tie"
  }
}
puts "spares: [llength $tie_nets] tie nets"

# clock leaves
# A leaf is a net from a clock buffer to register clock pins, and to no
# buffer but the tree's dummy loads, whose outputs are open. Tracing back
# through buffers, inverters and clock gates gives its clock's root; a leaf
# with a clock gate above it is left out, as is any leaf at the fanout
# limit or clocking a register on a path with little slack.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $gated]
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
      set input [[$driver getInst] findITerm A]
    } elseif {[string match sg13g2_*lgcp* $name]} {
      set input [[$driver getInst] findITerm CLK]
      set gated 1
    } else {
      return [list [$net getName] $gated]
    }
    set net [$input getNet]
  }
  error "clock trace from [$net getName] does not end"
}

set leaves [dict create]
set register_leaf [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  dict set register_leaf [$inst getName] [$net getName]
  if {![dict exists $leaves [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set branch 0
    foreach load [$net getITerms] {
      set output [[$load getInst] findITerm X]
      if {[$load isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set branch 1
      }
    }
    if {$branch} {
      continue
    }
    lassign [clock_root $net] root gated
    set loads [expr {[llength [$net getITerms]] - 1}]
    dict set leaves [$net getName] [list $root $gated $loads [inst_centre [$driver getInst]]]
  }
}
puts "spares: [dict size $leaves] clock leaves"

# registers on paths with little slack, from the 1.1 parasitics
read_spef -corner slow $::env(SPARES_SPEF_SLOW)
read_spef -corner fast $::env(SPARES_SPEF_FAST)
set setup_margin 0.5
set hold_margin 0.15
set avoided [dict create]
proc pin_inst {pin_name} {
  return [join [lrange [split $pin_name /] 0 end-1] /]
}
foreach {delay corner margin ends} [list max slow $setup_margin {start end} min fast $hold_margin {end}] {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach path $paths {
    set end_pin [get_full_name [get_property $path endpoint]]
    set start_pin [get_full_name [get_property $path startpoint]]
    foreach which $ends {
      set inst_name [pin_inst [expr {$which eq "start" ? $start_pin : $end_pin}]]
      if {[dict exists $register_leaf $inst_name]} {
        dict set avoided [dict get $register_leaf $inst_name] 1
      }
    }
  }
  puts "spares: [llength $paths] $delay paths within $margin ns at the $corner corner"
}
puts "spares: [dict size $avoided] leaves clock registers on such paths"

# each spare flip-flop on the nearest free leaf of its neighbours' clock
set changed_leaves [dict create]
set register_index [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $register_leaf [$inst getName]]} {
    set leaf [dict get $register_leaf [$inst getName]]
    if {[dict exists $leaves $leaf]} {
      bucket_add register_index {*}[inst_centre $inst] [lindex [dict get $leaves $leaf] 0]
    }
  }
}
foreach inst $spare_insts {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [inst_centre $inst] x y
  set votes [dict create]
  foreach root [bucket_near register_index $x $y [expr {50 * $dbu}]] {
    dict incr votes $root
  }
  if {[dict size $votes] == 0} {
    foreach root [bucket_near register_index $x $y [expr {200 * $dbu}]] {
      dict incr votes $root
    }
  }
  set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set best {}
  dict for {name leaf} $leaves {
    lassign $leaf leaf_root gated loads point
    if {$leaf_root ne $root || $gated || $loads >= 8 || [dict exists $avoided $name]} {
      continue
    }
    lassign $point lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  if {$best eq {}} {
    error "[$inst getName]: no free leaf of $root"
  }
  lassign $best distance name
  [$inst findITerm CLK] connect [$block findNet $name]
  dict set leaves $name [lreplace [dict get $leaves $name] 2 2 [expr {[lindex [dict get $leaves $name] 2] + 1}]]
  dict set changed_leaves $name 1
  puts [format "spares: %s on %s (%s), %.1f um from its driver" [$inst getName] $name $root [expr {double($distance) / $dbu}]]
}
puts "spares: [dict size $changed_leaves] clock leaves gain a spare flip-flop"

# spare pins under kept wires
# The access step of release 1.1 moves a cell whose access points lie under
# a wire that routing keeps. It judges connected pins only, so it runs once
# the ties and clocks are made.
set new_insts $spare_insts
set touched $changed_leaves
source [file dirname [info script]]/eco1_access.tcl

# The 1.1 step judges signal pins only. A spare whose clock pin lies near a
# kept wire, or that found no clear place within the 1.1 reach, searches 60
# um and 16 rows, judged with its clock pin, and then 120, 250 and 500 um
# with twice the rows each time: a flip-flop among registers packed to 99%
# finds no gap with all five pins clear nearby.
set searching $stuck
foreach inst $spare_insts {
  if {[lsearch -exact $searching [$inst getName]] < 0
      && [llength [access_misses [access_points $inst 0 0 {SIGNAL CLOCK}]]] > 0} {
    lappend searching [$inst getName]
  }
}
puts "spares access: [llength $searching] spares search further, [expr {[llength $searching] - [llength $stuck]}] of them for their clock pin"
set left {}
foreach name $searching {
  set inst [$block findInst $name]
  set misses [access_misses [access_points $inst 0 0 {SIGNAL CLOCK}]]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set width [$box getDX]
  set row_index [lsearch -exact -index 0 $rows [$box yMin]]
  set done 0
  foreach {reach_um reach_rows} {60 16 120 30 250 60 500 120} {
    set reach_x [expr {$reach_um * $dbu}]
    set candidates {}
    for {set r [expr {$row_index - $reach_rows}]} {$r <= $row_index + $reach_rows} {incr r} {
      if {$r < 0 || $r >= [llength $rows]} {
        continue
      }
      lassign [lindex $rows $r] row_y row_x0 row_x1 row_orient
      if {$row_orient ne [$inst getOrient]} {
        continue
      }
      set dy [expr {$row_y - [$box yMin]}]
      set first [expr {$row_x0 + (max($x - $reach_x, $row_x0) - $row_x0 + $site_width - 1) / $site_width * $site_width}]
      for {set cx $first} {$cx + $width <= min($x + $reach_x + $width, $row_x1)} {incr cx $site_width} {
        lappend candidates [list [expr {abs($cx - $x) + abs($dy)}] [expr {$cx - $x}] $dy]
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance dx dy
      set x0 [expr {[$box xMin] + $dx}]
      set y0 [expr {[$box yMin] + $dy}]
      if {![is_free $name $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + [$box getDY]}]]
          || [llength [access_misses [access_points $inst $dx $dy {SIGNAL CLOCK}]]] > 0} {
        continue
      }
      vacate $name
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      set box [$inst getBBox]
      occupy $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      puts [format "spares access: %s moved by (%.2f, %.2f) um" $name [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
      set done 1
      break
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    lappend left $name
    puts "spares access: $name found no clear place, kept wires near [join $misses {; }]"
  }
}
puts "spares access: [llength $left] spares left where their pins are covered"
check_placement -verbose

# fixed and untouchable, once connected
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# the plan's distance rule on the placed groups
set worst 0
set spare_points {}
foreach inst $spare_insts {
  lappend spare_points [inst_centre $inst]
}
set spare_index [dict create]
set index 0
foreach point $spare_points {
  bucket_add spare_index {*}$point $index
  incr index
}
set far 0
foreach point $logic {
  lassign $point x y
  set nearest 1e12
  foreach index [bucket_near spare_index $x $y [expr {125 * $dbu}]] {
    lassign [lindex $spare_points $index] sx sy
    set nearest [expr {min($nearest, hypot($sx - $x, $sy - $y))}]
  }
  if {$nearest > 125 * $dbu} {
    incr far
  } else {
    set worst [expr {max($worst, $nearest)}]
  }
}
puts [format "spares: worst distance from a logic cell to a spare %.1f um, %d cells beyond 125 um" \
  [expr {$worst / $dbu}] $far]
if {$far > 0} {
  error "$far logic cells lie beyond 125 um of a spare"
}

# fillers back
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

set file [open $flow_dir/spares_cells.txt w]
foreach inst $spare_insts {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
set file [open $flow_dir/spares_nets.txt w]
puts $file [join [lsort [concat [lmap net $tie_nets {$net getName}] [dict keys $changed_leaves]]] "\n"]
close $file
write_db $flow_dir/spares_placed.odb
