# Written by flow/floorplan.tcl: the vias where the core ring's straps meet the pads' supply bars.
[power]
sources.VDD = [["TopMetal2", 2520.500, 2413.495], ["TopMetal2", 2520.500, 2300.495], ["TopMetal2", 2520.500, 2071.495], ["TopMetal2", 2520.500, 1955.495], ["TopMetal2", 2520.500, 1839.495], ["TopMetal2", 2520.500, 1723.495], ["TopMetal2", 2520.500, 1607.495], ["TopMetal2", 2520.500, 1491.495], ["TopMetal2", 2520.500, 1375.495], ["TopMetal2", 2520.500, 1259.495], ["TopMetal2", 2520.500, 1143.495], ["TopMetal2", 2520.500, 1027.495], ["TopMetal2", 2520.500, 911.495], ["TopMetal2", 2520.500, 795.495], ["TopMetal2", 2520.500, 679.495], ["TopMetal2", 2520.500, 563.495], ["TopMetal2", 2520.500, 447.495], ["TopMetal2", 2520.500, 331.495], ["TopMetal2", 261.500, 2409.495], ["TopMetal2", 261.500, 2286.495], ["TopMetal2", 261.500, 2164.495], ["TopMetal2", 261.500, 2042.495], ["TopMetal2", 261.500, 1920.495], ["TopMetal2", 261.500, 1798.495], ["TopMetal2", 261.500, 1676.495], ["TopMetal2", 261.500, 1554.495], ["TopMetal2", 261.500, 1310.495], ["TopMetal2", 261.500, 1188.495], ["TopMetal2", 261.500, 1066.495], ["TopMetal2", 261.500, 944.495], ["TopMetal2", 261.500, 822.495], ["TopMetal2", 261.500, 700.495], ["TopMetal2", 261.500, 578.495], ["TopMetal2", 261.500, 456.495], ["TopMetal2", 261.500, 334.495]]
sources.VSS = [["TopMetal2", 2500.500, 2372.155], ["TopMetal2", 2500.500, 2327.155], ["TopMetal2", 2500.500, 2258.155], ["TopMetal2", 2500.500, 2196.500], ["TopMetal2", 2500.500, 2143.155], ["TopMetal2", 2500.500, 2098.155], ["TopMetal2", 2500.500, 2027.155], ["TopMetal2", 2500.500, 1982.155], ["TopMetal2", 2500.500, 1911.155], ["TopMetal2", 2500.500, 1866.155], ["TopMetal2", 2500.500, 1795.155], ["TopMetal2", 2500.500, 1750.155], ["TopMetal2", 2500.500, 1679.155], ["TopMetal2", 2500.500, 1634.155], ["TopMetal2", 2500.500, 1563.155], ["TopMetal2", 2500.500, 1518.155], ["TopMetal2", 2500.500, 1447.155], ["TopMetal2", 2500.500, 1402.155], ["TopMetal2", 2500.500, 1331.155], ["TopMetal2", 2500.500, 1286.155], ["TopMetal2", 2500.500, 1215.155], ["TopMetal2", 2500.500, 1170.155], ["TopMetal2", 2500.500, 1099.155], ["TopMetal2", 2500.500, 1054.155], ["TopMetal2", 2500.500, 983.155], ["TopMetal2", 2500.500, 938.155], ["TopMetal2", 2500.500, 867.155], ["TopMetal2", 2500.500, 822.155], ["TopMetal2", 2500.500, 751.155], ["TopMetal2", 2500.500, 706.155], ["TopMetal2", 2500.500, 635.155], ["TopMetal2", 2500.500, 590.155], ["TopMetal2", 2500.500, 519.155], ["TopMetal2", 2500.500, 474.155], ["TopMetal2", 2500.500, 403.155], ["TopMetal2", 2500.500, 358.155], ["TopMetal2", 281.500, 2436.155], ["TopMetal2", 281.500, 2378.155], ["TopMetal2", 281.500, 2358.155], ["TopMetal2", 281.500, 2313.155], ["TopMetal2", 281.500, 2256.155], ["TopMetal2", 281.500, 2236.155], ["TopMetal2", 281.500, 2191.155], ["TopMetal2", 281.500, 2134.155], ["TopMetal2", 281.500, 2114.155], ["TopMetal2", 281.500, 2069.155], ["TopMetal2", 281.500, 2012.155], ["TopMetal2", 281.500, 1992.155], ["TopMetal2", 281.500, 1947.155], ["TopMetal2", 281.500, 1890.155], ["TopMetal2", 281.500, 1870.155], ["TopMetal2", 281.500, 1825.155], ["TopMetal2", 281.500, 1768.155], ["TopMetal2", 281.500, 1748.155], ["TopMetal2", 281.500, 1703.155], ["TopMetal2", 281.500, 1646.155], ["TopMetal2", 281.500, 1626.155], ["TopMetal2", 281.500, 1581.155], ["TopMetal2", 281.500, 1524.155], ["TopMetal2", 281.500, 1504.155], ["TopMetal2", 281.500, 1442.500], ["TopMetal2", 281.500, 1402.155], ["TopMetal2", 281.500, 1382.155], ["TopMetal2", 281.500, 1337.155], ["TopMetal2", 281.500, 1280.155], ["TopMetal2", 281.500, 1260.155], ["TopMetal2", 281.500, 1215.155], ["TopMetal2", 281.500, 1158.155], ["TopMetal2", 281.500, 1138.155], ["TopMetal2", 281.500, 1093.155], ["TopMetal2", 281.500, 1036.155], ["TopMetal2", 281.500, 1016.155], ["TopMetal2", 281.500, 971.155], ["TopMetal2", 281.500, 914.155], ["TopMetal2", 281.500, 894.155], ["TopMetal2", 281.500, 849.155], ["TopMetal2", 281.500, 792.155], ["TopMetal2", 281.500, 772.155], ["TopMetal2", 281.500, 727.155], ["TopMetal2", 281.500, 670.155], ["TopMetal2", 281.500, 650.155], ["TopMetal2", 281.500, 605.155], ["TopMetal2", 281.500, 548.155], ["TopMetal2", 281.500, 528.155], ["TopMetal2", 281.500, 483.155], ["TopMetal2", 281.500, 426.155], ["TopMetal2", 281.500, 406.155], ["TopMetal2", 281.500, 361.155]]
