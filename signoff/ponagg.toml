# Top-level sign-off
include = ["signoff/ponagg.limits.toml", "signoff/ponagg.common.toml"]
design = "designs/ponagg.json"

[files]
synth = "build/flow/ponagg/results/ihp-sg13g2/ponagg/base/1_2_yosys.v"
odb = "build/flow/ponagg/results/ihp-sg13g2/ponagg/eco4/6_final.odb"
gds = "build/flow/ponagg/results/ihp-sg13g2/ponagg/eco4/6_final.gds"

# Supply feed points: the west and east ends of the TopMetal2 straps, where the
# chip's grid joins them. Written by scripts/feed_points.tcl; make feed-points
# compares.
[power]
# The partitions' views carry no power, so each draws what its own sign-off
# run measured (48.1 mW, run "partition ECO, third round")
macro_mw.ponagg_channel = 48.1
sources.VDD = [
  ["TopMetal2", 2.96, 14.00],
  ["TopMetal2", 4158.56, 14.00],
  ["TopMetal2", 2.96, 44.90],
  ["TopMetal2", 4158.64, 44.90],
  ["TopMetal2", 2.96, 84.90],
  ["TopMetal2", 4158.64, 84.90],
  ["TopMetal2", 2.96, 124.90],
  ["TopMetal2", 4158.64, 124.90],
  ["TopMetal2", 2.96, 164.90],
  ["TopMetal2", 4158.64, 164.90],
  ["TopMetal2", 2.96, 204.90],
  ["TopMetal2", 4158.64, 204.90],
  ["TopMetal2", 2.96, 244.90],
  ["TopMetal2", 4158.64, 244.90],
  ["TopMetal2", 2.96, 284.90],
  ["TopMetal2", 4158.64, 284.90],
  ["TopMetal2", 2.96, 324.90],
  ["TopMetal2", 4158.64, 324.90],
  ["TopMetal2", 2.96, 364.90],
  ["TopMetal2", 4158.64, 364.90],
  ["TopMetal2", 2.96, 404.90],
  ["TopMetal2", 4158.64, 404.90],
  ["TopMetal2", 2.96, 444.90],
  ["TopMetal2", 4158.64, 444.90],
  ["TopMetal2", 2.96, 484.90],
  ["TopMetal2", 4158.64, 484.90],
  ["TopMetal2", 2.96, 524.90],
  ["TopMetal2", 4158.64, 524.90],
  ["TopMetal2", 2.96, 564.90],
  ["TopMetal2", 4158.64, 564.90],
  ["TopMetal2", 2.96, 604.90],
  ["TopMetal2", 4158.64, 604.90],
  ["TopMetal2", 2.96, 644.90],
  ["TopMetal2", 4158.64, 644.90],
  ["TopMetal2", 2.96, 684.90],
  ["TopMetal2", 4158.64, 684.90],
  ["TopMetal2", 2.96, 724.90],
  ["TopMetal2", 4158.64, 724.90],
  ["TopMetal2", 2.96, 764.90],
  ["TopMetal2", 4158.64, 764.90],
  ["TopMetal2", 2.96, 804.90],
  ["TopMetal2", 4158.64, 804.90],
  ["TopMetal2", 2.96, 844.90],
  ["TopMetal2", 4158.64, 844.90],
  ["TopMetal2", 2.96, 884.90],
  ["TopMetal2", 4158.64, 884.90],
  ["TopMetal2", 2.96, 924.90],
  ["TopMetal2", 4158.64, 924.90],
  ["TopMetal2", 2.96, 964.90],
  ["TopMetal2", 4158.64, 964.90],
  ["TopMetal2", 2.96, 1004.90],
  ["TopMetal2", 4158.64, 1004.90],
  ["TopMetal2", 2.96, 1044.90],
  ["TopMetal2", 4158.64, 1044.90],
  ["TopMetal2", 2.96, 1084.90],
  ["TopMetal2", 4158.64, 1084.90],
  ["TopMetal2", 2.96, 1124.90],
  ["TopMetal2", 4158.64, 1124.90],
  ["TopMetal2", 2.96, 1164.90],
  ["TopMetal2", 4158.64, 1164.90],
  ["TopMetal2", 2.96, 1204.90],
  ["TopMetal2", 4158.64, 1204.90],
  ["TopMetal2", 2.96, 1244.90],
  ["TopMetal2", 4158.64, 1244.90],
  ["TopMetal2", 2.96, 1284.90],
  ["TopMetal2", 4158.64, 1284.90],
  ["TopMetal2", 2.96, 1324.90],
  ["TopMetal2", 4158.64, 1324.90],
  ["TopMetal2", 2.96, 1364.90],
  ["TopMetal2", 4158.64, 1364.90],
  ["TopMetal2", 2.96, 1404.90],
  ["TopMetal2", 4158.64, 1404.90],
  ["TopMetal2", 2.96, 1444.90],
  ["TopMetal2", 4158.64, 1444.90],
  ["TopMetal2", 2.96, 1484.90],
  ["TopMetal2", 4158.64, 1484.90],
  ["TopMetal2", 2.96, 1524.90],
  ["TopMetal2", 4158.64, 1524.90],
  ["TopMetal2", 2.96, 1564.90],
  ["TopMetal2", 4158.64, 1564.90],
  ["TopMetal2", 2.96, 1604.90],
  ["TopMetal2", 4158.64, 1604.90],
  ["TopMetal2", 2.96, 1644.90],
  ["TopMetal2", 4158.64, 1644.90],
  ["TopMetal2", 2.96, 1684.90],
  ["TopMetal2", 4158.64, 1684.90],
  ["TopMetal2", 2.96, 1724.90],
  ["TopMetal2", 4158.64, 1724.90],
  ["TopMetal2", 2.96, 1764.90],
  ["TopMetal2", 4158.64, 1764.90],
  ["TopMetal2", 2.96, 1804.90],
  ["TopMetal2", 4158.64, 1804.90],
  ["TopMetal2", 2.96, 1844.90],
  ["TopMetal2", 4158.64, 1844.90],
  ["TopMetal2", 2.96, 1884.90],
  ["TopMetal2", 4158.64, 1884.90],
  ["TopMetal2", 2.96, 1924.90],
  ["TopMetal2", 4158.64, 1924.90],
  ["TopMetal2", 2.96, 1964.90],
  ["TopMetal2", 4158.64, 1964.90],
  ["TopMetal2", 2.96, 2004.90],
  ["TopMetal2", 4158.64, 2004.90],
  ["TopMetal2", 2.96, 2044.90],
  ["TopMetal2", 4158.64, 2044.90],
  ["TopMetal2", 2.96, 2084.90],
  ["TopMetal2", 4158.64, 2084.90],
]
sources.VSS = [
  ["TopMetal2", 2.96, 28.90],
  ["TopMetal2", 4158.64, 28.90],
  ["TopMetal2", 2.96, 68.90],
  ["TopMetal2", 4158.64, 68.90],
  ["TopMetal2", 2.96, 108.90],
  ["TopMetal2", 4158.64, 108.90],
  ["TopMetal2", 2.96, 148.90],
  ["TopMetal2", 4158.64, 148.90],
  ["TopMetal2", 2.96, 188.90],
  ["TopMetal2", 4158.64, 188.90],
  ["TopMetal2", 2.96, 228.90],
  ["TopMetal2", 4158.64, 228.90],
  ["TopMetal2", 2.96, 268.90],
  ["TopMetal2", 4158.64, 268.90],
  ["TopMetal2", 2.96, 308.90],
  ["TopMetal2", 4158.64, 308.90],
  ["TopMetal2", 2.96, 348.90],
  ["TopMetal2", 4158.64, 348.90],
  ["TopMetal2", 2.96, 388.90],
  ["TopMetal2", 4158.64, 388.90],
  ["TopMetal2", 2.96, 428.90],
  ["TopMetal2", 4158.64, 428.90],
  ["TopMetal2", 2.96, 468.90],
  ["TopMetal2", 4158.64, 468.90],
  ["TopMetal2", 2.96, 508.90],
  ["TopMetal2", 4158.64, 508.90],
  ["TopMetal2", 2.96, 548.90],
  ["TopMetal2", 4158.64, 548.90],
  ["TopMetal2", 2.96, 588.90],
  ["TopMetal2", 4158.64, 588.90],
  ["TopMetal2", 2.96, 628.90],
  ["TopMetal2", 4158.64, 628.90],
  ["TopMetal2", 2.96, 668.90],
  ["TopMetal2", 4158.64, 668.90],
  ["TopMetal2", 2.96, 708.90],
  ["TopMetal2", 4158.64, 708.90],
  ["TopMetal2", 2.96, 748.90],
  ["TopMetal2", 4158.64, 748.90],
  ["TopMetal2", 2.96, 788.90],
  ["TopMetal2", 4158.64, 788.90],
  ["TopMetal2", 2.96, 828.90],
  ["TopMetal2", 4158.64, 828.90],
  ["TopMetal2", 2.96, 868.90],
  ["TopMetal2", 4158.64, 868.90],
  ["TopMetal2", 2.96, 908.90],
  ["TopMetal2", 4158.64, 908.90],
  ["TopMetal2", 2.96, 948.90],
  ["TopMetal2", 4158.64, 948.90],
  ["TopMetal2", 2.96, 988.90],
  ["TopMetal2", 4158.64, 988.90],
  ["TopMetal2", 2.96, 1028.90],
  ["TopMetal2", 4158.64, 1028.90],
  ["TopMetal2", 2.96, 1068.90],
  ["TopMetal2", 4158.64, 1068.90],
  ["TopMetal2", 2.96, 1108.90],
  ["TopMetal2", 4158.64, 1108.90],
  ["TopMetal2", 2.96, 1148.90],
  ["TopMetal2", 4158.64, 1148.90],
  ["TopMetal2", 2.96, 1188.90],
  ["TopMetal2", 4158.64, 1188.90],
  ["TopMetal2", 2.96, 1228.90],
  ["TopMetal2", 4158.64, 1228.90],
  ["TopMetal2", 2.96, 1268.90],
  ["TopMetal2", 4158.64, 1268.90],
  ["TopMetal2", 2.96, 1308.90],
  ["TopMetal2", 4158.64, 1308.90],
  ["TopMetal2", 2.96, 1348.90],
  ["TopMetal2", 4158.64, 1348.90],
  ["TopMetal2", 2.96, 1388.90],
  ["TopMetal2", 4158.64, 1388.90],
  ["TopMetal2", 2.96, 1428.90],
  ["TopMetal2", 4158.64, 1428.90],
  ["TopMetal2", 2.96, 1468.90],
  ["TopMetal2", 4158.64, 1468.90],
  ["TopMetal2", 2.96, 1508.90],
  ["TopMetal2", 4158.64, 1508.90],
  ["TopMetal2", 2.96, 1548.90],
  ["TopMetal2", 4158.64, 1548.90],
  ["TopMetal2", 2.96, 1588.90],
  ["TopMetal2", 4158.64, 1588.90],
  ["TopMetal2", 2.96, 1628.90],
  ["TopMetal2", 4158.64, 1628.90],
  ["TopMetal2", 2.96, 1668.90],
  ["TopMetal2", 4158.64, 1668.90],
  ["TopMetal2", 2.96, 1708.90],
  ["TopMetal2", 4158.64, 1708.90],
  ["TopMetal2", 2.96, 1748.90],
  ["TopMetal2", 4158.64, 1748.90],
  ["TopMetal2", 2.96, 1788.90],
  ["TopMetal2", 4158.64, 1788.90],
  ["TopMetal2", 2.96, 1828.90],
  ["TopMetal2", 4158.64, 1828.90],
  ["TopMetal2", 2.96, 1868.90],
  ["TopMetal2", 4158.64, 1868.90],
  ["TopMetal2", 2.96, 1908.90],
  ["TopMetal2", 4158.64, 1908.90],
  ["TopMetal2", 2.96, 1948.90],
  ["TopMetal2", 4158.64, 1948.90],
  ["TopMetal2", 2.96, 1988.90],
  ["TopMetal2", 4158.64, 1988.90],
  ["TopMetal2", 2.96, 2028.90],
  ["TopMetal2", 4158.64, 2028.90],
  ["TopMetal2", 2.96, 2068.90],
  ["TopMetal2", 4158.64, 2068.90],
]
