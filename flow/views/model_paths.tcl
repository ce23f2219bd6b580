# procs of the timing model and its check; figures in ns

proc edge_name {transition} {
  dict get {^ rise v fall} $transition
}

proc edge_time {clock rf} {
  set waveform [[get_clocks $clock] waveform]
  expr {[lindex $waveform [expr {$rf eq "rise" ? 0 : 1}]] * 1e9}
}

# the pad pin on the net of a port, beside the bond pad, which has no
# timing view
proc port_pad_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set pins [lmap pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[sta::Pin_liberty_port $pin] eq "NULL"} continue
    set pin
  }]
  if {[llength $pins] != 1} {
    error "port $port does not reach exactly one pad pin"
  }
  return [lindex $pins 0]
}

# Arrival of a propagated clock at a pin, read from the timing graph: the
# clock's own paths there carry a tag such as "^max clk v (clock prop)".
proc clock_arrival {pin clock rf side} {
  set mark [dict get {rise ^ fall v} $rf]
  set pattern "* ${mark}${side} $clock $mark (clock prop) *"
  set arrivals {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $rf $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[string match $pattern " [$path tag] "]} {
        lappend arrivals [expr {[$path arrival] * 1e9}]
      }
    }
    $iterator finish
  }
  if {[llength $arrivals] == 0} {
    error "no $side $rf arrival of clock $clock at [get_full_name $pin]"
  }
  tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$arrivals
}

proc pin_slew {pin rf side} {
  expr {[[lindex [$pin vertices] 0] slew $rf $side] * 1e9}
}

# Reconvergence credit of each path end, in ns. It is read from the JSON
# form of report_checks, which rounds to four digits; every other figure is
# taken from the path itself.
proc path_crprs {path_ends} {
  close [file tempfile file .json]
  sta::set_report_path_format json
  sta::redirect_file_begin $file
  sta::report_path_ends $path_ends
  sta::redirect_file_end
  sta::set_report_path_format full
  set channel [open $file]
  set report [json::json2dict [read $channel]]
  close $channel
  file delete $file
  lmap check [dict get $report checks] {
    expr {[dict get $check crpr] * 1e9}
  }
}

proc point_arrival {path_end index} {
  get_property [lindex [get_property $path_end points] $index] arrival
}

# Capacitance attributes of the pad pin, copied from the pad's Liberty. The
# pad cells of every corner are in one library of VIEWS_LIBS.
proc pad_capacitance {pad_pin} {
  global pad_capacitances
  set cell [get_property [get_cells -of_objects $pad_pin] ref_name]
  set port [get_property $pad_pin lib_pin_name]
  if {[info exists pad_capacitances($cell/$port)]} {
    return $pad_capacitances($cell/$port)
  }
  foreach lib $::env(VIEWS_LIBS) {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "cell ($cell)" $text]
    if {$start < 0} continue
    set start [string first "pin ($port)" $text $start]
    set lines {}
    foreach line [lrange [split [string range $text $start [expr {$start + 4000}]] "\n"] 1 end] {
      if {[string match "*\[\{\}\]*" $line]} break
      if {[regexp {^\s*((rise_|fall_)?capacitance(_range)?\s*[:(].*;)\s*$} $line -> attribute]} {
        lappend lines $attribute
      }
    }
    set pad_capacitances($cell/$port) $lines
    return $lines
  }
  error "no Liberty of $cell"
}

# Worst setup and hold slack of every signal pin, over the paths from an input
# and to an output, with the check of the worst path. Ends without a capture
# clock (bond pads) are left out, since no board sees them. Strobe pins give
# their clock's insertion instead.
proc worst_slack {direction port side} {
  set worst {}
  foreach path_end [find_timing_paths $direction [get_ports $port] -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path_end target_clk] eq "NULL"} continue
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [string map {"output " ""} [$path_end check_role]]]
    }
  }
  return $worst
}

# Strobe pins are the flat ports themselves and, on the board, the model's
# pins, where the strobe clocks are defined.
proc pin_figures {strobe_prefix} {
  set strobes [dict create nand_we_n nclk_we nand_re_n nclk_re]
  set pad_clocks {clk hclk rclk tck}
  set figures [dict create]
  foreach port [get_ports -filter "direction == input || direction == output || direction == bidirect"] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$name in $pad_clocks} continue
    if {[dict exists $strobes $name]} {
      set clock [dict get $strobes $name]
      set pin [expr {$strobe_prefix eq "" ? [sta::get_port_pin $port] : [get_pins $strobe_prefix$name]}]
      set insertions {}
      foreach rf {rise fall} {
        foreach side {min max} {
          lappend insertions [list [expr {[clock_arrival $pin $clock $rf $side] - [edge_time $clock $rf]}] \
                                ${rf}_$side]
        }
      }
      dict set figures $name strobe $insertions
      continue
    }
    if {$direction in {input bidirect}} {
      dict set figures $name in [list [worst_slack -from $name max] [worst_slack -from $name min]]
    }
    if {$direction in {output bidirect}} {
      dict set figures $name out [list [worst_slack -to $name max] [worst_slack -to $name min]]
    }
  }
  return $figures
}
