#!/bin/bash
# Port equivalence of the top without activation skid entries with release 1.1's, in Yosys
# usage: run_act_skid_equiv.sh NAME WORK_DIRECTORY [SKID_BUFFER_FILE]
set -u
name=$1
work=$2
skid=${3:-rtl/top/dpa_skid_buffer.sv}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "$name: FAIL $1"
  exit 1
}

command -v yosys > /dev/null || fail "yosys not found"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -rf "$work/src"
mkdir "$work/src"

# The script reads the sources from src/, where the skid buffer may be a planted copy
cd "$root" || fail "no project root"
cp rtl/common/mirid_pkg.sv rtl/common/dpa_clock_gate.sv tests/egress_equiv/icg_model.sv \
   rtl/top/*.sv rtl/sram/*.sv rtl/macros/*.sv rtl/tile/*.sv \
   tests/fixtures/mirid_dpa_release1_1.sv tests/fixtures/dpa_skid_buffer_release1_1.sv "$work/src" \
  || fail "a source is missing"
cp "$skid" "$work/src/dpa_skid_buffer.sv" || fail "$skid not found"

start=$SECONDS
(cd "$work" && timeout 600 yosys -q -l equiv.log -s "$here/act_skid_equiv.ys") > "$work/yosys.out" 2>&1
code=$?
elapsed=$((SECONDS - start))
[ $code -eq 0 ] || { tail -n 5 "$work/yosys.out"; fail "yosys stopped (exit $code), see $work/equiv.log"; }

# Each comparison passes only when equiv_status finds cells and proves every one of them
status=0
for pair in equiv_entries equiv_current; do
  found=$(grep -o "Found [0-9]* \$equiv cells in $pair" "$work/equiv.log" | grep -o '[0-9]*' | head -n 1)
  unproven=$(sed -n "/Found [0-9]* \$equiv cells in $pair/,/^[0-9.]* Executing\|^End of script/p" "$work/equiv.log" \
             | grep -o '[0-9]* are unproven' | grep -o '[0-9]*')
  if [ -n "$found" ] && [ "$found" -gt 0 ] && [ "${unproven:-0}" -eq 0 ] \
     && sed -n "/Found [0-9]* \$equiv cells in $pair/,/^[0-9.]* Executing\|^End of script/p" "$work/equiv.log" \
        | grep -q 'Equivalence successfully proven'; then
    echo "$pair PASS, $found signals proved"
  else
    status=1
    echo "$pair FAIL, ${unproven:-?} of ${found:-no} signals unproved"
    grep -h "Unproven \$equiv" "$work/equiv.log" | sed 's/^.*find_same_wires\$[0-9]*: //; s/ \[[0-9]*\]//g' \
      | sort | uniq -c | head -n 8
  fi
done

if [ $status -eq 0 ]; then
  echo "$name: PASS in ${elapsed} s"
else
  echo "$name: FAIL in ${elapsed} s, log in $work/equiv.log"
fi
exit $status
