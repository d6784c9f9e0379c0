# A spare NAND taken into use by a metal-only change, input A cut from its
# tie and A and Y on nets of their own, while the list still marks it unused.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

set spare ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {[regexp {^spare_\d+_\d+_nand1$} $name]} {
    set spare [$block findInst $name]
    break
  }
}
if {$spare eq ""} {
  error "no spare NAND in $::env(SPARE_DB)"
}

# The spare and its tie net are dont_touch on the base, which refuses
# connection edits, so both are cleared for the edit and set again.
set input [$spare findITerm A]
set tie [$input getNet]
set touch [$spare isDoNotTouch]
$spare setDoNotTouch 0
if {$tie ne "NULL"} {
  set tie_touch [$tie isDoNotTouch]
  $tie setDoNotTouch 0
}
$input disconnect
$input connect [odb::dbNet_create $block repair_[$spare getName]_a]
[$spare findITerm Y] connect [odb::dbNet_create $block repair_[$spare getName]_y]
if {$tie ne "NULL"} {
  $tie setDoNotTouch $tie_touch
}
$spare setDoNotTouch $touch
puts "took [$spare getName] into use, A cut from [expr {$tie eq "NULL" ? "no net" : [$tie getName]}]"

write_db $::env(SPARE_SPOILED)
