foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation
read_sdc $::env(VIEWS_SDC)
source flow/views/port_slack.tcl

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_port_slack "flat $::env(VIEWS_MODE) $::env(VIEWS_CORNER)"
