# Eight chains, balanced to within one register and ordered by placement.
# Registers are grouped by the clock net that reaches them and its edge, each
# group is ordered along a serpentine of horizontal bands, and the groups are
# joined into one list that is cut into eight equal chains. Where a chain
# passes from a rising-edge register to another domain, a lockup latch
# (sg13g2_dllrq_1, open while the launching clock is low) holds the bit for
# half a cycle. Falling-edge registers lead the list, since a falling-edge
# launch already gives the next rising edge half a cycle.

set chains 8
set band 60.0
set block [ord::get_db_block]
set db [ord::get_db]

# The clock net behind buffers and inverters, and whether it arrives inverted.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while 1 {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} break
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $cell]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# domains
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [clock_root [$inst findITerm CLK]] net inverted
  dict lappend domains [list [$net getName] $inverted] $inst
}

# Falling-edge domains first, then the larger domains ahead of the smaller.
set keys [lsort -command {apply {{a b} {
  upvar 1 domains domains
  if {[lindex $a 1] != [lindex $b 1]} { return [expr {[lindex $b 1] - [lindex $a 1]}] }
  return [expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}]
}}} [dict keys $domains]]

# serpentine order within each domain
set order {}
foreach key $keys {
  set keyed {}
  foreach inst [dict get $domains $key] {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [list [lindex $entry 2] $key]
  }
  puts "scan domain [lindex $key 0] [expr {[lindex $key 1] ? {falling} : {rising}}]: [llength $keyed] registers"
}

# test_mode selects the scan-out muxes
foreach inst [$block getInsts] {
  if {[string match {u_core.u_tap.test_mode$*} [$inst getName]]} {
    set test_mode [[$inst findITerm Q] getNet]
  }
}

set total [llength $order]
set length [expr {$total / $chains}]
set longer [expr {$total % $chains}]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set buffer_master [$db findMaster sg13g2_buf_1]
set mux_master [$db findMaster sg13g2_mux2_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set start 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$length + ($chain < $longer)}]
  set members [lrange $order $start [expr {$start + $size - 1}]]
  incr start $size

  # The first stage of a synchronizer must feed no other register than the
  # next of its own domain, so it never ends a chain or its domain's run in a
  # chain, where a lockup latch or the scan-out buffer would take its output
  # (run r13: u_rclk_sync.sync_meta before scan_lockup_7_2). The nearest
  # register of its run that is no first stage moves behind it.
  for {set index 0} {$index < $size} {incr index} {
    lassign [lindex $members $index] inst key
    if {![string match *sync_meta* [$inst getName]]} continue
    if {$index < $size - 1 && [lindex $members [expr {$index + 1}] 1] eq $key} continue
    set other [expr {$index - 1}]
    while {$other >= 0 && ([lindex $members $other 1] ne $key ||
                           [string match *sync_meta* [[lindex $members $other 0] getName]])} {
      incr other -1
    }
    if {$other < 0} {
      error "scan: no register of its domain can follow [$inst getName] in chain $chain"
    }
    set moved [lindex $members $other]
    set members [linsert [lreplace $members $other $other] $index $moved]
  }

  # stitch
  set previous [$block findNet [format {u_core.scan_in\[%d\]} $chain]]
  set previous_key ""
  set previous_inst ""
  set lockups 0
  foreach member $members {
    lassign $member inst key
    if {$previous_key ne "" && $key ne $previous_key && ![lindex $previous_key 1]} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      [$tie findITerm L_HI] connect [odb::dbNet_create $block "${name}_high"]
      [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [$block findNet [lindex $previous_key 0]]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lassign [$previous_inst getLocation] x y
      place_near $latch $x $y
      place_near $tie $x $y
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
    set previous_key $key
    set previous_inst $inst
  }

  # Scan out drives u_core.scan_out (hierarchical net names keep their escaped
  # brackets in the database), which reaches the host_ad[8 + chain] pad
  # through a test-mode mux. Synthesis folds the placeholder in the RTL away,
  # so the mux is put back here when the net has no load.
  set scan_out_name [format {u_core.scan_out\[%d\]} $chain]
  set scan_out [$block findNet $scan_out_name]
  if {$scan_out eq "NULL"} {
    set scan_out [odb::dbNet_create $block $scan_out_name]
  }
  foreach pin [$scan_out getITerms] {
    if {[$pin isOutputSignal]} {
      $pin disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $scan_out
  lassign [$previous_inst getLocation] x y
  place_near $buffer $x $y
  if {[llength [$scan_out getITerms]] == 1} {
    set port [$block findBTerm "host_ad\[[expr {8 + $chain}]\]"]
    foreach pin [[$port getNet] getITerms] {
      if {[[$pin getMTerm] getName] eq "pad"} {
        set pad [$pin getInst]
      }
    }
    set core_out [$pad findITerm c2p]
    set functional [$core_out getNet]
    set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$chain"]
    $core_out disconnect
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $scan_out
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect [odb::dbNet_create $block "scan_out_pad_$chain"]
    $core_out connect [[$mux findITerm X] getNet]
    set core [$block getCoreArea]
    lassign [$pad getLocation] x y
    place_near $mux [expr {min(max($x, [$core xMin]), [$core xMax] - [$mux_master getWidth])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [$mux_master getHeight])}]
  }

  set head [lindex $members 0 0]
  puts $report "chain $chain: $size registers, $lockups lockup latches, [$head getName] to [$previous_inst getName]"
  foreach member $members {
    puts $report "  [[lindex $member 0] getName]"
  }
}
close $report
puts "scan chains: $chains of $length to [expr {$length + ($longer > 0)}] registers"
