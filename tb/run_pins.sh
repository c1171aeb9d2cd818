#!/bin/bash
# usage: tb/run_pins.sh WORK [CASE.sed RTL_FILE TEST PATTERN]
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
rtl=$root/rtl

# a case damages a copy of one RTL file, and its run must fail with the pattern
if [ $# -ge 5 ]; then
  rm -rf "$work/rtl"
  cp -r "$root/rtl" "$work/rtl"
  sed -i -f "$root/$2" "$work/rtl/$3"
  if cmp -s "$root/rtl/$3" "$work/rtl/$3"; then echo "case $2 changed nothing in $3"; exit 1; fi
  rtl=$work/rtl
fi

design=$root/designs/eci.json
files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))" | sed "s#rtl/#$rtl/#g")
cd "$root"
verilator --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module eci_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 --Mdir "$work/obj" \
  -I"$root/tb" -I"$rtl" models/*.v $files tb/eci_tb.sv tb/eci_table_pins.sv > "$work/build.log" 2>&1
make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1

if [ $# -ge 5 ]; then
  log=$work/case.log
  "$work/obj/bench" +verilator+seed+1 +test=$4 +period_ns=1.25 > "$log" 2>&1 || true
  if grep -q "BENCH PASS" "$log" || ! grep -qE "$5" "$log"; then
    tail -5 "$log"
    echo "case $2: test $4 did not fail with '$5'"
    exit 1
  fi
  echo "case $2: test $4 failed: $(grep -m1 -E "$5" "$log")"
  exit 0
fi

# every run of the sign-off bench
rm -f "$work"/run.*.log
python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))" > "$work/plusargs.txt"
while read -r args; do
  log=$work/run.$(echo "$args" | sed 's/^+//; s/ +/,/g').log
  "$work/obj/bench" +verilator+seed+1 $args +period_ns=1.25 > "$log" 2>&1 &
done < "$work/plusargs.txt"
wait

status=0
for log in "$work"/run.*.log; do
  if grep -q "^BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|%Error" "$log"; then
    echo "PASS $(basename "$log")"
  else
    echo "FAIL $(basename "$log")"
    status=1
  fi
done
exit $status
