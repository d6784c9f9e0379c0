source [file dirname [info script]]/setup.tcl

# Release 1.3: LOG_STATUS bit 4, clear_refused, made with spare cells alone
# on the 1.2 final database. No cell is added, removed, moved or resized:
# the patch cuts spare inputs from their ties, connects them to nets that
# exist or to new nets between the spares, and moves three pins of the 1.1
# logic onto the new nets. Each line below names the pin and the RTL signal
# that the connection makes (Kanpur-SF specification, Error log; the 1.3
# sf_regs.sv). The nets of the 1.1 logic that the patch joins were read from
# the 1.2 final netlist, and each is checked here by its driver, so that a
# different start database stops the script instead of patching the wrong
# net.
read_db $::env(ECO2_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RTL of the change (u_core.u_spi.u_regs):
#   clear_refused <= log_status_write ? !log_clear : clear_refused  (reset 0)
#   log_clear = log_status_write && request_data == {log_lost, 11'd0, clear_refused, log_count}
#   read_value[4] = clear_refused when request_address == LOG_STATUS
#
# gates:
#   eco2_clear_refused      = Q of the spare flip-flop
#   eco2_refused_hold       = !(log_status_write | clear_refused)
#   eco2_clear_refused_next = !(log_clear | eco2_refused_hold)
#                           = log_status_write ? !log_clear : clear_refused,
#                             since log_clear implies log_status_write
#   eco2_compare_bit4       = request_data[4] ^ clear_refused, in place of
#                             request_data[4] in both copies of the 1.1
#                             comparison, whose bit 4 was compared with 0
#   eco2_read_bit4          = request_address == LOG_STATUS ? clear_refused : read_value[4],
#                             since the 1.1 read_value[4] is 0 at that address

# nets of the 1.1 logic that the patch joins: name, driver pin, RTL signal
set joined {
  request_data4 {u_core/u_spi/request_data\[4\]} {u_core/u_spi/u_shift/request_data\[4\]$_DFFE_PN0P_/Q}
    "request_data[4], bit 4 of the value written"
  log_status_write eco1_net_100 eco1_cell_71/Y
    "log_status_write = write_take && request_address == LOG_STATUS"
  log_clear net13477 fanout13477/X
    "log_clear, the 1.1 comparison with the write strobe (buffer of eco1_cell_120/Y)"
  address_log_status eco1_net_86 eco1_cell_55/Y
    "request_address == LOG_STATUS"
  read_value4 {u_core/u_spi/u_regs/read_value\[4\]} {}
    "read_value[4] of 1.1, the D input of acknowledge_data[4]"
}

# connections: instance, pin, net (a key of joined, a new eco2_* net, or
# reset, the reset branch chosen below), what it makes
set patch {
  spare_71_1812_dff2 Q eco2_clear_refused "clear_refused, LOG_STATUS bit 4"
  spare_71_1812_dff2 D eco2_clear_refused_next "its next state"
  spare_71_1812_dff2 RESET_B reset "reset_n of log_count, cut from the tie-high"
  spare_71_1812_nor1 A log_status_write "hold term: !(log_status_write | clear_refused)"
  spare_71_1812_nor1 B eco2_clear_refused ""
  spare_71_1812_nor1 Y eco2_refused_hold ""
  spare_71_1812_nor2 A log_clear "next state: !(log_clear | hold term)"
  spare_71_1812_nor2 B eco2_refused_hold ""
  spare_71_1812_nor2 Y eco2_clear_refused_next ""
  spare_33_1718_xor1 A request_data4 "comparison bit 4: request_data[4] ^ clear_refused"
  spare_33_1718_xor1 B eco2_clear_refused ""
  spare_33_1718_xor1 X eco2_compare_bit4 ""
  eco1_cell_103 C eco2_compare_bit4 "first copy of the comparison (log_count, log_lost[8:2], entry 0 gate), was request_data[4]"
  eco1_cell_184 C eco2_compare_bit4 "second copy of the comparison (log_lost[15:9], [1:0]), was request_data[4]"
  spare_71_1500_mux1 S address_log_status "read bit 4: clear_refused at LOG_STATUS, else the 1.1 read_value[4]"
  spare_71_1500_mux1 A0 read_value4 ""
  spare_71_1500_mux1 A1 eco2_clear_refused ""
  spare_71_1500_mux1 X eco2_read_bit4 ""
  {u_core/u_spi/u_regs/acknowledge_data\[4\]$_DFF_PN0_} D eco2_read_bit4 "acknowledge_data[4] takes the new read bit, was read_value[4]"
}

# the 1.2 spare list: only spares that it marks unused may be taken
set listed [dict create]
set file [open $::env(ECO2_SPARE_LIST)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  lassign [split $line ,] name master x y orient group in_use
  dict set listed $name [list $master $x $y $group $in_use]
}
close $file
if {[dict size $listed] == 0} {
  error "$::env(ECO2_SPARE_LIST) lists no spare"
}

proc pin_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# joined nets, checked by driver
set nets [dict create]
foreach {key name driver signal} $joined {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name ($signal) is not in the database"
  }
  if {$driver ne "" && [net_driver $net] ne $driver} {
    error "net $name is driven by [net_driver $net], not by $driver"
  }
  dict set nets $key $net
}
# log_clear: the buffer's input is the 1.1 comparison's output
set buffer_input [[pin_of fanout13477 A] getNet]
if {[net_driver $buffer_input] ne "eco1_cell_120/Y"} {
  error "fanout13477 does not buffer eco1_cell_120/Y"
}
# read_value[4]: drives the D input of acknowledge_data[4] and nothing else
set read_net [dict get $nets read_value4]
set ack_d [pin_of {u_core/u_spi/u_regs/acknowledge_data\[4\]$_DFF_PN0_} D]
if {[$ack_d getNet] ne $read_net || [loads $read_net] != 1} {
  error "read_value\[4\] is not the only load of acknowledge_data\[4\]/D"
}

