`timescale 1ns / 1ps

module filter_reset_probe;

  localparam int Bins = 20;

  logic       chip_reset_n;
  logic       bus_clock;
  logic       soft_reset;
  logic       bus_reset_n;
  logic       due_filled;
  logic [6:0] due_response;
  logic [1:0] due_answer;
  logic       tenure_full;
  logic [4:0] sequence_number;
  logic [6:0] record_wait;
  logic [6:0] record_filled;

  assign chip_reset_n = `FILTER_RESET_CHIP_RESET_N;
  assign bus_clock = `FILTER_RESET_BUS_CLOCK;
  assign soft_reset = `FILTER_RESET_SOFT_RESET;
  assign bus_reset_n = `FILTER_RESET_BUS_RESET_N;
  assign due_filled = `FILTER_RESET_DUE_FILLED;
  assign due_response = `FILTER_RESET_DUE_RESPONSE;
  assign due_answer = `FILTER_RESET_DUE_ANSWER;
  assign tenure_full = `FILTER_RESET_TENURE_FULL;
  assign sequence_number = `FILTER_RESET_SEQUENCE;
  assign record_wait = `FILTER_RESET_RECORD_WAIT;
  assign record_filled = `FILTER_RESET_RECORD_FILLED;

  realtime last_rise = -1.0;
  realtime period;
  bit      in_flight;
  bit      reset_open;
  int      reset_bin;
  int      resets;
  int      clears;
  int      live_clears;
  int      edge_changes;
  int      errors;
  int      bin_count [Bins];

  // bus clock edges, and the tenures in flight sampled between them
  always @(posedge bus_clock) begin
    if (last_rise >= 0.0)
      period = $realtime - last_rise;
    last_rise = $realtime;
  end

  always @(negedge bus_clock)
    in_flight = record_wait != '0 || record_filled != '0;

  // inputs of the answer register and of the first record
  always @(due_filled)
    input_changed("due_filled");

  always @(due_response)
    input_changed("due_response");

  always @(due_answer)
    input_changed("due_answer");

  always @(tenure_full)
    input_changed("tenure_full");

  always @(sequence_number)
    input_changed("sequence_number");

  function automatic void input_changed(input string name);
    if (chip_reset_n !== 1'b1)
      return;
    if ($realtime == last_rise) begin
      edge_changes++;
      return;
    end
    fault($sformatf("%s changed", name));
  endfunction

  function automatic void fault(input string what);
    errors++;
    if (errors <= 20)
      $display("filter_reset_probe: %t %s %0.3f ns after a bus clock edge", $realtime, what, $realtime - last_rise);
  endfunction

  // filter resets and the bus-domain clears that follow them
  always @(posedge soft_reset)
    if (chip_reset_n === 1'b1 && period > 0.0) begin
      resets++;
      reset_open = 1;
      reset_bin = int'($floor(($realtime - last_rise) / period * Bins));
      if (reset_bin >= Bins)
        reset_bin = Bins - 1;
    end

  always @(negedge bus_reset_n)
    if (chip_reset_n === 1'b1) begin
      clears++;
      if ($realtime != last_rise)
        fault("bus domain cleared");
      if (reset_open && in_flight) begin
        live_clears++;
        bin_count[reset_bin]++;
      end
      reset_open = 0;
    end

  function automatic void required(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("filter_reset_probe: %s", what);
    end
  endfunction

  final begin
    string line;
    int covered;
    covered = 0;
    line = "";
    foreach (bin_count[k]) begin
      if (bin_count[k] > 0)
        covered++;
      line = {line, $sformatf(" %0d", bin_count[k])};
    end
    $display("filter_reset_probe: %0d filter resets, %0d bus-domain clears, %0d with tenures in flight", resets,
             clears, live_clears);
    $display("filter_reset_probe: clears with tenures in flight per %0.1f ns of phase after bus_clk:%s", period / Bins,
             line);
    $display("filter_reset_probe: %0d changes of answer register inputs at bus clock edges", edge_changes);
    required(resets > 0, "no filter reset");
    required(clears == resets, "a filter reset without its bus-domain clear");
    required(covered == Bins, $sformatf("%0d of %0d phase bins covered", covered, Bins));
    required(edge_changes > 0, "no answer register input changed");
    if (errors == 0) begin
      $display("FILTER RESET PROBE PASS %0d resets, %0d of %0d phase bins, no input change between bus clock edges",
               resets, covered, Bins);
    end else begin
      $display("FILTER RESET PROBE FAIL %0d", errors);
      $error("filter_reset_probe failed");
    end
  end

endmodule
