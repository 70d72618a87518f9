# Channel partition as routed, before the timing ECO. Only its extracted
# parasitics are used (make channel-eco runs --only parasitics); the sign-off
# of the partition is signoff/ponagg_channel.toml.
include = "signoff/ponagg_channel.limits.toml"
design = "designs/ponagg_channel.json"

[files]
synth = "build/flow/ponagg_channel/results/ihp-sg13g2/ponagg_channel/base/1_2_yosys.v"
odb = "build/flow/ponagg_channel/results/ihp-sg13g2/ponagg_channel/base/6_final.odb"
gds = "build/flow/ponagg_channel/results/ihp-sg13g2/ponagg_channel/base/6_final.gds"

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
