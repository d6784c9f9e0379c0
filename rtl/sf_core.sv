module sf_core #(
  parameter int PENDING_DEPTH = 48
) (
  input  logic [31:5] bus_a,
  input  logic [3:0]  bus_ap,
  input  logic [4:0]  bus_tt,
  input  logic [2:0]  bus_mid,
  input  logic        bus_way,
  input  logic        bus_ts_n,
  input  logic        bus_gbl_n,
  input  logic        bus_clk,
  output logic [3:0]  snp_en,
  output logic        rsp_shd_n,
  output logic        rsp_mod_n,
  output logic        rsp_rty_n,

  input  logic        core_clk,
  input  logic        rst_n,
  output logic        rdy,
  output logic        irq_n,

  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  logic        scan_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        bus_clock_root;
  logic        soft_reset;
  logic        soft_reset_synced;
  logic        filter_reset_n;
  logic        core_reset_synced;
  logic        bus_reset_synced;
  logic        answer_reset_synced;
  logic        core_reset_n;
  logic        bus_reset_n;
  logic        answer_reset_n;

  logic        test_write;
  logic [2:0]  test_write_data;
  logic [2:0]  test_read_data;
  logic        bist_run;

  logic [3:0]  answer_snoop;

  logic        tenure_valid;
  logic        tenure_pop;
  logic [26:0] tenure_line;
  logic [4:0]  tenure_type;
  logic [2:0]  tenure_master;
  logic        tenure_way;
  logic [4:0]  tenure_sequence;
  logic        tenure_parity_error;
  logic        tenure_conflict;
  logic        response_valid;
  logic [4:0]  response_sequence;
  logic [3:0]  response_snoop;
  logic        response_shared;
  logic        response_modified;
  logic        response_retry;
  logic        core_open;
  logic        lookup_ready;
  logic        register_irq_n;
  logic        late_response;

  logic        filter_enable;
  logic        scrub_enable;
  logic [3:0]  scrub_rate;
  logic        inject_armed;
  logic        inject_with_backup;
  logic [5:0]  inject_bit;
  logic [3:0]  inject_macro;
  logic [7:0]  inject_set;
  logic        inject_done;
  logic        open_request;
  logic        drained;
  logic [2:0]  held_sets;
  logic [5:0]  pending_count;

  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_expect;
  logic [9:0]  bist_fail;
  logic        bist_start;
  logic        bist_active;
  logic        bist_done;
  logic        bist_pass;
  logic [9:0]  bist_fail_flags;
  logic [7:0]  bist_first_set;
  logic [3:0]  bist_first_macro;
  logic        bist_failure;

  logic        event_tenure;
  logic [3:0]  event_snoop;
  logic        event_retry;
  logic        event_address_parity;
  logic        event_bank_parity;
  logic        event_backup_parity;
  logic        event_repair;
  logic        event_scrub_pass;
  logic        log_valid;
  logic [3:0]  log_source;
  logic [3:0]  log_macro;
  logic [7:0]  log_set;

  // scan muxes
  // scan insertion connects the chain ends and takes scan_en

  assign scan_in = bus_a[8:5];
  assign scan_out = 4'b0000;
  assign snp_en = scan_mode ? scan_out : answer_snoop;

  sf_clock_mux u_bus_clock_mux (
    .clock_0(bus_clk),
    .clock_1(core_clk),
    .select(scan_mode),
    .clock(bus_clock_root)
  );

  // resets

  // soft_reset is taken into the bus domain first, so that both domains are cleared just after
  // a bus_clk edge and the answer register never sees its inputs change between edges
  sf_sync u_filter_reset_sync (
    .clock(bus_clock_root),
    .reset_n(rst_n),
    .data_in(soft_reset),
    .data_out(soft_reset_synced)
  );

  // in scan mode the synchronizer shifts data, and the tester drives every reset from rst_n
  assign filter_reset_n = rst_n && (scan_mode || !soft_reset_synced);

  sf_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_n(filter_reset_n),
    .data_in(1'b1),
    .data_out(core_reset_synced)
  );

  sf_sync u_bus_reset_sync (
    .clock(bus_clock_root),
    .reset_n(filter_reset_n),
    .data_in(1'b1),
    .data_out(bus_reset_synced)
  );

  sf_sync u_answer_reset_sync (
    .clock(bus_clock_root),
    .reset_n(rst_n),
    .data_in(1'b1),
    .data_out(answer_reset_synced)
  );

  assign core_reset_n = scan_mode ? rst_n : core_reset_synced;
  assign bus_reset_n = scan_mode ? rst_n : bus_reset_synced;
  assign answer_reset_n = scan_mode ? rst_n : answer_reset_synced;

  // units

  sf_test_ctrl u_test (
    .clock(spi_sck),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .write(test_write),
    .write_data(test_write_data),
    .read_data(test_read_data),
    .soft_reset(soft_reset),
    .scan_mode(scan_mode),
    .bist_run(bist_run)
  );

  sf_bus_rx u_bus_rx (
    .bus_clock(bus_clock_root),
    .answer_reset_n(answer_reset_n),
    .bus_reset_n(bus_reset_n),
    .core_clock(core_clk),
    .core_reset_n(core_reset_n),
    .scan_mode(scan_mode),
    .bus_a(bus_a),
    .bus_ap(bus_ap),
    .bus_tt(bus_tt),
    .bus_mid(bus_mid),
    .bus_way(bus_way),
    .bus_ts_n(bus_ts_n),
    .bus_gbl_n(bus_gbl_n),
    .snp_en(answer_snoop),
    .rsp_shd_n(rsp_shd_n),
    .rsp_mod_n(rsp_mod_n),
    .rsp_rty_n(rsp_rty_n),
    .tenure_valid(tenure_valid),
    .tenure_pop(tenure_pop),
    .tenure_line(tenure_line),
    .tenure_type(tenure_type),
    .tenure_master(tenure_master),
    .tenure_way(tenure_way),
    .tenure_sequence(tenure_sequence),
    .tenure_parity_error(tenure_parity_error),
    .tenure_conflict(tenure_conflict),
    .response_valid(response_valid),
    .response_sequence(response_sequence),
    .response_snoop(response_snoop),
    .response_shared(response_shared),
    .response_modified(response_modified),
    .response_retry(response_retry),
    .core_open(core_open),
    .late_response(late_response)
  );

  sf_lookup #(.PENDING_DEPTH(PENDING_DEPTH)) u_lookup (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_mode(scan_mode),
    .tenure_valid(tenure_valid),
    .tenure_pop(tenure_pop),
    .tenure_line(tenure_line),
    .tenure_type(tenure_type),
    .tenure_master(tenure_master),
    .tenure_way(tenure_way),
    .tenure_sequence(tenure_sequence),
    .tenure_parity_error(tenure_parity_error),
    .tenure_conflict(tenure_conflict),
    .response_valid(response_valid),
    .response_sequence(response_sequence),
    .response_snoop(response_snoop),
    .response_shared(response_shared),
    .response_modified(response_modified),
    .response_retry(response_retry),
    .filter_enable(filter_enable),
    .scrub_enable(scrub_enable),
    .scrub_rate(scrub_rate),
    .inject_armed(inject_armed),
    .inject_with_backup(inject_with_backup),
    .inject_bit(inject_bit),
    .inject_macro(inject_macro),
    .inject_set(inject_set),
    .inject_done(inject_done),
    .open_request(open_request),
    .core_open(core_open),
    .ready(lookup_ready),
    .drained(drained),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail),
    .event_tenure(event_tenure),
    .event_snoop(event_snoop),
    .event_retry(event_retry),
    .event_address_parity(event_address_parity),
    .event_bank_parity(event_bank_parity),
    .event_backup_parity(event_backup_parity),
    .event_repair(event_repair),
    .event_scrub_pass(event_scrub_pass),
    .log_valid(log_valid),
    .log_source(log_source),
    .log_macro(log_macro),
    .log_set(log_set),
    .held_sets(held_sets),
    .pending_count(pending_count)
  );

  sf_mbist u_mbist (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .bist_run(bist_run),
    .drained(drained),
    .tenure_valid(tenure_valid),
    .open_request(open_request),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .fail_flags(bist_fail_flags),
    .first_fail_set(bist_first_set),
    .first_fail_macro(bist_first_macro),
    .failure(bist_failure)
  );

  sf_spi #(.PENDING_DEPTH(PENDING_DEPTH)) u_spi (
    .spi_clock(spi_sck),
    .chip_reset_n(rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_write(test_write),
    .test_write_data(test_write_data),
    .test_read_data(test_read_data),
    .core_clock(core_clk),
    .core_reset_n(core_reset_n),
    .scan_mode(scan_mode),
    .filter_enable(filter_enable),
    .scrub_enable(scrub_enable),
    .scrub_rate(scrub_rate),
    .inject_armed(inject_armed),
    .inject_with_backup(inject_with_backup),
    .inject_bit(inject_bit),
    .inject_macro(inject_macro),
    .inject_set(inject_set),
    .inject_done(inject_done),
    .ready(lookup_ready),
    .core_open(core_open),
    .held_sets(held_sets),
    .pending_count(pending_count),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail_flags(bist_fail_flags),
    .bist_first_set(bist_first_set),
    .bist_first_macro(bist_first_macro),
    .bist_failure(bist_failure),
    .late_response(late_response),
    .event_tenure(event_tenure),
    .event_snoop(event_snoop),
    .event_retry(event_retry),
    .event_address_parity(event_address_parity),
    .event_bank_parity(event_bank_parity),
    .event_backup_parity(event_backup_parity),
    .event_repair(event_repair),
    .event_scrub_pass(event_scrub_pass),
    .log_valid(log_valid),
    .log_source(log_source),
    .log_macro(log_macro),
    .log_set(log_set),
    .irq_n(register_irq_n)
  );

  // status pad registers
  // The flow clocks these two from the root of the core_clk tree, because the
  // output pad alone takes 4.5 ns into the board load.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rdy <= 1'b0;
      irq_n <= 1'b1;
    end else begin
      rdy <= lookup_ready;
      irq_n <= register_irq_n;
    end
  end

endmodule
