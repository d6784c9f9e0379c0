set database build/flow/place.odb
if {[info exists ::env(FLOOR_CHECK_DB)]} {
  set database $::env(FLOOR_CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# keep-out: the southeast square, a quarter of the core side
set side [expr {[$core dx] / 4}]
set keepout [list [expr {[$core xMax] - $side}] [$core yMin] [$core xMax] [expr {[$core yMin] + $side}]]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

# spare cells
# With FLOOR_CHECK_SPARES set to the spare list, only the spare rules run.
# The group rules hold after a metal-only change too, since such a change
# neither moves nor removes a cell.
if {[info exists ::env(FLOOR_CHECK_SPARES)]} {
  set group_masters {
    nand1 sg13g2_nand2_2 nand2 sg13g2_nand2_2 nor1 sg13g2_nor2_2 nor2 sg13g2_nor2_2
    inv1 sg13g2_inv_2 inv2 sg13g2_inv_2 mux1 sg13g2_mux2_2 aoi1 sg13g2_a21oi_2
    oai1 sg13g2_o21ai_1 xor1 sg13g2_xor2_1 buf1 sg13g2_buf_4
    dff1 sg13g2_sdfrbpq_1 dff2 sg13g2_sdfrbpq_1
    tielo1 sg13g2_tielo tielo2 sg13g2_tielo tielo3 sg13g2_tielo tielo4 sg13g2_tielo
    tiehi1 sg13g2_tiehi
  }

  # spares by group
  set spares {}
  set groups {}
  set misnamed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    dict set spares $name $inst
    if {[regexp {^spare_(\d+_\d+)_([a-z]+\d+)$} $name -> group kind]} {
      dict set groups $group $kind $inst
    } else {
      lappend misnamed $name
    }
  }

  # spare list
  set listed {}
  set in_use {}
  set list_faults {}
  if {[catch {open $::env(FLOOR_CHECK_SPARES)} file]} {
    lappend list_faults "cannot read $::env(FLOOR_CHECK_SPARES)"
  } else {
    foreach line [split [read $file] \n] {
      if {$line eq "" || [string match #* $line] || [string match name,* $line]} {
        continue
      }
      set fields [split $line ,]
      lassign $fields name master x y orient group use
      if {[llength $fields] != 7 || ![string is double -strict $x] || ![string is double -strict $y] || $use ni {yes no}} {
        lappend list_faults "bad line '$line'"
        continue
      }
      dict set listed $name [list $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient $group]
      if {$use eq "yes"} {
        dict set in_use $name 1
      }
    }
    close $file
  }
  dict for {name inst} $spares {
    if {![dict exists $listed $name]} {
      lappend list_faults "$name unlisted"
      continue
    }
    # places agree within half of the list's 0.01 um step
    lassign [dict get $listed $name] master x y orient group
    lassign [$inst getLocation] inst_x inst_y
    if {$master ne [[$inst getMaster] getName] || abs($x - $inst_x) > 5 || abs($y - $inst_y) > 5
        || $orient ne [$inst getOrient] || ![string match spare_${group}_* $name]} {
      lappend list_faults "$name is [[$inst getMaster] getName] at [um $inst_x] [um $inst_y] [$inst getOrient]"
    }
  }
  foreach name [dict keys $listed] {
    if {![dict exists $spares $name]} {
      lappend list_faults "$name missing"
    }
  }

  # counts
  set by_master {}
  foreach inst [dict values $spares] {
    dict incr by_master [[$inst getMaster] getName]
  }
  set used 0
  foreach name [dict keys $in_use] {
    if {[dict exists $spares $name]} {
      incr used
    }
  }
  result spare_count [expr {[dict size $spares] > 0}] \
    "[dict size $groups] groups, [dict size $spares] spares, $used in use, by master: [lsort -stride 2 $by_master]"
  result spare_list [expr {[dict size $spares] > 0 && [llength $list_faults] == 0}] \
    "[dict size $listed] listed, [dict size $spares] in the database, [llength $list_faults] differences [lrange $list_faults 0 3]"

  # complete groups
  set complete {}
  set incomplete {}
  dict for {group cells} $groups {
    set faults {}
    dict for {kind master} $group_masters {
      if {![dict exists $cells $kind]} {
        lappend faults "no $kind"
        continue
      }
      set inst [dict get $cells $kind]
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "$kind is [[$inst getMaster] getName]"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$kind not FIXED"
      }
    }
    foreach kind [dict keys $cells] {
      if {![dict exists $group_masters $kind]} {
        lappend faults "extra $kind"
      }
    }
    if {[llength $faults] == 0} {
      lappend complete $group
    } else {
      lappend incomplete "$group ([join $faults {, }])"
    }
  }
  result spare_groups [expr {[llength $complete] > 0 && [llength $incomplete] == 0 && [llength $misnamed] == 0}] \
    "[llength $complete] complete groups of 18 cells, [llength $incomplete] incomplete and [llength $misnamed] misnamed [lrange [concat $incomplete $misnamed] 0 2]"

  # forbidden areas: macros, keep-out, outside the core
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  set forbidden {}
  dict for {name inst} $spares {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend forbidden "$name outside the core"
    } elseif {[overlaps $box {*}$keepout]} {
      lappend forbidden "$name in the keep-out"
    } else {
      foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[overlaps $box [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]]} {
          lappend forbidden "$name over [$macro getName]"
        }
      }
    }
  }
  result spare_places [expr {[dict size $spares] > 0 && [llength $forbidden] == 0}] \
    "[llength $forbidden] spares over a macro, in the keep-out or outside the core [lrange $forbidden 0 3]"

  # logic within 125 um of a complete group
  # Cells of complete groups are sorted into bins of the limit's size, so
  # that a covered cell needs only the nine bins around it. Only cells beyond
  # the limit are measured against every spare, for the worst distance.
  set limit [expr {125.0 * $dbu}]
  set bins {}
  set points {}
  foreach group $complete {
    foreach inst [dict values [dict get $groups $group]] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      dict lappend bins [expr {int($x / $limit)}],[expr {int($y / $limit)}] [list $x $y]
      lappend points [list $x $y]
    }
  }
  set logic 0
  set uncovered 0
  set worst 0.0
  set worst_cell "none"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![string match CORE* [$master getType]] || ![$inst isPlaced] || [string match spare_* [$inst getName]]
        || [string match sg13g2_fill_* $master_name] || $master_name eq "sg13g2_antennanp"} {
      continue
    }
    incr logic
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set column [expr {int($x / $limit)}]
    set row [expr {int($y / $limit)}]
    set nearest Inf
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {[dict exists $bins $key]} {
          foreach point [dict get $bins $key] {
            set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$distance < $nearest} {
              set nearest $distance
            }
          }
        }
      }
    }
    if {$nearest > $limit} {
      incr uncovered
      foreach point $points {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  set worst_text [expr {$worst == Inf ? "no complete group" : "[um $worst] um"}]
  result spare_cover [expr {[llength $points] > 0 && $uncovered == 0}] \
    "$uncovered of $logic logic cells beyond 125 um of a complete group, worst $worst_text at $worst_cell"

  # unused spares: inputs tied in their own group, clocks on leaf nets
  set unused 0
  set input_faults {}
  set output_faults {}
  dict for {name inst} $spares {
    if {[dict exists $in_use $name]} {
      continue
    }
    incr unused
    set group [lindex [regexp -inline {^spare_(\d+_\d+)_} $name] 1]
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && $master_name ni {sg13g2_tielo sg13g2_tiehi}} {
          lappend output_faults "$name/$pin on [$net getName]"
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$net eq "NULL"} {
        lappend input_faults "$name/$pin open"
        continue
      }
      set sources {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend sources $other
        }
      }
      set source [lindex $sources 0]
      set source_name [expr {$source eq "" ? "" : "[[$source getInst] getName]/[[$source getMTerm] getName]"}]
      # A leaf net is a clock net driven by one buffer of the tree and
      # feeding no further buffer. The tree's dummy loads (clkload*) are
      # buffers whose output is open, and do not count.
      if {$pin eq "CLK"} {
        set leaf [expr {[llength $sources] == 1 && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "CLOCK"
          && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]}]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]
              && [[[$load getInst] findITerm X] getNet] ne "NULL"} {
            set leaf 0
          }
        }
        set good $leaf
      } elseif {$pin eq "RESET_B"} {
        set good [regexp "^spare_${group}_tiehi\\d+/L_HI\$" $source_name]
      } else {
        set good [regexp "^spare_${group}_tielo\\d+/L_LO\$" $source_name]
      }
      if {!$good || [llength $sources] != 1 || [llength [$net getBTerms]] != 0} {
        lappend input_faults "$name/$pin on [$net getName] from [expr {$source_name eq "" ? "no driver" : $source_name}]"
      }
    }
  }
  result spare_inputs [expr {[dict size $spares] > 0 && [llength $input_faults] == 0}] \
    "$unused unused spares, [llength $input_faults] inputs off their group's ties or clock leaf [lrange $input_faults 0 3]"
  result spare_outputs [expr {[dict size $spares] > 0 && [llength $output_faults] == 0}] \
    "[llength $output_faults] outputs of unused spares connected [lrange $output_faults 0 3]"

  # tie cells: at most 8 loads, and only unused spares of their own group
  set ties 0
  set most 0
  set tie_faults {}
  dict for {name inst} $spares {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    incr ties
    set group [lindex [regexp -inline {^spare_(\d+_\d+)_} $name] 1]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      set load_name [[$iterm getInst] getName]
      if {$load_name eq $name} {
        continue
      }
      incr loads
      if {![dict exists $in_use $name] && (![$iterm isInputSignal] || ![string match spare_${group}_* $load_name] || [dict exists $in_use $load_name])} {
        lappend tie_faults "$name drives $load_name/[[$iterm getMTerm] getName]"
      }
    }
    if {![dict exists $in_use $name] && [llength [$net getBTerms]] > 0} {
      lappend tie_faults "$name drives a port"
    }
    if {$loads > 8} {
      lappend tie_faults "$name has $loads loads"
    }
    set most [expr {max($most, $loads)}]
  }
  result spare_tie_nets [expr {$ties > 0 && [llength $tie_faults] == 0}] \
    "$ties tie cells, at most $most loads on one, [llength $tie_faults] faults [lrange $tie_faults 0 3]"

  puts "floorplan_check: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# utilization
