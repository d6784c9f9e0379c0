# macro pin drivers
# The SRAM views measure slew from 30% to 70% with a derate of 0.5, the
# standard cells from 20% to 80%. OpenSTA converts a driver's slew into the
# macro's measure at the macro pin, where 0.463 ns at a nor3_1 output reads
# 0.617 ns against the macro's 0.595 ns (run 009, gen_bank[1] A_DIN[9]).
# repair_design compares the driver's own slew with the load's limit
# without that conversion, so it passes such a pin with up to a third more
# slew than the limit allows. Here every macro input is read as sign-off
# reads it, and a driver whose macro pin lies over the target is sized up
# one drive strength at a time, for at most four steps. A pin that no size
# brings under the target is reported, and the stage fails.
proc macro_pin_slews {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# the macro input pins over a target, as {pin slew} pairs
proc macro_pins_over {target} {
  set over {}
  foreach pin [macro_pin_slews] {
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

# the next drive strength of a standard cell: sg13g2_nor3_1 -> sg13g2_nor3_2
proc next_drive {master_name} {
  if {![regexp {^(sg13g2_.*_)(\d+)$} $master_name -> stem strength]} {
    return {}
  }
  foreach larger {2 4 8 16} {
    if {$larger > $strength && [[ord::get_db] findMaster $stem$larger] ne "NULL"} {
      return $stem$larger
    }
  }
  return {}
}

# Sizes an instance up one drive strength at a time, for at most four
# steps, while the command "over" (run at global level) is true. Returns
# the number of steps and whether it is still over.
proc size_up_while {inst over} {
  set steps 0
  while {[set still [uplevel #0 $over]] && $steps < 4} {
    set larger [next_drive [[$inst getMaster] getName]]
    if {$larger eq {}} {
      break
    }
    replace_cell [$inst getName] $larger
    incr steps
  }
  return [list $steps $still]
}

proc pin_slew_over {pin target} {
  return [expr {[get_property $pin slew_max] > $target}]
}

proc repair_macro_pin_drivers {target} {
  set resized 0
  set misses {}
  foreach entry [macro_pins_over $target] {
    lassign $entry name slew
    set pin [get_pins $name]
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      lappend misses "$name [format %.3f $slew] ns, [llength $drivers] drivers"
      continue
    }
    set inst [[sta::sta_to_db_pin [lindex $drivers 0]] getInst]
    lassign [size_up_while $inst [list pin_slew_over $pin $target]] steps still
    incr resized $steps
    set after [get_property $pin slew_max]
    puts "macro pin $name: [format %.3f $slew] ns, [format %.3f $after] ns with [[$inst getMaster] getName] ([$inst getName])"
    if {$still} {
      lappend misses "$name [format %.3f $after] ns"
    }
  }
  puts "macro pin drivers: $resized size steps, [llength $misses] pins over [format %.3f $target] ns"
  if {[llength $misses] > 0} {
    error "macro pins over their slew target: [join $misses {; }]"
  }
  return $resized
}

# capacitance drivers
# Standard-cell drivers over their capacitance limit on the current
# parasitics, from OpenSTA's own report, each sized up one drive strength at
# a time for at most four steps. Pads and macros are left out, as they
# cannot be sized. Returns the number of size steps; a driver that no size
# brings under its limit stops the stage.
proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit cap slack]} {
      lappend pins [list $pin $limit $cap]
    }
  }
  return $pins
}

proc capacitance_over {name} {
  return [expr {[lsearch -exact -index 0 [capacitance_violators] $name] >= 0}]
}

proc repair_capacitance_drivers {} {
  set resized 0
  set misses {}
  foreach entry [capacitance_violators] {
    lassign $entry name limit cap
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    set master [$inst getMaster]
    if {[$master isPad] || [$master getType] eq "BLOCK"} {
      continue
    }
    lassign [size_up_while $inst [list capacitance_over $name]] steps still
    incr resized $steps
    puts "capacitance driver $name: $cap pF against $limit pF, [[$inst getMaster] getName] ([expr {$still ? "still over" : "met"}])"
    if {$still} {
      lappend misses $name
    }
  }
  puts "capacitance drivers: $resized size steps, [llength $misses] drivers over their limit"
  if {[llength $misses] > 0} {
    error "standard-cell drivers over their capacitance limit: [join $misses {, }]"
  }
  return $resized
}
