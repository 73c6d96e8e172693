#!/bin/bash
# Sign-off: both levels to GDS, the sign-off command on each, then the project's own checks
set -u
cd "$(dirname "$0")/.."
logs=build/signoff_logs
mkdir -p "$logs"

# Two runs in one build would share databases and this summary.
exec 9> "$logs/lock"
flock -n 9 || { echo "signoff: another run holds $logs/lock"; exit 1; }
results=$logs/results
[ "${1:-}" = release ] && results=$logs/release
: > "$results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    printf 'PASS %-16s %6d s\n' "$name" $((SECONDS - start)) | tee -a "$results"
  else
    printf 'FAIL %-16s %6d s  (see %s)\n' "$name" $((SECONDS - start)) "$logs/$name.log" | tee -a "$results"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Only SIGNOFF PASS passes here. The mutant runner can lose a race on a script it has just
# written ("Text file busy"); only that error is run once more, in full.
signoff_pass() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  if grep -q 'the bench did not start: .*Text file busy' "$log"; then
    echo "signoff lost a race on its own script (Text file busy); running it again" >> "$log.retry"
    signoff run "$@" > "$log" 2>&1
  fi
  cat "$log"
  tail -n 1 "$log" | grep -q '^SIGNOFF PASS'
}

# Release: the sign-off command's release bars, nothing open, on the build that a full run left.
# The record is not written here, so both runs compare against runs/signoff.csv.
if [ "${1:-}" = release ]; then
  step tile-release signoff_pass build/signoff_logs/tile-release.out \
    signoff/dpa_tile.toml --release -j 4 --out build/dpa_tile/release &
  step top-release signoff_pass build/signoff_logs/top-release.out \
    signoff/mirid_dpa.toml --release -j 8 --out build/mirid_dpa/release &
  wait
  failed=$(grep -c '^FAIL' "$results")
  echo "release: $(grep -c '^PASS' "$results") passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# Tile
step tile-layout make --no-print-directory dpa_tile-views

# The tile's sign-off runs beside the top's flow, which needs only the tile's views.
step tile-signoff signoff_pass build/signoff_logs/tile-signoff.out \
  signoff/dpa_tile.toml -j 8 --record --out build/dpa_tile/signoff &
step top-layout make --no-print-directory mirid_dpa-finish &
wait

# Top
step top-signoff signoff_pass build/signoff_logs/top-signoff.out \
  signoff/mirid_dpa.toml -j 8 --record --out build/mirid_dpa/signoff

# What the command does not measure
step top-floorplan make --no-print-directory mirid_dpa-check
step bumps make --no-print-directory mirid_dpa-bumps
step scan-shift make --no-print-directory scan-shift
step reset-x make --no-print-directory reset-x
step flat-timing make --no-print-directory flat-timing
step check-clock make --no-print-directory check-clock
step handoff make --no-print-directory handoff

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "signoff: $passed passed, $failed failed; runs/signoff.csv holds the figures of this run"
[ "$failed" -eq 0 ]