# Standard cells and macros over the whole core, keep-out included: 53% of
# the scan netlist at the floorplan, and the repair buffers of placement
# allowed on top of it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - 53.0) <= 2.0}] \
  [format "%.1f%% (53%% within 2 points)" $utilization]
result core_square [expr {abs([$core dx] - [$core dy]) < $dbu}] \
  "[um [$core dx]] by [um [$core dy]] um"

# keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] && [[$inst getMaster] getType] ne "COVER" && [overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
result keepout_cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] instances in the [um $side] um square [lrange $intruders 0 4]"

set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    incr rows
  }
}
result keepout_rows [expr {$rows == 0}] "$rows rows in the keep-out"

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    set blocked 1
  }
}
result keepout_placement_blockage $blocked "hard blockage over the keep-out"

set open_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers $layer
  }
}
result keepout_routing_blockage [expr {[llength $open_layers] == 0}] "layers left open: $open_layers"

set grid_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire {*}$keepout]} {
        incr grid_shapes
      }
    }
  }
}
result keepout_grid [expr {$grid_shapes == 0}] "$grid_shapes grid shapes in the keep-out"

# pads
# Sides listed north to south (west, east) and west to east (north, south),
# as in the pinout of the floorplan document.
set pinout {
  west {
    bus_a[15] bus_a[16] bus_a[17] bus_a[18] VDD bus_a[19] bus_a[20] bus_a[21] bus_a[22]
    bus_a[23] IOVDD bus_a[24] bus_a[25] bus_a[26] bus_a[27] bus_a[28] VSS bus_a[29]
    bus_a[30] bus_a[31]
  }
  north {
    bus_a[14] bus_a[13] bus_a[12] bus_a[11] bus_a[10] VDD bus_a[9] bus_a[8] bus_a[7]
    bus_a[6] bus_a[5] IOVSS bus_ap[3] bus_ap[2] bus_ap[1] bus_ap[0] VSS bus_tt[4]
    bus_tt[3] bus_tt[2]
  }
  east {
    bus_tt[1] bus_tt[0] bus_mid[2] bus_mid[1] bus_mid[0] bus_way bus_ts_n bus_gbl_n
    bus_clk snp_en[0] snp_en[1] snp_en[2] snp_en[3] rsp_shd_n rsp_mod_n rsp_rty_n
    VDD VSS IOVDD IOVSS
  }
  south {
    VDD VSS IOVDD test_mode scan_en rst_n VDD VSS core_clk spi_sck spi_cs_n spi_mosi
    spi_miso rdy irq_n IOVSS VDD VSS IOVDD IOVSS
  }
}
set supply_kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set placed {west {} north {} east {} south {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] in {PAD_SPACER}} {
    continue
  }
  if {[dict exists $supply_kinds [$master getName]]} {
    set label [dict get $supply_kinds [$master getName]]
  } else {
    set label [lindex [[[$inst findITerm pad] getNet] getBTerms] 0]
    set label [expr {$label eq "" ? "?" : [$label getName]}]
  }
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    dict lappend placed north [list [$box xMin] $label]
  } elseif {[$box yMax] <= [$core yMin]} {
    dict lappend placed south [list [$box xMin] $label]
  } elseif {[$box xMax] <= [$core xMin]} {
    dict lappend placed west [list [expr {-[$box yMin]}] $label]
  } else {
    dict lappend placed east [list [expr {-[$box yMin]}] $label]
  }
}
foreach side {west north east south} {
  set order [lmap entry [lsort -integer -index 0 [dict get $placed $side]] {lindex $entry 1}]
  set expected [dict get $pinout $side]
  set first_miss ""
  foreach got $order want $expected {
    if {$got ne $want} {
      set first_miss "found $got where $want belongs"
      break
    }
  }
  result pads_$side [expr {$first_miss eq ""}] \
    "[llength $order] pads[expr {$first_miss eq "" ? " in order" : ", $first_miss"}]"
}

