foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}

# the abstract as a library of its own
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $::env(VIEWS_DESIGN)]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) holds no macro $::env(VIEWS_DESIGN)"
}
set pins [lmap pin [$master getMTerms] { $pin getName }]
puts "LAYOUT abstract: [$master getName], [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]] um, [llength $pins] pins"

# the netlist with supply pins, linked against the kit's cells and held to
# the database's cells and supply connections
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)
set netlist [ord::get_db_block]
set layout [[[odb::read_db [odb::dbDatabase_create] $::env(VIEWS_DB)] getChip] getBlock]
set figures {}
foreach block [list $netlist $layout] {
  set counts [list cells [llength [$block getInsts]] ports [llength [$block getBTerms]]]
  foreach supply {VDD VSS IOVDD IOVSS} {
    set net [$block findNet $supply]
    lappend counts $supply [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  }
  lappend figures $counts
}
lassign $figures from_netlist from_layout
puts "LAYOUT netlist with supply pins: $from_netlist"
if {$from_netlist ne $from_layout} {
  error "the netlist with supply pins differs from the database: $from_layout"
}
