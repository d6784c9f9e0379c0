[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/kanpur_sf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kanpur_sf_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kanpur_sf_bist.sdc"]

# pad ring views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# output pads into the board load
[[timing.macro_pin]]
name = ["gen_snp_en*.u_pad/u_cell/pad", "u_pad_rsp_*/u_cell/pad", "u_pad_rdy/u_cell/pad", "u_pad_irq_n/u_cell/pad", "u_pad_spi_miso/u_cell/pad"]
reason = "the 16 mA pad limits its outside pin to about 2 pF in Liberty, below the 10 pF board load, while its delay tables reach 15 pF"

# status pad registers, clocked at the first level of the core_clk tree
[[timing.offset]]
name = ["u_core/rdy$_DFF_PN0_", "u_core/irq_n$_DFF_PN1_"]
reason = "the 16 mA output pads of rdy and irq_n take 4.5 ns into the 10 pF board load, so their registers are clocked from the first buffer level of the core_clk tree, about 1.6 ns ahead of the other registers, to fit one core period"

# crossings, first by scheme, then the test modes
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in scan mode every domain reset is taken from rst_n past its synchronizer, so that the tester controls it"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_core.u_core_reset_sync.*", "u_core.u_bus_reset_sync.*", "u_core.u_answer_reset_sync.*", "u_core.u_filter_reset_sync.*"]
reason = "chip reset, asserted at once and released in each domain through its own two-flop synchronizer; it also clears the filter reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_test.*", "u_core.u_spi.u_shift.*"]
reason = "the spi_sck domain is released directly, because rst_n must rise while spi_cs_n is high and spi_sck is then low, with the shift logic still held by the frame reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_test.soft_reset"]
to = ["u_core.u_filter_reset_sync.*"]
reason = "filter reset level, taken into the bus domain by its own two-flop synchronizer, whose output clears the bus domain just after a bus_clk edge"

[[crossing]]
scheme = "reset"
from = ["u_core.u_filter_reset_sync.data_out"]
to = ["u_core.u_core_reset_sync.*"]
reason = "synchronized filter reset, asserting the core reset synchronizer at the instant the bus domain is cleared, so both FIFO sides clear together, and released through the synchronizer's two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bus_rx.u_tenure_fifo.write_gray", "u_core.u_bus_rx.u_tenure_fifo.write_binary", "u_core.u_bus_rx.u_tenure_fifo.read_gray", "u_core.u_bus_rx.u_tenure_fifo.read_binary", "u_core.u_bus_rx.u_response_fifo.write_gray", "u_core.u_bus_rx.u_response_fifo.write_binary", "u_core.u_bus_rx.u_response_fifo.read_gray", "u_core.u_bus_rx.u_response_fifo.read_binary"]
reason = "Gray-coded FIFO pointers, whose top bit synthesis shares with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lookup.core_open", "u_core.u_bus_rx.late_toggle", "u_core.u_spi.u_shift.request", "u_core.u_spi.u_regs.acknowledge", "u_core.u_test.bist_run"]
reason = "single-bit levels into two-flop synchronizers (core_open, the late-response toggle, the SPI request and acknowledge, the BIST run bit), each held for at least a cycle of the slower clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bus_rx.u_tenure_fifo.gen_word[*].word", "u_core.u_bus_rx.u_response_fifo.gen_word[*].word"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_shift.*", "u_core.u_spi.u_regs.acknowledge_*"]
reason = "SPI address, direction and write data, which hold until spi_cs_n rises, after bit 48 for a write frame and so at least eight spi_sck periods after the request; read data, held from the acknowledge until the next request"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "static pin that only enables scan mode"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "the flow stitches four chains after placement from the bus_a[8:5] pads to the snp_en pads, through muxes that scan mode selects and that replace the gates to which synthesis reduced the RTL's scan_out muxes (tied low), and drives every SCE from scan_en, which the RTL leaves unread; with test_mode low the pads keep their function"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1", "scan_lockup_2", "scan_lockup_3"]
reason = "one lockup latch (sg13g2_dllrq_1, reset tied high) in each scan chain where it passes from the bus clock tree to the core_clk tree; it holds the shifted bit for half a scan period against the skew between the two trees"
