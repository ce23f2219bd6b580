# read capture at the pads
# The global placer puts the NAND read capture registers by the sequencer,
# 1.2 to 1.8 mm south of the nand_dq pads, so each byte crossed that wire
# inside the dies' data window. In run r26 that left 0.28 ns of setup at the
# slow corner with the registers clocked 0.62 ns after the clk median, over
# the domain's skew. Each register and the gates between its pad and its data
# pin now stand beside its pad, and the long wires are on the half-cycle paths
# from the register to the sequencer instead.
source flow/clock_procs.tcl

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.u_nand\.read_byte\\?\[([0-7])\\?\]} [$inst getName] -> bit]} continue
  if {![[$inst getMaster] isSequential]} continue
  set pad ""
  foreach candidate [$block getInsts] {
    if {[regexp "^g_pad_nand_dq\\\\?\\\[$bit\\\\?\\\]\\.u_pad\$" [$candidate getName]]} {
      set pad $candidate
    }
  }
  if {$pad eq ""} {
    error "no nand_dq pad for [$inst getName]"
  }
  lassign [[$pad findITerm p2c] getAvgXY] found pad_x pad_y
  lassign [nearest_row_point $block $pad_x $pad_y] x y

  # the register, its tie cell and the gates that serve its data pin alone, two levels back
  set cells [list $inst]
  set frontier [list [$inst findITerm D]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach pin $frontier {
      set driver [driver_of [$pin getNet]]
      if {$driver eq "" || [llength [[$pin getNet] getITerms]] != 2} continue
      set gate [$driver getInst]
      if {![[$gate getMaster] isCore] || [[$gate getMaster] isSequential]} continue
      lappend cells $gate
      foreach input [$gate getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [llength [[$pin getNet] getITerms]] != 2} continue
    set driver [driver_of [$pin getNet]]
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend cells [$driver getInst]
    }
  }
  foreach cell $cells {
    lassign [$cell getLocation] old_x old_y
    $cell setLocation $x $y
    puts "read capture: [$cell getName] ([[$cell getMaster] getName]) moved\
      [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] um to [$pad getName]"
  }
  incr moved
}
if {$moved != 8} {
  error "moved $moved read capture registers, expected 8"
}
