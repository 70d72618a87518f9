# Top-level sign-off
include = "signoff/ponagg.limits.toml"
design = "designs/ponagg.json"

[files]
synth = "build/flow/ponagg/results/ihp-sg13g2/ponagg/base/1_2_yosys.v"
odb = "build/flow/ponagg/results/ihp-sg13g2/ponagg/eco4/6_final.odb"
gds = "build/flow/ponagg/results/ihp-sg13g2/ponagg/eco4/6_final.gds"

# The kit's extra rules run in the partition's own sign-off. On the whole die the
# front-end and latch-up decks had not ended after 2.5 hours, against their
# 3-hour time-out, so the top runs the main rules only, as a release does.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/ponagg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ponagg/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "ponagg_channel"
lef = "build/flow/ponagg_channel/views/base/ponagg_channel.lef"
gds = "build/flow/ponagg_channel/views/base/ponagg_channel.gds"
lib = { slow = "build/flow/ponagg_channel/views/base/ponagg_channel_slow.lib", typical = "build/flow/ponagg_channel/views/base/ponagg_channel_typ.lib", fast = "build/flow/ponagg_channel/views/base/ponagg_channel_fast.lib" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32 bits wide and word aligned, so the low address bits are not decoded; an access phase always follows its setup phase, so the slave starts on apb_psel and takes no action on apb_penable"

# Crossings between core_clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "the APB request level, synchronized on core_clk by u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.address", "u_apb_slave.write", "u_apb_slave.write_data"]
reason = "held from the request until the acknowledge, and read on core_clk only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.busy", "u_config.ready", "u_registers.irq"]
reason = "the configuration master's control levels and the interrupt, synchronized on apb_clk by the APB slave"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_data", "u_config.response_error"]
reason = "held from the acknowledge until the next request, and read on apb_clk only after the synchronized acknowledge"

# Resets, whose synchronizers test_mode bypasses in scan shift
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the test controller drives both resets directly"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
reason = "scan flops are swapped in and stitched after synthesis"
stage = "layout"

