source flow/views/model_paths.tcl
source $::env(VIEWS_FIGURES)
set corner $::env(VIEWS_CORNER)
set pad_clocks {clk hclk rclk tck}

# The model rounds every value to 0.1 ps, and the board computes only its
# drivers, from the same cell and pad capacitance as flat timing. A difference
# above 5 ps, a tenth of the hold uncertainty, is an error of the model.
set tolerance 0.005

# the model, its arcs and a board with one port for each pin
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
foreach side {min max} {
  read_liberty -$side $::env(VIEWS_MODEL)_$side.lib
}
set cell [get_lib_cells $::env(VIEWS_LIBRARY)_min/$::env(VIEWS_DESIGN)]
set arc_pins {}
set arc_count 0
foreach arc_set [$cell timing_arc_sets] {
  lappend arc_pins [[$arc_set from] name] [[$arc_set to] name]
  incr arc_count
}
set arc_pins [lsort -unique $arc_pins]

set ports {}
set declarations {}
set connections {}
set buses [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  }
}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[string match {*\[*} $name]} continue
  set direction [dict get {input input output output bidirect inout} [get_property $pin direction]]
  set range ""
  if {[dict exists $buses $name]} {
    set bits [dict get $buses $name]
    set range " \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
  }
  lappend ports $name
  lappend declarations "  $direction$range $name;"
  lappend connections "    .$name\($name\)"
}
set board $::env(VIEWS_WORK)/board_$corner.v
set file [open $board w]
puts $file "module board ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $::env(VIEWS_DESIGN) u_chip (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $board
link_design board
source flow/views/board.sdc
find_timing_paths -path_delay min_max
set model [pin_figures u_chip/]

# comparison
set classes [dict create]
set failures 0
proc compare {kind pin flat_figure board_figure} {
  global tolerance classes failures
  lassign $flat_figure flat_value check
  lassign $board_figure board_value board_check
  if {$flat_value eq "" && $board_value eq ""} {
    return "none"
  }
  if {$flat_value eq "" || $board_value eq ""} {
    incr failures
    return "FAIL [expr {$flat_value eq "" ? "board path where flat has none" : "no board path"}]"
  }
  set difference [expr {abs($board_value - $flat_value)}]
  set class "$kind $check"
  if {![dict exists $classes $class] || $difference > [lindex [dict get $classes $class] 0]} {
    dict set classes $class [list $difference $pin]
  }
  if {$board_check ne $check} {
    incr failures
    return "FAIL $board_check on the board"
  }
  if {$difference > $tolerance} {
    incr failures
    return "FAIL [format %.4f $difference]"
  }
  return "ok"
}
puts [format "%-14s %-6s %-10s %10s %10s  %s" pin kind check flat board result]
foreach name [lsort [dict keys $flat]] {
  dict for {kind flat_figures} [dict get $flat $name] {
    set board_figures [expr {[dict exists $model $name $kind] ? [dict get $model $name $kind] : {{} {}}}]
    set sides [lrange {max min max min} 0 [llength $flat_figures]-1]
    foreach flat_figure $flat_figures board_figure $board_figures side $sides {
      set result [compare $kind $name $flat_figure $board_figure]
      set check [lindex $flat_figure 1]
      if {$check eq ""} {
        set check [lindex $board_figure 1]
      }
      if {$check eq ""} {
        set check [dict get {max setup min hold} $side]
      }
      set shown [lmap figure [list $flat_figure $board_figure] {
        expr {[lindex $figure 0] eq "" ? "-" : [format %.4f [lindex $figure 0]]}
      }]
      puts [format "%-14s %-6s %-10s %10s %10s  %s" $name $kind $check {*}$shown $result]
    }
  }
}

set signal_pins [concat [dict keys $flat] $pad_clocks]
set with_arcs 0
foreach port $signal_pins {
  if {$port in $arc_pins} {
    incr with_arcs
  }
}
puts "model: $corner: $arc_count arcs on $with_arcs of [llength $signal_pins] signal pins"
dict for {class figure} $classes {
  lassign $figure difference pin
  puts "model: $corner: $class worst difference [format %.4f $difference] ns at $pin"
}
if {$failures} {
  error "model check $corner: $failures figures differ from flat timing by more than $tolerance ns, in their check or in having a path"
}
puts "model: $corner: every figure within $tolerance ns of flat timing"
