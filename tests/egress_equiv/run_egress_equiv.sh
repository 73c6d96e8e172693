#!/bin/bash
# Egress port equivalence in SymbiYosys; usage: run_egress_equiv.sh NAME WORK_DIRECTORY TASK...
set -u
name=$1
work=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "$name: FAIL $1"
  exit 1
}

command -v sby > /dev/null || fail "sby not found"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# sby resolves the paths in [files] from the folder it runs in
start=$SECONDS
(cd "$here" && sby -f -j 2 --prefix "$work/egress_equiv" egress_equiv.sby "$@") > "$work/sby.log" 2>&1
elapsed=$((SECONDS - start))

# A task passes only on the status PASS. FAIL, UNKNOWN, TIMEOUT, ERROR or no status file all fail.
status=0
for task in "$@"; do
  task_dir=$work/egress_equiv_$task
  verdict=$(cut -d ' ' -f 1 "$task_dir/status" 2> /dev/null)
  echo "$task ${verdict:-no status, see $work/sby.log}"
  if [ "$verdict" != PASS ]; then
    status=1
    grep -h -e 'failed assertion' -e 'counterexample trace' -e 'ERROR' "$task_dir/logfile.txt" 2> /dev/null \
      | sed 's/^.*\] //'
  fi
done

if [ $status -eq 0 ]; then
  echo "$name: PASS in ${elapsed} s"
else
  echo "$name: FAIL in ${elapsed} s, logs in $work"
fi
exit $status
