# supply nets; the macros' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows: Metal1 followpins under TopMetal1 straps, which are the block's pins
# Metal5 straps run over the macros only. Over the rows they cut off the followpins beneath them, since a
# via stack from Metal1 to TopMetal1 cannot pass a parallel strap (PDN-0179 on five rows a strap).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across the Metal4 supply pins, VDD!, VDDARRAY! and VSS!
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -spacing 1.8 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
