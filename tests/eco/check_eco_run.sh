#!/bin/bash
# Verdict on one run of the hold ECO stage on a planted database
# Usage: check_eco_run.sh CASE RESULTS_DIR LOG_DIR OBJECTS_DIR
set -u
case=$1
results=$2
log=$3/6_0_eco.log
spef=$4/eco.spef
plant=$results/planted/plant.txt
failed=0

check() {
  local what=$1
  shift
  if "$@"; then
    echo "  PASS $what"
  else
    echo "  FAIL $what"
    failed=1
  fi
}

found() {
  grep -qF -- "$1" "$log"
}

# The driver of a pin's net in the stage's extracted netlist; no output when the pin is not there
net_driver() {
  awk -v load="$1" '
    function resolve(reference,   parts, name) {
      split(reference, parts, ":")
      name = (parts[1] in names) ? names[parts[1]] : parts[1]
      gsub(/\\/, "", name)
      return name "/" parts[2]
    }
    function finish() {
      if (loaded) print driver
      loaded = 0
      driver = ""
    }
    /^\*NAME_MAP/ { mapping = 1; next }
    /^\*D_NET/ { mapping = 0; finish(); next }
    mapping && /^\*[0-9]+ / { names[$1] = $2; next }
    /^\*I / { pin = resolve($2); if ($3 == "O") driver = pin; else if (pin == load) loaded = 1 }
    END { finish() }
  ' "$spef"
}

# A driver was found and it is not one of the delay step's buffers.
unbuffered() {
  [ -n "$1" ] && [[ $1 != eco_hold_* ]]
}

for file in "$plant" "$log" "$results/eco_status" "$spef"; do
  if [ ! -s "$file" ]; then
    echo "eco-stage-test $case: FAIL, $file is missing or empty"
    exit 1
  fi
done
endpoint=$(sed -n 's/^endpoint //p' "$plant")
status=$(cat "$results/eco_status")

echo "eco-stage-test $case, endpoint $endpoint"
grep -E 'FLW-09(5[3-9]|6[1-9])|RSZ-00(46|64)|RSZ-3017|^Error' "$log" | sed 's/^/    /'

# Every case: the repair leaves the endpoint and the stage stops without a database.
check "the stage exits with an error (status $status)" test "$status" -ne 0
check "repair_timing leaves endpoints (RSZ-0064)" found "[WARNING RSZ-0064]"
check "the closing check fails (FLW-0968)" found "[ERROR FLW-0968] The ECO missed its aim"
check "no 6_1_fill.odb is left" test ! -e "$results/6_1_fill.odb"

case $case in
  dont_touch)
    check "the delay step passes over the dont_touch endpoint (FLW-0969)" \
      found "[WARNING FLW-0969] $endpoint is on a dont_touch net"
    check "insert_buffer is not refused (no RSZ-3017)" bash -c "! grep -qF RSZ-3017 '$log'"
    ;;
  deep)
    buffers=$(sed -n 's/.*\[INFO FLW-0962\] \([0-9]*\) endpoints left.*/\1/p' "$log")
    check "the delay step buffers endpoints (FLW-0962: ${buffers:-none})" test "${buffers:-0}" -gt 0
    check "the delay step refuses $endpoint for setup (FLW-0956)" \
      found "[WARNING FLW-0956] $endpoint gets no delay buffer"
    driver=$(net_driver "$endpoint")
    check "no delay buffer drives $endpoint (driver ${driver:-not found})" unbuffered "$driver"
    ;;
  thin_setup)
    check "the delay step refuses $endpoint for setup (FLW-0956)" \
      found "[WARNING FLW-0956] $endpoint gets no delay buffer"
    driver=$(net_driver "$endpoint")
    check "no delay buffer drives $endpoint (driver ${driver:-not found})" unbuffered "$driver"
    setup=$(sed -n 's/.*\[INFO FLW-0961\] after the ECO, slow corner: setup \([-0-9.]*\) ps.*/\1/p' "$log")
    check "SS setup after the ECO stays at 60 ps or more (${setup:-none})" \
      awk -v setup="$setup" 'BEGIN { exit !(setup != "" && setup + 0 >= 60) }'
    ;;
  *)
    echo "  FAIL unknown case $case"
    failed=1
    ;;
esac

if [ $failed -eq 0 ]; then
  echo "eco-stage-test $case: PASS"
else
  echo "eco-stage-test $case: FAIL"
fi
exit $failed
