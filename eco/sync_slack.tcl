# Setup slack of the paths that start at the second stage of each live and
# ready synchronizer, at the slow corner in func, on the final database with
# sign-off's extraction settings. A second stage that samples its cleared
# first stage inside the window has this long to settle.
# SLACK_ODB, SLACK_SPEF (slow corner, scaled) and SLACK_LIBS come from the
# caller.
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(SLACK_SPEF)

foreach sync {u_core.u_host_cdc.u_core_live_sync u_core.u_host_cdc.u_ready_sync u_core.u_host_cdc.u_host_up_sync
              u_core.u_freelist.u_read_live_sync u_core.u_freelist.u_write_up_sync} {
  set register [get_cells -quiet "$sync.q*"]
  if {[llength $register] != 1} {
    puts "SLACK FAIL: no single second stage of $sync"
    exit 1
  }
  set path [find_timing_paths -from $register -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    puts "SLACK FAIL: no timed path from [get_full_name $register]"
    exit 1
  }
  set clock [get_name [get_property [lindex $path 0] endpoint_clock]]
  puts [format "SLACK %s: %.3f ns to %s (%s)" $sync [get_property [lindex $path 0] slack] \
    [get_full_name [get_property [lindex $path 0] endpoint]] $clock]
}
