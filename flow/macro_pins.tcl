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

proc repair_macro_pin_drivers {target} {
  set resized 0
  set misses {}
  foreach pin [macro_pin_slews] {
    set slew [get_property $pin slew_max]
    if {$slew <= $target} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      lappend misses "[get_full_name $pin] [format %.3f $slew] ns, [llength $drivers] drivers"
      continue
    }
    set inst [[sta::sta_to_db_pin [lindex $drivers 0]] getInst]
    set before [format %.3f $slew]
    set steps 0
    while {$slew > $target && $steps < 4} {
      set larger [next_drive [[$inst getMaster] getName]]
      if {$larger eq {}} {
        break
      }
      replace_cell [$inst getName] $larger
      incr steps
      incr resized
      set slew [get_property $pin slew_max]
    }
    puts "macro pin [get_full_name $pin]: $before ns, [format %.3f $slew] ns with [[$inst getMaster] getName] ([$inst getName])"
    if {$slew > $target} {
      lappend misses "[get_full_name $pin] [format %.3f $slew] ns"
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

proc repair_capacitance_drivers {} {
  set steps 0
  set misses {}
  foreach entry [capacitance_violators] {
    lassign $entry name limit cap
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isPad] || [$master getType] eq "BLOCK"} {
      continue
    }
    set count 0
    while {$count < 4} {
      set larger [next_drive [[$inst getMaster] getName]]
      if {$larger eq {}} {
        break
      }
      replace_cell [$inst getName] $larger
      incr count
      incr steps
      if {[lsearch -exact -index 0 [capacitance_violators] $name] < 0} {
        break
      }
    }
    set left [lsearch -exact -index 0 [capacitance_violators] $name]
    puts "capacitance driver $name: $cap pF against $limit pF, [[$inst getMaster] getName] ([expr {$left < 0 ? "met" : "still over"}])"
    if {$left >= 0} {
      lappend misses $name
    }
  }
  puts "capacitance drivers: $steps size steps, [llength $misses] drivers over their limit"
  if {[llength $misses] > 0} {
    error "standard-cell drivers over their capacitance limit: [join $misses {, }]"
  }
  return $steps
}
