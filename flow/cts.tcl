source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_CTS_INPUT)
read_constraints
source [file dirname [info script]]/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc trunk_nets {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  set nets [list [[$pad findITerm p2c] getNet]]
  set trunk {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend trunk $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_mux2* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $trunk
}

# clock trees
# The fanout limit of 8 in Liberty binds the tree as well, so leaves are
# clustered in eights and buffers toward the root stand at most 100 um apart.
# The tree's own root rule is left off, because repair_timing afterwards stops
# with ODB-0445 on it. The trunks get the rule below instead.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets

# status pad registers
# The output pads of rdy and irq_n take 4.5 ns into the board load at the
# slow corner, which leaves no room for the full tree in one core period.
# Their two registers are moved from the leaves to the first buffer level,
# onto the output of the root's least loaded buffer. On the root net itself
# their clock pins would be trunk pins, where the two-cut Via1 of the trunk
# rule shorts against the flip-flop's own Metal1.
set core_root [lindex [trunk_nets core_clk] end]
set first_level ""
foreach iterm [$core_root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm X] getNet]
    if {$first_level eq "" || [llength [$net getITerms]] < [llength [$first_level getITerms]]} {
      set first_level $net
    }
  }
}
if {$first_level eq ""} {
  error "no buffer on the core_clk root net [$core_root getName]"
}
foreach pattern {u_core/rdy$* u_core/irq_n$*} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    error "[llength $registers] registers match $pattern"
  }
  set clock_pin [[lindex $registers 0] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $first_level
  puts "[[lindex $registers 0] getName] clocked from [$first_level getName]"
}

# timing with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew -setup
report_clock_latency -include_internal_latency
report_worst_slack -max
report_tns

# timing repair
# Setup is repaired against the slow corner and hold against the fast one.
# A hold margin of 0.2 ns put a delay cell on nearly every scan shift path
# (3,671 cells against 443 at 0.1 ns), so the margin stays at 0.1 ns.
# The hold cells and their legalization took 0.48 ns from a setup path that
# had none to spare, so setup is first repaired to a margin of 0.2 ns and
# repaired again after the hold cells are placed.
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# clock trunks
# From each clock pad to the first level of tree buffers the nets are routed
# at twice the width and spacing, with two cuts in every via. The router
# takes the first via of each layer in a rule. At the long input pin of
# sg13g2_buf_16 only the side-by-side pair of Via1 cuts fits (the stacked
# pair shorted on all four buffers), while beside the A0 pin of the clock
# mux only the stacked pair fits, so the net into the mux has a rule of its
# own.
foreach {rule_name via1} {clock_trunk {Via1_DC1L Via1_DC1R} clock_trunk_mux {Via1_DC1B Via1_DC1T}} {
  set trunk_vias $via1
  foreach level {2 3 4} {
    lappend trunk_vias Via${level}_DC1B Via${level}_DC1T Via${level}_DC1L Via${level}_DC1R
  }
  create_ndr -name $rule_name -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2} -via $trunk_vias
  set trunk_rule [$block findNonDefaultRule $rule_name]
  foreach level {1 2 3 4} {
    $trunk_rule setMinCuts [$tech findLayer Via$level] 2
  }
}

foreach clock {core_clk bus_clk} {
  foreach net [trunk_nets $clock] {
    set rule_name clock_trunk
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
        set rule_name clock_trunk_mux
      }
    }
    assign_ndr -ndr $rule_name -net [$net getName]
    puts "trunk of $clock: [$net getName], [llength [$net getITerms]] pins, rule $rule_name"
  }
}

# results
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $flow_dir/cts.odb
