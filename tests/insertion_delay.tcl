source [file dirname [info script]]/../flow/setup.tcl

set database $flow_dir/cts.odb
if {[info exists ::env(DB)]} {
  set database $::env(DB)
}
set limit 3.5
if {[info exists ::env(INSERTION_LIMIT)]} {
  set limit $::env(INSERTION_LIMIT)
}

read_db $database
set ::clock_tree_built 1
read_constraints
source [file dirname [info script]]/../flow/rc.tcl
estimate_parasitics -placement

# insertion by clock
# The arrival of the rising edge at each register clock pin is taken late,
# at the slow corner with the derate of the constraints. The clock source is
# ideal, so the arrival counts from the clock port and includes the pad.
proc insertion {clock limit} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    error "no register clock pins found for $clock"
  }
  set largest 0.0
  set largest_pin ""
  set total 0.0
  set over 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
    if {$arrival > $limit} {
      incr over
    }
    if {$arrival > $largest} {
      set largest $arrival
      set largest_pin [get_full_name $pin]
    }
  }
  puts [format "%s insertion: %d register clock pins, largest %.2f ns at %s, mean %.2f ns" \
    $clock [llength $pins] $largest $largest_pin [expr {$total / [llength $pins]}]]
  return [list $largest $over [llength $pins]]
}

lassign [insertion bus_clk $limit] bus_largest bus_over bus_pins
insertion core_clk $limit

if {$bus_largest > $limit} {
  puts "$bus_over of $bus_pins bus_clk register clock pins are over the limit"
  puts [format "FAIL bus_clk insertion %.2f ns over %g ns" $bus_largest $limit]
  exit 1
}
puts [format "PASS bus_clk insertion %.2f ns within %g ns" $bus_largest $limit]