# every signal port is drawn on the outer edge of its own pad, at Metal5 or below
set bad_ports {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set pad ""
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  set pins [$port getBPins]
  if {$pad eq "" || [llength $pins] == 0} {
    lappend bad_ports [$port getName]
    continue
  }
  set pad_box [$pad getBBox]
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set inside [expr {[$box xMin] >= [$pad_box xMin] && [$box xMax] <= [$pad_box xMax] && [$box yMin] >= [$pad_box yMin] && [$box yMax] <= [$pad_box yMax]}]
      if {[$layer getRoutingLevel] > 5 || !$inside} {
        lappend bad_ports [$port getName]
      }
    }
  }
}
result port_pins [expr {[llength $bad_ports] == 0}] "ports off their pad or above Metal5: [lrange $bad_ports 0 5]"

# macros
# Bank pairs from the north edge down, I-cache (even bank, R0) over D-cache
# (odd bank, MX), pins facing a channel of 60 um to 60 um and two global
# routing cells, 2 to 20 um between pairs and the same gap under each of the
# first three; the backup pair on the south edge, facing its own channel, and
# the top of the column within one routing cell of the north edge. Every pin
# edge lies 1.0 um inside a routing cell of 7.2 um from the die origin. Every
# macro sits on the west edge of the core, within its first 600 um.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set macros bank$index $inst
  } elseif {[regexp {gen_backup\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set macros backup$index $inst
  }
}
result macro_count [expr {[dict size $macros] == 10}] "[dict size $macros] macros found by name"

proc pin_edge {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set box [$inst getBBox]
      if {[$pin yMin] == [$box yMin]} {
        return bottom
      }
      if {[$pin yMax] == [$box yMax]} {
        return top
      }
      return side
    }
  }
}

set pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend pairs [list bank[expr {2 * $pair}] bank[expr {2 * $pair + 1}]]
}
lappend pairs {backup0 backup1}
set channel [expr {60 * $dbu}]
set gcell [expr {15 * [[[[ord::get_db] getTech] findLayer Metal2] getPitch]}]
set pin_cover [expr {round(1.0 * $dbu)}]
set pair_gap -1
set previous_bottom [$core yMax]
set index 0
foreach pair $pairs {
  lassign $pair upper lower
  if {![dict exists $macros $upper] || ![dict exists $macros $lower]} {
    result macros_$upper false "missing"
    continue
  }
  set upper_inst [dict get $macros $upper]
  set lower_inst [dict get $macros $lower]
  set upper_box [$upper_inst getBBox]
  set lower_box [$lower_inst getBBox]
  set facing [expr {[pin_edge $upper_inst] eq "bottom" && [pin_edge $lower_inst] eq "top"}]
  set orients [expr {[$upper_inst getOrient] eq "R0" && [$lower_inst getOrient] eq "MX"}]
  set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
  set west [expr {[$upper_box xMin] == [$core xMin] && [$lower_box xMin] == [$core xMin] && [$upper_box xMax] <= [$core xMin] + 600 * $dbu && [$lower_box xMax] <= [$core xMin] + 600 * $dbu}]
  if {$upper eq "backup0"} {
    set stacked [expr {[$lower_box yMin] >= [$core yMin] && [$lower_box yMin] < [$core yMin] + $gcell && [$upper_box yMax] <= $previous_bottom}]
  } else {
    if {$index == 0} {
      set stacked [expr {[$upper_box yMax] <= [$core yMax] && [$upper_box yMax] > [$core yMax] - $gcell}]
    } else {
      set gap_above [expr {$previous_bottom - [$upper_box yMax]}]
      if {$pair_gap < 0} {
        set pair_gap $gap_above
      }
      set stacked [expr {abs($gap_above - $pair_gap) <= 1 && $gap_above >= 2 * $dbu && $gap_above <= 20 * $dbu}]
    }
  }
  set channel_ok [expr {$gap >= $channel && $gap <= $channel + 2 * $gcell}]
  set aligned [expr {[$lower_box yMax] % $gcell == $pin_cover && [$upper_box yMin] % $gcell == $gcell - $pin_cover}]
  result macros_$upper\_$lower [expr {$facing && $orients && $channel_ok && $aligned && $west && $stacked}] \
    "[$upper_inst getOrient] pins [pin_edge $upper_inst] over [$lower_inst getOrient] pins [pin_edge $lower_inst], channel [um $gap] um, pin edges [um [expr {$gcell - [$upper_box yMin] % $gcell}]] and [um [expr {[$lower_box yMax] % $gcell}]] um inside their routing cells, top at [um [$upper_box yMax]]"
  set previous_bottom [$lower_box yMin]
  incr index
}

# routing layers: signals on Metal1 to Metal5, in the database and in the flow
set bottom [$block getMinRoutingLayer]
set top [$block getMaxRoutingLayer]
result routing_layers_database [expr {$bottom >= 1 && $top == 5}] "routing levels $bottom to $top"
set script [open flow/place.tcl]
set text [read $script]
close $script
set layers_ok [regexp {set_routing_layers -signal Metal(\d)-Metal(\d)} $text -> low high]
result routing_layers_flow [expr {$layers_ok && $low >= 1 && $high == 5}] \
  [expr {$layers_ok ? "set_routing_layers -signal Metal$low-Metal$high" : "no set_routing_layers in flow/place.tcl"}]

# scan flip-flops in place of every plain one
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    incr plain_flops
  }
}
result scan_flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan, $plain_flops plain"

puts "floorplan_check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
