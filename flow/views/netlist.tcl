read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# With supply pins the netlist holds every cell of the layout. Without them it
# leaves out, as the flow's own netlist does, cells without a Liberty view or
# without signal pins: fill, decap, pad fillers, corners and bond pads.
if {$::env(VIEWS_SUPPLY)} {
  write_verilog -include_pwr_gnd $::env(VIEWS_OUT)
} else {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        set pin
      }]
      if {[get_lib_cells -quiet */[$master getName]] eq "" || [llength $signals] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEWS_OUT)
}
