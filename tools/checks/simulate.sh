#!/bin/sh
if [ $# -lt 6 ]; then
  echo "usage: simulate.sh LABEL LOG PASS_LINE SECONDS THREADS SIMULATOR_ARGUMENTS..." >&2
  exit 2
fi
label=$1
log=$2
pass_line=$3
seconds=$4
threads=$5
shift 5

# RUN
mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "$seconds" poppy sim --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
status=$?
elapsed=$(($(date +%s) - start))

# VERDICT
# Only exit status 0 with the bench's pass line passes. A time-out, a crash, a compile error or a
# run that ends early without the pass line fails.
if [ $status -eq 124 ]; then
  verdict="FAIL, timed out after $seconds s"
elif [ $status -ne 0 ]; then
  verdict="FAIL, exit status $status"
elif ! grep -q "^$pass_line" "$log"; then
  verdict="FAIL, no '$pass_line' line"
else
  verdict=PASS
fi

echo "$label: $verdict in $elapsed s, log $log"
grep -E "^(MISS|UNKNOWN|chain [0-9]+: .*FAILED)|^$pass_line|FAIL|error" "$log" | head -30 | sed 's/^/  /'
[ "$verdict" = PASS ]
