#!/bin/bash
if [ $# -lt 6 ]; then
  echo "usage: activity.sh RUN PERIOD_NS DIR CONVERTER SECONDS SIMULATOR_ARGUMENTS..." >&2
  exit 2
fi
run=$1
period=$2
dir=$3
converter=$4
seconds=$5
shift 5
label="$run activity"
mkdir -p "$dir"
rm -f "$dir/$run".*

fail() {
  echo "$label: FAIL, $1" | tee -a "$dir/$run.verdict"
  exit 1
}

window() {
  local from to
  from=$(sed -n 's/^FIGURE steady_from_ns \([0-9][0-9]*\)$/\1/p' "$1")
  to=$(sed -n 's/^FIGURE steady_to_ns \([0-9][0-9]*\)$/\1/p' "$1")
  if [ "$(echo "$from" | wc -w)" -ne 1 ] || [ "$(echo "$to" | wc -w)" -ne 1 ]; then
    return 1
  fi
  echo "$from $to"
}

bench_passed() {
  [ "$1" -eq 0 ] && grep -q '^BENCH PASS$' "$2" && ! grep -q '^BENCH FAIL' "$2"
}

# BENCH RUN
# The bench runs once on the netlist alone, which checks the netlist and gives the window of sustained load.
start=$(date +%s)
timeout "$seconds" poppy sim --threads 1 --build-threads 1 "$@" "+test=$run" "+period_ns=$period" \
  > "$dir/$run.bench.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "bench run timed out after $seconds s, see $dir/$run.bench.log"
bench_passed $status "$dir/$run.bench.log" || fail "bench run, exit $status without BENCH PASS, see $dir/$run.bench.log"
steady=$(window "$dir/$run.bench.log") || fail "no single steady window in $dir/$run.bench.log"
read -r from to <<< "$steady"

# DUMP RUN
# The same run again, with the simulator's dump streamed into the converter, which keeps the window alone. The
# dump of a full load run is several gigabytes, so it never reaches the disk.
timeout "$seconds" poppy sim --threads 1 --build-threads 1 -vcd /dev/fd/3 "$@" "+test=$run" "+period_ns=$period" \
  3>&1 1> "$dir/$run.dump.log" 2>&1 \
  | timeout "$seconds" "$converter" --scope midleton_cal_tb.dut --design midleton_cal --from-ns "$from" --to-ns "$to" \
      --saif "$dir/$run.saif.new" - > "$dir/$run.activity.log" 2>&1
statuses=("${PIPESTATUS[@]}")
[ "${statuses[0]}" -eq 124 ] && fail "dump run timed out after $seconds s, see $dir/$run.dump.log"
bench_passed "${statuses[0]}" "$dir/$run.dump.log" \
  || fail "dump run, exit ${statuses[0]} without BENCH PASS, see $dir/$run.dump.log"
[ "$(window "$dir/$run.dump.log")" = "$steady" ] || fail "the dump run moved the steady window"
[ "${statuses[1]}" -eq 0 ] || fail "converter, exit ${statuses[1]}: $(tail -1 "$dir/$run.activity.log")"

# UNKNOWN NETS
# A net that stays unknown has no activity to count. A few registers without a reset that the run never loads
# are expected; more than 1% of all net time is not.
unknown=$(sed -n 's/^activity: unknown_net_pct \([0-9.][0-9.]*\) .*/\1/p' "$dir/$run.activity.log")
[ -n "$unknown" ] || fail "no unknown_net_pct in $dir/$run.activity.log"
awk -v pct="$unknown" 'BEGIN { exit !(pct <= 1.0) }' || fail "$unknown% of net time unknown"

mv "$dir/$run.saif.new" "$dir/$run.saif"
echo "$label: PASS in $(($(date +%s) - start)) s, window $from to $to ns, $unknown% of net time unknown" \
  | tee "$dir/$run.verdict"
