module spi_pair (
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        test_mode,
  output logic        spi_miso,

  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data,

  output logic        soft_reset,
  output logic        scan_mode,
  output logic        bist_run
);

  logic       test_write;
  logic [2:0] test_write_data;
  logic [2:0] test_read_data;

  // spi_sck side of sf_spi with sf_test_ctrl, wired as in sf_spi and sf_core
  sf_spi_shift u_shift (
    .clock(spi_sck),
    .reset_n(rst_n && !spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_error(acknowledge_error),
    .acknowledge_data(acknowledge_data),
    .test_write(test_write),
    .test_write_data(test_write_data),
    .test_read_data(test_read_data)
  );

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

endmodule
