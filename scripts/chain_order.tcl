set chains 8
set database $::env(CHAIN_DB)
set listing $::env(CHAIN_LISTING)
set flow_report [expr {[info exists ::env(CHAIN_REPORT)] ? $::env(CHAIN_REPORT) : ""}]

# A caller that has already loaded (and changed) a database keeps it.
if {[ord::get_db_block] eq "NULL"} {
  read_db $database
}
set block [ord::get_db_block]
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "CHAIN FAIL: $text"
}

proc plain {name} {
  string map {\\ {}} $name
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc master_of {pin} {
  [[$pin getInst] getMaster] getName
}

# the driver of a pin's net behind buffers and delay cells
proc source_of {pin} {
  set driver [driver_of [$pin getNet]]
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [master_of $driver]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

proc port_of_pad {pad} {
  set net [[$pad findITerm pad] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    return ""
  }
  [lindex [$net getBTerms] 0] getName
}

proc pad_of_port {block name} {
  foreach pin [[[$block findBTerm $name] getNet] getITerms] {
    if {[[$pin getInst] isPad]} {
      return [$pin getInst]
    }
  }
  error "no pad on port $name"
}

# The clock of a register or latch pin behind the clock tree, as the pad or
# net that starts it and the edge that it arrives with.
proc clock_of {pin} {
  set inverted 0
  set driver [driver_of [$pin getNet]]
  while {$driver ne "NULL"} {
    set master [master_of $driver]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    set name "none"
  } elseif {[[$driver getInst] isPad]} {
    set name [port_of_pad [$driver getInst]]
  } else {
    set name [plain [[$driver getNet] getName]]
  }
  return [list $name [expr {$inverted ? "falling" : "rising"}]]
}

proc scan_registers {block} {
  lmap inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set inst
  }
}

# trace from scan out to scan in
set on_chain [dict create]
set traced {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_out "host_ad\[[expr {8 + $chain}]\]"
  set scan_in ""
  set members {}
  set lockups {}
  set mux ""
  set pin [source_of [[pad_of_port $block $scan_out] findITerm c2p]]
  if {$pin ne "NULL" && [string match sg13g2_mux2_* [master_of $pin]]} {
    set mux [$pin getInst]
    set select [source_of [$mux findITerm S]]
    if {$select eq "NULL" || ![string match {u_core.u_tap.test_mode$*} [[$select getInst] getName]]} {
      problem "chain $chain: the scan-out mux [$mux getName] is not selected by test_mode"
    }
    set pin [source_of [$mux findITerm A1]]
  } else {
    problem "chain $chain: $scan_out is not driven through a scan-out mux"
  }

  while 1 {
    if {$pin eq "NULL"} {
      problem "chain $chain: scan data undriven after [llength $members] registers from scan out"
      break
    }
    set inst [$pin getInst]
    set name [plain [$inst getName]]
    if {[dict exists $on_chain $name]} {
      problem "chain $chain: $name is reached again (chain [dict get $on_chain $name])"
      break
    }
    if {[$inst findITerm SCD] ne "NULL" && [[$pin getMTerm] getName] eq "Q"} {
      dict set on_chain $name $chain
      lappend members $inst
      set pin [source_of [$inst findITerm SCD]]
    } elseif {[master_of $pin] eq "sg13g2_dllrq_1" && [[$pin getMTerm] getName] eq "Q"} {
      dict set on_chain $name $chain
      lappend lockups [list [llength $members] $inst]
      set reset [source_of [$inst findITerm RESET_B]]
      if {$reset eq "NULL" || [master_of $reset] ne "sg13g2_tiehi"} {
        problem "chain $chain: lockup latch $name is not tied out of reset"
      }
      set pin [source_of [$inst findITerm D]]
    } elseif {[$inst isPad] && [[$pin getMTerm] getName] eq "p2c"} {
      set scan_in [port_of_pad $inst]
      break
    } else {
      problem "chain $chain: scan data of [expr {[llength $members] ? [plain [[lindex $members end] getName]] : $scan_out}] comes from [master_of $pin] $name"
      break
    }
  }
  if {$scan_in ne "host_ad\[$chain\]"} {
    problem "chain $chain: scan in is [expr {$scan_in eq "" ? "not reached" : $scan_in}], host_ad\[$chain\] expected"
  }

  # Registers count from 0 at scan in. A lockup found after k registers from
  # scan out sits after register length - k - 1.
  set length [llength $members]
  set members [lreverse $members]
  set clocks [lmap inst $members { clock_of [$inst findITerm CLK] }]
  set after {}
  foreach lockup $lockups {
    lassign $lockup found latch
    set position [expr {$length - $found - 1}]
    dict set after $position $latch
    set launch [lindex $clocks $position]
    set gate [clock_of [$latch findITerm GATE_N]]
    if {[lindex $gate 0] ne [lindex $launch 0] || [lindex $gate 1] ne [lindex $launch 1]} {
      problem "chain $chain: lockup latch [$latch getName] opens on [join $gate], the register before it is clocked by [join $launch]"
    }
  }

  # A rising-edge register must pass its bit into another clock or edge
  # through a lockup latch.
  for {set index 1} {$index < $length} {incr index} {
    set previous [lindex $clocks [expr {$index - 1}]]
    set current [lindex $clocks $index]
    set latched [dict exists $after [expr {$index - 1}]]
    if {$previous ne $current && [lindex $previous 1] eq "rising" && !$latched} {
      problem "chain $chain: register $index ([join $current]) follows [join $previous] without a lockup latch"
    } elseif {$previous eq $current && $latched} {
      problem "chain $chain: lockup latch after register [expr {$index - 1}] within [join $current]"
    }
  }
  lappend traced [dict create chain $chain scan_in $scan_in scan_out $scan_out mux $mux \
    members $members clocks $clocks after $after]
}

# every scan register on exactly one chain
set registers [scan_registers $block]
set missing [lmap inst $registers {
  if {[dict exists $on_chain [plain [$inst getName]]]} continue
  plain [$inst getName]
}]
foreach name $missing {
  problem "register $name is on no chain"
}
set lengths [lmap entry $traced { llength [dict get $entry members] }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  problem "chain lengths $lengths differ by more than one register"
}

# one scan enable for every register
set enables [dict create]
foreach inst $registers {
  set source [source_of [$inst findITerm SCE]]
  set key [expr {$source eq "NULL" ? "none" : "[plain [[$source getInst] getName]] ([master_of $source])"}]
  dict incr enables $key
}
if {[dict size $enables] != 1} {
  problem "the scan enable comes from [dict size $enables] sources: [dict keys $enables]"
}

# against the flow's stitch report
set report_note "no flow report given"
if {$flow_report ne ""} {
  if {![file exists $flow_report]} {
    problem "flow report $flow_report not found"
  } else {
    set reported [dict create]
    set file [open $flow_report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^chain (\d+):} $line -> current]} {
        dict set reported $current {}
      } elseif {[string match {  *} $line]} {
        dict lappend reported $current [plain [string trim $line]]
      }
    }
    close $file
    set differ 0
    foreach entry $traced {
      set chain [dict get $entry chain]
      set names [lmap inst [dict get $entry members] { plain [$inst getName] }]
      set expected [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : {}}]
      if {$names ne $expected} {
        incr differ
        set index 0
        while {[lindex $names $index] eq [lindex $expected $index]} {
          incr index
        }
        problem "chain $chain differs from the flow report at register $index: [lindex $names $index] traced, [lindex $expected $index] reported"
      }
    }
    set report_note "[file tail $flow_report] of the same build: [expr {$differ ? "chains differing: $differ" : "same order in every chain"}]"
  }
}

