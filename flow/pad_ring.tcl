# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
# The rows start 140 um inside the die edge, which leaves room for the 70 um
# bond pads and the seal ring outside them.
set pad_depth 180.0
set ring_offset 140.0
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $ring_offset

# pad order
# Each edge is listed from its south or west end. Signal pads go by their
# port, supply pads by their kind (taken in name order among the supply pads
# named after that edge). clk sits at the south-west corner, and the core
# supply pads stand where the macro strips meet the edge: the page map on the
# west, the middle of the north block, each bank pair of the east block, and
# between the page map and the free list on the south.
set pad_order {
  west {
    clk vdd vss
    host_ad[0] host_ad[1] host_ad[2] host_ad[3] host_ad[4] host_ad[5] host_ad[6] host_ad[7]
    iovdd iovss
    host_ad[8] host_ad[9] host_ad[10] host_ad[11] host_ad[12] host_ad[13] host_ad[14] host_ad[15]
  }
  north {
    hclk host_a[16] host_a[17] host_a[18] host_a[19] vdd vss host_a[20] host_a[21]
    host_be_n[0] host_be_n[1] iovdd iovss host_ce_n host_adv_n host_we_n host_oe_n host_wait
  }
  east {
    iovdd iovss nand_rb_n[0] nand_rb_n[1] nand_wp_n nand_ce_n[0] vdd vss
    nand_ce_n[1] nand_cle nand_ale nand_re_n vdd vss nand_we_n
    nand_dq[0] nand_dq[1] nand_dq[2] nand_dq[3] nand_dq[4] nand_dq[5] nand_dq[6] nand_dq[7]
  }
  south {
    rst_n tck jtag_tms jtag_tdi vdd vss jtag_tdo jtag_trst_n rclk ring_in ring_ld ring_out
  }
}
set supply_masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}

set block [ord::get_db_block]

proc pad_of_port {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  error "no pad drives or reads port $port"
}

# The pads of an edge are spread evenly between its corner cells; a pad's
# location is its lower or left end.
set die_side [ord::dbu_to_microns [[$block getDieArea] dx]]
set row_start [expr {$ring_offset + $pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
set rows {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH}

dict for {edge names} $pad_order {
  set pitch [expr {$row_length / [llength $names]}]
  set taken {}
  set slot 0
  foreach name $names {
    if {[dict exists $supply_masters $name]} {
      set master [dict get $supply_masters $name]
      set candidates [lsort [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match *_${edge}* [$inst getName]]} continue
        if {[$inst getName] in $taken} continue
        $inst getName
      }]]
      set pad [$block findInst [lindex $candidates 0]]
    } else {
      set pad [pad_of_port $block $name]
    }
    lappend taken [$pad getName]
    set width [ord::dbu_to_microns [[$pad getMaster] getWidth]]
    set location [expr {$row_start + ($slot + 0.5) * $pitch - $width / 2}]
    place_pad -row [dict get $rows $edge] -location $location [$pad getName]
    incr slot
  }
}

# corners, fillers and bond pads
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] -offset {5.0 -70.0}
remove_io_rows
