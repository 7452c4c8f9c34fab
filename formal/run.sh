#!/bin/sh
# model-checks the flow-engine ownership protocol, fails on any error or a run past five minutes
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-${BUILD:-$here/../build}/flow/formal}
mkdir -p "$out"
status=0

for model in flow_messages flow_pipeline; do
  if ! rumur --quiet --threads 2 --output "$out/$model.c" "$here/$model.m"; then
    echo "$model: rumur failed"
    status=1
    continue
  fi
  if ! gcc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
    echo "$model: compile failed"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout 300 "$out/$model" > "$out/$model.log" 2>&1
  code=$?
  seconds=$(($(date +%s) - start))
  states=$(grep -o '[0-9]* states' "$out/$model.log" | tail -1)

  if [ $code -eq 124 ]; then
    echo "$model: FAIL, past five minutes"
    status=1
  elif [ $code -ne 0 ] || ! grep -q 'No error found' "$out/$model.log"; then
    echo "$model: FAIL, $(grep -A2 'error trace for' "$out/$model.log" | sed -n 3p | sed 's/^[[:space:]]*//')"
    status=1
  else
    echo "$model: pass, $states in ${seconds}s"
  fi
done

exit $status
