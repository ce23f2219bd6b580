read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)

# The board's driver stays out of the model: write_timing_model would add its
# delay to every input and clock arc, and the board adds its own.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# The NAND strobes are generated clocks on their own output ports, which
# write_timing_model would give arcs related to those ports themselves.
delete_generated_clock [get_clocks {nclk_we nclk_re}]
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_DESIGN) $::env(VIEWS_OUT)
