#!/bin/sh
# Both modes at both corners, one sta session each, since a session with several corners mixes their
# generated-clock latencies.
if [ $# -lt 2 ]; then
  echo "usage: check_flat_timing.sh TOP PARTITION..."
  exit 2
fi
cd "$(dirname "$0")/../.."
top=$1
shift
work=build/checks/flat_timing_$top
mkdir -p $work

for mode in func shift; do
  for corner in SS FF; do
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=$top FLAT_PARTITIONS="$*" \
      sta -no_init -no_splash -exit flow/check/check_flat_timing.tcl >$work/${mode}_$corner.log 2>&1 &
  done
done
wait

# SUMMARY
# A session counts as passed only if it ends on its own PASS line.
failed=0
for mode in func shift; do
  for corner in SS FF; do
    log=$work/${mode}_$corner.log
    grep -E '^(PASS|FAIL) ' $log
    if ! tail -n 1 $log | grep -qx "PASS flat timing $top $mode $corner"; then
      failed=$((failed + 1))
      tail -n 1 $log | grep -q '^FAIL ' || echo "FAIL flat timing $top $mode $corner: the session ended early, see $log"
    fi
  done
done
if [ $failed -ne 0 ]; then
  echo "FAIL flat timing $top: $failed of 4 mode and corner runs failed"
  exit 1
fi
echo "PASS flat timing $top: func and shift at SS and FF"
