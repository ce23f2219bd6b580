# Every pin of a macro lies on one long edge, so macros go in face-to-face
# pairs across a logic channel that opens toward the merge logic. The north
# block holds banks 0 to 3 turned, with channels opening south; the east block
# holds banks 4 to 7 unturned, with channels opening west; the page map pair
# and the free list sit along the south edge. The blocks take
# 4 * 191.34 + 2 * 120 + 40 = 1045 um and 784 um along each edge, with 40 um
# between them, and the north-east corner is left to the NAND logic.

set channel 120.0
set gap 40.0

# place_macro moves a macro by up to half a micron to align its pins, so the
# blocks keep 21 um from the core edge to hold the 20 um margin.
set edge 21.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

set singles [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set banks [lsearch -all -inline $singles u_core.u_store.*]
set maps [lsearch -all -inline $singles u_core.u_map.*]
set free_list [lindex [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
if {[llength $banks] != 8 || [llength $maps] != 2 || $free_list eq ""} {
  error "expected 8 banks, 2 map macros and a free list, found $banks $maps $free_list"
}

set master [[[ord::get_db_block] findInst [lindex $banks 0]] getMaster]
set long [ord::dbu_to_microns [$master getWidth]]
set short [ord::dbu_to_microns [$master getHeight]]

set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set side [ord::dbu_to_microns [$core dx]]

# north block
# R90 puts the pins on the east edge and R270 on the west edge.
set block_width [expr {4 * $short + 2 * $channel + $gap}]
set north_x [expr {$core_x + $side - $edge - $long - $gap - $block_width}]
set north_y [expr {$core_y + $side - $edge - $long}]
set offsets [list 0 [expr {$short + $channel}] [expr {2 * $short + $channel + $gap}] \
  [expr {3 * $short + 2 * $channel + $gap}]]
foreach bank [lrange $banks 0 3] offset $offsets orientation {R90 R270 R90 R270} {
  place_macro -macro_name $bank -location [list [expr {$north_x + $offset}] $north_y] \
    -orientation $orientation
}

# east block
# R0 puts the pins on the south edge and MX on the north edge. The top bank
# reaches one macro height above the north block's lower edge, so that the
# upper channel opens just below that block.
set east_x [expr {$core_x + $side - $edge - $long}]
set bank_y [list $north_y [expr {$north_y - $channel - $short}] \
  [expr {$north_y - $channel - 2 * $short - $gap}] [expr {$north_y - 2 * $channel - 3 * $short - $gap}]]
foreach bank [lrange $banks 4 7] y $bank_y orientation {R0 MX R0 MX} {
  place_macro -macro_name $bank -location [list $east_x $y] -orientation $orientation
}

# page map pair and free list, along the south edge
set south_x [expr {$core_x + $edge}]
set south_y [expr {$core_y + $edge}]
place_macro -macro_name [lindex $maps 0] -location [list $south_x $south_y] -orientation MX
place_macro -macro_name [lindex $maps 1] -location [list $south_x [expr {$south_y + $short + $channel}]] \
  -orientation R0
place_macro -macro_name $free_list -location [list [expr {$south_x + $long + $gap}] $south_y] \
  -orientation MX

foreach name [concat $banks $maps $free_list] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
