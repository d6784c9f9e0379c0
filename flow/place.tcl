source [file dirname [info script]]/setup.tcl

read_db $flow_dir/pdn.odb
read_constraints
check_constraints
source [file dirname [info script]]/rc.tcl

# signals stay on Metal2 to Metal5, with Metal1 left to the cells' own pins
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
$block setMinRoutingLayer 2
$block setMaxRoutingLayer 5

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# bank-pair gaps
# A gap of 7.78 um or more holds a row, but its gcells are nearly all macro,
# and cells placed there left global routing with overflow. Every gap of up to
# 20 um between two macros of the column is blocked for cells.
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach lower $macro_boxes {
  foreach upper $macro_boxes {
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {[$upper xMin] == [$lower xMin] && $gap > 0 && $gap <= 20 * $dbu} {
      set right [expr {max([$lower xMax], [$upper xMax])}]
      odb::dbBlockage_create $block [$lower xMin] [$lower yMax] $right [$upper yMin]
      puts [format "gap blocked at y %.2f um, %.2f um high" [expr {[$lower yMax] / double($dbu)}] [expr {$gap / double($dbu)}]]
    }
  }
}

# global placement
# Timing-driven placement works on the scan netlist here. The density leaves
# room in the bank channels for the repair buffers.
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1

# electrical repair and legal placement
# tie nets
# Flip-flops without a reset keep their RESET_B on a tie cell, one of which
# served 1,189 pins. repair_design leaves constant nets alone, and
# repair_tie_fanout gives every pin its own cell (4,632 cells, 2.5 points of
# utilization), so the loads are split here in groups of 8 by pin location,
# and each tie cell is put at the centre of its group. Macro pins all share
# the macro's origin as instance location, and tie cells placed there left
# the bit-mask pins at the far end of a macro with 2.97 ns of slew.
proc split_tie_nets {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} {
      continue
    }
    set net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads [list [expr {$y / 40000}] $x $y $iterm]
      }
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      if {$first == 0} {
        set cell $tie
      } else {
        set cell [odb::dbInst_create $block $master tie_split_$added]
        set copy_net [odb::dbNet_create $block tie_net_$added]
        foreach iterm [$cell getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $copy_net
          }
        }
        foreach load $group {
          set iterm [lindex $load 3]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr added
      }
      set x_sum 0
      set y_sum 0
      foreach load $group {
        incr x_sum [lindex $load 1]
        incr y_sum [lindex $load 2]
      }
      $cell setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $cell setPlacementStatus PLACED
    }
  }
  puts "$master_name: $added tie cells added"
}
split_tie_nets sg13g2_tiehi
split_tie_nets sg13g2_tielo
global_connect
repair_design
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supply_pins

report_design_area
report_checks -path_delay max -group_path_count 3 -format end
report_worst_slack -max
report_tns
write_db $flow_dir/place.odb
