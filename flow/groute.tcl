source [file dirname [info script]]/setup.tcl

read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_constraints
source [file dirname [info script]]/rc.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro pin diodes
# The macros' LEF has no antenna values, so check_antennas cannot see a net
# that crosses a macro edge. A diode is put beside every macro input and
# beside every gate that a macro output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          set box [[$load getInst] getBBox]
          add_diode $net [$box xMax] [$box yMin]
        }
      }
    }
  }
}
puts "macro pin diodes: $diodes"
global_connect
detailed_placement

# macro pin nets
# Each address and data buffer drove eight macro pins and their diodes over
# the channel, so the nets are repaired again with the diodes in place.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

# global routing
# Signals on Metal2 to Metal5. Without derating, Metal2 carried a fifth of
# its tracks in global routing, and detailed routing then met 43,415 Metal2
# shorts at pin access, while Metal4 stayed nearly empty. Metal2 alone is
# derated by 0.65, which moves half its demand to Metal4. Derating Metal3
# or Metal5 as well overflows over the macros, where Metal5 is the only free
# layer, and in the channels, which run east on Metal3 and Metal5 (5,941 and
# 10,109 overflows after three rounds). Region adjustments, which would
# spare the macro column, add capacity in this OpenROAD version wherever a
# gcell has none (GRT-0114, 65,535 tracks), so they are not used.
# A route that keeps overflow is still timed and saved for diagnosis, but
# under its own name, and the stage then fails.
set_global_routing_layer_adjustment Metal2 0.65
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set congestion_report $flow_dir/groute_congestion.rpt
file delete -force $congestion_report $flow_dir/groute_congestion_design.rpt $flow_dir/groute_congestion_timing.rpt \
  $flow_dir/groute_congestion_final.rpt $flow_dir/groute_congestion_buffers.rpt $flow_dir/groute_congestion_closing.rpt
global_route -congestion_report_file $congestion_report -congestion_iterations 100 -allow_congestion -verbose

# repair on global-route parasitics
# Routes that leave the macro column detour around the macros, so nets such
# as the write data of the backup macros, whose sources sit in the northern
# channels, came out twice their placement estimate. Design and timing are
# repaired again on the routed wires, and the moved cells are routed again
# incrementally. Hold cells and the reroute cost setup paths up to 0.4 ns,
# so slew, capacitance and setup are repaired once more after them, to a
# setup margin that covers the difference between global and detailed wires.
# The slew margin of 20% keeps the macro pins under their limit at the
# typical corner (0.476 ns against 0.595 ns at the slow one), which the
# flow does not load.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/groute_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/groute_congestion_timing.rpt
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.3 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/groute_congestion_final.rpt

# Case analysis holds scan_en and the scan-mode register, and repair_design
# leaves constant nets alone, yet their trees must meet the slew limit in
# every mode (a buf_1 drove 526 fF of the scan_en tree, 3.4 ns). Both are
# freed for a last repair on the final routes.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins *u_test?scan_select*/Q]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins *u_test?scan_select*/Q]

# Macro pins are read in the macro's own slew measure, to the same 20%
# margin below 0.5952 ns, the limit of every input pin in both macros'
# slow-corner views (flow/macro_pins.tcl). On run 010's global route this
# sized up 48 drivers, whose macro pins went from up to 0.636 ns to at most
# 0.336 ns, and left worst setup and hold slack as they were.
source [file dirname [info script]]/macro_pins.tcl
set macro_pin_target [expr {0.5952 * 0.8}]
estimate_parasitics -global_routing
repair_macro_pin_drivers $macro_pin_target
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/groute_congestion_buffers.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

# closing rounds on the final routes
# A sized cell moves its pins, legalization its neighbours, and the antenna
# diodes add load, so the macro pins and every standard-cell driver's
# capacitance are read again on the final routes, and drivers sized up and
# routed once more while any lies over, for at most three rounds. On run
# 010's global route two macro pins were over the target after the antenna
# repair, at up to 0.492 ns. In run 011, which read only the macro pins
# here, a buf_1 (place9058) drove 367 fF against 300 fF after the last
# reroute, and sign-off extracted 378 fF at the slow corner; the last
# repair_design above therefore keeps a capacitance margin of 20%, for the
# slow corner's 1.12 times the nominal and the diodes still to come. Only
# cells are resized here: repair_design after a cell was resized by
# replace_cell stopped with EST-0104 (inconsistent parasitics state) at
# 1b6c98b and f13f0ab.
for {set closing_round 1} {$closing_round <= 3} {incr closing_round} {
  estimate_parasitics -global_routing
  set macro_pins_left [macro_pins_over $macro_pin_target]
  set steps 0
  if {[llength $macro_pins_left] > 0} {
    incr steps [repair_macro_pin_drivers $macro_pin_target]
  }
  incr steps [repair_capacitance_drivers]
  puts "closing round $closing_round: [llength $macro_pins_left] macro pins over the target, $steps size steps"
  if {$steps == 0} {
    break
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/groute_congestion_closing.rpt
}
estimate_parasitics -global_routing
set macro_pins_left [macro_pins_over $macro_pin_target]
if {[llength $macro_pins_left] > 0} {
  error "[llength $macro_pins_left] macro pins over [format %.3f $macro_pin_target] ns after the closing rounds: $macro_pins_left"
}
check_antennas

# timing at global route
estimate_parasitics -global_routing
report_design_area
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach report [list $congestion_report $flow_dir/groute_congestion_design.rpt $flow_dir/groute_congestion_timing.rpt $flow_dir/groute_congestion_final.rpt \
  $flow_dir/groute_congestion_buffers.rpt $flow_dir/groute_congestion_closing.rpt] {
  if {[file exists $report] && [file size $report] > 0} {
    write_db $flow_dir/groute_congested.odb
    error "global routing left overflow, listed in $report"
  }
}
write_db $flow_dir/groute.odb
