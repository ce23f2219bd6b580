# Copy of a timing model with one arc spoiled, for the bad twin of the model
# check: "drop" removes the setup arc of host_a[16] from both libraries, and
# "shift" makes the late clock-to-output of nand_cle 0.2 ns longer.
set spoil $::env(VIEWS_SPOIL)
set changed 0
foreach side {min max} {
  set channel [open $::env(VIEWS_MODEL)_$side.lib]
  set lines [split [read $channel] "\n"]
  close $channel
  set pin ""
  set kept {}
  set group {}
  foreach line $lines {
    regexp {^\s*pin \((\S+)\) \{} $line -> pin
    if {[llength $group] || [regexp {^\s*timing \(\) \{} $line]} {
      lappend group $line
      if {[regexp {^\s*\}\s*$} $line]} {
        set text [join $group "\n"]
        if {$spoil eq "drop" && $pin eq "host_a\[16\]" && [string match "*setup_rising*" $text]} {
          incr changed
        } else {
          if {$spoil eq "shift" && $side eq "max" && $pin eq "nand_cle" && [string match "*rising_edge*" $text]} {
            set group [lmap entry $group {
              if {[regexp {^(\s*cell_(rise|fall) \(scalar\) \{ values \(")([-0-9.]+)("\); \})$} $entry -> head rf value tail]} {
                incr changed
                set entry "$head[format %.4f [expr {$value + 0.2}]]$tail"
              }
              set entry
            }]
          }
          lappend kept {*}$group
        }
        set group {}
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $::env(VIEWS_SPOILED)_$side.lib w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
if {$changed == 0} {
  error "no arc to $spoil in $::env(VIEWS_MODEL)"
}
puts "spoiled: $spoil, $changed arcs or values changed"
