# repair at placement
# Sign-off's extraction read the line bus and the bank inputs well above the
# flow's estimates (run r6b: read-capture and write-data flops at 0.40 pF on
# their 0.30 pF limit, bank data and byte-mask inputs over the macro's slew
# limit). The estimate therefore takes the correlated wire values, the
# line-bus drivers are sized up here, and repair_design follows with its
# margins. A buffer at each data and byte-mask pin of banks 1 to 3 (768 in
# all) was tried as well, and global route then overflowed on TopMetal2
# (5,584 in run r7a), so the bank inputs are left to the slew margin: the
# macro allows 0.595 ns at the slow corner, which the repair sees, against
# 0.476 ns at the typical and 0.38 ns at the fast corner.
source flow/rc.tcl
source flow/clock_procs.tcl
set block [ord::get_db_block]

# line-bus drivers
set strong_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  if {![regexp {^u_core\.u_store\.(capture|din_q)\\?\[} [$inst getName]]} continue
  $inst swapMaster $strong_flop
  incr sized
}
puts "placement repair: $sized line-bus flops sized to sg13g2_sdfrbpq_2"

# tie cells at macro pins
# The tie cells of the macros' constant inputs (the BIST byte masks among
# them) are made beside their loads before the macros are placed, and global
# placement left some 450 um from their pin (run r7a: A_BIST_BM of bank 1 at
# 0.83 ns against the macro's 0.595 ns limit at the slow corner), where a
# tie cell's weak output drives the whole wire. Each tie cell that drives
# only macro pins moves to the first row beside its first pin.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
  set loads {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {$load ne $pin} {
        lappend loads $load
      }
    }
  }
  if {![llength $loads]} continue
  set macro_pins 1
  foreach load $loads {
    if {![[[$load getInst] getMaster] isBlock]} {
      set macro_pins 0
    }
  }
  if {!$macro_pins} continue
  lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
  lassign [nearest_row_point $block $pin_x $pin_y] x y
  $inst setLocation $x $y
  incr moved
}
puts "placement repair: $moved tie cells moved beside the macro pins they drive"
