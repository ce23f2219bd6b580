# Every register but the TAP's takes its scan twin (sg13g2_sdfrbpq_1 for
# sg13g2_dfrbpq_1, and so on). The TAP stays out of the chains, since it holds
# the SCAN instruction while they shift. OpenROAD's scan_replace crashes on
# this kit once the power grid exists, and the floorplan's sweep of dead logic
# would remove the scan enable while nothing reads it, so this runs as the
# floorplan stage begins.
set tap_registers [get_cells -filter "ref_name =~ sg13g2_*df*" u_core.u_tap.*]
set_dont_touch $tap_registers
scan_replace
unset_dont_touch $tap_registers

# scan enable
# The scan data inputs stay open until the chains are stitched by location
# after global placement (flow/scan_stitch.tcl).
set block [ord::get_db_block]
set scan_en [$block findNet u_core.scan_en]
set registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  [$inst findITerm SCE] connect $scan_en
  incr registers
}
puts "scan registers: $registers, TAP registers left out: [llength $tap_registers]"
