#!/bin/bash
# Activation skid proofs in SymbiYosys; usage: run_act_skid.sh NAME WORK_DIRECTORY SBY_FILE TASK...
set -u
name=$1
work=$2
sby_file=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
prefix=${sby_file%.sby}

fail() {
  echo "$name: FAIL $1"
  exit 1
}

command -v sby > /dev/null || fail "sby not found"
[ -f "$here/$sby_file" ] || fail "$here/$sby_file not found"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# sby resolves the paths in [files] from the folder it runs in
start=$SECONDS
(cd "$here" && sby -f -j 2 --prefix "$work/$prefix" "$sby_file" "$@") > "$work/$prefix.log" 2>&1
elapsed=$((SECONDS - start))

# A task passes only on the status PASS. FAIL, UNKNOWN, TIMEOUT, ERROR or no status file all fail.
status=0
for task in "$@"; do
  task_dir=$work/${prefix}_$task
  verdict=$(cut -d ' ' -f 1 "$task_dir/status" 2> /dev/null)
  echo "$task ${verdict:-no status, see $work/$prefix.log}"
  grep -h -e 'reached cover statement' "$task_dir/logfile.txt" 2> /dev/null | sed 's/^.*\] summary: *//'
  if [ "$verdict" != PASS ]; then
    status=1
    grep -h -e 'failed assertion' -e 'counterexample trace' -e 'ERROR' "$task_dir/logfile.txt" 2> /dev/null \
      | sed 's/^.*\] summary: *//; s/^.*\] //'
  fi
done

if [ $status -eq 0 ]; then
  echo "$name: PASS in ${elapsed} s"
else
  echo "$name: FAIL in ${elapsed} s, logs in $work"
fi
exit $status
