#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every plusargs entry of design.json
set -u
cd "$(dirname "$0")/../.."

build=build/tb
period_ns=0.889
mkdir -p "$build/logs"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -j 4 --top-module yakushima_sa_tb -Mdir "$build/obj" \
  $rtl tb/yakushima_sa_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed (build)"
  exit 1
fi

passed=0
failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  case "$plusargs" in \#*) continue ;; esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vyakushima_sa_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator closes with its own report lines, which start with "- "
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-28s %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL %-28s %6.2f s\n" "$name" "$seconds"
    grep -m 5 -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log" | sed 's/^/    /'
  fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
