#!/bin/sh
# memory_slot.sh SLOTS LOCK_DIR COMMAND...
# Runs COMMAND once it holds one of SLOTS lock files in LOCK_DIR, so that at most SLOTS such commands run at once
# whatever make's job count. The command's exit status is passed on, except that 75, which marks a busy slot
# here, becomes 1.
slots=$1
lock_dir=$2
shift 2
mkdir -p "$lock_dir" || exit 2
busy=75

while :; do
  slot=1
  while [ "$slot" -le "$slots" ]; do
    (
      flock -n 9 || exit $busy
      "$@"
      status=$?
      [ "$status" -eq $busy ] && exit 1
      exit $status
    ) 9> "$lock_dir/slot$slot"
    status=$?
    if [ "$status" -ne $busy ]; then
      exit $status
    fi
    slot=$((slot + 1))
  done
  sleep 10
done
