# Timing of a routed database as sign-off reads it: one corner a session
# (CORNERS), a fresh extraction with sign-off's cut resistances and
# capacitance scale, and the functional constraints with the tree built.
# ECO_TIMING_ODB names the database relative to RESULTS_DIR. The SPEF, scaled
# for the corner, is left in OBJECTS_DIR for the repair steps of flow/eco.tcl.
# Extraction rewrites the routed wires, so this session never writes the
# database.
source $::env(SCRIPTS_DIR)/load.tcl
set sdc [expr {[info exists ::env(ECO_TIMING_SDC)] ? $::env(ECO_TIMING_SDC) : "../base/5_route.sdc"}]
load_design $::env(ECO_TIMING_ODB) $sdc
set corner $::env(CORNERS)
set design [file rootname [file tail $::env(ECO_TIMING_ODB)]]
set reports $::env(REPORTS_DIR)/5_4_eco_timing/${design}_$corner
file mkdir $reports

set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# extraction
# Sign-off sets its own resistance for each cut layer, in ohms a cut, and
# scales capacitance by 1.12 at the slow corner and 0.88 at the fast one
# (C_UNIT of its SPEF). The timer takes the extraction only from a SPEF.
set tech [ord::get_db_tech]
foreach {name ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/$design.spef
write_spef $spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
exec sed "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $::env(OBJECTS_DIR)/${design}_$corner.spef
read_spef $::env(OBJECTS_DIR)/${design}_$corner.spef
report_parasitic_annotation

# reports
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end \
  > $reports/setup_violators.rpt
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end \
  > $reports/hold_violators.rpt
report_checks -path_delay min -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format end > $reports/hold_from_inputs.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -max_count 100000 \
  > $reports/electrical.rpt

# Pads drive the 10 pF board load, beyond their own limits, so their pins
# are counted apart from the core's.
proc count_lines {file pattern} {
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp $pattern $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc count_electrical {file} {
  set counts [dict create]
  set check ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} continue
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      dict incr counts "$check [expr {[regexp {^(u|g)_pad} $pin] ? "pads" : "core"}]"
    }
  }
  close $channel
  return $counts
}

puts "eco timing of $design at the $corner corner:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "setup and recovery endpoints over: [count_lines $reports/setup_violators.rpt VIOLATED]"
puts "hold and removal endpoints over: [count_lines $reports/hold_violators.rpt VIOLATED]"
puts "  of them from input ports: [count_lines $reports/hold_from_inputs.rpt VIOLATED]"
dict for {key count} [count_electrical $reports/electrical.rpt] {
  puts "pins over max $key: $count"
}