# spares taken: unused in the 1.2 list, with the master that it lists
set used [dict create]
foreach {inst_name pin target what} $patch {
  if {[string match spare_* $inst_name]} {
    if {![dict exists $listed $inst_name]} {
      error "$inst_name is not in the 1.2 spare list"
    }
    lassign [dict get $listed $inst_name] master x y group in_use
    if {$in_use ne "no"} {
      error "$inst_name is marked in use in the 1.2 spare list"
    }
    if {[[[$block findInst $inst_name] getMaster] getName] ne $master} {
      error "$inst_name is not a $master"
    }
    dict set used $inst_name $group
  }
}

# The spare flip-flop stays with its group: the eight flip-flops that 1.2
# moved 64 to 160 um from their groups have long clock and tie branches.
foreach inst_name [dict keys $used] {
  if {[lindex [dict get $listed $inst_name] 0] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set group [dict get $used $inst_name]
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] fx fy
  set nearest Inf
  dict for {other row} $listed {
    lassign $row master x y other_group
    if {$other_group eq $group && $master ne "sg13g2_sdfrbpq_1"} {
      set nearest [expr {min($nearest, abs($x * $dbu - $fx) + abs($y * $dbu - $fy))}]
    }
  }
  if {$nearest > 40 * $dbu} {
    error "$inst_name lies [expr {$nearest / $dbu}] um from the rest of its group"
  }
  # its clock is a leaf of the core_clk tree
  set clock [[pin_of $inst_name CLK] getNet]
  if {![string match clknet_leaf_*_core_core_clk* [$clock getName]]} {
    error "$inst_name is clocked by [$clock getName], not by a core_clk leaf"
  }
  set spare_flop $inst
}

# reset branch
# The reset of log_count comes from u_core/core_reset_n through a tree of
# buffers. The branch of that tree nearest to the spare flip-flop with at most
# seven loads takes it, so that no net of the tree goes over Liberty's fanout
# limit of 8.
set reset_net [[pin_of {u_core/u_spi/u_regs/log_count\[0\]$_DFFE_PN0P_} RESET_B] getNet]
set root $reset_net
while {1} {
  set driver [net_driver $root]
  set inst [[$block findInst [file dirname $driver]] getMaster]
  if {![string match sg13g2_buf_* [$inst getName]]} {
    break
  }
  set root [[pin_of [file dirname $driver] A] getNet]
}
if {[$root getName] ne "u_core/core_reset_n"} {
  error "the reset of log_count comes from [$root getName], not from u_core/core_reset_n"
}
set branches {}
set front [list $root]
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  lappend branches $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend front $out
      }
    }
  }
}
lassign [$spare_flop getLocation] fx fy
set best {}
foreach net $branches {
  if {[loads $net] > 7} {
    continue
  }
  set distance Inf
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {min($distance, abs($x - $fx) + abs($y - $fy))}]
  }
  if {$best eq {} || $distance < [lindex $best 0]} {
    set best [list $distance $net]
  }
}
if {$best eq {}} {
  error "no branch of the reset tree has room for another load"
}
dict set nets reset [lindex $best 1]
puts [format "eco2 patch: reset branch %s, %d loads, %.1f um from %s" [[lindex $best 1] getName] \
  [loads [lindex $best 1]] [expr {[lindex $best 0] / double($dbu)}] [$spare_flop getName]]

