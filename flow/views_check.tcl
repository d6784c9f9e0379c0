set views_dir $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set supplies {VDD VSS IOVDD IOVSS}

proc read_cell_lefs {} {
  global platform sram_ref io_ref srams
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_ref/lef/$sram.lef
  }
  read_lef $io_ref/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
}

proc read_corner_libs {corner} {
  set ::env(VIEWS_CORNER) $corner
  source [file dirname [info script]]/views_libs.tcl
}

# the chip's own pins, signals and supplies, from the abstract
proc abstract_pins {} {
  set master [[ord::get_db] findMaster kanpur_sf]
  if {$master eq "NULL"} {
    error "the abstract has no macro kanpur_sf"
  }
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[llength [$mterm getMPins]] == 0} {
      error "pin [$mterm getName] of the abstract has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend signals [$mterm getName]
    }
  }
  return [list $master [lsort $signals] [lsort $supplies]]
}

proc compare_names {what found expected} {
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    error "$what: missing {$missing}, unexpected {$extra}"
  }
}

switch $::env(VIEWS_CHECK) {
  lef {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $views_dir/kanpur_sf.lef
    lassign [abstract_pins] master signals found_supplies
    compare_names "abstract supply pins" $found_supplies $supplies
    set layers {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
    if {[llength $layers] == 0} {
      error "the abstract has no obstruction"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts "lef: kanpur_sf [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um,\
      [llength $signals] signal pins, supplies $found_supplies, obstructions on $layers"
  }

  netlist {
    read_cell_lefs
    read_corner_libs slow
    set netlist $::env(VIEWS_NETLIST)
    read_verilog $views_dir/$netlist
    link_design kanpur_sf
    set block [ord::get_db_block]
    puts "netlist: $netlist, [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
      [llength [$block getBTerms]] ports"

    # supply connections
    # The timer knows no supply pins and drops them at the link, so they are
    # checked in the text, each against the supply pins of its cell's LEF.
    if {[string match *_pwr.v $netlist]} {
      set file [open $views_dir/$netlist]
      set text [read $file]
      close $file
      set checked 0
      set open {}
      foreach statement [split $text ";"] {
        if {![regexp {^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master_name inst body]} {
          continue
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
          continue
        }
        set connections [dict create]
        foreach {match pin net} [regexp -all -inline {\.\\?([^\s(]+)\s*\(\s*([^()]*?)\s*\)} $body] {
          dict set connections $pin $net
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
          }
          set pin [$mterm getName]
          if {![dict exists $connections $pin] || [dict get $connections $pin] ni $supplies} {
            lappend open $inst/$pin
          }
        }
        incr checked
      }
      if {$checked != [llength [$block getInsts]]} {
        error "$checked instances found in the text of $netlist, [llength [$block getInsts]] linked"
      }
      if {[llength $open] > 0} {
        error "[llength $open] supply pins are open in $netlist, first [lrange $open 0 9]"
      }
      puts "netlist: every supply pin of $checked instances is on VDD, VSS, IOVDD or IOVSS"
    }
  }

  liberty {
    set corner $::env(VIEWS_CORNER)
    read_liberty $views_dir/kanpur_sf_$corner.lib
    set cell [get_lib_cells -quiet kanpur_sf_$corner/kanpur_sf]
    if {$cell eq ""} {
      error "kanpur_sf_$corner.lib holds no cell kanpur_sf"
    }
    set pins {}
    foreach pin [get_lib_pins kanpur_sf_$corner/kanpur_sf/*] {
      lappend pins [get_property $pin name]
    }
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $views_dir/kanpur_sf.lef
    lassign [abstract_pins] master signals found_supplies
    # Liberty lists each bus and its bits, and the supplies as plain pins
    set expected [concat $signals $found_supplies]
    foreach name $signals {
      if {[regsub {\[[0-9]+\]$} $name {} bus] && $bus ni $expected} {
        lappend expected $bus
      }
    }
    compare_names "liberty pins against the abstract" [lsort $pins] [lsort $expected]
    puts "liberty: kanpur_sf_$corner, [llength $pins] pins and buses as in the abstract"
  }

  spef {
    set corner $::env(VIEWS_CORNER)
    read_cell_lefs
    read_corner_libs $corner
    read_verilog $views_dir/kanpur_sf.v
    link_design kanpur_sf
    read_spef $views_dir/kanpur_sf_$corner.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]

    # Pad nets join their pins by abutment and carry no wire, and the clock
    # tree's dummy loads and some tie cells drive nothing, so those drivers are
    # the only ones allowed to stay unannotated.
    set accepted 0
    set missed {}
    foreach line [lrange [split $text "\n"] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      if {[get_ports -quiet $name] ne ""} {
        incr accepted
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend missed $name
        continue
      }
      set net [$pin net]
      set loads 0
      if {$net ne "NULL"} {
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
          if {[[$pins next] is_load]} {
            incr loads
          }
        }
        $pins finish
      }
      if {$loads == 0 || [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr accepted
      } else {
        lappend missed $name
      }
    }
    puts [lindex [split $text "\n"] 0]
    if {[llength $missed] > 0} {
      error "[llength $missed] loaded drivers without parasitics, first [lrange $missed 0 9]"
    }
    puts "spef: kanpur_sf_$corner.spef on kanpur_sf.v, $accepted drivers without wires (pads, no loads)"
  }

  sdc {
    read_cell_lefs
    read_corner_libs slow
    read_verilog $views_dir/kanpur_sf.v
    link_design kanpur_sf
    set ::clock_tree_built 1
    set sdc $::env(VIEWS_SDC)
    sta::redirect_string_begin
    set status [catch {read_sdc $views_dir/$sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
      error "reading $sdc failed: $message"
    }
    set misses [regexp -all -line {^.*not found.*$} $text]
    if {$misses > 0} {
      error "$misses constraints in $sdc match nothing"
    }
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [get_name $clock]
    }
    puts "sdc: $sdc, clocks [lsort $clocks]"
  }

  default {
    error "unknown check $::env(VIEWS_CHECK)"
  }
}
