package require json

read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source flow/views/model_paths.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# model pins of the clocks
# nclk is made from clk and rises and falls with it (edges 1, 4 and 7), so a
# path that nclk launches or captures is taken against the clk pin.
set model_clock [dict create clk clk nclk clk hclk hclk rclk rclk tck tck]
set pad_clocks {clk hclk rclk tck}
set strobes [dict create nand_we_n nclk_we nand_re_n nclk_re]
set edge_type [dict create rise rising fall falling]

# clock pad and its transition for each edge of a clock; the strobes invert
set pad_edge [dict create nclk_we {clk fall rise} nclk_re {clk fall rise}]
dict for {clock pin} $model_clock {
  dict set pad_edge $clock [list $pin rise fall]
}

# The board drives each clock pin as the constraints drive the port, so every
# value counts from the pad pin, behind that driver.
set drive [dict create]
foreach name $pad_clocks {
  set pad_pin [port_pad_pin $name]
  foreach rf {rise fall} {
    foreach side {min max} {
      dict set drive $name $rf $side [expr {[clock_arrival $pad_pin $name $rf $side] - [edge_time $name $rf]}]
    }
  }
}
proc clock_reference {clock rf side} {
  global model_clock drive
  expr {[edge_time $clock $rf] + [dict get $drive [dict get $model_clock $clock] $rf $side]}
}

# Reconvergence credit inside the chip. The board's timer takes the share of
# its own driver, between the late and early drive of the capture clock's
# pad transition, again at the model's clock pin.
proc chip_crpr {path_end crpr} {
  global pad_edge drive
  if {$crpr == 0.0} {
    return 0.0
  }
  lassign [dict get $pad_edge [get_name [$path_end target_clk]]] pin rise fall
  set rf [expr {[[$path_end target_clk_edge] transition] eq "^" ? $rise : $fall}]
  set share [expr {[dict get $drive $pin $rf max] - [dict get $drive $pin $rf min]}]
  expr {$crpr > 0 ? $crpr - $share : $crpr + $share}
}

# arcs: pin, related pin and timing type, library (min or max), transition
# Where two paths give one arc, the larger value is kept, or the smaller
# clock-to-output of the min library.
set arcs [dict create]
proc keep_arc {pin key side rf value {slew ""}} {
  global arcs
  if {[dict exists $arcs $pin $key $side $rf]} {
    set kept [lindex [dict get $arcs $pin $key $side $rf] 0]
    if {$slew ne "" && $side eq "min" ? $value >= $kept : $value <= $kept} {
      return
    }
  }
  dict set arcs $pin $key $side $rf [list $value $slew]
}
set timed {}

# strobe pins
# Each strobe falls on a rising clk edge and rises on a falling one. The
# value is its clock's insertion from the clk pad pin, early in the min and
# late in the max library.
dict for {port clock} $strobes {
  set pin [sta::get_port_pin [get_ports $port]]
  foreach {rf master_rf} {rise fall fall rise} {
    foreach side {min max} {
      set insertion [expr {[clock_arrival $pin $clock $rf $side] - [edge_time $clock $rf] \
                             - [dict get $drive clk $master_rf $side]}]
      keep_arc $port [list clk [dict get $edge_type $master_rf]_edge] $side $rf $insertion [pin_slew $pin $rf $side]
    }
  }
  lappend timed $port
}

# inputs
# The worst path of each capture clock, edge and check gives a value. Setup
# is the data delay from the pad pin plus the library setup time, less the
# capture clock's delay from its pad pin and the reconvergence credit; hold
# is the reverse. Under a max delay that ignores clock latency only the data
# delay and the library time count, as in the board's own exception. A max
# delay also ends at pins without a capture clock, such as the bond pads,
# which no board can see. Those ends are listed and left out.
set ports [lsort [lmap port [get_ports -filter "direction == input || direction == bidirect"] {get_name $port}]]
set unclocked [dict create]
foreach port $ports {
  if {$port in $pad_clocks} continue
  foreach side {max min} {
    foreach rf {rise fall} {
      set worst [dict create]
      foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set role [$path_end check_role]
        if {[$path_end target_clk] eq "NULL"} {
          dict lappend unclocked $port [get_full_name [$path_end pin]]
          continue
        }
        if {$role ni {setup hold recovery removal}} {
          error "$port: no model arc for a $role check at [get_full_name [$path_end pin]]"
        }
        set key [list [get_name [$path_end target_clk]] [edge_name [[$path_end target_clk_edge] transition]] \
                   $role [$path_end is_path_delay]]
        if {![dict exists $worst $key] || [$path_end slack] < [[dict get $worst $key] slack]} {
          dict set worst $key $path_end
        }
      }
      if {[dict size $worst] == 0} continue
      lappend timed $port
      foreach key [dict keys $worst] crpr [path_crprs [dict values $worst]] {
        lassign $key clock edge role path_delay
        if {![dict exists $model_clock $clock]} {
          error "$port: no model pin for clock $clock"
        }
        set path_end [dict get $worst $key]
        set data [expr {[point_arrival $path_end end] - [point_arrival $path_end 1]}]
        set margin [expr {[$path_end margin] * 1e9}]
        set latency 0.0
        if {$path_delay} {
          set crpr 0.0
        } else {
          set capture_side [expr {$side eq "max" ? "min" : "max"}]
          set capture [expr {[[$path_end target_clk_path] arrival] * 1e9}]
          set latency [expr {$capture - [clock_reference $clock $edge $capture_side]}]
          set crpr [chip_crpr $path_end $crpr]
        }
        if {$side eq "max"} {
          set value [expr {$data + $margin - $latency - $crpr}]
        } else {
          set value [expr {$latency + $crpr + $margin - $data}]
        }
        foreach library {min max} {
          keep_arc $port [list [dict get $model_clock $clock] ${role}_[dict get $edge_type $edge]] $library $rf $value
        }
      }
    }
  }
}
dict for {port pins} $unclocked {
  puts "$port: ends without a capture clock left out: [join [lsort -unique $pins]]"
}