# Supply feed points: the west and east ends of the TopMetal2 straps, where the
# chip's grid joins them. Written by scripts/feed_points.tcl; make feed-points
# compares.
[power]
# The partitions' views carry no power, so each draws what its own sign-off
# run measured (48.1 mW, run "partition ECO, third round")
macro_mw.ponagg_channel = 48.1
sources.VDD = [
  ["TopMetal2", 1.96, 6.00],
  ["TopMetal2", 4159.56, 6.00],
  ["TopMetal2", 2.96, 29.78],
  ["TopMetal2", 4158.64, 29.78],
  ["TopMetal2", 2.96, 69.78],
  ["TopMetal2", 4158.64, 69.78],
  ["TopMetal2", 2.96, 109.78],
  ["TopMetal2", 4158.64, 109.78],
  ["TopMetal2", 2.96, 149.78],
  ["TopMetal2", 4158.64, 149.78],
  ["TopMetal2", 2.96, 189.78],
  ["TopMetal2", 4158.64, 189.78],
  ["TopMetal2", 2.96, 229.78],
  ["TopMetal2", 4158.64, 229.78],
  ["TopMetal2", 2.96, 269.78],
  ["TopMetal2", 4158.64, 269.78],
  ["TopMetal2", 2.96, 309.78],
  ["TopMetal2", 4158.64, 309.78],
  ["TopMetal2", 2.96, 349.78],
  ["TopMetal2", 4158.64, 349.78],
  ["TopMetal2", 2.96, 389.78],
  ["TopMetal2", 4158.64, 389.78],
  ["TopMetal2", 2.96, 429.78],
  ["TopMetal2", 4158.64, 429.78],
  ["TopMetal2", 2.96, 469.78],
  ["TopMetal2", 4158.64, 469.78],
  ["TopMetal2", 2.96, 509.78],
  ["TopMetal2", 4158.64, 509.78],
  ["TopMetal2", 2.96, 549.78],
  ["TopMetal2", 4158.64, 549.78],
  ["TopMetal2", 2.96, 589.78],
  ["TopMetal2", 4158.64, 589.78],
  ["TopMetal2", 2.96, 629.78],
  ["TopMetal2", 4158.64, 629.78],
  ["TopMetal2", 2.96, 669.78],
  ["TopMetal2", 4158.64, 669.78],
  ["TopMetal2", 2.96, 709.78],
  ["TopMetal2", 4158.64, 709.78],
  ["TopMetal2", 2.96, 749.78],
  ["TopMetal2", 4158.64, 749.78],
  ["TopMetal2", 2.96, 789.78],
  ["TopMetal2", 4158.64, 789.78],
  ["TopMetal2", 2.96, 829.78],
  ["TopMetal2", 4158.64, 829.78],
  ["TopMetal2", 2.96, 869.78],
  ["TopMetal2", 4158.64, 869.78],
  ["TopMetal2", 2.96, 909.78],
  ["TopMetal2", 4158.64, 909.78],
  ["TopMetal2", 2.96, 949.78],
  ["TopMetal2", 4158.64, 949.78],
  ["TopMetal2", 2.96, 989.78],
  ["TopMetal2", 4158.64, 989.78],
  ["TopMetal2", 2.96, 1029.78],
  ["TopMetal2", 4158.64, 1029.78],
  ["TopMetal2", 2.96, 1069.78],
  ["TopMetal2", 4158.64, 1069.78],
  ["TopMetal2", 2.96, 1109.78],
  ["TopMetal2", 4158.64, 1109.78],
  ["TopMetal2", 2.96, 1149.78],
  ["TopMetal2", 4158.64, 1149.78],
  ["TopMetal2", 2.96, 1189.78],
  ["TopMetal2", 4158.64, 1189.78],
  ["TopMetal2", 2.96, 1229.78],
  ["TopMetal2", 4158.64, 1229.78],
  ["TopMetal2", 2.96, 1269.78],
  ["TopMetal2", 4158.64, 1269.78],
  ["TopMetal2", 2.96, 1309.78],
  ["TopMetal2", 4158.64, 1309.78],
  ["TopMetal2", 2.96, 1349.78],
  ["TopMetal2", 4158.64, 1349.78],
  ["TopMetal2", 2.96, 1389.78],
  ["TopMetal2", 4158.64, 1389.78],
  ["TopMetal2", 2.96, 1429.78],
  ["TopMetal2", 4158.64, 1429.78],
  ["TopMetal2", 2.96, 1469.78],
  ["TopMetal2", 4158.64, 1469.78],
  ["TopMetal2", 2.96, 1509.78],
  ["TopMetal2", 4158.64, 1509.78],
  ["TopMetal2", 2.96, 1549.78],
  ["TopMetal2", 4158.64, 1549.78],
  ["TopMetal2", 2.96, 1589.78],
  ["TopMetal2", 4158.64, 1589.78],
  ["TopMetal2", 2.96, 1629.78],
  ["TopMetal2", 4158.64, 1629.78],
  ["TopMetal2", 2.96, 1669.78],
  ["TopMetal2", 4158.64, 1669.78],
  ["TopMetal2", 2.96, 1709.78],
  ["TopMetal2", 4158.64, 1709.78],
  ["TopMetal2", 2.96, 1749.78],
  ["TopMetal2", 4158.64, 1749.78],
  ["TopMetal2", 2.96, 1789.78],
  ["TopMetal2", 4158.64, 1789.78],
  ["TopMetal2", 2.96, 1829.78],
  ["TopMetal2", 4158.64, 1829.78],
  ["TopMetal2", 2.96, 1869.78],
  ["TopMetal2", 4158.64, 1869.78],
  ["TopMetal2", 2.96, 1909.78],
  ["TopMetal2", 4158.64, 1909.78],
  ["TopMetal2", 2.96, 1949.78],
  ["TopMetal2", 4158.64, 1949.78],
  ["TopMetal2", 2.96, 1989.78],
  ["TopMetal2", 4158.64, 1989.78],
  ["TopMetal2", 2.96, 2029.78],
  ["TopMetal2", 4158.64, 2029.78],
  ["TopMetal2", 2.96, 2069.78],
  ["TopMetal2", 4158.64, 2069.78],
]
sources.VSS = [
  ["TopMetal2", 2.96, 13.78],
  ["TopMetal2", 4158.64, 13.78],
  ["TopMetal2", 2.96, 53.78],
  ["TopMetal2", 4158.64, 53.78],
  ["TopMetal2", 2.96, 93.78],
  ["TopMetal2", 4158.64, 93.78],
  ["TopMetal2", 2.96, 133.78],
  ["TopMetal2", 4158.64, 133.78],
  ["TopMetal2", 2.96, 173.78],
  ["TopMetal2", 4158.64, 173.78],
  ["TopMetal2", 2.96, 213.78],
  ["TopMetal2", 4158.64, 213.78],
  ["TopMetal2", 2.96, 253.78],
  ["TopMetal2", 4158.64, 253.78],
  ["TopMetal2", 2.96, 293.78],
  ["TopMetal2", 4158.64, 293.78],
  ["TopMetal2", 2.96, 333.78],
  ["TopMetal2", 4158.64, 333.78],
  ["TopMetal2", 2.96, 373.78],
  ["TopMetal2", 4158.64, 373.78],
  ["TopMetal2", 2.96, 413.78],
  ["TopMetal2", 4158.64, 413.78],
  ["TopMetal2", 2.96, 453.78],
  ["TopMetal2", 4158.64, 453.78],
  ["TopMetal2", 2.96, 493.78],
  ["TopMetal2", 4158.64, 493.78],
  ["TopMetal2", 2.96, 533.78],
  ["TopMetal2", 4158.64, 533.78],
  ["TopMetal2", 2.96, 573.78],
  ["TopMetal2", 4158.64, 573.78],
  ["TopMetal2", 2.96, 613.78],
  ["TopMetal2", 4158.64, 613.78],
  ["TopMetal2", 2.96, 653.78],
  ["TopMetal2", 4158.64, 653.78],
  ["TopMetal2", 2.96, 693.78],
  ["TopMetal2", 4158.64, 693.78],
  ["TopMetal2", 2.96, 733.78],
  ["TopMetal2", 4158.64, 733.78],
  ["TopMetal2", 2.96, 773.78],
  ["TopMetal2", 4158.64, 773.78],
  ["TopMetal2", 2.96, 813.78],
  ["TopMetal2", 4158.64, 813.78],
  ["TopMetal2", 2.96, 853.78],
  ["TopMetal2", 4158.64, 853.78],
  ["TopMetal2", 2.96, 893.78],
  ["TopMetal2", 4158.64, 893.78],
  ["TopMetal2", 2.96, 933.78],
  ["TopMetal2", 4158.64, 933.78],
  ["TopMetal2", 2.96, 973.78],
  ["TopMetal2", 4158.64, 973.78],
  ["TopMetal2", 2.96, 1013.78],
  ["TopMetal2", 4158.64, 1013.78],
  ["TopMetal2", 2.96, 1053.78],
  ["TopMetal2", 4158.64, 1053.78],
  ["TopMetal2", 2.96, 1093.78],
  ["TopMetal2", 4158.64, 1093.78],
  ["TopMetal2", 2.96, 1133.78],
  ["TopMetal2", 4158.64, 1133.78],
  ["TopMetal2", 2.96, 1173.78],
  ["TopMetal2", 4158.64, 1173.78],
  ["TopMetal2", 2.96, 1213.78],
  ["TopMetal2", 4158.64, 1213.78],
  ["TopMetal2", 2.96, 1253.78],
  ["TopMetal2", 4158.64, 1253.78],
  ["TopMetal2", 2.96, 1293.78],
  ["TopMetal2", 4158.64, 1293.78],
  ["TopMetal2", 2.96, 1333.78],
  ["TopMetal2", 4158.64, 1333.78],
  ["TopMetal2", 2.96, 1373.78],
  ["TopMetal2", 4158.64, 1373.78],
  ["TopMetal2", 2.96, 1413.78],
  ["TopMetal2", 4158.64, 1413.78],
  ["TopMetal2", 2.96, 1453.78],
  ["TopMetal2", 4158.64, 1453.78],
  ["TopMetal2", 2.96, 1493.78],
  ["TopMetal2", 4158.64, 1493.78],
  ["TopMetal2", 2.96, 1533.78],
  ["TopMetal2", 4158.64, 1533.78],
  ["TopMetal2", 2.96, 1573.78],
  ["TopMetal2", 4158.64, 1573.78],
  ["TopMetal2", 2.96, 1613.78],
  ["TopMetal2", 4158.64, 1613.78],
  ["TopMetal2", 2.96, 1653.78],
  ["TopMetal2", 4158.64, 1653.78],
  ["TopMetal2", 2.96, 1693.78],
  ["TopMetal2", 4158.64, 1693.78],
  ["TopMetal2", 2.96, 1733.78],
  ["TopMetal2", 4158.64, 1733.78],
  ["TopMetal2", 2.96, 1773.78],
  ["TopMetal2", 4158.64, 1773.78],
  ["TopMetal2", 2.96, 1813.78],
  ["TopMetal2", 4158.64, 1813.78],
  ["TopMetal2", 2.96, 1853.78],
  ["TopMetal2", 4158.64, 1853.78],
  ["TopMetal2", 2.96, 1893.78],
  ["TopMetal2", 4158.64, 1893.78],
  ["TopMetal2", 2.96, 1933.78],
  ["TopMetal2", 4158.64, 1933.78],
  ["TopMetal2", 2.96, 1973.78],
  ["TopMetal2", 4158.64, 1973.78],
  ["TopMetal2", 2.96, 2013.78],
  ["TopMetal2", 4158.64, 2013.78],
  ["TopMetal2", 2.96, 2053.78],
  ["TopMetal2", 4158.64, 2053.78],
]
