# Top-level sign-off settings shared with its ECO configurations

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

# The spare cells need no entry here: with their outputs open and every input
# tied low, the structure check finds no constant output or unread input in
# them (run "make signoff with spare cells")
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
