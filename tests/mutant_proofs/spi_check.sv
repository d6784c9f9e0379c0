module spi_check (
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        test_mode,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data
);

  logic        gold_miso, gate_miso;
  logic        gold_request, gate_request;
  logic        gold_write, gate_write;
  logic [5:0]  gold_address, gate_address;
  logic [31:0] gold_data, gate_data;
  logic        gold_soft_reset, gate_soft_reset;
  logic        gold_scan_mode, gate_scan_mode;
  logic        gold_bist_run, gate_bist_run;

  gold u_gold (
    .spi_sck(spi_sck), .rst_n(rst_n), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .test_mode(test_mode), .spi_miso(gold_miso), .request(gold_request),
    .request_write(gold_write), .request_address(gold_address), .request_data(gold_data),
    .acknowledge(acknowledge), .acknowledge_error(acknowledge_error),
    .acknowledge_data(acknowledge_data), .soft_reset(gold_soft_reset),
    .scan_mode(gold_scan_mode), .bist_run(gold_bist_run)
  );

  gate u_gate (
    .spi_sck(spi_sck), .rst_n(rst_n), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .test_mode(test_mode), .spi_miso(gate_miso), .request(gate_request),
    .request_write(gate_write), .request_address(gate_address), .request_data(gate_data),
    .acknowledge(acknowledge), .acknowledge_error(acknowledge_error),
    .acknowledge_data(acknowledge_data), .soft_reset(gate_soft_reset),
    .scan_mode(gate_scan_mode), .bist_run(gate_bist_run)
  );

  // sf_regs reads request_data only in a write request, which the regs proof covers
  always @* begin
    assert (gold_miso == gate_miso);
    assert (gold_request == gate_request);
    assert (gold_write == gate_write);
    assert (gold_address == gate_address);
    assert (!gold_write || gold_data == gate_data);
    assert (gold_soft_reset == gate_soft_reset);
    assert (gold_scan_mode == gate_scan_mode);
    assert (gold_bist_run == gate_bist_run);
  end

endmodule
