# POWER
# The chip's grid joins the block at the met5 strap ends on the west and east edges, and these are the feed points.
# The steppings and revision B keep the base's grid and these points.
[power]
# Generated from the grid as built by make power-sources
sources.VPWR = [["met5", 0.800, 2717.280], ["met5", 1968.000, 2717.280], ["met5", 0.800, 2662.880], ["met5", 1968.000, 2662.880], ["met5", 0.800, 2608.480], ["met5", 1968.000, 2608.480], ["met5", 0.800, 2554.080], ["met5", 1968.000, 2554.080], ["met5", 0.800, 2499.680], ["met5", 1968.000, 2499.680], ["met5", 0.800, 2445.280], ["met5", 1968.000, 2445.280], ["met5", 0.800, 2390.880], ["met5", 1968.000, 2390.880], ["met5", 0.800, 2336.480], ["met5", 1968.000, 2336.480], ["met5", 0.800, 2282.080], ["met5", 1968.000, 2282.080], ["met5", 0.800, 2227.680], ["met5", 1968.000, 2227.680], ["met5", 0.800, 2173.280], ["met5", 1968.000, 2173.280], ["met5", 0.800, 2118.880], ["met5", 1968.000, 2118.880], ["met5", 0.800, 2064.480], ["met5", 1968.000, 2064.480], ["met5", 0.800, 2010.080], ["met5", 1968.000, 2010.080], ["met5", 0.800, 1955.680], ["met5", 1968.000, 1955.680], ["met5", 0.800, 1901.280], ["met5", 1968.000, 1901.280], ["met5", 0.800, 1846.880], ["met5", 1968.000, 1846.880], ["met5", 0.800, 1792.480], ["met5", 1968.000, 1792.480], ["met5", 0.800, 1738.080], ["met5", 1968.000, 1738.080], ["met5", 0.800, 1683.680], ["met5", 1968.000, 1683.680], ["met5", 0.800, 1629.280], ["met5", 1968.000, 1629.280], ["met5", 0.800, 1574.880], ["met5", 1968.000, 1574.880], ["met5", 0.800, 1520.480], ["met5", 1968.000, 1520.480], ["met5", 0.800, 1466.080], ["met5", 1968.000, 1466.080], ["met5", 0.800, 1411.680], ["met5", 1968.000, 1411.680], ["met5", 0.800, 1357.280], ["met5", 1968.000, 1357.280], ["met5", 0.800, 1302.880], ["met5", 1968.000, 1302.880], ["met5", 0.800, 1248.480], ["met5", 1968.000, 1248.480], ["met5", 0.800, 1194.080], ["met5", 1968.000, 1194.080], ["met5", 0.800, 1139.680], ["met5", 1968.000, 1139.680], ["met5", 0.800, 1085.280], ["met5", 1968.000, 1085.280], ["met5", 0.800, 1030.880], ["met5", 1968.000, 1030.880], ["met5", 0.800, 976.480], ["met5", 1968.000, 976.480], ["met5", 0.800, 922.080], ["met5", 1968.000, 922.080], ["met5", 0.800, 867.680], ["met5", 1968.000, 867.680], ["met5", 0.800, 813.280], ["met5", 1968.000, 813.280], ["met5", 0.800, 758.880], ["met5", 1968.000, 758.880], ["met5", 0.800, 704.480], ["met5", 1968.000, 704.480], ["met5", 0.800, 650.080], ["met5", 1968.000, 650.080], ["met5", 0.800, 595.680], ["met5", 1968.000, 595.680], ["met5", 0.800, 541.280], ["met5", 1968.000, 541.280], ["met5", 0.800, 486.880], ["met5", 1968.000, 486.880], ["met5", 0.800, 432.480], ["met5", 1968.000, 432.480], ["met5", 0.800, 378.080], ["met5", 1968.000, 378.080], ["met5", 0.800, 323.680], ["met5", 1968.000, 323.680], ["met5", 0.800, 269.280], ["met5", 1968.000, 269.280], ["met5", 0.800, 214.880], ["met5", 1968.000, 214.880], ["met5", 0.800, 160.480], ["met5", 1968.000, 160.480], ["met5", 0.800, 106.080], ["met5", 1968.000, 106.080], ["met5", 0.800, 51.680], ["met5", 1968.000, 51.680]]
sources.VGND = [["met5", 0.800, 2744.480], ["met5", 1968.000, 2744.480], ["met5", 0.800, 2690.080], ["met5", 1968.000, 2690.080], ["met5", 0.800, 2635.680], ["met5", 1968.000, 2635.680], ["met5", 0.800, 2581.280], ["met5", 1968.000, 2581.280], ["met5", 0.800, 2526.880], ["met5", 1968.000, 2526.880], ["met5", 0.800, 2472.480], ["met5", 1968.000, 2472.480], ["met5", 0.800, 2418.080], ["met5", 1968.000, 2418.080], ["met5", 0.800, 2363.680], ["met5", 1968.000, 2363.680], ["met5", 0.800, 2309.280], ["met5", 1968.000, 2309.280], ["met5", 0.800, 2254.880], ["met5", 1968.000, 2254.880], ["met5", 0.800, 2200.480], ["met5", 1968.000, 2200.480], ["met5", 0.800, 2146.080], ["met5", 1968.000, 2146.080], ["met5", 0.800, 2091.680], ["met5", 1968.000, 2091.680], ["met5", 0.800, 2037.280], ["met5", 1968.000, 2037.280], ["met5", 0.800, 1982.880], ["met5", 1968.000, 1982.880], ["met5", 0.800, 1928.480], ["met5", 1968.000, 1928.480], ["met5", 0.800, 1874.080], ["met5", 1968.000, 1874.080], ["met5", 0.800, 1819.680], ["met5", 1968.000, 1819.680], ["met5", 0.800, 1765.280], ["met5", 1968.000, 1765.280], ["met5", 0.800, 1710.880], ["met5", 1968.000, 1710.880], ["met5", 0.800, 1656.480], ["met5", 1968.000, 1656.480], ["met5", 0.800, 1602.080], ["met5", 1968.000, 1602.080], ["met5", 0.800, 1547.680], ["met5", 1968.000, 1547.680], ["met5", 0.800, 1493.280], ["met5", 1968.000, 1493.280], ["met5", 0.800, 1438.880], ["met5", 1968.000, 1438.880], ["met5", 0.800, 1384.480], ["met5", 1968.000, 1384.480], ["met5", 0.800, 1330.080], ["met5", 1968.000, 1330.080], ["met5", 0.800, 1275.680], ["met5", 1968.000, 1275.680], ["met5", 0.800, 1221.280], ["met5", 1968.000, 1221.280], ["met5", 0.800, 1166.880], ["met5", 1968.000, 1166.880], ["met5", 0.800, 1112.480], ["met5", 1968.000, 1112.480], ["met5", 0.800, 1058.080], ["met5", 1968.000, 1058.080], ["met5", 0.800, 1003.680], ["met5", 1968.000, 1003.680], ["met5", 0.800, 949.280], ["met5", 1968.000, 949.280], ["met5", 0.800, 894.880], ["met5", 1968.000, 894.880], ["met5", 0.800, 840.480], ["met5", 1968.000, 840.480], ["met5", 0.800, 786.080], ["met5", 1968.000, 786.080], ["met5", 0.800, 731.680], ["met5", 1968.000, 731.680], ["met5", 0.800, 677.280], ["met5", 1968.000, 677.280], ["met5", 0.800, 622.880], ["met5", 1968.000, 622.880], ["met5", 0.800, 568.480], ["met5", 1968.000, 568.480], ["met5", 0.800, 514.080], ["met5", 1968.000, 514.080], ["met5", 0.800, 459.680], ["met5", 1968.000, 459.680], ["met5", 0.800, 405.280], ["met5", 1968.000, 405.280], ["met5", 0.800, 350.880], ["met5", 1968.000, 350.880], ["met5", 0.800, 296.480], ["met5", 1968.000, 296.480], ["met5", 0.800, 242.080], ["met5", 1968.000, 242.080], ["met5", 0.800, 187.680], ["met5", 1968.000, 187.680], ["met5", 0.800, 133.280], ["met5", 1968.000, 133.280], ["met5", 0.800, 78.880], ["met5", 1968.000, 78.880], ["met5", 0.800, 24.480], ["met5", 1968.000, 24.480]]
