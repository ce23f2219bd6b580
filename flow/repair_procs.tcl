# repair_design judges a net by its own estimate, and run r7a kept a few
# drivers over their capacitance limit on the extracted wires (an inv_1 at
# 350 fF of 300). The driver of each pin over its capacitance or slew limit
# takes the next size of its cell, and with a margin in percent so does the
# driver of a pin within that margin of its limit. A clock net is left to the
# tree's own steps. Where the library has no bigger size, as for the nand3_1
# and a22oi_1 that drove 360 to 490 um of wire in run r7c, a sg13g2_buf_4
# beside the driver takes the wire over, unless buffering is turned off.
proc upsize_limit_violators {block prefix {buffering 1} {slew_margin 0} {cap_margin 0}} {
  if {$slew_margin > 0 || $cap_margin > 0} {
    with_output_to_variable report {
      report_check_types -max_slew -max_capacitance -max_count 1000000 -no_line_splits
    }
  } else {
    with_output_to_variable report {
      report_check_types -max_slew -max_capacitance -violators -no_line_splits -max_count 100000
    }
  }
  set drivers [dict create]
  set margin 0
  foreach line [split $report "\n"] {
    if {[string match "max slew*" $line]} {
      set margin $slew_margin
    } elseif {[string match "max capacitance*" $line]} {
      set margin $cap_margin
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+( \(VIOLATED\))?} $line -> name limit value violated]} continue
    if {$margin == 0 && $violated eq ""} continue
    if {$margin > 0 && $value <= $limit * (1.0 - $margin / 100.0)} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] [sta::sta_to_db_pin $driver]
    }
  }
  set resized 0
  set buffered 0
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  dict for {name driver} $drivers {
    if {[[$driver getNet] getSigType] eq "CLOCK"} continue
    set inst [$driver getInst]
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} [[$inst getMaster] getName] -> family size]} continue
    set bigger_master ""
    foreach bigger {2 4 8 16} {
      set master [[ord::get_db] findMaster ${family}_$bigger]
      if {$bigger > $size && $master ne "NULL"} {
        set bigger_master $master
        break
      }
    }
    if {$bigger_master ne ""} {
      $inst swapMaster $bigger_master
      puts "$prefix: $name over its limit, [$inst getName] now [$bigger_master getName]"
      incr resized
      continue
    }
    if {!$buffering} {
      puts "$prefix: $name over its limit, [[$inst getMaster] getName] has no bigger size"
      continue
    }
    set index 0
    while {[$block findInst ${prefix}_limit_buffer_$index] ne "NULL" || [$block findNet ${prefix}_limit_net_$index] ne "NULL"} {
      incr index
    }
    set net [$driver getNet]
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_limit_buffer_$index]
    set driven [odb::dbNet_create $block ${prefix}_limit_net_$index]
    $driver disconnect
    $driver connect $driven
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $net
    lassign [$driver getAvgXY] found x y
    lassign [nearest_row_point $block $x $y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$prefix: $name over its limit, [$buffer getName] beside it drives [$net getName]"
    incr buffered
  }
  puts "$prefix: $resized drivers over their limit sized up, $buffered buffered"
  return [expr {$resized + $buffered}]
}
