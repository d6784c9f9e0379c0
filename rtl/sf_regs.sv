module sf_regs #(
  parameter int PENDING_DEPTH = 48
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_mode,

  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        acknowledge_error,
  output logic [31:0] acknowledge_data,

  output logic        filter_enable,
  output logic        scrub_enable,
  output logic [3:0]  scrub_rate,
  output logic        inject_armed,
  output logic        inject_with_backup,
  output logic [5:0]  inject_bit,
  output logic [3:0]  inject_macro,
  output logic [7:0]  inject_set,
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
  input  logic [7:0]  log_set,

  output logic        irq_n
);

  localparam logic [5:0] AddressId = 6'h00;
  localparam logic [5:0] AddressControl = 6'h01;
  localparam logic [5:0] AddressStatus = 6'h02;
  localparam logic [5:0] AddressBist = 6'h03;
  localparam logic [5:0] AddressPending = 6'h04;
  localparam logic [5:0] AddressInject = 6'h05;
  localparam logic [5:0] AddressLogStatus = 6'h08;
  localparam logic [5:0] AddressLog = 6'h10;
  localparam logic [5:0] AddressCounter = 6'h20;

  localparam logic [31:0] Identity = 32'h4B53_4631;
  localparam int Counters = 11;
  localparam int LogDepth = 8;

  logic        request_synced;
  logic        request_armed;
  logic        take;
  logic        write_take;
  logic        control_write;
  logic        inject_write;
  logic        log_status_write;
  logic        log_clear;
  logic        clear_refused;
  logic        counter_clear;
  logic [31:0] read_value;
  logic        address_known;
  logic        address_writable;
  logic        acknowledge_clock;

  logic [6:0]  irq_enable;
  logic [5:0]  pending_most;

  logic [Counters-1:0] counter_event;
  logic [31:0]         counter [Counters];

  logic        late_pending;
  logic        bist_pending;
  logic        log_event;
  logic [15:0] log_new;
  logic [3:0]  log_count;
  logic [15:0] log_lost;
  logic [31:0] log_entry [LogDepth];
  logic        irq_pending;

  // request from the SPI clock domain

  sf_sync u_request_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(request),
    .data_out(request_synced)
  );

  // a request that was already high when the reset ended may be half done on the SPI side, so it
  // is taken only after it has been seen low once
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_armed <= 1'b0;
    end else if (!request_synced) begin
      request_armed <= 1'b1;
    end
  end

  assign take = request_synced && request_armed && !acknowledge;
  assign write_take = take && request_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end
  end

  // read decode

  always_comb begin
    read_value = '0;
    address_known = 1'b1;
    address_writable = 1'b0;
    if (request_address == AddressId) begin
      read_value = Identity;
    end else if (request_address == AddressControl) begin
      read_value[0] = filter_enable;
      read_value[1] = scrub_enable;
      read_value[7:4] = scrub_rate;
      read_value[14:8] = irq_enable;
      address_writable = 1'b1;
    end else if (request_address == AddressStatus) begin
      read_value[0] = ready;
      read_value[1] = core_open;
      read_value[2] = filter_enable;
      read_value[3] = bist_active;
      read_value[10:8] = held_sets;
    end else if (request_address == AddressBist) begin
      read_value[0] = bist_done;
      read_value[1] = bist_pass;
      read_value[11:2] = bist_fail_flags;
      read_value[23:16] = bist_first_set;
    end else if (request_address == AddressPending) begin
      read_value[5:0] = pending_count;
      read_value[13:8] = pending_most;
      read_value[21:16] = 6'(PENDING_DEPTH);
    end else if (request_address == AddressInject) begin
      read_value[5:0] = inject_bit;
      read_value[11:8] = inject_macro;
      read_value[23:16] = inject_set;
      read_value[30] = inject_with_backup;
      read_value[31] = inject_armed;
      address_writable = 1'b1;
    end else if (request_address == AddressLogStatus) begin
      read_value[3:0] = log_count;
      read_value[4] = clear_refused;
      read_value[31:16] = log_lost;
      address_writable = 1'b1;
    end else if (request_address[5:3] == AddressLog[5:3]) begin
      if (4'(request_address[2:0]) < log_count) begin
        read_value = log_entry[request_address[2:0]];
      end
    end else if (request_address[5:4] == AddressCounter[5:4] && request_address[3:0] < 4'(Counters)) begin
      read_value = counter[request_address[3:0]];
      address_writable = 1'b1;
    end else begin
      address_known = 1'b0;
    end
  end

  sf_clock_gate u_acknowledge_gate (
    .clock(clock),
    .enable(take),
    .test_enable(scan_mode),
    .gated_clock(acknowledge_clock)
  );

  always_ff @(posedge acknowledge_clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge_data <= '0;
      acknowledge_error <= 1'b0;
    end else begin
      acknowledge_data <= read_value;
      acknowledge_error <= !address_known || (request_write && !address_writable);
    end
  end

  // CONTROL and INJECT

  assign control_write = write_take && request_address == AddressControl;
  assign inject_write = write_take && request_address == AddressInject;
  assign counter_clear = control_write && request_data[17];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      filter_enable <= 1'b0;
    end else if (late_response || bist_start) begin
      filter_enable <= 1'b0;
    end else if (control_write && !request_data[0]) begin
      filter_enable <= 1'b0;
    end else if (control_write && request_data[3]) begin
      filter_enable <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scrub_enable <= 1'b0;
      scrub_rate <= '0;
      irq_enable <= '0;
    end else if (control_write) begin
      scrub_enable <= request_data[1];
      scrub_rate <= request_data[7:4];
      irq_enable <= request_data[14:8];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
      inject_with_backup <= 1'b0;
      inject_bit <= '0;
      inject_macro <= '0;
      inject_set <= '0;
    end else if (inject_write) begin
      inject_armed <= request_data[31];
      inject_with_backup <= request_data[30];
      inject_bit <= request_data[5:0];
      inject_macro <= request_data[11:8];
      inject_set <= request_data[23:16];
    end else if (inject_done) begin
      inject_armed <= 1'b0;
    end
  end

  // pending table high-water mark

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_most <= '0;
    end else if (counter_clear) begin
      pending_most <= '0;
    end else if (pending_count > pending_most) begin
      pending_most <= pending_count;
    end
  end

  // counters

  assign counter_event = {event_scrub_pass, event_repair, event_backup_parity, event_bank_parity,
                          event_address_parity, event_retry, event_snoop, event_tenure};

  for (genvar i = 0; i < Counters; i++) begin : gen_counter
    logic        counter_write;
    logic        counter_clock;
    logic [31:0] count;

    assign counter_write = write_take && request_address == AddressCounter + 6'(i);

    sf_clock_gate u_gate (
      .clock(clock),
      .enable(counter_event[i] || counter_write || counter_clear),
      .test_enable(scan_mode),
      .gated_clock(counter_clock)
    );

    always_ff @(posedge counter_clock or negedge reset_n) begin
      if (!reset_n) begin
        count <= '0;
      end else if (counter_clear) begin
        count <= '0;
      end else if (counter_write) begin
        count <= request_data;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // error log
  // late responses and BIST failures wait in a flag while the lookup logs, so no error of a busy
  // cycle is lost

  // a clear is a write of LOG_STATUS that acts only if it still matches, so an error logged after
  // software read the log is never wiped unread
  assign log_status_write = write_take && request_address == AddressLogStatus;
  assign log_clear = log_status_write && request_data == {log_lost, 11'd0, clear_refused, log_count};

  // clear_refused tells software whether its last write of LOG_STATUS was refused: a write that
  // does not match sets it, one that empties the log clears it, and so does every reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_refused <= 1'b0;
    end else if (log_status_write) begin
      clear_refused <= !log_clear;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      late_pending <= 1'b0;
      bist_pending <= 1'b0;
    end else begin
      late_pending <= late_response || (late_pending && log_valid);
      bist_pending <= bist_failure || (bist_pending && (log_valid || late_pending));
    end
  end

  always_comb begin
    if (log_valid) begin
      log_new = {log_source, log_macro, log_set};
    end else if (late_pending) begin
      log_new = {4'd5, 4'd0, 8'd0};
    end else begin
      log_new = {4'd7, bist_first_macro, bist_first_set};
    end
  end

  assign log_event = log_valid || late_pending || bist_pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      log_count <= '0;
      log_lost <= '0;
    end else if (log_clear) begin
      log_count <= {3'd0, log_event};
      log_lost <= '0;
    end else if (log_event) begin
      if (log_count != 4'(LogDepth)) begin
        log_count <= log_count + 4'd1;
      end else if (log_lost != 16'hFFFF) begin
        log_lost <= log_lost + 16'd1;
      end
    end
  end

  // entries at or above log_count read as zero, so they need no reset
  for (genvar i = 0; i < LogDepth; i++) begin : gen_log
    localparam bit First = i == 0;
    logic        entry_clock;
    logic [31:0] entry;

    // a clear that meets an event writes the event into entry 0
    sf_clock_gate u_gate (
      .clock(clock),
      .enable(log_event && (log_count == 4'(i) || (First && log_clear))),
      .test_enable(scan_mode),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {log_new, counter[0][15:0]};
    end

    assign log_entry[i] = entry;
  end

  // interrupt

  always_comb begin
    irq_pending = 1'b0;
    for (int i = 0; i < LogDepth; i++) begin
      if (4'(i) < log_count && log_entry[i][31:28] != 4'd0 && log_entry[i][31:28] <= 4'd7
          && irq_enable[log_entry[i][30:28] - 3'd1]) begin
        irq_pending = 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq_n <= 1'b1;
    end else begin
      irq_n <= !irq_pending;
    end
  end

endmodule
