source [file dirname [info script]]/setup.tcl

read_db $flow_dir/place.odb
read_constraints
source [file dirname [info script]]/rc.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_net {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if {$pad_pin ne "NULL"} {
      return [$pad_pin getNet]
    }
  }
  error "no pad with pin $pin on port $port"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# up through buffers and clock gates to a pad or the bus clock mux
proc clock_root {net} {
  while {true} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return $net
    }
    set cell [[[$source getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $cell]} {
      set net [[[$source getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $cell]} {
      set net [[[$source getInst] findITerm CLK] getNet]
    } elseif {[string match sg13g2_IOPad* $cell] || [string match sg13g2_mux2_* $cell]} {
      return $net
    } else {
      error "clock net [$net getName] is driven by $cell [[$source getInst] getName]"
    }
  }
}

# ports
set scan_enable [pad_net scan_en p2c]
set core_clock [pad_net core_clk p2c]
set bus_clock [pad_net bus_clk p2c]
set spi_clock [pad_net spi_sck p2c]
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend scan_inputs [pad_net bus_a\[[expr {$chain + 5}]\] p2c]
  lappend scan_outputs [pad_net snp_en\[$chain\] c2p]
}

# bus clock mux
set bus_root NULL
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$inst findITerm A0] getNet] eq $bus_clock} {
    set bus_root [[$inst findITerm X] getNet]
    set scan_mode [[$inst findITerm S] getNet]
  }
}
if {$bus_root eq "NULL"} {
  error "no clock mux between bus_clk and core_clk"
}
puts "bus clock root [$bus_root getName], scan mode [$scan_mode getName]"

# flip-flops by clock tree
set flops {core {} bus {} test {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq $core_clock} {
    dict lappend flops core $inst
  } elseif {$root eq $bus_root} {
    dict lappend flops bus $inst
  } elseif {$root eq $spi_clock} {
    dict lappend flops test $inst
  } else {
    error "[$inst getName] is clocked from [$root getName]"
  }
}
foreach domain {core bus test} {
  puts "$domain flip-flops: [llength [dict get $flops $domain]]"
}

# test access port
# The spi_sck flip-flops hold the scan controls during shift and stay off the
# chains. They keep their scan cells, with SCE and SCD tied low.
set tie_low [$db findMaster sg13g2_tielo]
set index 0
foreach flop [dict get $flops test] {
  set tie [odb::dbInst_create $block $tie_low scan_tie_$index]
  set net [odb::dbNet_create $block scan_tie_low_$index]
  [$tie findITerm L_LO] connect $net
  [$flop findITerm SCE] connect $net
  [$flop findITerm SCD] connect $net
  $tie setLocation {*}[$flop getLocation]
  $tie setPlacementStatus PLACED
  incr index
}

# chain units
# A synchronizer's first stage is stitched straight into its own second stage,
# so that no chain ends on a first stage and a first stage feeds nothing else.
set units {bus {} core {}}
foreach domain {bus core} {
  set paired {}
  foreach flop [dict get $flops $domain] {
    if {![string match */first_stage* [$flop getName]]} {
      continue
    }
    set second NULL
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        set second [$iterm getInst]
      }
    }
    if {$second eq "NULL"} {
      error "synchronizer stage [$flop getName] drives no second stage"
    }
    dict lappend units $domain [list $flop $second]
    dict set paired [$second getName] 1
  }
  foreach flop [dict get $flops $domain] {
    if {![string match */first_stage* [$flop getName]] && ![dict exists $paired [$flop getName]]} {
      dict lappend units $domain [list $flop]
    }
  }
}

