source [file dirname [info script]]/../../flow/setup.tcl

read_db $::env(CLEAR_DB)
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# The filter reset clears the bus domain through the reset pins of its registers. Timing
# follows that clear to the answer stage only through the registers' reset-to-output arcs,
# which OpenSTA leaves out unless asked.
set sta_preset_clear_arcs_enabled $::env(CLEAR_ARCS)

set start [get_cells *u_filter_reset_sync?data_out*]
set through [get_pins *u_bus_reset_sync?data_out*/RESET_B]
# the answer register and the records, which only the chip reset clears
set ends [get_pins {*u_bus_rx?snp_en*/D *u_bus_rx?rsp_*_n*/D *u_bus_rx?record_answer*/D *u_bus_rx?record_late*/D
  *u_bus_rx?record_sequence*/D *u_bus_rx?record_response*/D}]
puts "[llength $start] start register, [llength $through] reset pin, [llength $ends] endpoints"
if {[llength $start] != 1 || [llength $through] != 1 || [llength $ends] != 112} {
  puts "FAIL the start, reset pin or endpoints are not the expected ones"
  exit 1
}

# worst path of each kind at each corner
set failures 0
foreach {corner delay} {slow max fast min slow min fast max} {
  set paths [find_timing_paths -from $start -through $through -to $ends -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    puts "FAIL no $delay path at the $corner corner from the filter reset through its clear to the answer stage"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e9}]
  set endpoint [get_full_name [$path pin]]
  puts [format "%s %s: slack %.3f ns at %s" $corner $delay $slack $endpoint]
  if {$slack < 0} {
    incr failures
  }
}
report_checks -from $start -through $through -to $ends -path_delay min -corner fast -fields {fanout cap slew}
report_checks -from $start -through $through -to $ends -path_delay max -corner slow

if {$failures > 0} {
  puts "FAIL $failures of the four clear path checks"
  exit 1
}
puts "PASS the filter reset's clear reaches the answer stage within the bus_clk cycle, with hold met"
