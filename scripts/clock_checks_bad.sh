#!/usr/bin/env bash
# the clock checks on spoiled copies of a database, each of which must fail
# usage: scripts/clock_checks_bad.sh OUT_DIR [DATABASE]
set -uo pipefail

cd "$(dirname "$0")/.."
out=$1
odb=${2:-build/flow/results/ihp-sg13g2/archerfish/base/6_final.odb}
mkdir -p "$out"
if [ ! -f "$odb" ]; then
  echo "FAIL $odb is missing"
  exit 1
fi

# spoilers
cat > "$out/spoil.tcl" <<'EOF'
read_db $::env(SPOIL_IN)
set block [ord::get_db_block]

# delay cells in front of a load pin, placed on top of its instance
proc delay_chain {iterm cells} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set box [[$iterm getInst] getBBox]
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < $cells} {incr index} {
    set cell [odb::dbInst_create $block $master spoil_delay_$index]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block spoil_delay_net_$index]
    [$cell findITerm X] connect $net
  }
  $iterm connect $net
}

switch $::env(SPOIL) {
  macro_clock {
    set macros [lsort [lmap inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match *_1P_* [[$inst getMaster] getName]]} continue
      $inst getName
    }]]
    set pin [[$block findInst [lindex $macros 0]] findITerm A_CLK]
    puts "spoil: sixteen delay cells in front of [[$pin getInst] getName]/A_CLK"
    delay_chain $pin 16
  }
  nclk_fall {
    foreach inst [$block getInsts] {
      if {[string match *u_clkrst.u_nclk_gate.u_cell [$inst getName]]} {
        set gate $inst
      }
    }
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match *fall_phase* [[$driver getInst] getName]]} {
          set pin $iterm
        }
      }
    }
    puts "spoil: four delay cells in front of [$gate getName]/[[$pin getMTerm] getName], from the falling phase register"
    delay_chain $pin 4
  }
  core {
    set core [$block getCoreArea]
    set trim [ord::microns_to_dbu 60]
    $block setCoreArea [odb::new_Rect [expr {[$core xMin] + $trim}] [expr {[$core yMin] + $trim}] \
      [expr {[$core xMax] - $trim}] [expr {[$core yMax] - $trim}]]
    puts "spoil: core trimmed by 60 um on every side"
  }
}
write_db $::env(SPOIL_OUT)
EOF

cat > "$out/slew_limit.sdc" <<'EOF'
source constraints/func.sdc
set_max_transition -clock_path 0.05 [all_clocks]
EOF

failed=0

spoil() {
  SPOIL=$1 SPOIL_IN=$odb SPOIL_OUT=$out/$1.odb \
    timeout 1800 openroad -threads 2 -exit -no_init "$out/spoil.tcl" > "$out/spoil_$1.log" 2>&1 \
    && grep '^spoil:' "$out/spoil_$1.log"
}

# A spoiled run must end with exit 1 and print the FAIL line of the spoiled
# figure, because a crash or a missing file demonstrates nothing.
expect_fail() {
  local name=$1 script=$2 pattern=$3
  shift 3
  local log=$out/$name.log
  env CHECK_OUT="$out" "$@" timeout 3600 openroad -threads 2 -exit -no_init "scripts/$script" > "$log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "$pattern" "$log"; then
    grep -E "^(FAIL|clk )" "$log"
    echo "$name: $script failed the spoiled input, as it must"
  else
    echo "$name: $script did not fail on the spoiled input as expected (exit $status, log $log)"
    failed=$((failed + 1))
  fi
}

if spoil macro_clock; then
  expect_fail macro_clock clock_report.tcl "^FAIL clk insertion delay" \
    CHECK_ODB=$out/macro_clock.odb CHECK_MODE=func CHECK_CORNER=fast
else
  echo "macro_clock: the spoiled database was not written"; failed=$((failed + 1))
fi

if spoil nclk_fall; then
  expect_fail nclk_fall strobe_pulse.tcl "^FAIL nand_we_n high" \
    CHECK_ODB=$out/nclk_fall.odb CHECK_CORNER=slow
else
  echo "nclk_fall: the spoiled database was not written"; failed=$((failed + 1))
fi

if spoil core; then
  expect_fail core utilization.tcl "^FAIL netlist share" CHECK_ODB=$out/core.odb
else
  echo "core: the spoiled database was not written"; failed=$((failed + 1))
fi

expect_fail slew_limit clock_report.tcl "^FAIL clock-path slew clk" \
  CHECK_ODB=$odb CHECK_SDC=$out/slew_limit.sdc CHECK_MODE=func CHECK_CORNER=slow

echo "clock checks on spoiled inputs: $((4 - failed)) failed as they must, $failed did not"
[ "$failed" -eq 0 ]
