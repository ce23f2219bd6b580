# wire parasitics for repair
# Capacitance per layer is sign-off's extraction of the routed chip, fitted
# over the 18,097 routed nets longer than 50 um of run r15 at the slow corner
# (its scale of 1.12 included). The platform's values put Metal5, which
# carries 27% of the wire and most long nets, at half of it (0.086 against
# 0.196 fF/um), so that r15's global route read the long host and line-bus
# nets up to a third low and passed paths that missed by 0.69 ns at the
# ECO's input. The fast corner takes the extraction's scale of 0.88. Cuts
# take sign-off's resistance, wires the platform's.
set wire_capacitance {Metal2 0.160 Metal3 0.189 Metal4 0.209 Metal5 0.196 TopMetal1 0.161 TopMetal2 0.126}
set corner_scale {slow 1.0 fast 0.786}

set rc_script [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer ohms]} {
    set_layer_rc -layer $layer -resistance $ohms
  }
}
close $rc_script

foreach corner $::env(CORNERS) {
  set scale [dict get $corner_scale $corner]
  dict for {layer femtofarads} $wire_capacitance {
    set_layer_rc -layer $layer -capacitance [expr {$scale * $femtofarads / 1000.0}] -corner $corner
  }
  # placement estimates, weighted by each layer's share of the routed wire
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {$scale * 0.1915 / 1000.0}] -corner $corner
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {$scale * 0.161 / 1000.0}] -corner $corner
}

foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
