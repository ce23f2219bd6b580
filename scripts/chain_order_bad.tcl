# Register 460 of chain 3 (from 0 at scan in, as the flow's report lists it)
# takes its scan data from register 458 in memory, so register 459 drops out
# of every chain. scripts/chain_order.tcl must then fail.
set chain 3
set position 460

read_db $::env(CHAIN_DB)
set block [ord::get_db_block]

set members {}
set current -1
set file [open $::env(CHAIN_REPORT)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+):} $line -> current]} continue
  if {$current == $chain && [string match {  *} $line]} {
    lappend members [string trim $line]
  }
}
close $file

set target [$block findInst [lindex $members $position]]
set source [$block findInst [lindex $members [expr {$position - 2}]]]
set scan_data [$target findITerm SCD]
$scan_data disconnect
$scan_data connect [[$source findITerm Q] getNet]
puts "spoiled: [$target getName] takes its scan data from [$source getName]"

source scripts/chain_order.tcl
