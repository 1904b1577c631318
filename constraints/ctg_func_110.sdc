# CLOCKS
# The 110 MHz stepping times clk at 9.091 ns. The func file takes its period
# from CLK_PERIOD, so the stepping sets it there and keeps every other line:
# uncertainty, hclk and the port budgets in ns.
set ::env(CLK_PERIOD) 9.091
source [file join [file dirname [info script]] ctg_func.sdc]
