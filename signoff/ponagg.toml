# Top-level sign-off
include = "signoff/ponagg.limits.toml"
design = "designs/ponagg.json"

[files]
synth = "build/flow/ponagg/results/ihp-sg13g2/ponagg/base/1_2_yosys.v"
odb = "build/flow/ponagg/results/ihp-sg13g2/ponagg/base/6_final.odb"
gds = "build/flow/ponagg/results/ihp-sg13g2/ponagg/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
reason = "scan flops are swapped in and stitched after synthesis"
stage = "layout"
