source [file dirname [info script]]/setup.tcl

read_db $flow_dir/eco.odb
set ::clock_tree_built 1
read_constraints

# filler cells
# Plain fill only, because decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins

# keep-out stays empty
set block [ord::get_db_block]
set core [$block getCoreArea]
set side [expr {[$core dx] / 4}]
set keepout [list [expr {[$core xMax] - $side}] [$core yMin] [$core xMax] [expr {[$core yMin] + $side}]]
lassign $keepout x0 y0 x1 y1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isPad] && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
    error "instance [$inst getName] lies in the keep-out"
  }
}
set dbu [$block getDbUnitsPerMicron]
set text [open $flow_dir/keepout.txt w]
puts $text [lmap value $keepout {expr {$value / double($dbu)}}]
close $text

# views
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -include_pwr_gnd $flow_dir/final_lvs.v
write_verilog $flow_dir/final.v
report_design_area
