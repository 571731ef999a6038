#!/bin/bash
set -o pipefail
name=$1
shift
mkdir -p "$OWN/logs"
log=$OWN/logs/$name.log

"$@" > "$log" 2>&1
status=$?
results=$(grep -E '^(own-|  )' "$log" | grep -A1000 -m1 '^own-')
if [ -z "$results" ]; then
  tail -20 "$log"
  echo "$name: FAIL, the session ended with status $status and no result, log in $log"
  exit 1
fi
echo "$results"
if [ $status -ne 0 ] || grep -q '^own-[^:]*: FAIL' <<< "$results"; then
  exit 1
fi