# outputs
# Clock-to-output is the arrival at the pin from the launch clock's pad pin,
# less the reconvergence credit inside the chip, late in the max and early in
# the min library.
set ports [lsort [lmap port [get_ports -filter "direction == output || direction == bidirect"] {get_name $port}]]
foreach port $ports {
  if {[dict exists $strobes $port]} continue
  foreach side {max min} {
    foreach rf {rise fall} {
      set worst [dict create]
      set path_ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side \
                       -group_path_count 1000 -endpoint_path_count 1000]
      if {[llength $path_ends] == 1000} {
        error "$port: more than 1000 paths, so the worst of each launch clock may be missed"
      }
      foreach path_end $path_ends {
        set start [get_property [lindex [get_property $path_end points] 0] pin]
        if {[sta::Pin_is_top_level_port $start]} {
          error "$port: path from [get_full_name $start] through logic, which the model has no arc for"
        }
        # launch clock and edge from the path's tag, such as "^max nclk ^"
        lassign [[$path_end path] tag] index scene transition clock mark
        set key [list $clock [edge_name $mark]]
        if {![dict exists $worst $key] || [$path_end slack] < [[dict get $worst $key] slack]} {
          dict set worst $key $path_end
        }
      }
      if {[dict size $worst] == 0} continue
      lappend timed $port
      foreach key [dict keys $worst] crpr [path_crprs [dict values $worst]] {
        lassign $key clock edge
        if {![dict exists $model_clock $clock]} {
          error "$port: no model pin for clock $clock"
        }
        set path_end [dict get $worst $key]
        set arrival [expr {[point_arrival $path_end end] - [clock_reference $clock $edge $side]}]
        set value [expr {$arrival - [chip_crpr $path_end $crpr]}]
        set pin [sta::get_port_pin [get_ports $port]]
        keep_arc $port [list [dict get $model_clock $clock] [dict get $edge_type $edge]_edge] $side $rf \
          $value [pin_slew $pin $rf $side]
      }
    }
  }
}

# Timers pair the min and max libraries arc by arc, so both must hold the
# same arcs and transitions.
dict for {pin keys} $arcs {
  dict for {key sides} $keys {
    if {[dict size $sides] != 2 || [lsort [dict keys [dict get $sides min]]] ne [lsort [dict keys [dict get $sides max]]]} {
      error "$pin: arc [join $key] differs between the min and max libraries"
    }
  }
}

# pins without a timed path
set signal_ports [lsort [lmap port [get_ports -filter "direction == input || direction == output || direction == bidirect"] {
  get_name $port
}]]
set related [lsort -unique [concat {*}[lmap pin [dict keys $arcs] {lmap key [dict keys [dict get $arcs $pin]] {lindex $key 0}}]]]
foreach port $signal_ports {
  if {$port in $pad_clocks} {
    if {$port ni $related} {
      error "clock pin $port: no arc is related to it"
    }
  } elseif {$port ni $timed} {
    puts "untimed in func: $port"
  } elseif {![dict exists $arcs $port]} {
    error "$port is timed flat but has no arc"
  }
}

# Liberty
set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set channel [open [lindex $::env(VIEWS_LIBS) 0]]
set header [read $channel 20000]
close $channel
foreach name {nom_process nom_temperature nom_voltage} {
  regexp "$name\\s*:\\s*(\[-0-9.\]+)" $header -> nominal($name)
}
set buses [dict create]
foreach port $signal_ports {
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    dict lappend buses $bus $bit
  }
}

