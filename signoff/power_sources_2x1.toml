# Written by flow/power_sources.py from the final DEF. Do not edit.
# Chip TopMetal2 straps every 200 um for each rail, VDD at y = 50 um and VSS at y = 150 um.
[power]
sources.VDD = [["TopMetal1", 85.080, 50.000], ["TopMetal1", 85.080, 250.000], ["TopMetal1", 85.080, 450.000], ["TopMetal1", 85.080, 650.000], ["TopMetal1", 85.080, 850.000], ["TopMetal1", 85.080, 1050.000], ["TopMetal1", 85.080, 1250.000], ["TopMetal1", 185.080, 50.000], ["TopMetal1", 185.080, 250.000], ["TopMetal1", 185.080, 450.000], ["TopMetal1", 185.080, 650.000], ["TopMetal1", 185.080, 850.000], ["TopMetal1", 185.080, 1050.000], ["TopMetal1", 185.080, 1250.000], ["TopMetal1", 285.080, 50.000], ["TopMetal1", 285.080, 250.000], ["TopMetal1", 285.080, 450.000], ["TopMetal1", 285.080, 650.000], ["TopMetal1", 285.080, 850.000], ["TopMetal1", 285.080, 1050.000], ["TopMetal1", 285.080, 1250.000], ["TopMetal1", 385.080, 50.000], ["TopMetal1", 385.080, 250.000], ["TopMetal1", 385.080, 450.000], ["TopMetal1", 385.080, 650.000], ["TopMetal1", 385.080, 850.000], ["TopMetal1", 385.080, 1050.000], ["TopMetal1", 385.080, 1250.000], ["TopMetal1", 485.080, 50.000], ["TopMetal1", 485.080, 250.000], ["TopMetal1", 485.080, 450.000], ["TopMetal1", 485.080, 650.000], ["TopMetal1", 485.080, 850.000], ["TopMetal1", 485.080, 1050.000], ["TopMetal1", 485.080, 1250.000], ["TopMetal1", 585.080, 50.000], ["TopMetal1", 585.080, 250.000], ["TopMetal1", 585.080, 450.000], ["TopMetal1", 585.080, 650.000], ["TopMetal1", 585.080, 850.000], ["TopMetal1", 585.080, 1050.000], ["TopMetal1", 585.080, 1250.000], ["TopMetal1", 685.080, 50.000], ["TopMetal1", 685.080, 250.000], ["TopMetal1", 685.080, 450.000], ["TopMetal1", 685.080, 650.000], ["TopMetal1", 685.080, 850.000], ["TopMetal1", 685.080, 1050.000], ["TopMetal1", 685.080, 1250.000], ["TopMetal1", 785.080, 50.000], ["TopMetal1", 785.080, 250.000], ["TopMetal1", 785.080, 450.000], ["TopMetal1", 785.080, 650.000], ["TopMetal1", 785.080, 850.000], ["TopMetal1", 785.080, 1050.000], ["TopMetal1", 785.080, 1250.000], ["TopMetal1", 885.080, 50.000], ["TopMetal1", 885.080, 250.000], ["TopMetal1", 885.080, 450.000], ["TopMetal1", 885.080, 650.000], ["TopMetal1", 885.080, 850.000], ["TopMetal1", 885.080, 1050.000], ["TopMetal1", 885.080, 1250.000], ["TopMetal1", 985.080, 50.000], ["TopMetal1", 985.080, 250.000], ["TopMetal1", 985.080, 450.000], ["TopMetal1", 985.080, 650.000], ["TopMetal1", 985.080, 850.000], ["TopMetal1", 985.080, 1050.000], ["TopMetal1", 985.080, 1250.000], ["TopMetal1", 1085.080, 50.000], ["TopMetal1", 1085.080, 250.000], ["TopMetal1", 1085.080, 450.000], ["TopMetal1", 1085.080, 650.000], ["TopMetal1", 1085.080, 850.000], ["TopMetal1", 1085.080, 1050.000], ["TopMetal1", 1085.080, 1250.000], ["TopMetal1", 1185.080, 50.000], ["TopMetal1", 1185.080, 250.000], ["TopMetal1", 1185.080, 450.000], ["TopMetal1", 1185.080, 650.000], ["TopMetal1", 1185.080, 850.000], ["TopMetal1", 1185.080, 1050.000], ["TopMetal1", 1185.080, 1250.000], ["TopMetal1", 1285.080, 50.000], ["TopMetal1", 1285.080, 250.000], ["TopMetal1", 1285.080, 450.000], ["TopMetal1", 1285.080, 650.000], ["TopMetal1", 1285.080, 850.000], ["TopMetal1", 1285.080, 1050.000], ["TopMetal1", 1285.080, 1250.000], ["TopMetal1", 1385.080, 50.000], ["TopMetal1", 1385.080, 250.000], ["TopMetal1", 1385.080, 450.000], ["TopMetal1", 1385.080, 650.000], ["TopMetal1", 1385.080, 850.000], ["TopMetal1", 1385.080, 1050.000], ["TopMetal1", 1385.080, 1250.000], ["TopMetal1", 1485.080, 50.000], ["TopMetal1", 1485.080, 250.000], ["TopMetal1", 1485.080, 450.000], ["TopMetal1", 1485.080, 650.000], ["TopMetal1", 1485.080, 850.000], ["TopMetal1", 1485.080, 1050.000], ["TopMetal1", 1485.080, 1250.000], ["TopMetal1", 1585.080, 50.000], ["TopMetal1", 1585.080, 250.000], ["TopMetal1", 1585.080, 450.000], ["TopMetal1", 1585.080, 650.000], ["TopMetal1", 1585.080, 850.000], ["TopMetal1", 1585.080, 1050.000], ["TopMetal1", 1585.080, 1250.000], ["TopMetal1", 1685.080, 50.000], ["TopMetal1", 1685.080, 250.000], ["TopMetal1", 1685.080, 450.000], ["TopMetal1", 1685.080, 650.000], ["TopMetal1", 1685.080, 850.000], ["TopMetal1", 1685.080, 1050.000], ["TopMetal1", 1685.080, 1250.000], ["TopMetal1", 1785.080, 50.000], ["TopMetal1", 1785.080, 250.000], ["TopMetal1", 1785.080, 450.000], ["TopMetal1", 1785.080, 650.000], ["TopMetal1", 1785.080, 850.000], ["TopMetal1", 1785.080, 1050.000], ["TopMetal1", 1785.080, 1250.000], ["TopMetal1", 1885.080, 50.000], ["TopMetal1", 1885.080, 250.000], ["TopMetal1", 1885.080, 450.000], ["TopMetal1", 1885.080, 650.000], ["TopMetal1", 1885.080, 850.000], ["TopMetal1", 1885.080, 1050.000], ["TopMetal1", 1885.080, 1250.000], ["TopMetal1", 1985.080, 50.000], ["TopMetal1", 1985.080, 250.000], ["TopMetal1", 1985.080, 450.000], ["TopMetal1", 1985.080, 650.000], ["TopMetal1", 1985.080, 850.000], ["TopMetal1", 1985.080, 1050.000], ["TopMetal1", 1985.080, 1250.000], ["TopMetal1", 2085.080, 50.000], ["TopMetal1", 2085.080, 250.000], ["TopMetal1", 2085.080, 450.000], ["TopMetal1", 2085.080, 650.000], ["TopMetal1", 2085.080, 850.000], ["TopMetal1", 2085.080, 1050.000], ["TopMetal1", 2085.080, 1250.000], ["TopMetal1", 2185.080, 50.000], ["TopMetal1", 2185.080, 250.000], ["TopMetal1", 2185.080, 450.000], ["TopMetal1", 2185.080, 650.000], ["TopMetal1", 2185.080, 850.000], ["TopMetal1", 2185.080, 1050.000], ["TopMetal1", 2185.080, 1250.000], ["TopMetal1", 2285.080, 50.000], ["TopMetal1", 2285.080, 250.000], ["TopMetal1", 2285.080, 450.000], ["TopMetal1", 2285.080, 650.000], ["TopMetal1", 2285.080, 850.000], ["TopMetal1", 2285.080, 1050.000], ["TopMetal1", 2285.080, 1250.000], ["TopMetal1", 2385.080, 50.000], ["TopMetal1", 2385.080, 250.000], ["TopMetal1", 2385.080, 450.000], ["TopMetal1", 2385.080, 650.000], ["TopMetal1", 2385.080, 850.000], ["TopMetal1", 2385.080, 1050.000], ["TopMetal1", 2385.080, 1250.000], ["TopMetal1", 2485.080, 50.000], ["TopMetal1", 2485.080, 250.000], ["TopMetal1", 2485.080, 450.000], ["TopMetal1", 2485.080, 650.000], ["TopMetal1", 2485.080, 850.000], ["TopMetal1", 2485.080, 1050.000], ["TopMetal1", 2485.080, 1250.000], ["TopMetal1", 2585.080, 50.000], ["TopMetal1", 2585.080, 250.000], ["TopMetal1", 2585.080, 450.000], ["TopMetal1", 2585.080, 650.000], ["TopMetal1", 2585.080, 850.000], ["TopMetal1", 2585.080, 1050.000], ["TopMetal1", 2585.080, 1250.000], ["TopMetal1", 2685.080, 50.000], ["TopMetal1", 2685.080, 250.000], ["TopMetal1", 2685.080, 450.000], ["TopMetal1", 2685.080, 650.000], ["TopMetal1", 2685.080, 850.000], ["TopMetal1", 2685.080, 1050.000], ["TopMetal1", 2685.080, 1250.000], ["TopMetal1", 2785.080, 50.000], ["TopMetal1", 2785.080, 250.000], ["TopMetal1", 2785.080, 450.000], ["TopMetal1", 2785.080, 650.000], ["TopMetal1", 2785.080, 850.000], ["TopMetal1", 2785.080, 1050.000], ["TopMetal1", 2785.080, 1250.000], ["TopMetal1", 2885.080, 50.000], ["TopMetal1", 2885.080, 250.000], ["TopMetal1", 2885.080, 450.000], ["TopMetal1", 2885.080, 650.000], ["TopMetal1", 2885.080, 850.000], ["TopMetal1", 2885.080, 1050.000], ["TopMetal1", 2885.080, 1250.000], ["TopMetal1", 2985.080, 50.000], ["TopMetal1", 2985.080, 250.000], ["TopMetal1", 2985.080, 450.000], ["TopMetal1", 2985.080, 650.000], ["TopMetal1", 2985.080, 850.000], ["TopMetal1", 2985.080, 1050.000], ["TopMetal1", 2985.080, 1250.000]]
sources.VSS = [["TopMetal1", 35.080, 150.000], ["TopMetal1", 35.080, 350.000], ["TopMetal1", 35.080, 550.000], ["TopMetal1", 35.080, 750.000], ["TopMetal1", 35.080, 950.000], ["TopMetal1", 35.080, 1150.000], ["TopMetal1", 35.080, 1350.000], ["TopMetal1", 135.080, 150.000], ["TopMetal1", 135.080, 350.000], ["TopMetal1", 135.080, 550.000], ["TopMetal1", 135.080, 750.000], ["TopMetal1", 135.080, 950.000], ["TopMetal1", 135.080, 1150.000], ["TopMetal1", 135.080, 1350.000], ["TopMetal1", 235.080, 150.000], ["TopMetal1", 235.080, 350.000], ["TopMetal1", 235.080, 550.000], ["TopMetal1", 235.080, 750.000], ["TopMetal1", 235.080, 950.000], ["TopMetal1", 235.080, 1150.000], ["TopMetal1", 235.080, 1350.000], ["TopMetal1", 335.080, 150.000], ["TopMetal1", 335.080, 350.000], ["TopMetal1", 335.080, 550.000], ["TopMetal1", 335.080, 750.000], ["TopMetal1", 335.080, 950.000], ["TopMetal1", 335.080, 1150.000], ["TopMetal1", 335.080, 1350.000], ["TopMetal1", 435.080, 150.000], ["TopMetal1", 435.080, 350.000], ["TopMetal1", 435.080, 550.000], ["TopMetal1", 435.080, 750.000], ["TopMetal1", 435.080, 950.000], ["TopMetal1", 435.080, 1150.000], ["TopMetal1", 435.080, 1350.000], ["TopMetal1", 535.080, 150.000], ["TopMetal1", 535.080, 350.000], ["TopMetal1", 535.080, 550.000], ["TopMetal1", 535.080, 750.000], ["TopMetal1", 535.080, 950.000], ["TopMetal1", 535.080, 1150.000], ["TopMetal1", 535.080, 1350.000], ["TopMetal1", 635.080, 150.000], ["TopMetal1", 635.080, 350.000], ["TopMetal1", 635.080, 550.000], ["TopMetal1", 635.080, 750.000], ["TopMetal1", 635.080, 950.000], ["TopMetal1", 635.080, 1150.000], ["TopMetal1", 635.080, 1350.000], ["TopMetal1", 735.080, 150.000], ["TopMetal1", 735.080, 350.000], ["TopMetal1", 735.080, 550.000], ["TopMetal1", 735.080, 750.000], ["TopMetal1", 735.080, 950.000], ["TopMetal1", 735.080, 1150.000], ["TopMetal1", 735.080, 1350.000], ["TopMetal1", 835.080, 150.000], ["TopMetal1", 835.080, 350.000], ["TopMetal1", 835.080, 550.000], ["TopMetal1", 835.080, 750.000], ["TopMetal1", 835.080, 950.000], ["TopMetal1", 835.080, 1150.000], ["TopMetal1", 835.080, 1350.000], ["TopMetal1", 935.080, 150.000], ["TopMetal1", 935.080, 350.000], ["TopMetal1", 935.080, 550.000], ["TopMetal1", 935.080, 750.000], ["TopMetal1", 935.080, 950.000], ["TopMetal1", 935.080, 1150.000], ["TopMetal1", 935.080, 1350.000], ["TopMetal1", 1035.080, 150.000], ["TopMetal1", 1035.080, 350.000], ["TopMetal1", 1035.080, 550.000], ["TopMetal1", 1035.080, 750.000], ["TopMetal1", 1035.080, 950.000], ["TopMetal1", 1035.080, 1150.000], ["TopMetal1", 1035.080, 1350.000], ["TopMetal1", 1135.080, 150.000], ["TopMetal1", 1135.080, 350.000], ["TopMetal1", 1135.080, 550.000], ["TopMetal1", 1135.080, 750.000], ["TopMetal1", 1135.080, 950.000], ["TopMetal1", 1135.080, 1150.000], ["TopMetal1", 1135.080, 1350.000], ["TopMetal1", 1235.080, 150.000], ["TopMetal1", 1235.080, 350.000], ["TopMetal1", 1235.080, 550.000], ["TopMetal1", 1235.080, 750.000], ["TopMetal1", 1235.080, 950.000], ["TopMetal1", 1235.080, 1150.000], ["TopMetal1", 1235.080, 1350.000], ["TopMetal1", 1335.080, 150.000], ["TopMetal1", 1335.080, 350.000], ["TopMetal1", 1335.080, 550.000], ["TopMetal1", 1335.080, 750.000], ["TopMetal1", 1335.080, 950.000], ["TopMetal1", 1335.080, 1150.000], ["TopMetal1", 1335.080, 1350.000], ["TopMetal1", 1435.080, 150.000], ["TopMetal1", 1435.080, 350.000], ["TopMetal1", 1435.080, 550.000], ["TopMetal1", 1435.080, 750.000], ["TopMetal1", 1435.080, 950.000], ["TopMetal1", 1435.080, 1150.000], ["TopMetal1", 1435.080, 1350.000], ["TopMetal1", 1535.080, 150.000], ["TopMetal1", 1535.080, 350.000], ["TopMetal1", 1535.080, 550.000], ["TopMetal1", 1535.080, 750.000], ["TopMetal1", 1535.080, 950.000], ["TopMetal1", 1535.080, 1150.000], ["TopMetal1", 1535.080, 1350.000], ["TopMetal1", 1635.080, 150.000], ["TopMetal1", 1635.080, 350.000], ["TopMetal1", 1635.080, 550.000], ["TopMetal1", 1635.080, 750.000], ["TopMetal1", 1635.080, 950.000], ["TopMetal1", 1635.080, 1150.000], ["TopMetal1", 1635.080, 1350.000], ["TopMetal1", 1735.080, 150.000], ["TopMetal1", 1735.080, 350.000], ["TopMetal1", 1735.080, 550.000], ["TopMetal1", 1735.080, 750.000], ["TopMetal1", 1735.080, 950.000], ["TopMetal1", 1735.080, 1150.000], ["TopMetal1", 1735.080, 1350.000], ["TopMetal1", 1835.080, 150.000], ["TopMetal1", 1835.080, 350.000], ["TopMetal1", 1835.080, 550.000], ["TopMetal1", 1835.080, 750.000], ["TopMetal1", 1835.080, 950.000], ["TopMetal1", 1835.080, 1150.000], ["TopMetal1", 1835.080, 1350.000], ["TopMetal1", 1935.080, 150.000], ["TopMetal1", 1935.080, 350.000], ["TopMetal1", 1935.080, 550.000], ["TopMetal1", 1935.080, 750.000], ["TopMetal1", 1935.080, 950.000], ["TopMetal1", 1935.080, 1150.000], ["TopMetal1", 1935.080, 1350.000], ["TopMetal1", 2035.080, 150.000], ["TopMetal1", 2035.080, 350.000], ["TopMetal1", 2035.080, 550.000], ["TopMetal1", 2035.080, 750.000], ["TopMetal1", 2035.080, 950.000], ["TopMetal1", 2035.080, 1150.000], ["TopMetal1", 2035.080, 1350.000], ["TopMetal1", 2135.080, 150.000], ["TopMetal1", 2135.080, 350.000], ["TopMetal1", 2135.080, 550.000], ["TopMetal1", 2135.080, 750.000], ["TopMetal1", 2135.080, 950.000], ["TopMetal1", 2135.080, 1150.000], ["TopMetal1", 2135.080, 1350.000], ["TopMetal1", 2235.080, 150.000], ["TopMetal1", 2235.080, 350.000], ["TopMetal1", 2235.080, 550.000], ["TopMetal1", 2235.080, 750.000], ["TopMetal1", 2235.080, 950.000], ["TopMetal1", 2235.080, 1150.000], ["TopMetal1", 2235.080, 1350.000], ["TopMetal1", 2335.080, 150.000], ["TopMetal1", 2335.080, 350.000], ["TopMetal1", 2335.080, 550.000], ["TopMetal1", 2335.080, 750.000], ["TopMetal1", 2335.080, 950.000], ["TopMetal1", 2335.080, 1150.000], ["TopMetal1", 2335.080, 1350.000], ["TopMetal1", 2435.080, 150.000], ["TopMetal1", 2435.080, 350.000], ["TopMetal1", 2435.080, 550.000], ["TopMetal1", 2435.080, 750.000], ["TopMetal1", 2435.080, 950.000], ["TopMetal1", 2435.080, 1150.000], ["TopMetal1", 2435.080, 1350.000], ["TopMetal1", 2535.080, 150.000], ["TopMetal1", 2535.080, 350.000], ["TopMetal1", 2535.080, 550.000], ["TopMetal1", 2535.080, 750.000], ["TopMetal1", 2535.080, 950.000], ["TopMetal1", 2535.080, 1150.000], ["TopMetal1", 2535.080, 1350.000], ["TopMetal1", 2635.080, 150.000], ["TopMetal1", 2635.080, 350.000], ["TopMetal1", 2635.080, 550.000], ["TopMetal1", 2635.080, 750.000], ["TopMetal1", 2635.080, 950.000], ["TopMetal1", 2635.080, 1150.000], ["TopMetal1", 2635.080, 1350.000], ["TopMetal1", 2735.080, 150.000], ["TopMetal1", 2735.080, 350.000], ["TopMetal1", 2735.080, 550.000], ["TopMetal1", 2735.080, 750.000], ["TopMetal1", 2735.080, 950.000], ["TopMetal1", 2735.080, 1150.000], ["TopMetal1", 2735.080, 1350.000], ["TopMetal1", 2835.080, 150.000], ["TopMetal1", 2835.080, 350.000], ["TopMetal1", 2835.080, 550.000], ["TopMetal1", 2835.080, 750.000], ["TopMetal1", 2835.080, 950.000], ["TopMetal1", 2835.080, 1150.000], ["TopMetal1", 2835.080, 1350.000], ["TopMetal1", 2935.080, 150.000], ["TopMetal1", 2935.080, 350.000], ["TopMetal1", 2935.080, 550.000], ["TopMetal1", 2935.080, 750.000], ["TopMetal1", 2935.080, 950.000], ["TopMetal1", 2935.080, 1150.000], ["TopMetal1", 2935.080, 1350.000]]
