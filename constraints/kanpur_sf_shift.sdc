# scan clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# bus clock root
# In scan mode the clock mux passes core_clk to every bus-side register. That branch is named as a
# clock of its own so that its registers are judged against their own tree.
create_generated_clock -name core_clk_bus_root -source [get_ports core_clk] -master_clock core_clk -divide_by 1 -combinational [get_pins *u_bus_clock_mux?u_mux/X]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk_bus_root]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk_bus_root]

# bus clock
create_clock -name bus_clk -period 20.0 [get_ports bus_clk]
set_clock_uncertainty -setup 0.6 [get_clocks bus_clk]
set_clock_uncertainty -hold 0.05 [get_clocks bus_clk]

# tester inputs
set tester_inputs [get_ports {bus_a[*] bus_ap[*] bus_tt[*] bus_mid[*] bus_way bus_ts_n bus_gbl_n}]
set_input_delay -clock core_clk -max 20.0 $tester_inputs
set_input_delay -clock core_clk -min 10.0 $tester_inputs

# tester outputs
set tester_outputs [get_ports {snp_en[*] rsp_shd_n rsp_mod_n rsp_rty_n rdy irq_n}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# spi clock
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# spi port
set_input_delay -clock spi_sck -max 25.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# scan on
# Scan mode needs test_mode high and the scan-mode register set. It moves the bus clock root to
# core_clk, puts the chains on the bus_a[8:5] and snp_en pads and takes every reset from rst_n.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins *u_test?scan_select*/Q]
# check_setup traces clocks past case analysis, so the bus_clk input of the mux is cut as well.
set_disable_timing -from A0 -to X [get_cells *u_bus_clock_mux?u_mux]
# This mode times the shift alone, with scan_en high throughout.
set_case_analysis 1 [get_ports scan_en]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# bus to core
# Tenure FIFO write pointer, Gray coded, into its two-flop synchronizer. The bound keeps the skew
# between bits under one core period, so at most one bit is in flight.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins *u_tenure_fifo?u_write_gray_sync?first_stage*/D]
set_false_path -hold -to [get_pins *u_tenure_fifo?u_write_gray_sync?first_stage*/D]
# A tenure FIFO word is written at the same bus edge as its pointer and read only after the
# pointer has passed both core synchronizer stages. The bound ends at the reading clock, so the
# scan step out of a word keeps its hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells *u_tenure_fifo?gen_word*word?*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *u_tenure_fifo?gen_word*word?*] -to [get_clocks core_clk]
# Response FIFO read pointer, Gray coded, back into the core.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins *u_response_fifo?u_read_gray_sync?first_stage*/D]
set_false_path -hold -to [get_pins *u_response_fifo?u_read_gray_sync?first_stage*/D]
# Late-response toggle into its synchronizer. It changes at most once a bus cycle, and the core
# takes every change.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins *u_late_sync?first_stage*/D]
set_false_path -hold -to [get_pins *u_late_sync?first_stage*/D]

# core to bus
# Response FIFO write pointer, Gray coded, into the bus domain.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins *u_response_fifo?u_write_gray_sync?first_stage*/D]
set_false_path -hold -to [get_pins *u_response_fifo?u_write_gray_sync?first_stage*/D]
# A response FIFO word is read only after its pointer has passed both bus synchronizer stages.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells *u_response_fifo?gen_word*word?*] -to [get_clocks core_clk_bus_root]
set_false_path -hold -from [get_cells *u_response_fifo?gen_word*word?*] -to [get_clocks core_clk_bus_root]
# Tenure FIFO read pointer, Gray coded, back into the bus domain.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins *u_tenure_fifo?u_read_gray_sync?first_stage*/D]
set_false_path -hold -to [get_pins *u_tenure_fifo?u_read_gray_sync?first_stage*/D]
# core_open is a level that changes only at a reset, a BIST start or the end of a directory clear.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins *u_open_sync?first_stage*/D]
set_false_path -hold -to [get_pins *u_open_sync?first_stage*/D]

# spi to core
# Request level of the four-phase handshake into its synchronizer.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins *u_request_sync?first_stage*/D]
set_false_path -hold -to [get_pins *u_request_sync?first_stage*/D]
# Address, direction and write data change no later than the request and hold until spi_cs_n
# rises, which for a write frame comes after bit 48, eight spi_sck periods after the request.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells *u_shift?*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *u_shift?*] -to [get_clocks core_clk]
# bist_run is a static control into its synchronizer. The core sequences the BIST entry and exit.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins *u_run_sync?first_stage*/D]
set_false_path -hold -to [get_pins *u_run_sync?first_stage*/D]

# spi to bus
# Filter reset level into its synchronizer. It holds for many bus cycles.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins *u_filter_reset_sync?first_stage*/D]
set_false_path -hold -to [get_pins *u_filter_reset_sync?first_stage*/D]

# core to spi
# Acknowledge level of the handshake into its synchronizer.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins *u_acknowledge_sync?first_stage*/D]
set_false_path -hold -to [get_pins *u_acknowledge_sync?first_stage*/D]
# Read data and error flag are registered at the acknowledge and held until the next request, so
# they are stable when the SPI side samples them after the synchronized acknowledge.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells *u_regs?*] -to [get_clocks spi_sck]
set_false_path -hold -from [get_cells *u_regs?*] -to [get_clocks spi_sck]

# asynchronous inputs
# In scan mode rst_n drives every register's reset directly, past the synchronizers, as the
# tester's asynchronous reset.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
