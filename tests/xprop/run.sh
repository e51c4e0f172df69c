#!/usr/bin/env bash
# Reset X-propagation run on a netlist
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:?usage: tests/xprop/run.sh NETLIST}
build=${XPROP_BUILD:-$root/build/xprop}

[ -e "$netlist" ] || { echo "xprop: FAIL, $netlist is missing"; exit 1; }
mkdir -p "$build"
start=$(date +%s)

# Prepare the netlist and cell models
echo "xprop: preparing $netlist"
sources=$(python3 "$root/tests/netlist_models.py" "$netlist" "$build") || { echo "xprop: FAIL, no sources"; exit 1; }

# Simulate in four states from an all-X start
echo "xprop: simulating"
status=0
"$root/tools/netsim.sh" "$build/sim.log" xprop_tb "$here/xprop_tb.sv" $sources || status=$?

seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] || ! grep -q "^xprop_tb: PASS" "$build/sim.log"; then
  echo "xprop: FAIL (exit $status, $seconds s), see $build/sim.log"
  exit 1
fi
echo "xprop: PASS ($seconds s)"
