#!/usr/bin/env bash
# Four-state simulation of yakushima_sa in Icarus; extra arguments go to vvp as plusargs
set -u
cd "$(dirname "$0")/../.."

build=build/tb/xcheck
mkdir -p "$build"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# shellcheck disable=SC2086
iverilog -g2012 -gno-assertions -o "$build/xcheck.vvp" -s xcheck_tb $rtl tests/bench/xcheck_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$build/build.log"
  echo "XCHECK FAIL: build"
  exit 1
fi

vvp -n "$build/xcheck.vvp" "$@" | tee "$build/xcheck.log"
grep -q "^XCHECK PASS" "$build/xcheck.log" && ! grep -q "XCHECK FAIL" "$build/xcheck.log"
