include = ["signoff/ctg_compact.limits.toml", "signoff/ctg_design.toml"]

# The base's synthesized netlist, laid out in the smaller outline
[vars]
build = "build/ctg_compact"

[files]
synth = "build/ctg/synth/ctg.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctg_shift.sdc"]

# POWER
# The chip's grid joins the block at the met5 strap ends on the west and east edges of the smaller outline.
[power]
# Generated from the grid as built by make power-sources
sources.VPWR = [["met5", 0.800, 2608.480], ["met5", 1888.880, 2608.480], ["met5", 0.800, 2554.080], ["met5", 1888.880, 2554.080], ["met5", 0.800, 2499.680], ["met5", 1888.880, 2499.680], ["met5", 0.800, 2445.280], ["met5", 1888.880, 2445.280], ["met5", 0.800, 2390.880], ["met5", 1888.880, 2390.880], ["met5", 0.800, 2336.480], ["met5", 1888.880, 2336.480], ["met5", 0.800, 2282.080], ["met5", 1888.880, 2282.080], ["met5", 0.800, 2227.680], ["met5", 1888.880, 2227.680], ["met5", 0.800, 2173.280], ["met5", 1888.880, 2173.280], ["met5", 0.800, 2118.880], ["met5", 1888.880, 2118.880], ["met5", 0.800, 2064.480], ["met5", 1888.880, 2064.480], ["met5", 0.800, 2010.080], ["met5", 1888.880, 2010.080], ["met5", 0.800, 1955.680], ["met5", 1888.880, 1955.680], ["met5", 0.800, 1901.280], ["met5", 1888.880, 1901.280], ["met5", 0.800, 1846.880], ["met5", 1888.880, 1846.880], ["met5", 0.800, 1792.480], ["met5", 1888.880, 1792.480], ["met5", 0.800, 1738.080], ["met5", 1888.880, 1738.080], ["met5", 0.800, 1683.680], ["met5", 1888.880, 1683.680], ["met5", 0.800, 1629.280], ["met5", 1888.880, 1629.280], ["met5", 0.800, 1574.880], ["met5", 1888.880, 1574.880], ["met5", 0.800, 1520.480], ["met5", 1888.880, 1520.480], ["met5", 0.800, 1466.080], ["met5", 1888.880, 1466.080], ["met5", 0.800, 1411.680], ["met5", 1888.880, 1411.680], ["met5", 0.800, 1357.280], ["met5", 1888.880, 1357.280], ["met5", 0.800, 1302.880], ["met5", 1888.880, 1302.880], ["met5", 0.800, 1248.480], ["met5", 1888.880, 1248.480], ["met5", 0.800, 1194.080], ["met5", 1888.880, 1194.080], ["met5", 0.800, 1139.680], ["met5", 1888.880, 1139.680], ["met5", 0.800, 1085.280], ["met5", 1888.880, 1085.280], ["met5", 0.800, 1030.880], ["met5", 1888.880, 1030.880], ["met5", 0.800, 976.480], ["met5", 1888.880, 976.480], ["met5", 0.800, 922.080], ["met5", 1888.880, 922.080], ["met5", 0.800, 867.680], ["met5", 1888.880, 867.680], ["met5", 0.800, 813.280], ["met5", 1888.880, 813.280], ["met5", 0.800, 758.880], ["met5", 1888.880, 758.880], ["met5", 0.800, 704.480], ["met5", 1888.880, 704.480], ["met5", 0.800, 650.080], ["met5", 1888.880, 650.080], ["met5", 0.800, 595.680], ["met5", 1888.880, 595.680], ["met5", 0.800, 541.280], ["met5", 1888.880, 541.280], ["met5", 0.800, 486.880], ["met5", 1888.880, 486.880], ["met5", 0.800, 432.480], ["met5", 1888.880, 432.480], ["met5", 0.800, 378.080], ["met5", 1888.880, 378.080], ["met5", 0.800, 323.680], ["met5", 1888.880, 323.680], ["met5", 0.800, 269.280], ["met5", 1888.880, 269.280], ["met5", 0.800, 214.880], ["met5", 1888.880, 214.880], ["met5", 0.800, 160.480], ["met5", 1888.880, 160.480], ["met5", 0.800, 106.080], ["met5", 1888.880, 106.080], ["met5", 0.800, 51.680], ["met5", 1888.880, 51.680]]
sources.VGND = [["met5", 0.800, 2635.680], ["met5", 1888.880, 2635.680], ["met5", 0.800, 2581.280], ["met5", 1888.880, 2581.280], ["met5", 0.800, 2526.880], ["met5", 1888.880, 2526.880], ["met5", 0.800, 2472.480], ["met5", 1888.880, 2472.480], ["met5", 0.800, 2418.080], ["met5", 1888.880, 2418.080], ["met5", 0.800, 2363.680], ["met5", 1888.880, 2363.680], ["met5", 0.800, 2309.280], ["met5", 1888.880, 2309.280], ["met5", 0.800, 2254.880], ["met5", 1888.880, 2254.880], ["met5", 0.800, 2200.480], ["met5", 1888.880, 2200.480], ["met5", 0.800, 2146.080], ["met5", 1888.880, 2146.080], ["met5", 0.800, 2091.680], ["met5", 1888.880, 2091.680], ["met5", 0.800, 2037.280], ["met5", 1888.880, 2037.280], ["met5", 0.800, 1982.880], ["met5", 1888.880, 1982.880], ["met5", 0.800, 1928.480], ["met5", 1888.880, 1928.480], ["met5", 0.800, 1874.080], ["met5", 1888.880, 1874.080], ["met5", 0.800, 1819.680], ["met5", 1888.880, 1819.680], ["met5", 0.800, 1765.280], ["met5", 1888.880, 1765.280], ["met5", 0.800, 1710.880], ["met5", 1888.880, 1710.880], ["met5", 0.800, 1656.480], ["met5", 1888.880, 1656.480], ["met5", 0.800, 1602.080], ["met5", 1888.880, 1602.080], ["met5", 0.800, 1547.680], ["met5", 1888.880, 1547.680], ["met5", 0.800, 1493.280], ["met5", 1888.880, 1493.280], ["met5", 0.800, 1438.880], ["met5", 1888.880, 1438.880], ["met5", 0.800, 1384.480], ["met5", 1888.880, 1384.480], ["met5", 0.800, 1330.080], ["met5", 1888.880, 1330.080], ["met5", 0.800, 1275.680], ["met5", 1888.880, 1275.680], ["met5", 0.800, 1221.280], ["met5", 1888.880, 1221.280], ["met5", 0.800, 1166.880], ["met5", 1888.880, 1166.880], ["met5", 0.800, 1112.480], ["met5", 1888.880, 1112.480], ["met5", 0.800, 1058.080], ["met5", 1888.880, 1058.080], ["met5", 0.800, 1003.680], ["met5", 1888.880, 1003.680], ["met5", 0.800, 949.280], ["met5", 1888.880, 949.280], ["met5", 0.800, 894.880], ["met5", 1888.880, 894.880], ["met5", 0.800, 840.480], ["met5", 1888.880, 840.480], ["met5", 0.800, 786.080], ["met5", 1888.880, 786.080], ["met5", 0.800, 731.680], ["met5", 1888.880, 731.680], ["met5", 0.800, 677.280], ["met5", 1888.880, 677.280], ["met5", 0.800, 622.880], ["met5", 1888.880, 622.880], ["met5", 0.800, 568.480], ["met5", 1888.880, 568.480], ["met5", 0.800, 514.080], ["met5", 1888.880, 514.080], ["met5", 0.800, 459.680], ["met5", 1888.880, 459.680], ["met5", 0.800, 405.280], ["met5", 1888.880, 405.280], ["met5", 0.800, 350.880], ["met5", 1888.880, 350.880], ["met5", 0.800, 296.480], ["met5", 1888.880, 296.480], ["met5", 0.800, 242.080], ["met5", 1888.880, 242.080], ["met5", 0.800, 187.680], ["met5", 1888.880, 187.680], ["met5", 0.800, 133.280], ["met5", 1888.880, 133.280], ["met5", 0.800, 78.880], ["met5", 1888.880, 78.880], ["met5", 0.800, 24.480], ["met5", 1888.880, 24.480]]
