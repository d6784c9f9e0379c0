module regs_check (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [31:0] first_data,
  input  logic [31:0] second_data,
  input  logic        inject_done,
  input  logic        ready,
  input  logic        core_open,
  input  logic [2:0]  held_sets,
  input  logic [5:0]  pending_count,
  input  logic        bist_start,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [9:0]  bist_fail_flags,
  input  logic [7:0]  bist_first_set,
  input  logic [3:0]  bist_first_macro,
  input  logic        bist_failure,
  input  logic        late_response,
  input  logic        event_tenure,
  input  logic [3:0]  event_snoop,
  input  logic        event_retry,
  input  logic        event_address_parity,
  input  logic        event_bank_parity,
  input  logic        event_backup_parity,
  input  logic        event_repair,
  input  logic        event_scrub_pass,
  input  logic        log_valid,
  input  logic [3:0]  log_source,
  input  logic [3:0]  log_macro,
  input  logic [7:0]  log_set
);

  logic        first_acknowledge, second_acknowledge;
  logic        first_acknowledge_error, second_acknowledge_error;
  logic [31:0] first_acknowledge_data, second_acknowledge_data;
  logic        first_filter_enable, second_filter_enable;
  logic        first_scrub_enable, second_scrub_enable;
  logic [3:0]  first_scrub_rate, second_scrub_rate;
  logic        first_inject_armed, second_inject_armed;
  logic        first_inject_with_backup, second_inject_with_backup;
  logic [5:0]  first_inject_bit, second_inject_bit;
  logic [3:0]  first_inject_macro, second_inject_macro;
  logic [7:0]  first_inject_set, second_inject_set;
  logic        first_irq_n, second_irq_n;

  sf_regs u_first (
    .*,
    .request_data(first_data),
    .acknowledge(first_acknowledge),
    .acknowledge_error(first_acknowledge_error),
    .acknowledge_data(first_acknowledge_data),
    .filter_enable(first_filter_enable),
    .scrub_enable(first_scrub_enable),
    .scrub_rate(first_scrub_rate),
    .inject_armed(first_inject_armed),
    .inject_with_backup(first_inject_with_backup),
    .inject_bit(first_inject_bit),
    .inject_macro(first_inject_macro),
    .inject_set(first_inject_set),
    .irq_n(first_irq_n)
  );

  sf_regs u_second (
    .*,
    .request_data(second_data),
    .acknowledge(second_acknowledge),
    .acknowledge_error(second_acknowledge_error),
    .acknowledge_data(second_acknowledge_data),
    .filter_enable(second_filter_enable),
    .scrub_enable(second_scrub_enable),
    .scrub_rate(second_scrub_rate),
    .inject_armed(second_inject_armed),
    .inject_with_backup(second_inject_with_backup),
    .inject_bit(second_inject_bit),
    .inject_macro(second_inject_macro),
    .inject_set(second_inject_set),
    .irq_n(second_irq_n)
  );

  // the spi_sck side proof shows that both words agree in every write request
  always @* begin
    assume (!request_write || first_data == second_data);
    assert (first_acknowledge == second_acknowledge);
    assert (first_acknowledge_error == second_acknowledge_error);
    assert (first_acknowledge_data == second_acknowledge_data);
    assert (first_filter_enable == second_filter_enable);
    assert (first_scrub_enable == second_scrub_enable);
    assert (first_scrub_rate == second_scrub_rate);
    assert (first_inject_armed == second_inject_armed);
    assert (first_inject_with_backup == second_inject_with_backup);
    assert (first_inject_bit == second_inject_bit);
    assert (first_inject_macro == second_inject_macro);
    assert (first_inject_set == second_inject_set);
    assert (first_irq_n == second_irq_n);
  end

endmodule
