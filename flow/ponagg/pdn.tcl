# Top power grid

# Join cell, memory and partition supplies to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, TopMetal1 straps up and down, and TopMetal2 straps across the
# die, which carry the supply pins. TopMetal2 straps stay 4 um wide, so the
# 5 um spacing rule for wider lines never applies. Their offset moves with
# the south strip's height, so that they cross each partition where its own
# sign-off takes its supply feeds.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 10.0 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 12.0 -pitch 40.0 -offset 25.12
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 supply pins from the TopMetal2 straps above
define_pdn_grid -name partition -macro -cells ponagg_channel -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Cross each memory's Metal4 supply pins with Metal5 straps, as in the partition
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -spacing 5.6 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
