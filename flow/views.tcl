set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set io_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

read_db $flow_dir/final.odb
file mkdir $views_dir

# netlists
# Filler cells hold no logic and no device, so they are left out of every
# netlist. The bond pads stay, because each one carries its pad's signal.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $views_dir/kanpur_sf.v
write_verilog -include_pwr_gnd -remove_cells $fillers $views_dir/kanpur_sf_pwr.v

# lvs netlist
# Fillers are kept here, because the I/O fillers and corner cells hold
# substrate ties that LVS extracts. The bond pad has no devices and no CDL
# entry, so it is given an empty subcircuit with its one pin.
set bondpad_cdl $views_dir/bondpad_70x70.cdl
set text [open $bondpad_cdl w]
puts $text ".SUBCKT bondpad_70x70 pad"
puts $text ".ENDS"
close $text
write_cdl -include_fillers -masters [list $cell_ref/cdl/sg13g2_stdcell.cdl $io_ref/cdl/sg13g2_io.cdl \
  $sram_ref/cdl/RM_IHPSG13_1P_256x48_c2_bm_bist.cdl $sram_ref/cdl/RM_IHPSG13_1P_256x32_c2_bm_bist.cdl \
  $bondpad_cdl] $views_dir/kanpur_sf.cdl
file delete $bondpad_cdl

# abstract
write_abstract_lef $views_dir/kanpur_sf.lef
