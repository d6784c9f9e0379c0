source [file dirname [info script]]/setup.tcl

# start: the signed-off 1.0 database, fillers out
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source [file dirname [info script]]/rc.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set db [ord::get_db]
set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set filler_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    incr filler_count
  }
}
remove_fillers
puts "eco start: $filler_count fillers removed"
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
write_db $flow_dir/eco1_start.odb

# objects of the cone file
# The cone file names cells as the flattened netlist does; the database
# escapes the brackets of bus and generate names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc source_net {kind args} {
  global block db
  switch $kind {
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "port [lindex $args 0] is not in the database"
      }
      return [$bterm getNet]
    }
    const {
      set master [expr {[lindex $args 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {[lindex $args 0] ? "L_HI" : "L_LO"}]
      set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco1_tie_*]]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco1_tie_$count]
      set net [odb::dbNet_create $block eco1_tie_net_$count]
      [$tie findITerm $pin] connect $net
      return $net
    }
    default {
      lassign $args pin
      set inst [$block findInst [db_name $kind]]
      if {$inst eq "NULL"} {
        error "cell $kind is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "cell $kind has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco1_source_[llength [$block getNets]]]
        $iterm connect $net
      }
      return $net
    }
  }
}

proc target_net {target} {
  global block
  set rest [lassign $target kind]
  if {$kind eq "net"} {
    set net [$block findNet [lindex $rest 0]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [lindex $rest 0]]
    }
    return $net
  }
  return [source_net {*}$rest]
}

# cones into the database
source $::env(ECO_CONE)
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name origin connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $origin"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin target} $connections {
    [$inst findITerm $pin] connect [target_net $target]
  }
  lappend new_insts $inst
}

set old_nets {}
set endpoint_insts {}
foreach endpoint $eco_endpoints {
  lassign $endpoint pin_name target
  lassign $pin_name inst_name pin
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "endpoint $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    $iterm disconnect
  }
  $iterm connect [target_net $target]
  lappend endpoint_insts $inst
}
set new_insts {}
set is_new [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend new_insts $inst
    dict set is_new [$inst getName] 1
  }
}
puts "eco cone: [llength $new_insts] cells added, [llength $eco_endpoints] endpoints connected to them"
global_connect

# new cells beside their loads and sources
# Each new cell starts at the centre of the placed pins on its nets, in
# a few passes so that chains of new cells follow their ends. Every other
# cell is locked while the new ones are legalized.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst isPlaced]} {
    dict set placed $inst [inst_centre $inst]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $placed $other_inst]} {
          lassign [dict get $placed $other_inst] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set placed $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc lock_all_but {movable} {
  set names [dict create]
  foreach inst $movable {
    dict set names [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_all {locked_from} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $locked_from [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

set placed_status [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_status [$inst getName] 1
  }
}
lock_all_but $new_insts
detailed_placement
unlock_all $placed_status
write_db $flow_dir/eco1_inserted.odb

# dead gates
# The logic that fed the changed endpoints in 1.0, hold and repair buffers
# included, is removed where nothing else reads it any more.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set touched [dict create]
foreach net $old_nets {
  dict set touched [$net getName] 1
}
set pending $old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[catch {$net getName}]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [dict exists $is_new [$inst getName]]
        || [string match sg13g2_slgcp* [$master getName]] || ![drives_nothing $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
        dict set touched [[$input getNet] getName] 1
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
}
set dead_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "eco dead gates: [llength $removed] cells and $dead_nets nets removed"
set file [open $flow_dir/eco1_removed.txt w]
puts $file [join $removed "\n"]
close $file
set file [open $flow_dir/eco1_removed_nets.txt w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
write_db $flow_dir/eco1_removed.odb

# repair on the changed nets only
# Every other net is held with dont_touch, so that slew, capacitance and
# hold repair can only buffer what the change touched (the new nets, the
# nets of the endpoints and the sources that gained loads) and size their
# drivers. Cells are not held, since a held load stops buffering (RSZ-3006).
set changed_nets [dict create]
foreach inst [concat $new_insts $endpoint_insts] {
  if {[catch {$inst getName}]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco repair: [dict size $changed_nets] changed nets"

set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1 -skip_pin_swap
report_worst_slack -max
report_worst_slack -min
set endpoint_pins [lmap endpoint $eco_endpoints {
  lassign [lindex $endpoint 0] inst_name pin
  get_pins [db_name $inst_name]/$pin
}]
report_checks -path_delay max -to $endpoint_pins -format end -group_path_count 40
report_checks -path_delay min -to $endpoint_pins -format end -group_path_count 40

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
    if {![dict exists $is_new $name]} {
      lappend new_insts $inst
      dict set is_new $name 1
    }
  }
}
puts "eco repair: [llength $repaired] cells added or sized"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set placed_status [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_status [$inst getName] 1
  }
}
lock_all_but $repaired
detailed_placement
unlock_all $placed_status
check_placement -verbose

# new cells that routing could reach only by moving kept wires
source [file dirname [info script]]/eco1_access.tcl

# fillers back
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

set file [open $flow_dir/eco1_cells.txt w]
foreach inst $new_insts {
  if {![catch {$inst getName}]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file
write_db $flow_dir/eco1_placed.odb
