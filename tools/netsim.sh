#!/usr/bin/env bash
# Four-state simulation in Poppy
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/netsim.sh LOG TOP FILE..." >&2
  exit 2
fi
log=$1
top=$2
shift 2
command -v poppy > /dev/null || { echo "netsim: poppy is not on PATH"; exit 1; }

# Run the cells without their specify blocks, because no SDF is annotated
# and their timing checks would only turn notifiers into X.
echo "netsim: poppy $(poppy --version 2>&1 | head -n 1), top $top, $# files${NETSIM_PARAMS:+, $NETSIM_PARAMS}"
# Set the top's parameters from NETSIM_PARAMS (NAME=VALUE, blank separated)
params=()
for param in ${NETSIM_PARAMS:-}; do
  params+=("-G" "$param")
done

status=0
timeout "${NETSIM_TIMEOUT:-1200}" poppy sim --top "$top" -nospecify --threads 1 --build-threads 3 \
  --seed 1 "${params[@]}" "$@" > "$log" 2>&1 || status=$?
cat "$log"
if [ $status -eq 124 ]; then
  echo "netsim: timed out"
fi
exit $status
