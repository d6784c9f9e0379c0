source [file dirname [info script]]/setup.tcl

read_db $flow_dir/scan.odb
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Ring on TopMetal1 and TopMetal2 around the core, VSS inside and VDD
# outside, fed from the six core pads of each rail. Metal1 rails follow the
# rows, which stop at the keep-out and at the macros. TopMetal1 straps run
# north to south, TopMetal2 straps east to west, and the obstruction over the
# keep-out cuts both.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -starts_with GROUND -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -spacing 10.0 -pitch 100.0 \
  -offset 40.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 10.0 -pitch 100.0 \
  -offset 40.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# macro grid
# One Metal5 pair per macro crosses its Metal4 supply pins. Both straps lie in
# the band where VDDARRAY! runs in either orientation (45.5 um to 73.3 um from
# the macro's lower edge), and the pair takes 8 um of Metal5, so that signals
# keep the rest of that layer over the macros.
define_pdn_grid -name macro_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro_grid -layer Metal5 -width 4.0 -spacing 6.0 -pitch 118.0 \
  -offset 50.0 -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen -failed_via_report $flow_dir/pdn_failed_vias.rpt

# pad connections
# pdngen joins the ring to a pad over the pad on TopMetal2, which it cannot do
# on a VDD pad (its own TopMetal2 pin lies over the rail) nor on the north and
# south sides at all. Those connections are drawn here. A VDD pad gets a
# TopMetal2 strap from its TopMetal2 pin straight to the outer ring.
# A north or south VSS pad gets a TopMetal1 strap from its inner rail, under
# the VDD ring, to the inner ring. Where a strap crosses its ring on the other
# top layer, a TopVia2 array joins them.
#
# A strap is at most 20 um wide and covers the grid straps of its own net that
# it meets, so that no merged shape exceeds the 30 um that TopMetal1 and
# TopMetal2 may have without slits. A core pad carries about 16 mA, a tenth of
# what such a strap may carry. Where a grid strap meets the ring under a pad
# strap, pdngen has placed a TopVia2 array of its own, and the pad strap's
# array leaves out every cut that would come within the cut spacing of it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch 1960
set via_margin 1000
set via_size 900
set via_spacing 1060
set clearance 5000
set strap_width 20000

proc pad_rect {pad shape} {
  set box [$pad getBBox]
  set height [[$pad getMaster] getHeight]
  lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
  switch [$pad getOrient] {
    R0 {return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]}
    MX {return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $height - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $height - $y0}]]}
    R90 {return [list [expr {[$box xMin] + $height - $y1}] [expr {[$box yMin] + $x0}] [expr {[$box xMin] + $height - $y0}] [expr {[$box yMin] + $x1}]]}
    MXR90 {return [list [expr {[$box xMin] + $y0}] [expr {[$box yMin] + $x0}] [expr {[$box xMin] + $y1}] [expr {[$box yMin] + $x1}]]}
  }
  error "unexpected orientation [$pad getOrient] of [$pad getName]"
}

foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$pad getBBox]
  if {[$box yMax] < [$core yMin]} {
    set side south
  } elseif {[$box yMin] > [$core yMax]} {
    set side north
  } elseif {[$box xMax] < [$core xMin]} {
    set side west
  } else {
    set side east
  }
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [$block findNet VDD]
    set other [$block findNet VSS]
    set layer [$tech findLayer TopMetal2]
  } elseif {$side in {north south}} {
    set net [$block findNet VSS]
    set other [$block findNet VDD]
    set layer [$tech findLayer TopMetal1]
  } else {
    continue
  }
  set vertical [expr {$side in {north south}}]

  # the pin shape on the strap layer that lies nearest the core
  set pin {}
  foreach mpin [[[$pad findITerm [string tolower [$net getName]]] getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $layer && ($pin eq {} || [$shape yMax] > [lindex $pin 3])} {
        set pin [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set pin_shape $shape
      }
    }
  }
  lassign [pad_rect $pad $pin_shape] pin_x0 pin_y0 pin_x1 pin_y1

  # the ring segment of the pad's own net on that side
  set ring_layer [expr {$vertical ? "TopMetal2" : "TopMetal1"}]
  set ring {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING" || [[$wire getTechLayer] getName] ne $ring_layer} {
        continue
      }
      set outside [switch $side {
        south {expr {[$wire yMax] <= [$core yMin]}}
        north {expr {[$wire yMin] >= [$core yMax]}}
        west {expr {[$wire xMax] <= [$core xMin]}}
        east {expr {[$wire xMin] >= [$core xMax]}}
      }]
      if {$outside} {
        set ring [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  lassign $ring ring_x0 ring_y0 ring_x1 ring_y1
  switch $side {
    south {set strap [list $pin_x0 $pin_y0 $pin_x1 $ring_y1]}
    north {set strap [list $pin_x0 $ring_y0 $pin_x1 $pin_y1]}
    west {set strap [list $pin_x0 $pin_y0 $ring_x1 $pin_y1]}
    east {set strap [list $ring_x0 $pin_y0 $pin_x1 $pin_y1]}
  }

  # narrow the strap to miss shapes of the other net on its layer
  lassign $strap x0 y0 x1 y1
  set low [expr {$vertical ? $x0 : $y0}]
  set high [expr {$vertical ? $x1 : $y1}]
  foreach swire [$other getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      if {[$wire xMax] + $clearance <= $x0 || [$wire xMin] - $clearance >= $x1 || [$wire yMax] + $clearance <= $y0 || [$wire yMin] - $clearance >= $y1} {
        continue
      }
      set wire_low [expr {$vertical ? [$wire xMin] : [$wire yMin]}]
      set wire_high [expr {$vertical ? [$wire xMax] : [$wire yMax]}]
      if {$wire_low - $low > $high - $wire_high} {
        set high [expr {min($high, $wire_low - $clearance)}]
      } else {
        set low [expr {max($low, $wire_high + $clearance)}]
      }
    }
  }
  if {$high - $low < 10000} {
    error "no room for the [$net getName] strap of [$pad getName]"
  }

  # narrow the strap to its width limit, centred in the room left but over
  # the grid straps of its own net
  set keep_low $high
  set keep_high $low
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire getWireShapeType] eq "RING"} {
        continue
      }
      if {[$wire xMax] <= $x0 || [$wire xMin] >= $x1 || [$wire yMax] <= $y0 || [$wire yMin] >= $y1} {
        continue
      }
      set wire_low [expr {$vertical ? [$wire xMin] : [$wire yMin]}]
      set wire_high [expr {$vertical ? [$wire xMax] : [$wire yMax]}]
      set keep_low [expr {min($keep_low, max($wire_low, $low))}]
      set keep_high [expr {max($keep_high, min($wire_high, $high))}]
    }
  }
  if {$high - $low > $strap_width} {
    set start [expr {($low + $high - $strap_width) / 2}]
    if {$keep_high > $keep_low} {
      if {$keep_high - $keep_low > $strap_width} {
        error "the grid straps under the [$net getName] strap of [$pad getName] span more than its width"
      }
      set start [expr {max(min($start, $keep_low), $keep_high - $strap_width)}]
    }
    set start [expr {min(max($start, $low), $high - $strap_width)}]
    set low $start
    set high [expr {$start + $strap_width}]
  }
  if {$vertical} {
    set strap [list $low $y0 $high $y1]
  } else {
    set strap [list $x0 $low $x1 $high]
  }

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer {*}$strap STRIPE
  if {[$layer getName] ne $ring_layer} {
    lassign $strap x0 y0 x1 y1
    set x0 [expr {max($x0, $ring_x0) + $via_margin}]
    set x1 [expr {min($x1, $ring_x1) - $via_margin}]
    set y0 [expr {max($y0, $ring_y0) + $via_margin}]
    set y1 [expr {min($y1, $ring_y1) - $via_margin}]
    set columns [expr {($x1 - $x0) / $via_pitch + 1}]
    set rows [expr {($y1 - $y0) / $via_pitch + 1}]
    set x_start [expr {($x0 + $x1 - ($columns - 1) * $via_pitch) / 2}]
    set y_start [expr {($y0 + $y1 - ($rows - 1) * $via_pitch) / 2}]

    # TopVia2 arrays that pdngen placed in the crossing
    set taken {}
    foreach other_swire [$net getSWires] {
      foreach wire [$other_swire getWires] {
        if {![$wire isVia] || [$wire xMax] < $x0 || [$wire xMin] > $x1 || [$wire yMax] < $y0 || [$wire yMin] > $y1} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend taken [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }

    set reach [expr {$via_size / 2 + $via_spacing}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_start + $column * $via_pitch}]
        set y [expr {$y_start + $row * $via_pitch}]
        set free 1
        foreach box $taken {
          lassign $box bx0 by0 bx1 by1
          if {$x + $reach > $bx0 && $x - $reach < $bx1 && $y + $reach > $by0 && $y - $reach < $by1} {
            set free 0
          }
        }
        if {$free} {
          odb::dbSBox_create $swire $top_via $x $y STRIPE
        }
      }
    }
  }
}

# every core supply pad must have a strap of its own net over it
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
  set joined 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
        continue
      }
      set box [$pad getBBox]
      if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
        set joined 1
      }
    }
  }
  if {!$joined} {
    error "pad [$pad getName] is not joined to the [$net getName] ring"
  }
}

# stops on any unconnected shape or instance
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/pdn_$net.rpt
}
check_supply_pins
write_db $flow_dir/pdn.odb
