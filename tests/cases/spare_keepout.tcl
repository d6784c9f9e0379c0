# One whole spare group moved into the keep-out, FIXED again and still listed
# at its old place.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

set group ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {[regexp {^spare_(\d+_\d+)_} $name -> group]} {
    break
  }
}
if {$group eq ""} {
  error "no spare group in $::env(SPARE_DB)"
}

# group centre onto the keep-out centre, in whole rows and sites
set cells {}
set x_sum 0
set y_sum 0
foreach inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {
    lappend cells $inst
    set box [$inst getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set side [expr {[$core dx] / 4}]
set site [[lindex [$block getRows] 0] getSite]
set dx [expr {([$core xMax] - $side / 2 - $x_sum / [llength $cells]) / [$site getWidth] * [$site getWidth]}]
set dy [expr {([$core yMin] + $side / 2 - $y_sum / [llength $cells]) / (2 * [$site getHeight]) * 2 * [$site getHeight]}]

foreach inst $cells {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}
puts "moved the [llength $cells] cells of group $group into the keep-out"

write_db $::env(SPARE_SPOILED)
