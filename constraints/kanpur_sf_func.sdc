# core clock
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# status outputs
set_output_delay -clock core_clk -max 0.0 [get_ports {rdy irq_n}]
set_output_delay -clock core_clk -min 0.0 [get_ports {rdy irq_n}]

# bus clock
create_clock -name bus_clk -period 20.0 [get_ports bus_clk]
set_clock_uncertainty -setup 0.6 [get_clocks bus_clk]
set_clock_uncertainty -hold 0.05 [get_clocks bus_clk]

# bus inputs
set bus_inputs [get_ports {bus_a[*] bus_ap[*] bus_tt[*] bus_mid[*] bus_way bus_ts_n bus_gbl_n}]
set_input_delay -clock bus_clk -max 9.0 $bus_inputs
set_input_delay -clock bus_clk -min 2.0 $bus_inputs

# bus outputs
set bus_outputs [get_ports {snp_en[*] rsp_shd_n rsp_mod_n rsp_rty_n}]
set_output_delay -clock bus_clk -max 8.0 $bus_outputs
set_output_delay -clock bus_clk -min -2.0 $bus_outputs

# spi clock
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# spi port
set_input_delay -clock spi_sck -max 25.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# scan off
# The scan-mode register holds the bus clock mux on bus_clk, the scan pad muxes on the bus and the
# reset bypass on the synchronized resets. Scan mode is a tester setup, entered through SPI.
set_case_analysis 0 [get_pins *u_test?scan_select*/Q]
# check_setup traces clocks past case analysis, so the core_clk input of the mux is cut as well.
set_disable_timing -from A1 -to X [get_cells *u_bus_clock_mux?u_mux]
# scan_en is driven only by the tester during shift and capture.
set_case_analysis 0 [get_ports scan_en]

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
# The synchronized filter reset asserts the core reset synchronizer at once, just after a bus_clk
# edge, and the core leaves reset through the synchronizer's two stages.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells *u_filter_reset_sync?data_out*] -to [get_pins *u_core_reset_sync?*/RESET_B]
set_false_path -hold -from [get_cells *u_filter_reset_sync?data_out*] -to [get_pins *u_core_reset_sync?*/RESET_B]

# core to bus
# Response FIFO write pointer, Gray coded, into the bus domain.
set_max_delay 7.5 -ignore_clock_latency -to [get_pins *u_response_fifo?u_write_gray_sync?first_stage*/D]
set_false_path -hold -to [get_pins *u_response_fifo?u_write_gray_sync?first_stage*/D]
# A response FIFO word is read only after its pointer has passed both bus synchronizer stages.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells *u_response_fifo?gen_word*word?*] -to [get_clocks bus_clk]
set_false_path -hold -from [get_cells *u_response_fifo?gen_word*word?*] -to [get_clocks bus_clk]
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
# rst_n asserts every domain at once and each domain leaves reset through its own synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# test_mode is static. Outside scan mode it reaches only the write of the TEST register.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
