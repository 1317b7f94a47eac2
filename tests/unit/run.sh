#!/usr/bin/env bash
# Builds and runs the arithmetic and partition unit tests. Extra arguments go to the generator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/unit}
depths=${UNIT_DEPTHS:-3,4,5}
threads=${UNIT_THREADS:-4}
rtl=(
  "$root/rtl/yakushima_pkg.sv"
  "$root/rtl/cells/clock_gate.sv"
  "$root/rtl/fp16_mul.sv"
  "$root/rtl/fp32_add.sv"
  "$root/rtl/pe.sv"
  "$root/rtl/pe_partition.sv"
)
mkdir -p "$out"

python3 "$root/tests/unit/gen_vectors.py" --out "$out" --depths "$depths" "$@"

verilator --binary --timing --assert -Wno-fatal -j "$threads" \
  --Mdir "$out/obj_arith" --top-module tb_arith -o tb_arith \
  "${rtl[@]}" "$root/tests/unit/tb_arith.sv" > "$out/build_arith.log"
"$out/obj_arith/tb_arith" +vectors="$out" | tee "$out/arith.log"

for depth in ${depths//,/ }; do
  verilator --binary --timing --assert -Wno-fatal -j "$threads" \
    --Mdir "$out/obj_partition_d$depth" --top-module tb_partition -o tb_partition \
    -GPE_DEPTH="$depth" \
    "${rtl[@]}" "$root/tests/unit/tb_partition.sv" > "$out/build_partition_d$depth.log"
  "$out/obj_partition_d$depth/tb_partition" +stimulus="$out/partition_d$depth.txt" \
    | tee "$out/partition_d$depth.log"
done
