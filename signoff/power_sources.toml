# Written by flow/floorplan.tcl: the vias where the core ring's straps meet the pads' supply bars.
[power]
sources.VDD = [["TopMetal2", 2489.500, 2383.495], ["TopMetal2", 2489.500, 2269.495], ["TopMetal2", 2489.500, 2042.495], ["TopMetal2", 2489.500, 1928.495], ["TopMetal2", 2489.500, 1814.495], ["TopMetal2", 2489.500, 1700.495], ["TopMetal2", 2489.500, 1585.495], ["TopMetal2", 2489.500, 1471.495], ["TopMetal2", 2489.500, 1357.495], ["TopMetal2", 2489.500, 1243.495], ["TopMetal2", 2489.500, 1129.495], ["TopMetal2", 2489.500, 1015.495], ["TopMetal2", 2489.500, 900.495], ["TopMetal2", 2489.500, 786.495], ["TopMetal2", 2489.500, 672.495], ["TopMetal2", 2489.500, 558.495], ["TopMetal2", 2489.500, 444.495], ["TopMetal2", 2489.500, 330.495], ["TopMetal2", 261.500, 2379.495], ["TopMetal2", 261.500, 2259.495], ["TopMetal2", 261.500, 2138.495], ["TopMetal2", 261.500, 2018.495], ["TopMetal2", 261.500, 1898.495], ["TopMetal2", 261.500, 1777.495], ["TopMetal2", 261.500, 1657.495], ["TopMetal2", 261.500, 1536.495], ["TopMetal2", 261.500, 1296.495], ["TopMetal2", 261.500, 1175.495], ["TopMetal2", 261.500, 1055.495], ["TopMetal2", 261.500, 935.495], ["TopMetal2", 261.500, 814.495], ["TopMetal2", 261.500, 694.495], ["TopMetal2", 261.500, 573.495], ["TopMetal2", 261.500, 453.495], ["TopMetal2", 261.500, 333.495]]
sources.VSS = [["TopMetal2", 2469.500, 2341.155], ["TopMetal2", 2469.500, 2296.155], ["TopMetal2", 2469.500, 2228.155], ["TopMetal2", 2469.500, 2166.500], ["TopMetal2", 2469.500, 2114.155], ["TopMetal2", 2469.500, 2069.155], ["TopMetal2", 2469.500, 2000.155], ["TopMetal2", 2469.500, 1955.155], ["TopMetal2", 2469.500, 1886.155], ["TopMetal2", 2469.500, 1841.155], ["TopMetal2", 2469.500, 1772.155], ["TopMetal2", 2469.500, 1727.155], ["TopMetal2", 2469.500, 1657.155], ["TopMetal2", 2469.500, 1612.155], ["TopMetal2", 2469.500, 1543.155], ["TopMetal2", 2469.500, 1498.155], ["TopMetal2", 2469.500, 1429.155], ["TopMetal2", 2469.500, 1384.155], ["TopMetal2", 2469.500, 1315.155], ["TopMetal2", 2469.500, 1270.155], ["TopMetal2", 2469.500, 1201.155], ["TopMetal2", 2469.500, 1156.155], ["TopMetal2", 2469.500, 1087.155], ["TopMetal2", 2469.500, 1042.155], ["TopMetal2", 2469.500, 972.155], ["TopMetal2", 2469.500, 927.155], ["TopMetal2", 2469.500, 858.155], ["TopMetal2", 2469.500, 813.155], ["TopMetal2", 2469.500, 744.155], ["TopMetal2", 2469.500, 699.155], ["TopMetal2", 2469.500, 630.155], ["TopMetal2", 2469.500, 585.155], ["TopMetal2", 2469.500, 516.155], ["TopMetal2", 2469.500, 471.155], ["TopMetal2", 2469.500, 402.155], ["TopMetal2", 2469.500, 357.155], ["TopMetal2", 281.500, 2406.155], ["TopMetal2", 281.500, 2351.155], ["TopMetal2", 281.500, 2331.155], ["TopMetal2", 281.500, 2286.155], ["TopMetal2", 281.500, 2230.155], ["TopMetal2", 281.500, 2210.155], ["TopMetal2", 281.500, 2165.155], ["TopMetal2", 281.500, 2110.155], ["TopMetal2", 281.500, 2090.155], ["TopMetal2", 281.500, 2045.155], ["TopMetal2", 281.500, 1990.155], ["TopMetal2", 281.500, 1970.155], ["TopMetal2", 281.500, 1925.155], ["TopMetal2", 281.500, 1869.155], ["TopMetal2", 281.500, 1849.155], ["TopMetal2", 281.500, 1804.155], ["TopMetal2", 281.500, 1749.155], ["TopMetal2", 281.500, 1729.155], ["TopMetal2", 281.500, 1684.155], ["TopMetal2", 281.500, 1628.155], ["TopMetal2", 281.500, 1608.155], ["TopMetal2", 281.500, 1563.155], ["TopMetal2", 281.500, 1508.155], ["TopMetal2", 281.500, 1488.155], ["TopMetal2", 281.500, 1426.500], ["TopMetal2", 281.500, 1388.155], ["TopMetal2", 281.500, 1368.155], ["TopMetal2", 281.500, 1323.155], ["TopMetal2", 281.500, 1267.155], ["TopMetal2", 281.500, 1247.155], ["TopMetal2", 281.500, 1202.155], ["TopMetal2", 281.500, 1147.155], ["TopMetal2", 281.500, 1127.155], ["TopMetal2", 281.500, 1082.155], ["TopMetal2", 281.500, 1027.155], ["TopMetal2", 281.500, 1007.155], ["TopMetal2", 281.500, 962.155], ["TopMetal2", 281.500, 906.155], ["TopMetal2", 281.500, 886.155], ["TopMetal2", 281.500, 841.155], ["TopMetal2", 281.500, 786.155], ["TopMetal2", 281.500, 766.155], ["TopMetal2", 281.500, 721.155], ["TopMetal2", 281.500, 665.155], ["TopMetal2", 281.500, 645.155], ["TopMetal2", 281.500, 600.155], ["TopMetal2", 281.500, 545.155], ["TopMetal2", 281.500, 525.155], ["TopMetal2", 281.500, 480.155], ["TopMetal2", 281.500, 425.155], ["TopMetal2", 281.500, 405.155], ["TopMetal2", 281.500, 360.155]]
