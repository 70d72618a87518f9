# Channel partition sign-off settings shared with its ECO configurations

[[mode]]
name = "func"
sdc = ["constraints/ponagg_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ponagg_channel/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's memories, which the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The spare cells need no entry here: with their outputs open and every input
# tied low, the structure check finds no constant output or unread input in
# them (run "make signoff with spare cells")
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets come synchronized from the top, whose synchronizers take the test bypass; the port stays in the fixed port list"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
reason = "scan flops are swapped in and stitched after synthesis"
stage = "layout"

# Channel streams: the top's 3.5 ns plus 0.3 ns through its buffer strip
[[timing.port]]
name = ["ds_*", "bwmap_*", "us_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# Ports to the top, registered on both sides of a 20 um channel, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10
