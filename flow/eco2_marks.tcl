# Boxes for the 1.3 layout picture, in um: the spares in use, the unused
# spares and the wires of the nets that the 1.3 patch routed again.
read_db $::env(ECO2_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source [file dirname [info script]]/eco1_hold.tcl

set used [dict create]
set file [open $::env(ECO2_USED)]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    dict set used $name 1
  }
}
close $file
set nets {}
set file [open $::env(ECO2_NETS)]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    lappend nets $name
  }
}
close $file

set out [open $::env(ECO2_MARKS) w]
proc box {kind box} {
  puts $::out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    box [expr {[dict exists $used [$inst getName]] ? "used" : "unused"}] [$inst getBBox]
    incr spares
  }
}
set shapes 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "net $name has no wire in $::env(ECO2_DB)"
  }
  foreach shape [step_shapes [wire_steps [$net getWire]]] {
    lassign $shape layer x0 y0 x1 y1
    puts $out [format "wire %.3f %.3f %.3f %.3f" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
    incr shapes
  }
}
close $out
puts "eco2 marks: $spares spares, [dict size $used] in use, $shapes wire shapes of [llength $nets] nets"
