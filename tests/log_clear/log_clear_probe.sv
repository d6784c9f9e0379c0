`timescale 1ns / 1ps

module log_clear_probe;

  localparam logic [5:0] AddressControl = 6'h01;
  localparam logic [5:0] AddressLogStatus = 6'h08;

  logic        request_synced;
  logic        request_armed;
  logic        acknowledge;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  log_count;
  logic [15:0] log_lost;
  logic        late_pending;
  logic        bist_pending;
  logic        filter_enable;
  logic        log_valid;
  logic [3:0]  log_source;
  logic        late_response;
  logic        bist_failure;

  logic        take;
  logic        clear;
  logic        control_set;
  logic        lookup_log;
  logic        parity_log;
  logic        late_logging;
  logic [3:0]  count_after;
  logic        late_after;
  logic        bist_after;

  bit          check_next;
  bit          check_filter;
  int          clears;
  int          errors;
  int          meet_lookup;
  int          meet_parity;
  int          meet_late;
  int          meet_late_logging;
  int          meet_bist;
  int          meet_lookup_late_waiting;
  int          meet_parity_late_waiting;
  int          meet_bist_waiting;
  int          meet_control_late;

  // values of the cycle that ends at the next rising edge, sampled in its middle
  always @(negedge `LOG_CLEAR_CLOCK) begin
    request_synced = `LOG_CLEAR_REQUEST_SYNCED;
    request_armed = `LOG_CLEAR_REQUEST_ARMED;
    acknowledge = `LOG_CLEAR_ACKNOWLEDGE;
    request_write = `LOG_CLEAR_REQUEST_WRITE;
    request_address = `LOG_CLEAR_REQUEST_ADDRESS;
    request_data = `LOG_CLEAR_REQUEST_DATA;
    log_count = `LOG_CLEAR_LOG_COUNT;
    log_lost = `LOG_CLEAR_LOG_LOST;
    late_pending = `LOG_CLEAR_LATE_PENDING;
    bist_pending = `LOG_CLEAR_BIST_PENDING;
    filter_enable = `LOG_CLEAR_FILTER_ENABLE;
    log_valid = `LOG_CLEAR_LOG_VALID;
    log_source = `LOG_CLEAR_LOG_SOURCE;
    late_response = `LOG_CLEAR_LATE_RESPONSE;
    bist_failure = `LOG_CLEAR_BIST_FAILURE;

    if (check_next) begin
      if (log_count !== count_after || log_lost !== 16'd0) begin
        errors++;
        $display("log_clear_probe: %t clear left %0d entries and %0d lost, expected %0d and 0", $realtime,
                 log_count, log_lost, count_after);
      end
      if (late_after && late_pending !== 1'b1 || bist_after && bist_pending !== 1'b1) begin
        errors++;
        $display("log_clear_probe: %t clear dropped a waiting flag", $realtime);
      end
    end
    if (check_filter && filter_enable !== 1'b0) begin
      errors++;
      $display("log_clear_probe: %t CONTROL write won over a late response in its cycle", $realtime);
    end

    take = request_synced && request_armed && !acknowledge && request_write;
    clear = take && request_address == AddressLogStatus && request_data == {log_lost, 12'd0, log_count};
    control_set = take && request_address == AddressControl && request_data[0] && request_data[3];
    lookup_log = log_valid && log_source != 4'd4;
    parity_log = log_valid && log_source == 4'd4;
    late_logging = late_pending && !log_valid;

    // expected state after a clear: the events of its cycle in the emptied log, flags kept
    check_next = clear;
    count_after = {3'd0, log_valid || late_pending || bist_pending};
    late_after = late_response || late_pending && log_valid;
    bist_after = bist_failure || bist_pending && (log_valid || late_pending);
    check_filter = control_set && late_response;

    if (clear) begin
      clears++;
      if (lookup_log && !late_pending)
        meet("lookup error", meet_lookup);
      if (parity_log && !late_pending)
        meet("address parity error", meet_parity);
      if (late_response)
        meet("late response", meet_late);
      if (late_logging)
        meet("late response logged from its flag", meet_late_logging);
      if (bist_failure)
        meet("BIST failure", meet_bist);
      if (lookup_log && late_pending)
        meet("lookup error with a late response waiting", meet_lookup_late_waiting);
      if (parity_log && late_pending)
        meet("address parity error with a late response waiting", meet_parity_late_waiting);
      if (log_valid && bist_pending)
        meet("lookup error with a BIST failure waiting", meet_bist_waiting);
    end
    if (check_filter)
      meet("CONTROL write with filter_set against a late response", meet_control_late);
  end

  function automatic void meet(input string what, ref int count);
    count++;
    $display("log_clear_probe: %t %s in the same core cycle", $realtime, what);
  endfunction

  function automatic void required(input string what, input int count);
    $display("log_clear_probe: %0d %s", count, what);
    if (count == 0) begin
      errors++;
      $display("log_clear_probe: no %s", what);
    end
  endfunction

  // no pin can plant a failing macro, so BIST failures are counted and not required
  final begin
    $display("log_clear_probe: %0d LOG_STATUS writes carrying the value of the register", clears);
    required("clears meeting a lookup tag error", meet_lookup);
    required("clears meeting an address parity error", meet_parity);
    required("clears meeting a late response", meet_late);
    required("clears meeting a late response logged from its flag", meet_late_logging);
    required("clears meeting a lookup error with a late response waiting", meet_lookup_late_waiting);
    required("clears meeting an address parity error with a late response waiting", meet_parity_late_waiting);
    required("CONTROL writes with filter_set meeting a late response", meet_control_late);
    $display("log_clear_probe: %0d clears meeting a BIST failure, %0d with a BIST failure waiting (not required)",
             meet_bist, meet_bist_waiting);
    if (errors == 0) begin
      $display("LOG CLEAR PROBE PASS");
    end else begin
      $display("LOG CLEAR PROBE FAIL %0d", errors);
      $error("log_clear_probe failed");
    end
  end

endmodule
