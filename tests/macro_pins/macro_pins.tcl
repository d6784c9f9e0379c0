# Every macro input pin at or under 80% of the macros' slew limit of
# 0.5952 ns, read in the macro's own measure on global-route parasitics of
# the database in DB (the flow's global route unless given). With
# SPOIL_DRIVERS set, each driver of a macro pin is first set back to drive
# strength 1 where the library has one, as repair_design left them before
# the macro pin step; the check must then fail.
source [file dirname [info script]]/../../flow/setup.tcl
source [file dirname [info script]]/../../flow/macro_pins.tcl
set database $flow_dir/groute.odb
if {[info exists ::env(DB)]} {
  set database $::env(DB)
}
read_db $database
set ::clock_tree_built 1
read_constraints
source [file dirname [info script]]/../../flow/rc.tcl

# A routed database has no global routes, so it is read with its extracted
# wires and held to the limit itself; the 20% margin is the global route's
# allowance for the detailed wires.
if {[info exists ::env(SPEF_SLOW)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  set target 0.5952
} else {
  estimate_parasitics -global_routing
  set target [expr {0.5952 * 0.8}]
}

if {[info exists ::env(SPOIL_DRIVERS)]} {
  set spoiled 0
  foreach pin [macro_pin_slews] {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    foreach driver $drivers {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(sg13g2_.*_)(\d+)$} $name -> stem strength] && $strength > 1 \
        && [[ord::get_db] findMaster ${stem}1] ne "NULL"} {
        replace_cell [$inst getName] ${stem}1
        incr spoiled
      }
    }
  }
  puts "spoiled: $spoiled macro pin drivers set to drive strength 1"
}

set pins [llength [macro_pin_slews]]
set over [macro_pins_over $target]
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts [format "over %s %.3f ns" {*}$entry]
}
if {[llength $over] > 0} {
  puts "FAIL macro pins: [llength $over] of $pins over [format %.3f $target] ns"
  exit 1
}
puts "PASS macro pins: $pins pins at or under [format %.3f $target] ns"