proc liberty_arc {channel indent related type figures} {
  puts $channel "${indent}timing () {"
  puts $channel "${indent}  related_pin : \"$related\";"
  puts $channel "${indent}  timing_type : $type;"
  foreach rf {rise fall} {
    if {![dict exists $figures $rf]} continue
    lassign [dict get $figures $rf] value slew
    if {$slew eq ""} {
      puts $channel "${indent}  ${rf}_constraint (scalar) { values (\"[format %.4f $value]\"); }"
    } else {
      puts $channel "${indent}  cell_$rf (scalar) { values (\"[format %.4f $value]\"); }"
      puts $channel "${indent}  ${rf}_transition (scalar) { values (\"[format %.4f $slew]\"); }"
    }
  }
  puts $channel "${indent}}"
}

proc liberty_pin {channel indent port side} {
  global arcs pad_clocks
  set direction [dict get {input input output output bidirect inout} [get_property [get_ports $port] direction]]
  puts $channel "${indent}pin ($port) {"
  if {![string match {*\[*} $port]} {
    puts $channel "${indent}  direction : $direction;"
  }
  if {$port in $pad_clocks} {
    puts $channel "${indent}  clock : true;"
  }
  foreach line [pad_capacitance [port_pad_pin $port]] {
    puts $channel "${indent}  $line"
  }
  if {[dict exists $arcs $port]} {
    dict for {key figures} [dict get $arcs $port] {
      if {[dict exists $figures $side]} {
        liberty_arc $channel "${indent}  " {*}$key [dict get $figures $side]
      }
    }
  }
  puts $channel "${indent}}"
}

foreach side {min max} {
  set library $::env(VIEWS_LIBRARY)_$side
  set path $::env(VIEWS_MODEL)_$side.lib.part
  set channel [open $path w]
  set other [expr {$side eq "min" ? "max" : "min"}]
  set values [dict get {min early max late} $side]
  puts $channel "/* Timing model of $::env(VIEWS_DESIGN) in the func mode at $::env(VIEWS_CORNER), $values values for read_liberty -$side."
  puts $channel "   [file tail $::env(VIEWS_MODEL)]_$other.lib holds the [dict get {min early max late} $other] values for read_liberty -$other."
  puts $channel "   Generated by flow/views/liberty.tcl from the final database, its SPEF and the func constraints."
  puts $channel "   The values include the on-chip variation derates of the func constraints and the chip's clock insertion"
  puts $channel "   from its clock pins, and no clock uncertainty. Do not derate this cell again on the board."
  puts $channel "   Clock-to-output values hold at the board loads of the func constraints (10 pF, 9.5 pF on host_ad and nand_dq). */"
  puts $channel "library ($library) {"
  puts $channel "  delay_model : table_lookup;"
  puts $channel "  time_unit : \"1ns\";"
  puts $channel "  voltage_unit : \"1V\";"
  puts $channel "  current_unit : \"1mA\";"
  puts $channel "  pulling_resistance_unit : \"1kohm\";"
  puts $channel "  leakage_power_unit : \"1nW\";"
  puts $channel "  capacitive_load_unit (1,pf);"
  foreach name {nom_process nom_temperature nom_voltage} {
    puts $channel "  $name : $nominal($name);"
  }
  foreach name {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    puts $channel "  $name : 50;"
  }
  foreach {name value} {slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10
                        slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90} {
    puts $channel "  $name : $value;"
  }
  foreach name {default_input_pin_cap default_output_pin_cap default_inout_pin_cap} {
    puts $channel "  $name : 0;"
  }
  dict for {bus bits} $buses {
    set from [tcl::mathfunc::max {*}$bits]
    set to [tcl::mathfunc::min {*}$bits]
    puts $channel "  type (${bus}_bus) {"
    puts $channel "    base_type : array;"
    puts $channel "    data_type : bit;"
    puts $channel "    bit_width : [llength $bits];"
    puts $channel "    bit_from : $from;"
    puts $channel "    bit_to : $to;"
    puts $channel "    downto : true;"
    puts $channel "  }"
  }
  puts $channel "  cell ($::env(VIEWS_DESIGN)) {"
  puts $channel "    area : [format %.2f $area];"
  puts $channel "    dont_touch : true;"
  puts $channel "    dont_use : true;"
  puts $channel "    interface_timing : true;"
  puts $channel "    timing_model_type : extracted;"
  foreach port $signal_ports {
    if {![string match {*\[*} $port]} {
      liberty_pin $channel "    " $port $side
    }
  }
  dict for {bus bits} $buses {
    set direction [dict get {input input output output bidirect inout} \
                     [get_property [get_ports "$bus\[[lindex $bits 0]\]"] direction]]
    puts $channel "    bus ($bus) {"
    puts $channel "      bus_type : ${bus}_bus;"
    puts $channel "      direction : $direction;"
    foreach bit [lsort -integer $bits] {
      liberty_pin $channel "      " "$bus\[$bit\]" $side
    }
    puts $channel "    }"
  }
  puts $channel "  }"
  puts $channel "}"
  close $channel
}

set count [llength [lmap port $signal_ports {
  if {![dict exists $arcs $port] && $port ni $related} continue
  set port
}]]
puts "model: $count of [llength $signal_ports] signal pins with arcs"
