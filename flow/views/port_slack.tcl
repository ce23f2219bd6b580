# Worst setup and hold slack of the ports that the timing model covers. On
# the board around the model, bus bits are ports of their own (host_a_16_).
proc report_port_slack {label {board 0}} {
  set groups [dict create \
    host_in {-from {host_a[*] host_be_n[*] host_ce_n host_adv_n host_we_n host_oe_n}} \
    ring_in {-from {ring_in ring_ld}} \
    jtag_in {-from {jtag_tms jtag_tdi}} \
    host_wait {-to host_wait} \
    ring_out {-to ring_out} \
    jtag_tdo {-to jtag_tdo}]
  set line $label
  dict for {group selection} $groups {
    lassign $selection direction names
    if {$board} {
      set names [string map {[ _ ] _} $names]
    }
    set figures {}
    foreach side {max min} {
      set paths [find_timing_paths $direction [get_ports $names] -path_delay $side]
      lappend figures [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    append line " $group [join $figures /]"
  }
  puts "PORTS $line"
}
