# wire parasitics for repair
# The platform's per-layer values came out about 20% below sign-off's
# extraction on the routed chip of run r5 (0.192 fF/um against 0.16 fF/um,
# the slow corner's capacitance scale of 1.12 included), and sign-off counts
# 20 ohm per cut of Via1 to Via4 against the platform's 2. Repair after the
# tree and after global route used the platform's values and left 484 setup
# misses at sign-off, so those stages read the platform's file with every
# capacitance scaled by 1.2 and the cuts at sign-off's resistance.
set rc_script [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^\s*set_(layer|wire)_rc\s} $line] && [regexp -- {-capacitance\s+(\S+)} $line -> capacitance]} {
    regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {1.2 * $capacitance}]" line
  }
  if {[regexp {^\s*set_(layer|wire)_rc\s} $line]} {
    eval $line
  }
}
close $rc_script

foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
