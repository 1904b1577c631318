patience = 3

# MACROS
# The flow's run-time copies of the SRAM LEFs give each input a gate area, so that antennas into the macros are judged.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties scan_out low"

# PORTS
# The scan ports carry nothing in mission mode, where scan_en is 0. The tester takes 20% of the period outside, as in shift mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The SRAM views set 0.04 ns on their address pins, which no cell meets; the constraints hold them to the design's own limit.
[[timing.macro_pin]]
name = ["*u_macro/addr0[*]", "*u_macro/addr1[*]"]
reason = "SRAM address pins carry a 0.04 ns transition limit that no sky130 cell can drive"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave completes every transfer with zero wait states and an OKAY response"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hmastlock"]
reason = "registers are word-aligned, NONSEQ and SEQ are told apart from IDLE and BUSY by htrans[1] alone, and burst, protection and lock need no action from a slave without wait states"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_threshold_tx.req", "u_ahb_regs.u_threshold_rx.ack", "u_ahb_regs.u_snapshot_tx.req", "u_ahb_regs.u_counters.u_snapshot_rx.ack", "u_ahb_regs.u_counters.u_count_tx.req", "u_ahb_regs.u_count_rx.ack"]
reason = "request and acknowledge of the four-phase handshakes for thresholds, snapshot requests and count snapshots"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.threshold_data"]
reason = "threshold set held while the request is up, loaded into the pending set only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_counters.count_data"]
reason = "count snapshot held while the request is up, loaded on the hclk side only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_first", "u_ahb_regs.u_rst_hclk_sync.stage_first"]
modes = ["func"]
reason = "core reset pin, asynchronous; its clk and hclk synchronizers sample it like data"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_regs.u_hreset_clk_sync.stage_first"]
modes = ["func"]
reason = "AHB-Lite reset, timed against hclk for the register file; only its copy toward clk crosses, through a synchronizer"
