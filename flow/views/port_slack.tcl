# worst setup and hold slack of the host, ring and JTAG ports
proc report_port_slack {label} {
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
    set figures {}
    foreach side {max min} {
      set paths [find_timing_paths $direction [get_ports $names] -path_delay $side]
      lappend figures [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    append line " $group [join $figures /]"
  }
  puts "PORTS $line"
}
