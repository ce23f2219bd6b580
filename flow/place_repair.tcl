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
