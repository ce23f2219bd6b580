source flow/views/model_paths.tcl

# flat: netlist, SPEF and SDC as sign-off times them
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set flat [pin_figures ""]
puts "flat: [dict size $flat] signal pins beside the pad clocks"

set channel [open $::env(VIEWS_FIGURES) w]
puts $channel [list set flat $flat]
close $channel