# serpentine order
set stripe [expr {40 * $dbu}]
set top [[$block getCoreArea] yMax]
foreach domain {bus core} {
  set keyed {}
  foreach unit [dict get $units $domain] {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {($top - $y) / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  dict set units $domain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# four pieces per domain, bus piece first
set bus_count [llength [dict get $flops bus]]
set flop_count [expr {$bus_count + [llength [dict get $flops core]]}]
set chains {}
set wanted {bus 0 core 0}
set taken {bus 0 core 0}
for {set chain 0} {$chain < 4} {incr chain} {
  set length [expr {$flop_count / 4 + ($chain < $flop_count % 4)}]
  set bus_length [expr {$bus_count / 4 + ($chain < $bus_count % 4)}]
  dict incr wanted bus $bus_length
  dict incr wanted core [expr {$length - $bus_length}]
  set pieces {}
  foreach domain {bus core} {
    set piece {}
    set rest [dict get $units $domain]
    while {[dict get $taken $domain] < [dict get $wanted $domain] && [llength $rest] > 0} {
      lappend piece {*}[lindex $rest 0]
      dict incr taken $domain [llength [lindex $rest 0]]
      set rest [lrange $rest 1 end]
    }
    dict set units $domain $rest
    lappend pieces $piece
  }
  lappend chains $pieces
}

# stitching
# The lockup latch, open while the last bus clock is low, holds each bit for
# half a scan period against the skew between the trees. The AND after it
# holds that path at 0 outside scan mode, where the two trees are the
# asynchronous bus_clk and core_clk.
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_high [$db findMaster sg13g2_tiehi]
set and_master [$db findMaster sg13g2_and2_1]
set mux_master [$db findMaster sg13g2_mux2_1]
set listing [open $::env(SCAN_DIR)/chains.txt w]
set stitched 0
for {set chain 0} {$chain < 4} {incr chain} {
  lassign [lindex $chains $chain] bus_piece core_piece
  set previous [lindex $scan_inputs $chain]
  set last_place [[[driver $previous] getInst] getLocation]
  set hops 0
  puts $listing "chain $chain in bus_a\[[expr {$chain + 5}]\] out snp_en\[$chain\] length [llength [concat $bus_piece $core_piece]]"

  foreach flop [concat $bus_piece lockup $core_piece] {
    if {$flop eq "lockup"} {
      set last [lindex $bus_piece end]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      set tie [odb::dbInst_create $block $tie_high scan_lockup_tie_$chain]
      set tie_net [odb::dbNet_create $block scan_lockup_high_$chain]
      set gate [odb::dbInst_create $block $and_master scan_lockup_gate_$chain]
      set latch_net [odb::dbNet_create $block scan_lockup_q_$chain]
      set gate_net [odb::dbNet_create $block scan_lockup_gated_$chain]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $latch_net
      [$gate findITerm A] connect $latch_net
      [$gate findITerm B] connect $scan_mode
      [$gate findITerm X] connect $gate_net
      foreach cell [list $latch $tie $gate] {
        $cell setLocation {*}[$last getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous $gate_net
      puts $listing "lockup scan_lockup_$chain"
      continue
    }
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set previous [[$flop findITerm Q] getNet]
    set place [$flop getLocation]
    set hops [expr {$hops + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    set last_place $place
    puts $listing "flop [$flop getName]"
  }

  # scan-out mux
  # Synthesis reduced the snp_en mux to a nor2b (Y = !scan_mode & answer),
  # because the RTL ties scan_out low. A mux2 takes its place.
  set net [lindex $scan_outputs $chain]
  set gate [[driver $net] getInst]
  while {[string match sg13g2_buf_* [[$gate getMaster] getName]]} {
    set net [[$gate findITerm A] getNet]
    set gate [[driver $net] getInst]
  }
  if {![string match sg13g2_nor2b_* [[$gate getMaster] getName]] || [[$gate findITerm A] getNet] ne $scan_mode} {
    error "snp_en\[$chain\] is driven by [[$gate getMaster] getName] [$gate getName], not by the scan-out mux"
  }
  set answer [[$gate findITerm B_N] getNet]
  set location [$gate getLocation]
  odb::dbInst_destroy $gate
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
  [$mux findITerm A0] connect $answer
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $scan_mode
  [$mux findITerm X] connect $net
  $mux setLocation {*}$location
  $mux setPlacementStatus PLACED

  set stitched [expr {$stitched + $hops}]
  puts [format "chain %d: %d flip-flops (%d bus, %d core), lockup latch scan_lockup_%d, %.0f um from cell to cell" \
    $chain [llength [concat $bus_piece $core_piece]] [llength $bus_piece] [llength $core_piece] $chain [expr {$hops / double($dbu)}]]
}
close $listing
puts [format "stitched length %.0f um" [expr {$stitched / double($dbu)}]]

# legal placement and repair
# repair_design leaves a constant net alone, so the cases on scan_en and on the
# scan-mode register are lifted while their buffer trees are built. The latter
# gives the test enable of the clock gates (SCE) its tree.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins *u_test?scan_select*/Q]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins *u_test?scan_select*/Q]
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

# no scan input left open
set open_pins 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr open_pins
      }
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins scan inputs are still open"
}

report_design_area
report_checks -path_delay max -group_path_count 3 -format end
report_worst_slack -max
report_tns
write_db $flow_dir/chains.odb
