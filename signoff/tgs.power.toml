# ==============================================================================
# tgs.power.toml: supply feed points, written by scripts/power_sources.py
# ==============================================================================

# Both ends of each TopMetal2 strap of the power grid

[power]
sources.VDD = [
  ["TopMetal2", 43.320, 91.580],
  ["TopMetal2", 2999.880, 91.580],
  ["TopMetal2", 43.320, 151.580],
  ["TopMetal2", 2999.880, 151.580],
  ["TopMetal2", 43.320, 211.580],
  ["TopMetal2", 2999.880, 211.580],
  ["TopMetal2", 43.320, 271.580],
  ["TopMetal2", 2999.880, 271.580],
  ["TopMetal2", 43.320, 331.580],
  ["TopMetal2", 2999.880, 331.580],
  ["TopMetal2", 43.320, 391.580],
  ["TopMetal2", 2999.880, 391.580],
  ["TopMetal2", 43.320, 451.580],
  ["TopMetal2", 2999.880, 451.580],
  ["TopMetal2", 43.320, 511.580],
  ["TopMetal2", 2999.880, 511.580],
  ["TopMetal2", 43.320, 571.580],
  ["TopMetal2", 2999.880, 571.580],
  ["TopMetal2", 43.320, 631.580],
  ["TopMetal2", 2999.880, 631.580],
  ["TopMetal2", 43.320, 691.580],
  ["TopMetal2", 2999.880, 691.580],
  ["TopMetal2", 43.320, 751.580],
  ["TopMetal2", 2999.880, 751.580],
  ["TopMetal2", 43.320, 811.580],
  ["TopMetal2", 2999.880, 811.580],
  ["TopMetal2", 43.320, 871.580],
  ["TopMetal2", 2999.880, 871.580],
  ["TopMetal2", 43.320, 931.580],
  ["TopMetal2", 2999.880, 931.580],
  ["TopMetal2", 43.320, 991.580],
  ["TopMetal2", 2999.880, 991.580],
  ["TopMetal2", 43.320, 1051.580],
  ["TopMetal2", 2999.880, 1051.580],
  ["TopMetal2", 43.320, 1111.580],
  ["TopMetal2", 2999.880, 1111.580],
  ["TopMetal2", 43.320, 1171.580],
  ["TopMetal2", 2999.880, 1171.580],
  ["TopMetal2", 43.320, 1231.580],
  ["TopMetal2", 2999.880, 1231.580],
  ["TopMetal2", 43.320, 1291.580],
  ["TopMetal2", 2999.880, 1291.580],
  ["TopMetal2", 43.320, 1351.580],
  ["TopMetal2", 2999.880, 1351.580],
  ["TopMetal2", 43.320, 1411.580],
  ["TopMetal2", 1820.920, 1411.580],
  ["TopMetal2", 43.320, 1471.580],
  ["TopMetal2", 1820.920, 1471.580],
  ["TopMetal2", 43.320, 1531.580],
  ["TopMetal2", 1820.920, 1531.580],
  ["TopMetal2", 43.320, 1591.580],
  ["TopMetal2", 1820.920, 1591.580],
  ["TopMetal2", 43.320, 1651.580],
  ["TopMetal2", 1820.920, 1651.580],
  ["TopMetal2", 43.320, 1711.580],
  ["TopMetal2", 1820.920, 1711.580],
  ["TopMetal2", 43.320, 1771.580],
  ["TopMetal2", 1820.920, 1771.580],
  ["TopMetal2", 43.320, 1831.580],
  ["TopMetal2", 1820.920, 1831.580],
  ["TopMetal2", 43.320, 1891.580],
  ["TopMetal2", 1820.920, 1891.580],
  ["TopMetal2", 43.320, 1951.580],
  ["TopMetal2", 1820.920, 1951.580],
  ["TopMetal2", 43.320, 2011.580],
  ["TopMetal2", 1820.920, 2011.580],
  ["TopMetal2", 43.320, 2071.580],
  ["TopMetal2", 1820.920, 2071.580],
  ["TopMetal2", 43.320, 2131.580],
  ["TopMetal2", 1820.920, 2131.580],
  ["TopMetal2", 43.320, 2191.580],
  ["TopMetal2", 1820.920, 2191.580],
  ["TopMetal2", 43.320, 2251.580],
  ["TopMetal2", 1820.920, 2251.580],
]
sources.VSS = [
  ["TopMetal2", 43.320, 61.580],
  ["TopMetal2", 2999.880, 61.580],
  ["TopMetal2", 43.320, 121.580],
  ["TopMetal2", 2999.880, 121.580],
  ["TopMetal2", 43.320, 181.580],
  ["TopMetal2", 2999.880, 181.580],
  ["TopMetal2", 43.320, 241.580],
  ["TopMetal2", 2999.880, 241.580],
  ["TopMetal2", 43.320, 301.580],
  ["TopMetal2", 2999.880, 301.580],
  ["TopMetal2", 43.320, 361.580],
  ["TopMetal2", 2999.880, 361.580],
  ["TopMetal2", 43.320, 421.580],
  ["TopMetal2", 2999.880, 421.580],
  ["TopMetal2", 43.320, 481.580],
  ["TopMetal2", 2999.880, 481.580],
  ["TopMetal2", 43.320, 541.580],
  ["TopMetal2", 2999.880, 541.580],
  ["TopMetal2", 43.320, 601.580],
  ["TopMetal2", 2999.880, 601.580],
  ["TopMetal2", 43.320, 661.580],
  ["TopMetal2", 2999.880, 661.580],
  ["TopMetal2", 43.320, 721.580],
  ["TopMetal2", 2999.880, 721.580],
  ["TopMetal2", 43.320, 781.580],
  ["TopMetal2", 2999.880, 781.580],
  ["TopMetal2", 43.320, 841.580],
  ["TopMetal2", 2999.880, 841.580],
  ["TopMetal2", 43.320, 901.580],
  ["TopMetal2", 2999.880, 901.580],
  ["TopMetal2", 43.320, 961.580],
  ["TopMetal2", 2999.880, 961.580],
  ["TopMetal2", 43.320, 1021.580],
  ["TopMetal2", 2999.880, 1021.580],
  ["TopMetal2", 43.320, 1081.580],
  ["TopMetal2", 2999.880, 1081.580],
  ["TopMetal2", 43.320, 1141.580],
  ["TopMetal2", 2999.880, 1141.580],
  ["TopMetal2", 43.320, 1201.580],
  ["TopMetal2", 2999.880, 1201.580],
  ["TopMetal2", 43.320, 1261.580],
  ["TopMetal2", 2999.880, 1261.580],
  ["TopMetal2", 43.320, 1321.580],
  ["TopMetal2", 2999.880, 1321.580],
  ["TopMetal2", 43.320, 1381.580],
  ["TopMetal2", 2999.880, 1381.580],
  ["TopMetal2", 43.320, 1441.580],
  ["TopMetal2", 1820.920, 1441.580],
  ["TopMetal2", 43.320, 1501.580],
  ["TopMetal2", 1820.920, 1501.580],
  ["TopMetal2", 43.320, 1561.580],
  ["TopMetal2", 1820.920, 1561.580],
  ["TopMetal2", 43.320, 1621.580],
  ["TopMetal2", 1820.920, 1621.580],
  ["TopMetal2", 43.320, 1681.580],
  ["TopMetal2", 1820.920, 1681.580],
  ["TopMetal2", 43.320, 1741.580],
  ["TopMetal2", 1820.920, 1741.580],
  ["TopMetal2", 43.320, 1801.580],
  ["TopMetal2", 1820.920, 1801.580],
  ["TopMetal2", 43.320, 1861.580],
  ["TopMetal2", 1820.920, 1861.580],
  ["TopMetal2", 43.320, 1921.580],
  ["TopMetal2", 1820.920, 1921.580],
  ["TopMetal2", 43.320, 1981.580],
  ["TopMetal2", 1820.920, 1981.580],
  ["TopMetal2", 43.320, 2041.580],
  ["TopMetal2", 1820.920, 2041.580],
  ["TopMetal2", 43.320, 2101.580],
  ["TopMetal2", 1820.920, 2101.580],
  ["TopMetal2", 43.320, 2161.580],
  ["TopMetal2", 1820.920, 2161.580],
  ["TopMetal2", 43.320, 2221.580],
  ["TopMetal2", 1820.920, 2221.580],
  ["TopMetal2", 43.320, 2281.580],
  ["TopMetal2", 1820.920, 2281.580],
]
