# One spare group deleted with its tie nets: the group whose centre is the
# only one within 150 um for the most logic cells, so that they lose their
# cover.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group centres
set sums {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+_\d+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend sums $group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
if {[dict size $sums] == 0} {
  error "no spare group in $::env(SPARE_DB)"
}
set centres {}
dict for {group coordinates} $sums {
  set x 0.0
  set y 0.0
  foreach {cell_x cell_y} $coordinates {
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set count [expr {[llength $coordinates] / 2}]
  lappend centres [list $group [expr {$x / $count}] [expr {$y / $count}]]
}

# logic cells with a single group in reach
set reach [expr {150.0 * $dbu}]
set alone {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set near {}
  foreach centre $centres {
    lassign $centre group centre_x centre_y
    if {hypot($x - $centre_x, $y - $centre_y) < $reach} {
      lappend near $group
    }
  }
  if {[llength $near] == 1} {
    dict incr alone [lindex $near 0]
  }
}
if {[dict size $alone] == 0} {
  error "every logic cell has two groups within 150 um"
}
set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $alone] 0]

# cells and tie nets
# The spares and their tie nets are dont_touch on the base, which refuses
# the disconnections that deleting them makes.
set cells {}
foreach inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend cells $inst
  }
}
foreach inst $cells {
  if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
    }
  }
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
puts "deleted the [llength $cells] cells of group $group, alone within 150 um of [dict get $alone $group] logic cells"

write_db $::env(SPARE_SPOILED)
