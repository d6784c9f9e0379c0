# Release 1.3 new paths: worst setup, hold, recovery and removal slack
# through each net that the patch made, for one mode and one corner a
# session, on the routed 1.3 database with the flow's extraction. The mode's
# SDC carries the sign-off uncertainties (3% of the period for setup, 50 ps
# for hold) and the clock reconvergence pessimism.
# Environment: ECO2_DB, ECO2_SPEF, ECO2_MODE (func, shift, bist), ECO2_CORNER
# (slow, fast), ECO2_PATHS (report file, appended).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(ECO2_CORNER)
set lib_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set io_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$lib_corner.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_liberty $ref/sg13g2_io/lib/sg13g2_io_$io_corner.lib
read_db $::env(ECO2_DB)
read_spef $::env(ECO2_SPEF)
set ::clock_tree_built 1
read_sdc constraints/kanpur_sf_$::env(ECO2_MODE).sdc

set out [open $::env(ECO2_PATHS) a]
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.3f ns to %s" [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}
foreach net {eco2_clear_refused eco2_clear_refused_next eco2_refused_hold eco2_compare_bit4 eco2_read_bit4} {
  if {[llength [get_nets $net]] != 1} {
    error "net $net is not in $::env(ECO2_DB)"
  }
  puts $out "$::env(ECO2_MODE) $corner $net setup: [worst max -through [get_nets $net]]"
  puts $out "$::env(ECO2_MODE) $corner $net hold: [worst min -through [get_nets $net]]"
}
set reset_pin [get_pins spare_71_1812_dff2/RESET_B]
puts $out "$::env(ECO2_MODE) $corner spare_71_1812_dff2/RESET_B recovery: [worst max -to $reset_pin]"
puts $out "$::env(ECO2_MODE) $corner spare_71_1812_dff2/RESET_B removal: [worst min -to $reset_pin]"
close $out
