#!/bin/sh
# Clock controller pulse simulation in Icarus and Verilator.
# OCC_SOURCES replaces the controller sources, for example with a netlist and
# its cell models.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/occ_pulse}
sources=${OCC_SOURCES:-"$root/rtl/occ.v $root/rtl/clock_gate.v $root/rtl/clock_mux.v $root/tb/cells/ICGx1_ASAP7_75t_R.v $root/tb/cells/AO22x2_ASAP7_75t_R.v $root/tb/cells/INVx2_ASAP7_75t_R.v"}
mkdir -p "$build"
status=0

check_log() {
  if grep -q "occ_pulse_tb: PASS" "$1"; then
    echo "run.sh: $2 passed"
  else
    echo "run.sh: $2 FAILED, see $1"
    status=1
  fi
}

for period in 889 1000; do
  echo "run.sh: Icarus, PLL period $period ps"
  iverilog -g2012 -o "$build/icarus_$period.vvp" -s occ_pulse_tb -P occ_pulse_tb.PLL_PERIOD=$period \
    "$here/occ_pulse_tb.sv" $sources
  vvp -n "$build/icarus_$period.vvp" | tee "$build/icarus_$period.log"
  check_log "$build/icarus_$period.log" "Icarus $period ps"

  echo "run.sh: Verilator, PLL period $period ps"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module occ_pulse_tb \
    -GPLL_PERIOD=$period --Mdir "$build/verilator_$period" -o occ_pulse_tb \
    "$here/occ_pulse_tb.sv" $sources > "$build/verilator_$period.build.log" 2>&1 \
    || { echo "run.sh: Verilator build failed, see $build/verilator_$period.build.log"; exit 1; }
  "$build/verilator_$period/occ_pulse_tb" | tee "$build/verilator_$period.log"
  check_log "$build/verilator_$period.log" "Verilator $period ps"
done

if [ $status -ne 0 ]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"
