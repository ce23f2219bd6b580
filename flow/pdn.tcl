# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [[ord::get_db_block] getCoreArea]
set side [ord::dbu_to_microns [$core dx]]

# core grid
# The ring on TopMetal1 and TopMetal2 is fed only by the straps of the ten
# core supply pads (flow/pad_straps.tcl, after the grid). The two rings and
# every TopMetal2 strap pair stand 5 um or more apart, because lines wider
# than 5 um on TopMetal2 need that much beside them (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# The top straps come in pairs 30 um apart on a 60 um pitch, centred in the core.
set strap_width 6.0
set strap_pitch 60.0
set pairs [expr {int(($side - 2 * $strap_width) / $strap_pitch)}]
set strap_offset [expr {($side - ($pairs - 1) * $strap_pitch - $strap_pitch / 2 - $strap_width) / 2}]
foreach layer {TopMetal1 TopMetal2} {
  add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# unturned macros
# Their Metal4 supply stripes run north to south, so Metal5 straps cross them
# and carry them up to the TopMetal1 straps.
define_pdn_grid -name macro_unturned -macro -default -orient {R0 MX MY R180} -grid_over_boundary
add_pdn_stripe -grid macro_unturned -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid macro_unturned -layers {Metal4 Metal5}
add_pdn_connect -grid macro_unturned -layers {Metal5 TopMetal1}

# turned banks
# Turned, their Metal4 stripes run east to west, parallel to Metal5, so the
# TopMetal1 straps of the core grid reach them with stacked vias.
define_pdn_grid -name macro_turned -macro -default -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}
