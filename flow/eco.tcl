# repair on the extracted routed wires
# This OpenROAD cannot route a routed database again once it is read back
# (DRT-1010 on its own clock wires in run 007, and DRT-0206 on the widened
# bus_clk trunk of run 011), so the repair runs in the routing session,
# before the trunk step. The corners take the nominal
# extraction with its capacitance scaled by 1.12 (slow) and 0.88 (fast), as
# in sign-off. Extraction drops the router's patch shapes from the database
# that it reads (all 70,181 in run 007), so it runs on a copy in a session
# of its own, and each corner reads the SPEF back.
set ::flow_scripts [file dirname [info script]]
proc extract_corners {name} {
  global flow_dir
  write_db $flow_dir/${name}_extract.odb
  set ::env(EXTRACT_DB) $flow_dir/${name}_extract.odb
  set ::env(EXTRACT_SPEF) $flow_dir/$name.spef
  exec openroad -exit -no_init -threads $::env(FLOW_THREADS) $::flow_scripts/extract.tcl \
    > $flow_dir/logs/extract_$name.log 2>@1
  file delete $flow_dir/${name}_extract.odb
  set file [open $flow_dir/$name.spef]
  set text [read $file]
  close $file
  foreach corner {slow fast} scale {1.12 0.88} {
    set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    if {$scaled eq $text} {
      error "no C_UNIT line in $flow_dir/$name.spef"
    }
    set file [open $flow_dir/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $flow_dir/${name}_$corner.spef
  }
}

proc report_timing_state {title} {
  puts "$title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# slew on the extracted wires
# Setup repair leaves a weak driver on a long wire alone while its paths
# have slack: in run 018 a buf_1 drove 0.39 pF across 280 um, 2.66 ns of
# slew at the slow corner against 2.51. Each driver of a pin over its limit,
# the output pads aside, is sized to the four-times buffer or inverter.
proc size_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[string match "*u_cell/pad" $name]} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {[regexp {^sg13g2_(buf|inv)_(1|2)$} $master -> kind]} {
      puts "slew: $name from $master to sg13g2_${kind}_4"
      replace_cell [get_cells $name] sg13g2_${kind}_4
    } else {
      puts "slew: $name ($master) left as it is"
    }
  }
}

# clock sinks between tree levels
# The tree builder can hang a register on a net of an upper level, among the
# leaf buffers that it drives and far from its driver: in run 018 two bank
# read registers sat 270 um from their level-7 buffers, with up to 0.43 ns
# of clock slew at the typical corner against sign-off's 0.15. Such a
# register whose clock slew at the slow corner is over 0.2 ns is moved to
# the output of the nearest leaf buffer of its tree that drives fewer than
# eight cells, which gives it the latency of the other leaves' registers,
# and both clock nets are routed again. Registers with a sharp edge stay
# where the tree put them, so that no other latency changes.
set clock_sink_slew 0.2
proc clock_sinks_to_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> tree]} {
      dict lappend leaves $tree $inst
    }
  }
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_\d+_\d+_\d+_(.*)$} [$net getName] -> tree]
        || ![dict exists $leaves $tree]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master getType] ne "CORE" || ![$master isSequential]} {
        continue
      }
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew <= $::clock_sink_slew} {
        continue
      }
      lassign [$inst getLocation] x y
      set best ""
      set best_distance 0
      foreach leaf [dict get $leaves $tree] {
        set leaf_net [[$leaf findITerm X] getNet]
        set loads 0
        foreach load [$leaf_net getITerms] {
          if {![$load isOutputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
          }
        }
        if {$loads >= 8} {
          continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts "clock sink: [$inst getName] stays on [$net getName], no leaf with room"
        continue
      }
      puts [format "clock sink: %s, slew %.3f ns, from %s to %s, %.1f um from its buffer" [$inst getName] $slew \
        [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
      $iterm disconnect
      $iterm connect $best
      dict set touched [$net getName] $net
      dict set touched [$best getName] $best
    }
  }
  return [dict values $touched]
}

# Each round repairs setup on the wires extracted after the round before,
# by sizing alone. Buffers that a repair inserts are sized on wire-load
# models, because new nets carry no parasitics in a session that reads SPEF
# (EST-0027): in run 009 two rounds of repair_design and repair_timing with
# buffering took the routed wires from +0.05 ns to -2.65 ns. Sizing keeps
# every net and its extracted wires. Cells are only sized up, so that no
# macro pin loses drive, and pins are not swapped, because a swap moves a
# net to another pin of a cell whose master stays the same. Only resized
# cells may move, so every other cell is locked during legalization.
proc eco_round {round} {
  global flow_dir
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [$inst getMaster]
    }
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_size_down -skip_last_gasp
  size_slew_drivers
  set moved_clock_nets [clock_sinks_to_leaves]

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getMaster]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco round $round: [llength $changed] new or resized cells"
  if {[llength $changed] == 0} {
    global_route -end_incremental
    return 0
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect

  # rerouting
  # The wires of every net on a new or resized cell are removed and routed
  # again from fresh guides.
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $moved_clock_nets {
    dict set nets [$net getName] $net
  }
  puts "eco round $round: [dict size $nets] nets to route again"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 30 -save_guide_updates -verbose 1
  set antenna_round 0
  while {[check_antennas] > 0 && $antenna_round < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 30 -save_guide_updates -verbose 1
    incr antenna_round
  }
  return 1
}

extract_corners route
report_timing_state "timing on the extracted routed wires"

# One round of sizing, to a setup margin of 0.05 ns: run 011 signed off at
# +0.001 ns of setup (u_recover check_failed into replay_candidate[9]), and
# its own extraction read the same. The trunk step follows in the routing
# stage, after the last call of the router.
set eco_setup_margin 0.05
set eco_rounds {1}
foreach round $eco_rounds {
  if {![eco_round $round]} {
    break
  }
  extract_corners eco_$round
  report_timing_state "timing after eco round $round, extracted again"
}
