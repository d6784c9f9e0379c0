// Release 1.3 compares bit 4 of a LOG_STATUS write with clear_refused, where the probe takes 0, so
// the written bit 4 is given to the probe relative to it. The register has no fixed name in the final
// netlist, so its value comes from the bench's register model, which every LOG_STATUS read checks.
`undef LOG_CLEAR_REQUEST_DATA
`define LOG_CLEAR_REQUEST_DATA     (`LOG_CLEAR_REGS.request_data ^ {27'd0, kanpur_sf_tb.registers.clear_refused, 4'd0})
