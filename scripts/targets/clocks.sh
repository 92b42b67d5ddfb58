#!/usr/bin/env bash
# ============================================================================
# clocks.sh : clock target over every mode and corner
# ============================================================================

set -o pipefail
out=$TARGETS_OUT/clocks
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log

# Inputs
missing=0
inputs="$TARGET_DB"
[ "$TARGET_SPEF" = none ] || inputs="$inputs $TARGET_SPEF"
for pair in $CLOCK_SDCS; do
  inputs="$inputs ${pair#*=}"
done
for path in $inputs; do
  if [ ! -r "$path" ]; then
    echo "missing input: $path"
    missing=1
  fi
done
if [ $missing = 1 ]; then
  echo FAIL
  exit 1
fi

# One session for each mode and corner, so that no session holds two corners
# or two SDCs. The corners of a mode run side by side on half the threads.
threads=$(( NUM_CORES / 2 > 0 ? NUM_CORES / 2 : 1 ))
failed=0
for pair in $CLOCK_SDCS; do
  mode=${pair%%=*}
  sdc=${pair#*=}
  pids=()
  for corner in $CLOCK_CORNERS; do
    TARGET_MODE=$mode TARGET_CORNER=$corner TARGET_SDC=$sdc \
      TARGET_TABLE=$out/${mode}_$corner.txt \
      openroad -no_init -no_splash -exit -threads $threads scripts/targets/clocks.tcl \
      > "$out/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  for corner in $CLOCK_CORNERS; do
    log=$out/${mode}_$corner.log
    grep -v -e '^\[INFO' -e '^\[WARNING STA-1212\]' "$log"
    if [ ! -s "$out/${mode}_$corner.txt" ] || [ "$(tail -n 1 "$log")" != PASS ]; then
      failed=1
    fi
  done
done

# Table
{
  printf '%-6s %-6s %-9s %7s %7s %7s %7s %6s %6s %7s %6s %6s %s\n' \
    mode corner clock sinks "min ps" "max ps" "mean ps" "skew" ICGs "ICG max" levels slew state
  cat "$out"/*_*.txt 2>/dev/null
} > "$out/clocks.txt"
echo
cat "$out/clocks.txt"
echo "target-clocks: skew at most $SKEW_MAX_PS ps within each clock, insertion delay at most $INSERTION_MAX_PS ps"
if [ $failed = 1 ]; then
  echo FAIL
  exit 1
fi
echo PASS
