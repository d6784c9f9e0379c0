`define LOG_CLEAR_CLOCK            kanpur_sf_tb.core_clk
`define LOG_CLEAR_REGS             kanpur_sf_tb.dut.u_core.u_spi.u_regs
`define LOG_CLEAR_REQUEST_SYNCED   `LOG_CLEAR_REGS.request_synced
`define LOG_CLEAR_REQUEST_ARMED    `LOG_CLEAR_REGS.request_armed
`define LOG_CLEAR_ACKNOWLEDGE      `LOG_CLEAR_REGS.acknowledge
`define LOG_CLEAR_REQUEST_WRITE    `LOG_CLEAR_REGS.request_write
`define LOG_CLEAR_REQUEST_ADDRESS  `LOG_CLEAR_REGS.request_address
`define LOG_CLEAR_REQUEST_DATA     `LOG_CLEAR_REGS.request_data
`define LOG_CLEAR_LOG_COUNT        {`LOG_CLEAR_REGS.\log_count[3] , `LOG_CLEAR_REGS.\log_count[2] , `LOG_CLEAR_REGS.\log_count[1] , `LOG_CLEAR_REGS.\log_count[0] }
`define LOG_CLEAR_LOG_LOST         {`LOG_CLEAR_REGS.\log_lost[15] , `LOG_CLEAR_REGS.\log_lost[14] , `LOG_CLEAR_REGS.\log_lost[13] , `LOG_CLEAR_REGS.\log_lost[12] , `LOG_CLEAR_REGS.\log_lost[11] , `LOG_CLEAR_REGS.\log_lost[10] , `LOG_CLEAR_REGS.\log_lost[9] , `LOG_CLEAR_REGS.\log_lost[8] , `LOG_CLEAR_REGS.\log_lost[7] , `LOG_CLEAR_REGS.\log_lost[6] , `LOG_CLEAR_REGS.\log_lost[5] , `LOG_CLEAR_REGS.\log_lost[4] , `LOG_CLEAR_REGS.\log_lost[3] , `LOG_CLEAR_REGS.\log_lost[2] , `LOG_CLEAR_REGS.\log_lost[1] , `LOG_CLEAR_REGS.\log_lost[0] }
`define LOG_CLEAR_LATE_PENDING     `LOG_CLEAR_REGS.late_pending
`define LOG_CLEAR_BIST_PENDING     `LOG_CLEAR_REGS.bist_pending
`define LOG_CLEAR_FILTER_ENABLE    `LOG_CLEAR_REGS.filter_enable
`define LOG_CLEAR_LOG_VALID        `LOG_CLEAR_REGS.log_valid
`define LOG_CLEAR_LOG_SOURCE       `LOG_CLEAR_REGS.log_source
`define LOG_CLEAR_LATE_RESPONSE    `LOG_CLEAR_REGS.late_response
`define LOG_CLEAR_BIST_FAILURE     `LOG_CLEAR_REGS.bist_failure
