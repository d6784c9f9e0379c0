set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# one timing corner per session
# With both corners loaded, a view written for the fast corner takes the
# slow corner's delays, so each session reads the Liberty of its own corner.
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_lib slow_1p08V_125C
    set io_lib sg13g2_io_slow_1p08V_3p0V_125C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set sram_lib fast_1p32V_m55C
    set io_lib sg13g2_io_fast_1p32V_3p6V_m40C
  }
  default {
    error "unknown corner $corner"
  }
}
read_liberty $platform/lib/$cell_lib.lib
foreach sram $srams {
  read_liberty $sram_ref/lib/${sram}_$sram_lib.lib
}
read_liberty $io_ref/lib/$io_lib.lib