# new nets
foreach name {eco2_clear_refused eco2_clear_refused_next eco2_refused_hold eco2_compare_bit4 eco2_read_bit4} {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set nets $name $net
}

# the connections
# Every net that gains or loses a pin is routed again: the new nets, the
# joined nets, and the tie nets that lose a load.
set touched [dict create]
set report {}
foreach {inst_name pin target what} $patch {
  set iterm [pin_of $inst_name $pin]
  set old [$iterm getNet]
  set new [dict get $nets $target]
  # spares are dont_touch; the mark is lifted for the change only
  set inst [$iterm getInst]
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {$old eq $new} {
      error "$inst_name/$pin is already on [$new getName]"
    }
    set old_driver [net_driver $old]
    set tie [expr {[regexp {^spare_\d+_\d+_tie(lo|hi)\d+/L_(LO|HI)$} $old_driver]}]
    if {[string match spare_* $inst_name] && [$iterm isInputSignal] && !$tie && [$old getSigType] ne "CLOCK"} {
      error "$inst_name/$pin is on [$old getName], not on a tie"
    }
    if {[string match spare_* $inst_name] && [$iterm isOutputSignal]} {
      error "$inst_name/$pin of an unused spare drives [$old getName]"
    }
    $iterm disconnect
    dict set touched [$old getName] $old
    set cut "cut from [$old getName]"
  } else {
    set cut "was open"
  }
  $iterm connect $new
  $inst setDoNotTouch $untouchable
  dict set touched [$new getName] $new
  lappend report [list $inst_name [[[$iterm getInst] getMaster] getName] $pin [$new getName] $cut $what]
}

# The flip-flop keeps SCE and SCD on its group's tie-low cell, so that it
# stays off the scan chains; that tie cell is marked in use with it.
foreach pin {SCE SCD} {
  set net [[$spare_flop findITerm $pin] getNet]
  set driver [net_driver $net]
  if {![regexp {^(spare_\d+_\d+_tielo\d+)/L_LO$} $driver -> tie]} {
    error "[$spare_flop getName]/$pin is not tied low by a spare tie cell"
  }
  dict set used $tie [dict get $used [$spare_flop getName]]
  lappend report [list [$spare_flop getName] sg13g2_sdfrbpq_1 $pin [$net getName] "kept" "tied low by $tie, which is marked in use"]
}

# every used spare: no input left on a tie but SCE and SCD, no output open
foreach inst_name [dict keys $used] {
  set inst [$block findInst $inst_name]
  if {[string match *_tie* $inst_name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [loads $net] == 0)} {
      error "$inst_name/$pin drives nothing"
    }
    if {[$iterm isInputSignal] && $pin ni {SCE SCD CLK}} {
      if {$net eq "NULL" || [regexp {_tie(lo|hi)\d+/} [net_driver $net]]} {
        error "$inst_name/$pin is left on a tie or open"
      }
    }
  }
}

# fanout limit on every touched net
dict for {name net} $touched {
  if {[loads $net] > 8} {
    error "$name has [loads $net] loads"
  }
}

# the patch, as a table
set file [open $flow_dir/eco2_patch.rpt w]
puts $file "# Release 1.3 patch, written by flow/eco2_patch.tcl"
puts $file "# instance, master, pin, net, old connection, what the connection makes"
foreach row $report {
  puts $file [join $row " | "]
}
close $file
foreach row $report {
  puts "eco2 patch: [join $row { | }]"
}

set file [open $flow_dir/eco2_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
set file [open $flow_dir/eco2_used.txt w]
foreach name [lsort [dict keys $used]] {
  puts $file $name
}
close $file
set ties 0
dict for {name net} $touched {
  if {[regexp {_tie(lo|hi)\d+/} [net_driver $net]]} {
    incr ties
  }
}
puts "eco2 patch: [dict size $used] spares in use ([join [lsort [dict keys $used]] {, }])"
puts "eco2 patch: [dict size $touched] nets to route again, $ties of them tie nets that lose a load"
write_db $flow_dir/eco2_patched.odb
