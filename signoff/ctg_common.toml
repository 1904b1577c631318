design = "design.json"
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

# POWER
# The chip's grid joins the block at the met5 strap ends on the west and east edges, and these are the feed points.
# The steppings keep the frozen base's grid and these points.
[power]
# Generated from the grid as built by make power-sources
sources.VPWR = [["met5", 0.800, 2717.280], ["met5", 1968.000, 2717.280], ["met5", 0.800, 2662.880], ["met5", 1968.000, 2662.880], ["met5", 0.800, 2608.480], ["met5", 1968.000, 2608.480], ["met5", 0.800, 2554.080], ["met5", 1968.000, 2554.080], ["met5", 0.800, 2499.680], ["met5", 1968.000, 2499.680], ["met5", 0.800, 2445.280], ["met5", 1968.000, 2445.280], ["met5", 0.800, 2390.880], ["met5", 1968.000, 2390.880], ["met5", 0.800, 2336.480], ["met5", 1968.000, 2336.480], ["met5", 0.800, 2282.080], ["met5", 1968.000, 2282.080], ["met5", 0.800, 2227.680], ["met5", 1968.000, 2227.680], ["met5", 0.800, 2173.280], ["met5", 1968.000, 2173.280], ["met5", 0.800, 2118.880], ["met5", 1968.000, 2118.880], ["met5", 0.800, 2064.480], ["met5", 1968.000, 2064.480], ["met5", 0.800, 2010.080], ["met5", 1968.000, 2010.080], ["met5", 0.800, 1955.680], ["met5", 1968.000, 1955.680], ["met5", 0.800, 1901.280], ["met5", 1968.000, 1901.280], ["met5", 0.800, 1846.880], ["met5", 1968.000, 1846.880], ["met5", 0.800, 1792.480], ["met5", 1968.000, 1792.480], ["met5", 0.800, 1738.080], ["met5", 1968.000, 1738.080], ["met5", 0.800, 1683.680], ["met5", 1968.000, 1683.680], ["met5", 0.800, 1629.280], ["met5", 1968.000, 1629.280], ["met5", 0.800, 1574.880], ["met5", 1968.000, 1574.880], ["met5", 0.800, 1520.480], ["met5", 1968.000, 1520.480], ["met5", 0.800, 1466.080], ["met5", 1968.000, 1466.080], ["met5", 0.800, 1411.680], ["met5", 1968.000, 1411.680], ["met5", 0.800, 1357.280], ["met5", 1968.000, 1357.280], ["met5", 0.800, 1302.880], ["met5", 1968.000, 1302.880], ["met5", 0.800, 1248.480], ["met5", 1968.000, 1248.480], ["met5", 0.800, 1194.080], ["met5", 1968.000, 1194.080], ["met5", 0.800, 1139.680], ["met5", 1968.000, 1139.680], ["met5", 0.800, 1085.280], ["met5", 1968.000, 1085.280], ["met5", 0.800, 1030.880], ["met5", 1968.000, 1030.880], ["met5", 0.800, 976.480], ["met5", 1968.000, 976.480], ["met5", 0.800, 922.080], ["met5", 1968.000, 922.080], ["met5", 0.800, 867.680], ["met5", 1968.000, 867.680], ["met5", 0.800, 813.280], ["met5", 1968.000, 813.280], ["met5", 0.800, 758.880], ["met5", 1968.000, 758.880], ["met5", 0.800, 704.480], ["met5", 1968.000, 704.480], ["met5", 0.800, 650.080], ["met5", 1968.000, 650.080], ["met5", 0.800, 595.680], ["met5", 1968.000, 595.680], ["met5", 0.800, 541.280], ["met5", 1968.000, 541.280], ["met5", 0.800, 486.880], ["met5", 1968.000, 486.880], ["met5", 0.800, 432.480], ["met5", 1968.000, 432.480], ["met5", 0.800, 378.080], ["met5", 1968.000, 378.080], ["met5", 0.800, 323.680], ["met5", 1968.000, 323.680], ["met5", 0.800, 269.280], ["met5", 1968.000, 269.280], ["met5", 0.800, 214.880], ["met5", 1968.000, 214.880], ["met5", 0.800, 160.480], ["met5", 1968.000, 160.480], ["met5", 0.800, 106.080], ["met5", 1968.000, 106.080], ["met5", 0.800, 51.680], ["met5", 1968.000, 51.680]]
sources.VGND = [["met5", 0.800, 2744.480], ["met5", 1968.000, 2744.480], ["met5", 0.800, 2690.080], ["met5", 1968.000, 2690.080], ["met5", 0.800, 2635.680], ["met5", 1968.000, 2635.680], ["met5", 0.800, 2581.280], ["met5", 1968.000, 2581.280], ["met5", 0.800, 2526.880], ["met5", 1968.000, 2526.880], ["met5", 0.800, 2472.480], ["met5", 1968.000, 2472.480], ["met5", 0.800, 2418.080], ["met5", 1968.000, 2418.080], ["met5", 0.800, 2363.680], ["met5", 1968.000, 2363.680], ["met5", 0.800, 2309.280], ["met5", 1968.000, 2309.280], ["met5", 0.800, 2254.880], ["met5", 1968.000, 2254.880], ["met5", 0.800, 2200.480], ["met5", 1968.000, 2200.480], ["met5", 0.800, 2146.080], ["met5", 1968.000, 2146.080], ["met5", 0.800, 2091.680], ["met5", 1968.000, 2091.680], ["met5", 0.800, 2037.280], ["met5", 1968.000, 2037.280], ["met5", 0.800, 1982.880], ["met5", 1968.000, 1982.880], ["met5", 0.800, 1928.480], ["met5", 1968.000, 1928.480], ["met5", 0.800, 1874.080], ["met5", 1968.000, 1874.080], ["met5", 0.800, 1819.680], ["met5", 1968.000, 1819.680], ["met5", 0.800, 1765.280], ["met5", 1968.000, 1765.280], ["met5", 0.800, 1710.880], ["met5", 1968.000, 1710.880], ["met5", 0.800, 1656.480], ["met5", 1968.000, 1656.480], ["met5", 0.800, 1602.080], ["met5", 1968.000, 1602.080], ["met5", 0.800, 1547.680], ["met5", 1968.000, 1547.680], ["met5", 0.800, 1493.280], ["met5", 1968.000, 1493.280], ["met5", 0.800, 1438.880], ["met5", 1968.000, 1438.880], ["met5", 0.800, 1384.480], ["met5", 1968.000, 1384.480], ["met5", 0.800, 1330.080], ["met5", 1968.000, 1330.080], ["met5", 0.800, 1275.680], ["met5", 1968.000, 1275.680], ["met5", 0.800, 1221.280], ["met5", 1968.000, 1221.280], ["met5", 0.800, 1166.880], ["met5", 1968.000, 1166.880], ["met5", 0.800, 1112.480], ["met5", 1968.000, 1112.480], ["met5", 0.800, 1058.080], ["met5", 1968.000, 1058.080], ["met5", 0.800, 1003.680], ["met5", 1968.000, 1003.680], ["met5", 0.800, 949.280], ["met5", 1968.000, 949.280], ["met5", 0.800, 894.880], ["met5", 1968.000, 894.880], ["met5", 0.800, 840.480], ["met5", 1968.000, 840.480], ["met5", 0.800, 786.080], ["met5", 1968.000, 786.080], ["met5", 0.800, 731.680], ["met5", 1968.000, 731.680], ["met5", 0.800, 677.280], ["met5", 1968.000, 677.280], ["met5", 0.800, 622.880], ["met5", 1968.000, 622.880], ["met5", 0.800, 568.480], ["met5", 1968.000, 568.480], ["met5", 0.800, 514.080], ["met5", 1968.000, 514.080], ["met5", 0.800, 459.680], ["met5", 1968.000, 459.680], ["met5", 0.800, 405.280], ["met5", 1968.000, 405.280], ["met5", 0.800, 350.880], ["met5", 1968.000, 350.880], ["met5", 0.800, 296.480], ["met5", 1968.000, 296.480], ["met5", 0.800, 242.080], ["met5", 1968.000, 242.080], ["met5", 0.800, 187.680], ["met5", 1968.000, 187.680], ["met5", 0.800, 133.280], ["met5", 1968.000, 133.280], ["met5", 0.800, 78.880], ["met5", 1968.000, 78.880], ["met5", 0.800, 24.480], ["met5", 1968.000, 24.480]]