# listing
set checksum [lindex [exec sha256sum $database] 0]
set written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M}]
set commit [exec git rev-parse --short HEAD]
set changed [exec git status --porcelain --untracked-files=no -- rtl constraints flow design.json]
set out [open $listing w]
puts $out "Scan chains of archerfish_chip, written by scripts/chain_order.tcl (make chain-order)"
puts $out "Database: $database, written $written, sha256 [string range $checksum 0 15]"
puts $out "Checkout: commit $commit[expr {$changed eq "" ? "" : ", with uncommitted changes under rtl, constraints or flow"}]"
puts $out "Flow report: $report_note"
puts $out "Traced in the database from each scan-out pad back to its scan-in pad through scan data"
puts $out "pins, lockup latches, buffers and delay cells. Registers count from 0 at scan in. A clock"
puts $out "is named by its pad, or by the net that starts it, and the edge at the register."
puts $out "Shift clocks are the registers less one for each run of falling-edge registers."
puts $out ""
if {[llength $problems]} {
  puts $out "BROKEN: [llength $problems] problems"
  foreach text $problems {
    puts $out "  $text"
  }
  puts $out ""
}
puts $out "Scan enable: every SCD register's SCE from [join [dict keys $enables] {, }]"
puts $out ""

set summary {}
foreach entry $traced {
  dict with entry {
    set runs {}
    foreach clock $clocks {
      if {[llength $runs] && [lindex $runs end 0] eq $clock} {
        lset runs end 1 [expr {[lindex $runs end 1] + 1}]
      } else {
        lappend runs [list $clock 1]
      }
    }
    set falling [llength [lsearch -all -index {0 1} $runs falling]]
    set domains [join [lmap run $runs {
      lassign $run clock count
      format "%s%s (%d)" [lindex $clock 0] [expr {[lindex $clock 1] eq "falling" ? " falling" : ""}] $count
    }] ", "]
    set line "chain $chain: scan in $scan_in, scan out $scan_out, [llength $members] registers,"
    append line " [expr {[llength $members] - $falling}] shift clocks, [dict size $after] lockup latches"
    lappend summary $line "  clocks: $domains"
    puts $line
  }
}
puts $out [join $summary "\n"]

foreach entry $traced {
  dict with entry {
    puts $out ""
    puts $out "chain $chain, [expr {$mux eq "" ? "" : "through [$mux getName] "}]to $scan_out"
    set current ""
    for {set index 0} {$index < [llength $members]} {incr index} {
      set clock [lindex $clocks $index]
      if {$clock ne $current} {
        puts $out "  [join $clock]"
        set current $clock
      }
      puts $out [format "  %5d  %s" $index [plain [[lindex $members $index] getName]]]
      if {[dict exists $after $index]} {
        set latch [dict get $after $index]
        puts $out "         lockup latch [$latch getName], open while [lindex [clock_of [$latch findITerm GATE_N]] 0] is low"
      }
    }
  }
}
close $out

if {[llength $problems]} {
  puts "CHAIN FAIL: [llength $problems] problems, listing in $listing"
  exit 1
}
puts "CHAIN PASS: $chains chains, [dict size $on_chain] registers and lockup latches, listing in $listing"
