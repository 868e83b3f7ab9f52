# Supply of level dre32: the workload and the feed points of the assumed chip grid
[power]
workload = "test=workload"
# The chip's TopMetal2 grid is assumed to cross the block east to west every 100 um,
# alternating VDD (y = 100, 300, ... um) and VSS (y = 200, 400, ... um), so 200 um per net.
# It feeds us wherever a stripe crosses one of our TopMetal1 straps of its net, at least 5 um
# from the strap's end. The lists below are generated from the layout's straps by
# scripts/power_sources.py (make power-sources LEVEL=dre32 prints them, make power-sources-check
# LEVEL=dre32 compares).
sources.VDD = [
  ["TopMetal1", 55.28, 100.0], ["TopMetal1", 105.68, 100.0], ["TopMetal1", 156.08, 100.0], ["TopMetal1", 206.48, 100.0],
  ["TopMetal1", 256.88, 100.0], ["TopMetal1", 307.28, 100.0], ["TopMetal1", 357.68, 100.0], ["TopMetal1", 408.08, 100.0],
  ["TopMetal1", 458.48, 100.0], ["TopMetal1", 508.88, 100.0], ["TopMetal1", 559.28, 100.0], ["TopMetal1", 609.68, 100.0],
  ["TopMetal1", 660.08, 100.0], ["TopMetal1", 710.48, 100.0], ["TopMetal1", 760.88, 100.0], ["TopMetal1", 811.28, 100.0],
  ["TopMetal1", 861.68, 100.0], ["TopMetal1", 912.08, 100.0], ["TopMetal1", 962.48, 100.0], ["TopMetal1", 1012.88, 100.0],
  ["TopMetal1", 1063.28, 100.0], ["TopMetal1", 1113.68, 100.0], ["TopMetal1", 1164.08, 100.0], ["TopMetal1", 1214.48, 100.0],
  ["TopMetal1", 1264.88, 100.0], ["TopMetal1", 1315.28, 100.0], ["TopMetal1", 1365.68, 100.0], ["TopMetal1", 1416.08, 100.0],
  ["TopMetal1", 1466.48, 100.0], ["TopMetal1", 1516.88, 100.0], ["TopMetal1", 1567.28, 100.0], ["TopMetal1", 1617.68, 100.0],
  ["TopMetal1", 1668.08, 100.0], ["TopMetal1", 1718.48, 100.0], ["TopMetal1", 1768.88, 100.0], ["TopMetal1", 1819.28, 100.0],
  ["TopMetal1", 1869.68, 100.0], ["TopMetal1", 1920.08, 100.0], ["TopMetal1", 1970.48, 100.0], ["TopMetal1", 2020.88, 100.0],
  ["TopMetal1", 2071.28, 100.0], ["TopMetal1", 2121.68, 100.0], ["TopMetal1", 2172.08, 100.0], ["TopMetal1", 2222.48, 100.0],
  ["TopMetal1", 2272.88, 100.0], ["TopMetal1", 2323.28, 100.0], ["TopMetal1", 2373.68, 100.0], ["TopMetal1", 2424.08, 100.0],
  ["TopMetal1", 2474.48, 100.0], ["TopMetal1", 2524.88, 100.0], ["TopMetal1", 2575.28, 100.0], ["TopMetal1", 2625.68, 100.0],
  ["TopMetal1", 2676.08, 100.0], ["TopMetal1", 2726.48, 100.0], ["TopMetal1", 2776.88, 100.0], ["TopMetal1", 55.28, 300.0],
  ["TopMetal1", 105.68, 300.0], ["TopMetal1", 156.08, 300.0], ["TopMetal1", 206.48, 300.0], ["TopMetal1", 256.88, 300.0],
  ["TopMetal1", 307.28, 300.0], ["TopMetal1", 357.68, 300.0], ["TopMetal1", 408.08, 300.0], ["TopMetal1", 458.48, 300.0],
  ["TopMetal1", 508.88, 300.0], ["TopMetal1", 559.28, 300.0], ["TopMetal1", 609.68, 300.0], ["TopMetal1", 660.08, 300.0],
  ["TopMetal1", 710.48, 300.0], ["TopMetal1", 760.88, 300.0], ["TopMetal1", 811.28, 300.0], ["TopMetal1", 861.68, 300.0],
  ["TopMetal1", 912.08, 300.0], ["TopMetal1", 962.48, 300.0], ["TopMetal1", 1012.88, 300.0], ["TopMetal1", 1063.28, 300.0],
  ["TopMetal1", 1113.68, 300.0], ["TopMetal1", 1164.08, 300.0], ["TopMetal1", 1214.48, 300.0], ["TopMetal1", 1264.88, 300.0],
  ["TopMetal1", 1315.28, 300.0], ["TopMetal1", 1365.68, 300.0], ["TopMetal1", 1416.08, 300.0], ["TopMetal1", 1466.48, 300.0],
  ["TopMetal1", 1516.88, 300.0], ["TopMetal1", 1567.28, 300.0], ["TopMetal1", 1617.68, 300.0], ["TopMetal1", 1668.08, 300.0],
  ["TopMetal1", 1718.48, 300.0], ["TopMetal1", 1768.88, 300.0], ["TopMetal1", 1819.28, 300.0], ["TopMetal1", 1869.68, 300.0],
  ["TopMetal1", 1920.08, 300.0], ["TopMetal1", 1970.48, 300.0], ["TopMetal1", 2020.88, 300.0], ["TopMetal1", 2071.28, 300.0],
  ["TopMetal1", 2121.68, 300.0], ["TopMetal1", 2172.08, 300.0], ["TopMetal1", 2222.48, 300.0], ["TopMetal1", 2272.88, 300.0],
  ["TopMetal1", 2323.28, 300.0], ["TopMetal1", 2373.68, 300.0], ["TopMetal1", 2424.08, 300.0], ["TopMetal1", 2474.48, 300.0],
  ["TopMetal1", 2524.88, 300.0], ["TopMetal1", 2575.28, 300.0], ["TopMetal1", 2625.68, 300.0], ["TopMetal1", 2676.08, 300.0],
  ["TopMetal1", 2726.48, 300.0], ["TopMetal1", 2776.88, 300.0], ["TopMetal1", 55.28, 500.0], ["TopMetal1", 105.68, 500.0],
  ["TopMetal1", 156.08, 500.0], ["TopMetal1", 206.48, 500.0], ["TopMetal1", 256.88, 500.0], ["TopMetal1", 307.28, 500.0],
  ["TopMetal1", 357.68, 500.0], ["TopMetal1", 408.08, 500.0], ["TopMetal1", 458.48, 500.0], ["TopMetal1", 508.88, 500.0],
  ["TopMetal1", 559.28, 500.0], ["TopMetal1", 609.68, 500.0], ["TopMetal1", 660.08, 500.0], ["TopMetal1", 710.48, 500.0],
  ["TopMetal1", 760.88, 500.0], ["TopMetal1", 811.28, 500.0], ["TopMetal1", 861.68, 500.0], ["TopMetal1", 912.08, 500.0],
  ["TopMetal1", 962.48, 500.0], ["TopMetal1", 1012.88, 500.0], ["TopMetal1", 1063.28, 500.0], ["TopMetal1", 1113.68, 500.0],
  ["TopMetal1", 1164.08, 500.0], ["TopMetal1", 1214.48, 500.0], ["TopMetal1", 1264.88, 500.0], ["TopMetal1", 1315.28, 500.0],
  ["TopMetal1", 1365.68, 500.0], ["TopMetal1", 1416.08, 500.0], ["TopMetal1", 1466.48, 500.0], ["TopMetal1", 1516.88, 500.0],
  ["TopMetal1", 1567.28, 500.0], ["TopMetal1", 1617.68, 500.0], ["TopMetal1", 1668.08, 500.0], ["TopMetal1", 1718.48, 500.0],
  ["TopMetal1", 1768.88, 500.0], ["TopMetal1", 1819.28, 500.0], ["TopMetal1", 1869.68, 500.0], ["TopMetal1", 1920.08, 500.0],
  ["TopMetal1", 1970.48, 500.0], ["TopMetal1", 2020.88, 500.0], ["TopMetal1", 2071.28, 500.0], ["TopMetal1", 2121.68, 500.0],
  ["TopMetal1", 2172.08, 500.0], ["TopMetal1", 2222.48, 500.0], ["TopMetal1", 2272.88, 500.0], ["TopMetal1", 2323.28, 500.0],
  ["TopMetal1", 2373.68, 500.0], ["TopMetal1", 2424.08, 500.0], ["TopMetal1", 2474.48, 500.0], ["TopMetal1", 2524.88, 500.0],
  ["TopMetal1", 2575.28, 500.0], ["TopMetal1", 2625.68, 500.0], ["TopMetal1", 2676.08, 500.0], ["TopMetal1", 2726.48, 500.0],
  ["TopMetal1", 2776.88, 500.0], ["TopMetal1", 55.28, 700.0], ["TopMetal1", 105.68, 700.0], ["TopMetal1", 156.08, 700.0],
  ["TopMetal1", 206.48, 700.0], ["TopMetal1", 256.88, 700.0], ["TopMetal1", 307.28, 700.0], ["TopMetal1", 357.68, 700.0],
  ["TopMetal1", 408.08, 700.0], ["TopMetal1", 458.48, 700.0], ["TopMetal1", 508.88, 700.0], ["TopMetal1", 559.28, 700.0],
  ["TopMetal1", 609.68, 700.0], ["TopMetal1", 660.08, 700.0], ["TopMetal1", 710.48, 700.0], ["TopMetal1", 760.88, 700.0],
  ["TopMetal1", 811.28, 700.0], ["TopMetal1", 861.68, 700.0], ["TopMetal1", 912.08, 700.0], ["TopMetal1", 962.48, 700.0],
  ["TopMetal1", 1012.88, 700.0], ["TopMetal1", 1063.28, 700.0], ["TopMetal1", 1113.68, 700.0], ["TopMetal1", 1164.08, 700.0],
  ["TopMetal1", 1214.48, 700.0], ["TopMetal1", 1264.88, 700.0], ["TopMetal1", 1315.28, 700.0], ["TopMetal1", 1365.68, 700.0],
  ["TopMetal1", 1416.08, 700.0], ["TopMetal1", 1466.48, 700.0], ["TopMetal1", 1516.88, 700.0], ["TopMetal1", 1567.28, 700.0],
  ["TopMetal1", 1617.68, 700.0], ["TopMetal1", 1668.08, 700.0], ["TopMetal1", 1718.48, 700.0], ["TopMetal1", 1768.88, 700.0],
  ["TopMetal1", 1819.28, 700.0], ["TopMetal1", 1869.68, 700.0], ["TopMetal1", 1920.08, 700.0], ["TopMetal1", 1970.48, 700.0],
  ["TopMetal1", 2020.88, 700.0], ["TopMetal1", 2071.28, 700.0], ["TopMetal1", 2121.68, 700.0], ["TopMetal1", 2172.08, 700.0],
  ["TopMetal1", 2222.48, 700.0], ["TopMetal1", 2272.88, 700.0], ["TopMetal1", 2323.28, 700.0], ["TopMetal1", 2373.68, 700.0],
  ["TopMetal1", 2424.08, 700.0], ["TopMetal1", 2474.48, 700.0], ["TopMetal1", 2524.88, 700.0], ["TopMetal1", 2575.28, 700.0],
  ["TopMetal1", 2625.68, 700.0], ["TopMetal1", 2676.08, 700.0], ["TopMetal1", 2726.48, 700.0], ["TopMetal1", 2776.88, 700.0],
  ["TopMetal1", 55.28, 900.0], ["TopMetal1", 105.68, 900.0], ["TopMetal1", 156.08, 900.0], ["TopMetal1", 206.48, 900.0],
  ["TopMetal1", 256.88, 900.0], ["TopMetal1", 307.28, 900.0], ["TopMetal1", 357.68, 900.0], ["TopMetal1", 408.08, 900.0],
  ["TopMetal1", 458.48, 900.0], ["TopMetal1", 508.88, 900.0], ["TopMetal1", 559.28, 900.0], ["TopMetal1", 609.68, 900.0],
  ["TopMetal1", 660.08, 900.0], ["TopMetal1", 710.48, 900.0], ["TopMetal1", 760.88, 900.0], ["TopMetal1", 811.28, 900.0],
  ["TopMetal1", 861.68, 900.0], ["TopMetal1", 912.08, 900.0], ["TopMetal1", 962.48, 900.0], ["TopMetal1", 1012.88, 900.0],
  ["TopMetal1", 1063.28, 900.0], ["TopMetal1", 1113.68, 900.0], ["TopMetal1", 1164.08, 900.0], ["TopMetal1", 1214.48, 900.0],
  ["TopMetal1", 1264.88, 900.0], ["TopMetal1", 1315.28, 900.0], ["TopMetal1", 1365.68, 900.0], ["TopMetal1", 1416.08, 900.0],
  ["TopMetal1", 1466.48, 900.0], ["TopMetal1", 1516.88, 900.0], ["TopMetal1", 1567.28, 900.0], ["TopMetal1", 1617.68, 900.0],
  ["TopMetal1", 1668.08, 900.0], ["TopMetal1", 1718.48, 900.0], ["TopMetal1", 1768.88, 900.0], ["TopMetal1", 1819.28, 900.0],
  ["TopMetal1", 1869.68, 900.0], ["TopMetal1", 1920.08, 900.0], ["TopMetal1", 1970.48, 900.0], ["TopMetal1", 2020.88, 900.0],
  ["TopMetal1", 2071.28, 900.0], ["TopMetal1", 2121.68, 900.0], ["TopMetal1", 2172.08, 900.0], ["TopMetal1", 2222.48, 900.0],
  ["TopMetal1", 2272.88, 900.0], ["TopMetal1", 2323.28, 900.0], ["TopMetal1", 2373.68, 900.0], ["TopMetal1", 2424.08, 900.0],
  ["TopMetal1", 2474.48, 900.0], ["TopMetal1", 2524.88, 900.0], ["TopMetal1", 2575.28, 900.0], ["TopMetal1", 2625.68, 900.0],
  ["TopMetal1", 2676.08, 900.0], ["TopMetal1", 2726.48, 900.0], ["TopMetal1", 2776.88, 900.0], ["TopMetal1", 55.28, 1100.0],
  ["TopMetal1", 105.68, 1100.0], ["TopMetal1", 156.08, 1100.0], ["TopMetal1", 206.48, 1100.0], ["TopMetal1", 256.88, 1100.0],
  ["TopMetal1", 307.28, 1100.0], ["TopMetal1", 357.68, 1100.0], ["TopMetal1", 408.08, 1100.0], ["TopMetal1", 458.48, 1100.0],
  ["TopMetal1", 508.88, 1100.0], ["TopMetal1", 559.28, 1100.0], ["TopMetal1", 609.68, 1100.0], ["TopMetal1", 660.08, 1100.0],
  ["TopMetal1", 710.48, 1100.0], ["TopMetal1", 760.88, 1100.0], ["TopMetal1", 811.28, 1100.0], ["TopMetal1", 861.68, 1100.0],
  ["TopMetal1", 912.08, 1100.0], ["TopMetal1", 962.48, 1100.0], ["TopMetal1", 1012.88, 1100.0], ["TopMetal1", 1063.28, 1100.0],
  ["TopMetal1", 1113.68, 1100.0], ["TopMetal1", 1164.08, 1100.0], ["TopMetal1", 1214.48, 1100.0], ["TopMetal1", 1264.88, 1100.0],
  ["TopMetal1", 55.28, 1300.0], ["TopMetal1", 105.68, 1300.0], ["TopMetal1", 156.08, 1300.0], ["TopMetal1", 206.48, 1300.0],
  ["TopMetal1", 256.88, 1300.0], ["TopMetal1", 307.28, 1300.0], ["TopMetal1", 357.68, 1300.0], ["TopMetal1", 408.08, 1300.0],
  ["TopMetal1", 458.48, 1300.0], ["TopMetal1", 508.88, 1300.0], ["TopMetal1", 559.28, 1300.0], ["TopMetal1", 609.68, 1300.0],
  ["TopMetal1", 660.08, 1300.0], ["TopMetal1", 710.48, 1300.0], ["TopMetal1", 760.88, 1300.0], ["TopMetal1", 811.28, 1300.0],
  ["TopMetal1", 861.68, 1300.0], ["TopMetal1", 912.08, 1300.0], ["TopMetal1", 962.48, 1300.0], ["TopMetal1", 1012.88, 1300.0],
  ["TopMetal1", 1063.28, 1300.0], ["TopMetal1", 1113.68, 1300.0], ["TopMetal1", 1164.08, 1300.0], ["TopMetal1", 1214.48, 1300.0],
  ["TopMetal1", 1264.88, 1300.0], ["TopMetal1", 55.28, 1500.0], ["TopMetal1", 105.68, 1500.0], ["TopMetal1", 156.08, 1500.0],
  ["TopMetal1", 206.48, 1500.0], ["TopMetal1", 256.88, 1500.0], ["TopMetal1", 307.28, 1500.0], ["TopMetal1", 357.68, 1500.0],
  ["TopMetal1", 408.08, 1500.0], ["TopMetal1", 458.48, 1500.0], ["TopMetal1", 508.88, 1500.0], ["TopMetal1", 559.28, 1500.0],
  ["TopMetal1", 609.68, 1500.0], ["TopMetal1", 660.08, 1500.0], ["TopMetal1", 710.48, 1500.0], ["TopMetal1", 760.88, 1500.0],
  ["TopMetal1", 811.28, 1500.0], ["TopMetal1", 861.68, 1500.0], ["TopMetal1", 912.08, 1500.0], ["TopMetal1", 962.48, 1500.0],
  ["TopMetal1", 1012.88, 1500.0], ["TopMetal1", 1063.28, 1500.0], ["TopMetal1", 1113.68, 1500.0], ["TopMetal1", 1164.08, 1500.0],
  ["TopMetal1", 1214.48, 1500.0], ["TopMetal1", 1264.88, 1500.0], ["TopMetal1", 55.28, 1700.0], ["TopMetal1", 105.68, 1700.0],
  ["TopMetal1", 156.08, 1700.0], ["TopMetal1", 206.48, 1700.0], ["TopMetal1", 256.88, 1700.0], ["TopMetal1", 307.28, 1700.0],
  ["TopMetal1", 357.68, 1700.0], ["TopMetal1", 408.08, 1700.0], ["TopMetal1", 458.48, 1700.0], ["TopMetal1", 508.88, 1700.0],
  ["TopMetal1", 559.28, 1700.0], ["TopMetal1", 609.68, 1700.0], ["TopMetal1", 660.08, 1700.0], ["TopMetal1", 710.48, 1700.0],
  ["TopMetal1", 760.88, 1700.0], ["TopMetal1", 811.28, 1700.0], ["TopMetal1", 861.68, 1700.0], ["TopMetal1", 912.08, 1700.0],
  ["TopMetal1", 962.48, 1700.0], ["TopMetal1", 1012.88, 1700.0], ["TopMetal1", 1063.28, 1700.0], ["TopMetal1", 1113.68, 1700.0],
  ["TopMetal1", 1164.08, 1700.0], ["TopMetal1", 1214.48, 1700.0], ["TopMetal1", 1264.88, 1700.0], ["TopMetal1", 55.28, 1900.0],
  ["TopMetal1", 105.68, 1900.0], ["TopMetal1", 156.08, 1900.0], ["TopMetal1", 206.48, 1900.0], ["TopMetal1", 256.88, 1900.0],
  ["TopMetal1", 307.28, 1900.0], ["TopMetal1", 357.68, 1900.0], ["TopMetal1", 408.08, 1900.0], ["TopMetal1", 458.48, 1900.0],
  ["TopMetal1", 508.88, 1900.0], ["TopMetal1", 559.28, 1900.0], ["TopMetal1", 609.68, 1900.0], ["TopMetal1", 660.08, 1900.0],
  ["TopMetal1", 710.48, 1900.0], ["TopMetal1", 760.88, 1900.0], ["TopMetal1", 811.28, 1900.0], ["TopMetal1", 861.68, 1900.0],
  ["TopMetal1", 912.08, 1900.0], ["TopMetal1", 962.48, 1900.0], ["TopMetal1", 1012.88, 1900.0], ["TopMetal1", 1063.28, 1900.0],
  ["TopMetal1", 1113.68, 1900.0], ["TopMetal1", 1164.08, 1900.0], ["TopMetal1", 1214.48, 1900.0], ["TopMetal1", 1264.88, 1900.0],
  ["TopMetal1", 55.28, 2100.0], ["TopMetal1", 105.68, 2100.0], ["TopMetal1", 156.08, 2100.0], ["TopMetal1", 206.48, 2100.0],
  ["TopMetal1", 256.88, 2100.0], ["TopMetal1", 307.28, 2100.0], ["TopMetal1", 357.68, 2100.0], ["TopMetal1", 408.08, 2100.0],
  ["TopMetal1", 458.48, 2100.0], ["TopMetal1", 508.88, 2100.0], ["TopMetal1", 559.28, 2100.0], ["TopMetal1", 609.68, 2100.0],
  ["TopMetal1", 660.08, 2100.0], ["TopMetal1", 710.48, 2100.0], ["TopMetal1", 760.88, 2100.0], ["TopMetal1", 811.28, 2100.0],
  ["TopMetal1", 861.68, 2100.0], ["TopMetal1", 912.08, 2100.0], ["TopMetal1", 962.48, 2100.0], ["TopMetal1", 1012.88, 2100.0],
  ["TopMetal1", 1063.28, 2100.0], ["TopMetal1", 1113.68, 2100.0], ["TopMetal1", 1164.08, 2100.0], ["TopMetal1", 1214.48, 2100.0],
  ["TopMetal1", 1264.88, 2100.0],
]
sources.VSS = [
  ["TopMetal1", 30.08, 200.0], ["TopMetal1", 80.48, 200.0], ["TopMetal1", 130.88, 200.0], ["TopMetal1", 181.28, 200.0],
  ["TopMetal1", 231.68, 200.0], ["TopMetal1", 282.08, 200.0], ["TopMetal1", 332.48, 200.0], ["TopMetal1", 382.88, 200.0],
  ["TopMetal1", 433.28, 200.0], ["TopMetal1", 483.68, 200.0], ["TopMetal1", 534.08, 200.0], ["TopMetal1", 584.48, 200.0],
  ["TopMetal1", 634.88, 200.0], ["TopMetal1", 685.28, 200.0], ["TopMetal1", 735.68, 200.0], ["TopMetal1", 786.08, 200.0],
  ["TopMetal1", 836.48, 200.0], ["TopMetal1", 886.88, 200.0], ["TopMetal1", 937.28, 200.0], ["TopMetal1", 987.68, 200.0],
  ["TopMetal1", 1038.08, 200.0], ["TopMetal1", 1088.48, 200.0], ["TopMetal1", 1138.88, 200.0], ["TopMetal1", 1189.28, 200.0],
  ["TopMetal1", 1239.68, 200.0], ["TopMetal1", 1290.08, 200.0], ["TopMetal1", 1340.48, 200.0], ["TopMetal1", 1390.88, 200.0],
  ["TopMetal1", 1441.28, 200.0], ["TopMetal1", 1491.68, 200.0], ["TopMetal1", 1542.08, 200.0], ["TopMetal1", 1592.48, 200.0],
  ["TopMetal1", 1642.88, 200.0], ["TopMetal1", 1693.28, 200.0], ["TopMetal1", 1743.68, 200.0], ["TopMetal1", 1794.08, 200.0],
  ["TopMetal1", 1844.48, 200.0], ["TopMetal1", 1894.88, 200.0], ["TopMetal1", 1945.28, 200.0], ["TopMetal1", 1995.68, 200.0],
  ["TopMetal1", 2046.08, 200.0], ["TopMetal1", 2096.48, 200.0], ["TopMetal1", 2146.88, 200.0], ["TopMetal1", 2197.28, 200.0],
  ["TopMetal1", 2247.68, 200.0], ["TopMetal1", 2298.08, 200.0], ["TopMetal1", 2348.48, 200.0], ["TopMetal1", 2398.88, 200.0],
  ["TopMetal1", 2449.28, 200.0], ["TopMetal1", 2499.68, 200.0], ["TopMetal1", 2550.08, 200.0], ["TopMetal1", 2600.48, 200.0],
  ["TopMetal1", 2650.88, 200.0], ["TopMetal1", 2701.28, 200.0], ["TopMetal1", 2751.68, 200.0], ["TopMetal1", 2802.08, 200.0],
  ["TopMetal1", 30.08, 400.0], ["TopMetal1", 80.48, 400.0], ["TopMetal1", 130.88, 400.0], ["TopMetal1", 181.28, 400.0],
  ["TopMetal1", 231.68, 400.0], ["TopMetal1", 282.08, 400.0], ["TopMetal1", 332.48, 400.0], ["TopMetal1", 382.88, 400.0],
  ["TopMetal1", 433.28, 400.0], ["TopMetal1", 483.68, 400.0], ["TopMetal1", 534.08, 400.0], ["TopMetal1", 584.48, 400.0],
  ["TopMetal1", 634.88, 400.0], ["TopMetal1", 685.28, 400.0], ["TopMetal1", 735.68, 400.0], ["TopMetal1", 786.08, 400.0],
  ["TopMetal1", 836.48, 400.0], ["TopMetal1", 886.88, 400.0], ["TopMetal1", 937.28, 400.0], ["TopMetal1", 987.68, 400.0],
  ["TopMetal1", 1038.08, 400.0], ["TopMetal1", 1088.48, 400.0], ["TopMetal1", 1138.88, 400.0], ["TopMetal1", 1189.28, 400.0],
  ["TopMetal1", 1239.68, 400.0], ["TopMetal1", 1290.08, 400.0], ["TopMetal1", 1340.48, 400.0], ["TopMetal1", 1390.88, 400.0],
  ["TopMetal1", 1441.28, 400.0], ["TopMetal1", 1491.68, 400.0], ["TopMetal1", 1542.08, 400.0], ["TopMetal1", 1592.48, 400.0],
  ["TopMetal1", 1642.88, 400.0], ["TopMetal1", 1693.28, 400.0], ["TopMetal1", 1743.68, 400.0], ["TopMetal1", 1794.08, 400.0],
  ["TopMetal1", 1844.48, 400.0], ["TopMetal1", 1894.88, 400.0], ["TopMetal1", 1945.28, 400.0], ["TopMetal1", 1995.68, 400.0],
  ["TopMetal1", 2046.08, 400.0], ["TopMetal1", 2096.48, 400.0], ["TopMetal1", 2146.88, 400.0], ["TopMetal1", 2197.28, 400.0],
  ["TopMetal1", 2247.68, 400.0], ["TopMetal1", 2298.08, 400.0], ["TopMetal1", 2348.48, 400.0], ["TopMetal1", 2398.88, 400.0],
  ["TopMetal1", 2449.28, 400.0], ["TopMetal1", 2499.68, 400.0], ["TopMetal1", 2550.08, 400.0], ["TopMetal1", 2600.48, 400.0],
  ["TopMetal1", 2650.88, 400.0], ["TopMetal1", 2701.28, 400.0], ["TopMetal1", 2751.68, 400.0], ["TopMetal1", 2802.08, 400.0],
  ["TopMetal1", 30.08, 600.0], ["TopMetal1", 80.48, 600.0], ["TopMetal1", 130.88, 600.0], ["TopMetal1", 181.28, 600.0],
  ["TopMetal1", 231.68, 600.0], ["TopMetal1", 282.08, 600.0], ["TopMetal1", 332.48, 600.0], ["TopMetal1", 382.88, 600.0],
  ["TopMetal1", 433.28, 600.0], ["TopMetal1", 483.68, 600.0], ["TopMetal1", 534.08, 600.0], ["TopMetal1", 584.48, 600.0],
  ["TopMetal1", 634.88, 600.0], ["TopMetal1", 685.28, 600.0], ["TopMetal1", 735.68, 600.0], ["TopMetal1", 786.08, 600.0],
  ["TopMetal1", 836.48, 600.0], ["TopMetal1", 886.88, 600.0], ["TopMetal1", 937.28, 600.0], ["TopMetal1", 987.68, 600.0],
  ["TopMetal1", 1038.08, 600.0], ["TopMetal1", 1088.48, 600.0], ["TopMetal1", 1138.88, 600.0], ["TopMetal1", 1189.28, 600.0],
  ["TopMetal1", 1239.68, 600.0], ["TopMetal1", 1290.08, 600.0], ["TopMetal1", 1340.48, 600.0], ["TopMetal1", 1390.88, 600.0],
  ["TopMetal1", 1441.28, 600.0], ["TopMetal1", 1491.68, 600.0], ["TopMetal1", 1542.08, 600.0], ["TopMetal1", 1592.48, 600.0],
  ["TopMetal1", 1642.88, 600.0], ["TopMetal1", 1693.28, 600.0], ["TopMetal1", 1743.68, 600.0], ["TopMetal1", 1794.08, 600.0],
  ["TopMetal1", 1844.48, 600.0], ["TopMetal1", 1894.88, 600.0], ["TopMetal1", 1945.28, 600.0], ["TopMetal1", 1995.68, 600.0],
  ["TopMetal1", 2046.08, 600.0], ["TopMetal1", 2096.48, 600.0], ["TopMetal1", 2146.88, 600.0], ["TopMetal1", 2197.28, 600.0],
  ["TopMetal1", 2247.68, 600.0], ["TopMetal1", 2298.08, 600.0], ["TopMetal1", 2348.48, 600.0], ["TopMetal1", 2398.88, 600.0],
  ["TopMetal1", 2449.28, 600.0], ["TopMetal1", 2499.68, 600.0], ["TopMetal1", 2550.08, 600.0], ["TopMetal1", 2600.48, 600.0],
  ["TopMetal1", 2650.88, 600.0], ["TopMetal1", 2701.28, 600.0], ["TopMetal1", 2751.68, 600.0], ["TopMetal1", 2802.08, 600.0],
  ["TopMetal1", 30.08, 800.0], ["TopMetal1", 80.48, 800.0], ["TopMetal1", 130.88, 800.0], ["TopMetal1", 181.28, 800.0],
  ["TopMetal1", 231.68, 800.0], ["TopMetal1", 282.08, 800.0], ["TopMetal1", 332.48, 800.0], ["TopMetal1", 382.88, 800.0],
  ["TopMetal1", 433.28, 800.0], ["TopMetal1", 483.68, 800.0], ["TopMetal1", 534.08, 800.0], ["TopMetal1", 584.48, 800.0],
  ["TopMetal1", 634.88, 800.0], ["TopMetal1", 685.28, 800.0], ["TopMetal1", 735.68, 800.0], ["TopMetal1", 786.08, 800.0],
  ["TopMetal1", 836.48, 800.0], ["TopMetal1", 886.88, 800.0], ["TopMetal1", 937.28, 800.0], ["TopMetal1", 987.68, 800.0],
  ["TopMetal1", 1038.08, 800.0], ["TopMetal1", 1088.48, 800.0], ["TopMetal1", 1138.88, 800.0], ["TopMetal1", 1189.28, 800.0],
  ["TopMetal1", 1239.68, 800.0], ["TopMetal1", 1290.08, 800.0], ["TopMetal1", 1340.48, 800.0], ["TopMetal1", 1390.88, 800.0],
  ["TopMetal1", 1441.28, 800.0], ["TopMetal1", 1491.68, 800.0], ["TopMetal1", 1542.08, 800.0], ["TopMetal1", 1592.48, 800.0],
  ["TopMetal1", 1642.88, 800.0], ["TopMetal1", 1693.28, 800.0], ["TopMetal1", 1743.68, 800.0], ["TopMetal1", 1794.08, 800.0],
  ["TopMetal1", 1844.48, 800.0], ["TopMetal1", 1894.88, 800.0], ["TopMetal1", 1945.28, 800.0], ["TopMetal1", 1995.68, 800.0],
  ["TopMetal1", 2046.08, 800.0], ["TopMetal1", 2096.48, 800.0], ["TopMetal1", 2146.88, 800.0], ["TopMetal1", 2197.28, 800.0],
  ["TopMetal1", 2247.68, 800.0], ["TopMetal1", 2298.08, 800.0], ["TopMetal1", 2348.48, 800.0], ["TopMetal1", 2398.88, 800.0],
  ["TopMetal1", 2449.28, 800.0], ["TopMetal1", 2499.68, 800.0], ["TopMetal1", 2550.08, 800.0], ["TopMetal1", 2600.48, 800.0],
  ["TopMetal1", 2650.88, 800.0], ["TopMetal1", 2701.28, 800.0], ["TopMetal1", 2751.68, 800.0], ["TopMetal1", 2802.08, 800.0],
  ["TopMetal1", 30.08, 1000.0], ["TopMetal1", 80.48, 1000.0], ["TopMetal1", 130.88, 1000.0], ["TopMetal1", 181.28, 1000.0],
  ["TopMetal1", 231.68, 1000.0], ["TopMetal1", 282.08, 1000.0], ["TopMetal1", 332.48, 1000.0], ["TopMetal1", 382.88, 1000.0],
  ["TopMetal1", 433.28, 1000.0], ["TopMetal1", 483.68, 1000.0], ["TopMetal1", 534.08, 1000.0], ["TopMetal1", 584.48, 1000.0],
  ["TopMetal1", 634.88, 1000.0], ["TopMetal1", 685.28, 1000.0], ["TopMetal1", 735.68, 1000.0], ["TopMetal1", 786.08, 1000.0],
  ["TopMetal1", 836.48, 1000.0], ["TopMetal1", 886.88, 1000.0], ["TopMetal1", 937.28, 1000.0], ["TopMetal1", 987.68, 1000.0],
  ["TopMetal1", 1038.08, 1000.0], ["TopMetal1", 1088.48, 1000.0], ["TopMetal1", 1138.88, 1000.0], ["TopMetal1", 1189.28, 1000.0],
  ["TopMetal1", 1239.68, 1000.0], ["TopMetal1", 1290.08, 1000.0], ["TopMetal1", 30.08, 1200.0], ["TopMetal1", 80.48, 1200.0],
  ["TopMetal1", 130.88, 1200.0], ["TopMetal1", 181.28, 1200.0], ["TopMetal1", 231.68, 1200.0], ["TopMetal1", 282.08, 1200.0],
  ["TopMetal1", 332.48, 1200.0], ["TopMetal1", 382.88, 1200.0], ["TopMetal1", 433.28, 1200.0], ["TopMetal1", 483.68, 1200.0],
  ["TopMetal1", 534.08, 1200.0], ["TopMetal1", 584.48, 1200.0], ["TopMetal1", 634.88, 1200.0], ["TopMetal1", 685.28, 1200.0],
  ["TopMetal1", 735.68, 1200.0], ["TopMetal1", 786.08, 1200.0], ["TopMetal1", 836.48, 1200.0], ["TopMetal1", 886.88, 1200.0],
  ["TopMetal1", 937.28, 1200.0], ["TopMetal1", 987.68, 1200.0], ["TopMetal1", 1038.08, 1200.0], ["TopMetal1", 1088.48, 1200.0],
  ["TopMetal1", 1138.88, 1200.0], ["TopMetal1", 1189.28, 1200.0], ["TopMetal1", 1239.68, 1200.0], ["TopMetal1", 1290.08, 1200.0],
  ["TopMetal1", 30.08, 1400.0], ["TopMetal1", 80.48, 1400.0], ["TopMetal1", 130.88, 1400.0], ["TopMetal1", 181.28, 1400.0],
  ["TopMetal1", 231.68, 1400.0], ["TopMetal1", 282.08, 1400.0], ["TopMetal1", 332.48, 1400.0], ["TopMetal1", 382.88, 1400.0],
  ["TopMetal1", 433.28, 1400.0], ["TopMetal1", 483.68, 1400.0], ["TopMetal1", 534.08, 1400.0], ["TopMetal1", 584.48, 1400.0],
  ["TopMetal1", 634.88, 1400.0], ["TopMetal1", 685.28, 1400.0], ["TopMetal1", 735.68, 1400.0], ["TopMetal1", 786.08, 1400.0],
  ["TopMetal1", 836.48, 1400.0], ["TopMetal1", 886.88, 1400.0], ["TopMetal1", 937.28, 1400.0], ["TopMetal1", 987.68, 1400.0],
  ["TopMetal1", 1038.08, 1400.0], ["TopMetal1", 1088.48, 1400.0], ["TopMetal1", 1138.88, 1400.0], ["TopMetal1", 1189.28, 1400.0],
  ["TopMetal1", 1239.68, 1400.0], ["TopMetal1", 1290.08, 1400.0], ["TopMetal1", 30.08, 1600.0], ["TopMetal1", 80.48, 1600.0],
  ["TopMetal1", 130.88, 1600.0], ["TopMetal1", 181.28, 1600.0], ["TopMetal1", 231.68, 1600.0], ["TopMetal1", 282.08, 1600.0],
  ["TopMetal1", 332.48, 1600.0], ["TopMetal1", 382.88, 1600.0], ["TopMetal1", 433.28, 1600.0], ["TopMetal1", 483.68, 1600.0],
  ["TopMetal1", 534.08, 1600.0], ["TopMetal1", 584.48, 1600.0], ["TopMetal1", 634.88, 1600.0], ["TopMetal1", 685.28, 1600.0],
  ["TopMetal1", 735.68, 1600.0], ["TopMetal1", 786.08, 1600.0], ["TopMetal1", 836.48, 1600.0], ["TopMetal1", 886.88, 1600.0],
  ["TopMetal1", 937.28, 1600.0], ["TopMetal1", 987.68, 1600.0], ["TopMetal1", 1038.08, 1600.0], ["TopMetal1", 1088.48, 1600.0],
  ["TopMetal1", 1138.88, 1600.0], ["TopMetal1", 1189.28, 1600.0], ["TopMetal1", 1239.68, 1600.0], ["TopMetal1", 1290.08, 1600.0],
  ["TopMetal1", 30.08, 1800.0], ["TopMetal1", 80.48, 1800.0], ["TopMetal1", 130.88, 1800.0], ["TopMetal1", 181.28, 1800.0],
  ["TopMetal1", 231.68, 1800.0], ["TopMetal1", 282.08, 1800.0], ["TopMetal1", 332.48, 1800.0], ["TopMetal1", 382.88, 1800.0],
  ["TopMetal1", 433.28, 1800.0], ["TopMetal1", 483.68, 1800.0], ["TopMetal1", 534.08, 1800.0], ["TopMetal1", 584.48, 1800.0],
  ["TopMetal1", 634.88, 1800.0], ["TopMetal1", 685.28, 1800.0], ["TopMetal1", 735.68, 1800.0], ["TopMetal1", 786.08, 1800.0],
  ["TopMetal1", 836.48, 1800.0], ["TopMetal1", 886.88, 1800.0], ["TopMetal1", 937.28, 1800.0], ["TopMetal1", 987.68, 1800.0],
  ["TopMetal1", 1038.08, 1800.0], ["TopMetal1", 1088.48, 1800.0], ["TopMetal1", 1138.88, 1800.0], ["TopMetal1", 1189.28, 1800.0],
  ["TopMetal1", 1239.68, 1800.0], ["TopMetal1", 1290.08, 1800.0], ["TopMetal1", 30.08, 2000.0], ["TopMetal1", 80.48, 2000.0],
  ["TopMetal1", 130.88, 2000.0], ["TopMetal1", 181.28, 2000.0], ["TopMetal1", 231.68, 2000.0], ["TopMetal1", 282.08, 2000.0],
  ["TopMetal1", 332.48, 2000.0], ["TopMetal1", 382.88, 2000.0], ["TopMetal1", 433.28, 2000.0], ["TopMetal1", 483.68, 2000.0],
  ["TopMetal1", 534.08, 2000.0], ["TopMetal1", 584.48, 2000.0], ["TopMetal1", 634.88, 2000.0], ["TopMetal1", 685.28, 2000.0],
  ["TopMetal1", 735.68, 2000.0], ["TopMetal1", 786.08, 2000.0], ["TopMetal1", 836.48, 2000.0], ["TopMetal1", 886.88, 2000.0],
  ["TopMetal1", 937.28, 2000.0], ["TopMetal1", 987.68, 2000.0], ["TopMetal1", 1038.08, 2000.0], ["TopMetal1", 1088.48, 2000.0],
  ["TopMetal1", 1138.88, 2000.0], ["TopMetal1", 1189.28, 2000.0], ["TopMetal1", 1239.68, 2000.0], ["TopMetal1", 1290.08, 2000.0],
]
