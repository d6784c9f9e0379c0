module backup_check (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        tenure_valid,
  input  logic [26:0] tenure_line,
  input  logic [4:0]  tenure_type,
  input  logic [2:0]  tenure_master,
  input  logic        tenure_way,
  input  logic [4:0]  tenure_sequence,
  input  logic        tenure_parity_error,
  input  logic        tenure_conflict,
  input  logic        filter_enable,
  input  logic        scrub_enable,
  input  logic [3:0]  scrub_rate,
  input  logic        inject_armed,
  input  logic        inject_with_backup,
  input  logic [5:0]  inject_bit,
  input  logic [3:0]  inject_macro,
  input  logic [7:0]  inject_set,
  input  logic        bist_run
);

  logic       tenure_pop;
  logic       open_request;
  logic       drained;
  logic       bist_enable;
  logic       bist_memory_enable;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_address;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic [9:0] bist_fail;

  // core_clk side of sf_core without the bus receiver and the register file
  sf_lookup u_lookup (
    .clock(clock),
    .reset_n(reset_n),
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
    .response_valid(),
    .response_sequence(),
    .response_snoop(),
    .response_shared(),
    .response_modified(),
    .response_retry(),
    .filter_enable(filter_enable),
    .scrub_enable(scrub_enable),
    .scrub_rate(scrub_rate),
    .inject_armed(inject_armed),
    .inject_with_backup(inject_with_backup),
    .inject_bit(inject_bit),
    .inject_macro(inject_macro),
    .inject_set(inject_set),
    .inject_done(),
    .open_request(open_request),
    .core_open(),
    .ready(),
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
    .event_tenure(),
    .event_snoop(),
    .event_retry(),
    .event_address_parity(),
    .event_bank_parity(),
    .event_backup_parity(),
    .event_repair(),
    .event_scrub_pass(),
    .log_valid(),
    .log_source(),
    .log_macro(),
    .log_set(),
    .held_sets(),
    .pending_count()
  );

  sf_mbist u_mbist (
    .clock(clock),
    .reset_n(reset_n),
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
    .bist_start(),
    .bist_active(),
    .bist_done(),
    .bist_pass(),
    .fail_flags(),
    .first_fail_set(),
    .first_fail_macro(),
    .failure()
  );

  // backup macro 0 pins
  logic macro_enable;
  logic macro_write;
  logic macro_read;
  logic macro_bist_enable;
  logic macro_bist_memory_enable;
  logic macro_bist_read;

  assign macro_enable = u_lookup.gen_backup[0].u_sram.enable;
  assign macro_write = u_lookup.gen_backup[0].u_sram.write;
  assign macro_read = u_lookup.gen_backup[0].u_sram.read;
  assign macro_bist_enable = u_lookup.gen_backup[0].u_sram.bist_enable;
  assign macro_bist_memory_enable = u_lookup.gen_backup[0].u_sram.bist_memory_enable;
  assign macro_bist_read = u_lookup.gen_backup[0].u_sram.bist_read;

  // with A_REN held high in write slots, A_DOUT of backup macro 0 differs from a write until
  // the next read, so every register that uses it must sample it in the cycle after a read
  logic read_access;
  logic [3:1] read_access_before;

  assign read_access = macro_bist_enable ? (macro_bist_memory_enable && macro_bist_read)
                                         : (macro_enable && macro_read && !macro_write);

  always_ff @(posedge clock) begin
    read_access_before <= {read_access_before[2:1], read_access};
  end

  // the receiver holds new tenures off from the drained check until the core reopens
  logic [3:0] bist_state;

  assign bist_state = u_mbist.state;

  always @* begin
    assume (!tenure_valid || bist_state <= 4'd1);
  end

  // readers of backup_read_register[0] and of the repair registers of banks 0 to 3
  always @* begin
    assert (!u_lookup.l2_lookup_valid || read_access_before[2]);
    assert (!u_lookup.l3_apply_repair || read_access_before[3]);
    assert (!bist_compare || read_access_before[2]);
  end

endmodule
