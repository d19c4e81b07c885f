add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set core [[ord::get_db_block] getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]

# Metal5 straps sit centred in a band between reserved tracks, one band in METAL5_STRAP_BANDS,
# VDD and VSS in turn; a pdngen offset places a strap's centre
set band [expr {$::env(RESERVED_TRACK_STEP) * $::env(METAL5_TRACK_PITCH)}]
set strap_width $::env(METAL5_STRAP_WIDTH)
set strap_step [expr {$::env(METAL5_STRAP_BANDS) * $band}]
set first_band [expr {int(ceil(($core_y + $strap_width / 2 - $::env(METAL5_TRACK_OFFSET)) / $band - 0.5))}]
set metal5_offset [expr {$::env(METAL5_TRACK_OFFSET) + ($first_band + 0.5) * $band - $core_y}]

# pdngen drops a strap that its own vias do not join to the rails, so it gets Metal4 straps under
# the TopMetal1 straps to stack the rails on; grid_connections.tcl turns them into short jogs.
set top_width $::env(TOPMETAL1_STRAP_WIDTH)
set top_pitch $::env(TOPMETAL1_STRAP_PITCH)
set top_offset 20.0
set metal4_width $::env(METAL4_STRAP_WIDTH)

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_width -pitch $top_pitch \
  -spacing [expr {$top_pitch / 2 - $metal4_width}] -offset $top_offset -starts_with POWER
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch [expr {2 * $strap_step}] \
  -spacing [expr {$strap_step - $strap_width}] -offset $metal5_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -spacing [expr {$top_pitch / 2 - $top_width}] -offset $top_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
