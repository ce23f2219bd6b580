# keep-outs
# The kit needs no tap cells. Rows stop 20 um short of every macro, which
# closes the 40 um gaps between macro backs and the strips along the core
# edge, and leaves 80 um of each 120 um channel for the capture registers and
# repeaters at the pins. A row piece shorter than 70 um could miss the VDD or
# the VSS strap of a 60 um pair, so it is dropped.
cut_rows -halo_width_x 20 -halo_width_y 20 -row_min_width 70

# north-east corner
# The corner between the two bank blocks lies away from every channel mouth.
# Left open, it drew the store's registers, whose wires then crossed bank 3
# on Metal5; a soft blockage keeps the placer out and leaves it to repair.
set block [ord::get_db_block]
set banks [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_core.u_store.* [$inst getName]]} continue
  $inst getName
}]]
set halo [ord::microns_to_dbu 20]
set core [$block getCoreArea]
set corner [odb::dbBlockage_create $block \
  [expr {[[[$block findInst [lindex $banks 3]] getBBox] xMax] + $halo}] \
  [expr {[[[$block findInst [lindex $banks 4]] getBBox] yMax] + $halo}] [$core xMax] [$core yMax]]
$corner setSoft
