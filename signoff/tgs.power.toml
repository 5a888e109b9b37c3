# ==============================================================================
# tgs.power.toml: supply feed points, written by scripts/power_sources.py
# ==============================================================================

# Both ends of each TopMetal2 strap of the power grid

[power]
sources.VDD = [
  ["TopMetal2", 43.320, 91.580],
  ["TopMetal2", 3106.440, 91.580],
  ["TopMetal2", 43.320, 151.580],
  ["TopMetal2", 3106.440, 151.580],
  ["TopMetal2", 43.320, 211.580],
  ["TopMetal2", 3106.440, 211.580],
  ["TopMetal2", 43.320, 271.580],
  ["TopMetal2", 3106.440, 271.580],
  ["TopMetal2", 43.320, 331.580],
  ["TopMetal2", 3106.440, 331.580],
  ["TopMetal2", 43.320, 391.580],
  ["TopMetal2", 3106.440, 391.580],
  ["TopMetal2", 43.320, 451.580],
  ["TopMetal2", 3106.440, 451.580],
  ["TopMetal2", 43.320, 511.580],
  ["TopMetal2", 3106.440, 511.580],
  ["TopMetal2", 43.320, 571.580],
  ["TopMetal2", 3106.440, 571.580],
  ["TopMetal2", 43.320, 631.580],
  ["TopMetal2", 3106.440, 631.580],
  ["TopMetal2", 43.320, 691.580],
  ["TopMetal2", 3106.440, 691.580],
  ["TopMetal2", 43.320, 751.580],
  ["TopMetal2", 3106.440, 751.580],
  ["TopMetal2", 43.320, 811.580],
  ["TopMetal2", 3106.440, 811.580],
  ["TopMetal2", 43.320, 871.580],
  ["TopMetal2", 3106.440, 871.580],
  ["TopMetal2", 43.320, 931.580],
  ["TopMetal2", 3106.440, 931.580],
  ["TopMetal2", 43.320, 991.580],
  ["TopMetal2", 3106.440, 991.580],
  ["TopMetal2", 43.320, 1051.580],
  ["TopMetal2", 3106.440, 1051.580],
  ["TopMetal2", 43.320, 1111.580],
  ["TopMetal2", 3106.440, 1111.580],
  ["TopMetal2", 43.320, 1171.580],
  ["TopMetal2", 3106.440, 1171.580],
  ["TopMetal2", 43.320, 1231.580],
  ["TopMetal2", 3106.440, 1231.580],
  ["TopMetal2", 43.320, 1291.580],
  ["TopMetal2", 3106.440, 1291.580],
  ["TopMetal2", 43.320, 1351.580],
  ["TopMetal2", 3106.440, 1351.580],
  ["TopMetal2", 43.320, 1411.580],
  ["TopMetal2", 1884.760, 1411.580],
  ["TopMetal2", 43.320, 1471.580],
  ["TopMetal2", 1884.760, 1471.580],
  ["TopMetal2", 43.320, 1531.580],
  ["TopMetal2", 1884.760, 1531.580],
  ["TopMetal2", 43.320, 1591.580],
  ["TopMetal2", 1884.760, 1591.580],
  ["TopMetal2", 43.320, 1651.580],
  ["TopMetal2", 1884.760, 1651.580],
  ["TopMetal2", 43.320, 1711.580],
  ["TopMetal2", 1884.760, 1711.580],
  ["TopMetal2", 43.320, 1771.580],
  ["TopMetal2", 1884.760, 1771.580],
  ["TopMetal2", 43.320, 1831.580],
  ["TopMetal2", 1884.760, 1831.580],
  ["TopMetal2", 43.320, 1891.580],
  ["TopMetal2", 1884.760, 1891.580],
  ["TopMetal2", 43.320, 1951.580],
  ["TopMetal2", 1884.760, 1951.580],
  ["TopMetal2", 43.320, 2011.580],
  ["TopMetal2", 1884.760, 2011.580],
  ["TopMetal2", 43.320, 2071.580],
  ["TopMetal2", 1884.760, 2071.580],
  ["TopMetal2", 43.320, 2131.580],
  ["TopMetal2", 1884.760, 2131.580],
  ["TopMetal2", 43.320, 2191.580],
  ["TopMetal2", 1884.760, 2191.580],
]
sources.VSS = [
  ["TopMetal2", 43.320, 61.580],
  ["TopMetal2", 3106.440, 61.580],
  ["TopMetal2", 43.320, 121.580],
  ["TopMetal2", 3106.440, 121.580],
  ["TopMetal2", 43.320, 181.580],
  ["TopMetal2", 3106.440, 181.580],
  ["TopMetal2", 43.320, 241.580],
  ["TopMetal2", 3106.440, 241.580],
  ["TopMetal2", 43.320, 301.580],
  ["TopMetal2", 3106.440, 301.580],
  ["TopMetal2", 43.320, 361.580],
  ["TopMetal2", 3106.440, 361.580],
  ["TopMetal2", 43.320, 421.580],
  ["TopMetal2", 3106.440, 421.580],
  ["TopMetal2", 43.320, 481.580],
  ["TopMetal2", 3106.440, 481.580],
  ["TopMetal2", 43.320, 541.580],
  ["TopMetal2", 3106.440, 541.580],
  ["TopMetal2", 43.320, 601.580],
  ["TopMetal2", 3106.440, 601.580],
  ["TopMetal2", 43.320, 661.580],
  ["TopMetal2", 3106.440, 661.580],
  ["TopMetal2", 43.320, 721.580],
  ["TopMetal2", 3106.440, 721.580],
  ["TopMetal2", 43.320, 781.580],
  ["TopMetal2", 3106.440, 781.580],
  ["TopMetal2", 43.320, 841.580],
  ["TopMetal2", 3106.440, 841.580],
  ["TopMetal2", 43.320, 901.580],
  ["TopMetal2", 3106.440, 901.580],
  ["TopMetal2", 43.320, 961.580],
  ["TopMetal2", 3106.440, 961.580],
  ["TopMetal2", 43.320, 1021.580],
  ["TopMetal2", 3106.440, 1021.580],
  ["TopMetal2", 43.320, 1081.580],
  ["TopMetal2", 3106.440, 1081.580],
  ["TopMetal2", 43.320, 1141.580],
  ["TopMetal2", 3106.440, 1141.580],
  ["TopMetal2", 43.320, 1201.580],
  ["TopMetal2", 3106.440, 1201.580],
  ["TopMetal2", 43.320, 1261.580],
  ["TopMetal2", 3106.440, 1261.580],
  ["TopMetal2", 43.320, 1321.580],
  ["TopMetal2", 3106.440, 1321.580],
  ["TopMetal2", 43.320, 1381.580],
  ["TopMetal2", 1884.760, 1381.580],
  ["TopMetal2", 43.320, 1441.580],
  ["TopMetal2", 1884.760, 1441.580],
  ["TopMetal2", 43.320, 1501.580],
  ["TopMetal2", 1884.760, 1501.580],
  ["TopMetal2", 43.320, 1561.580],
  ["TopMetal2", 1884.760, 1561.580],
  ["TopMetal2", 43.320, 1621.580],
  ["TopMetal2", 1884.760, 1621.580],
  ["TopMetal2", 43.320, 1681.580],
  ["TopMetal2", 1884.760, 1681.580],
  ["TopMetal2", 43.320, 1741.580],
  ["TopMetal2", 1884.760, 1741.580],
  ["TopMetal2", 43.320, 1801.580],
  ["TopMetal2", 1884.760, 1801.580],
  ["TopMetal2", 43.320, 1861.580],
  ["TopMetal2", 1884.760, 1861.580],
  ["TopMetal2", 43.320, 1921.580],
  ["TopMetal2", 1884.760, 1921.580],
  ["TopMetal2", 43.320, 1981.580],
  ["TopMetal2", 1884.760, 1981.580],
  ["TopMetal2", 43.320, 2041.580],
  ["TopMetal2", 1884.760, 2041.580],
  ["TopMetal2", 43.320, 2101.580],
  ["TopMetal2", 1884.760, 2101.580],
  ["TopMetal2", 43.320, 2161.580],
  ["TopMetal2", 1884.760, 2161.580],
  ["TopMetal2", 43.320, 2221.580],
  ["TopMetal2", 1884.760, 2221.580],
]
