#!/usr/bin/env bash
# The tile bench on bad inputs: each case must fail with its own message
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/tile_bench_selftest}
cases=tests/cases/tile_unit
rm -rf "$out"
mkdir -p "$out/rtl" "$out/cases"
cd "$root"
relative=$(realpath -s --relative-to="$root" "$out")

# Behavioural stand-in for the kit's clock gate
cat > "$out/icg.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA || SE;
  assign GCLK = CLK && enabled;
endmodule
EOF

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dtf_tile.json"))["files"]))')

build() {
  local name=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module tile_unit_tb --Mdir "$out/$name" -o bench "$out/icg.sv" "$@" tests/tile/tile_unit_tb.sv \
    > "$out/$name.build.log" 2>&1
}

# Result outputs that ignore the reset, in a copy of the tile
cp $rtl "$out/rtl/"
python3 - "$out/rtl/dtf_tile.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
good = "      seed_credit <= 1'b0;\n      res_valid   <= 1'b0;\n"
assert text.count(good) == 1
open(path, "w").write(text.replace(good, "      seed_credit <= buffer_free;\n      res_valid   <= beat_valid;\n"))
EOF

# A seed held back in the workload, and a reset that keeps too few result beats
mkdir -p "$out/cases/late_seed" "$out/cases/few_kept"
cp $cases/workload/expect.txt "$out/cases/late_seed/"
awk '$1 == "B" && length($3) == 9 && substr($3, 1, 1) ~ /[89a-f]/ && ++header == 100 { $2 = 80 } { print }' \
  $cases/workload/stim.txt > "$out/cases/late_seed/stim.txt"
cp $cases/tile5/expect.txt "$out/cases/few_kept/"
awk '$1 == "R" && $3 > 0 && !done { $3 = $3 - 100; done = 1 } { print }' \
  $cases/tile5/stim.txt > "$out/cases/few_kept/stim.txt"

build good $rtl
build bad_reset $(for file in $rtl; do echo "$out/rtl/$(basename "$file")"; done)

status=0
expect() {
  local name=$1 binary=$2 message=$3
  shift 3
  "$out/$binary/bench" "$@" > "$out/$name.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$out/$name.log" || ! grep -q "$message" "$out/$name.log"; then
    echo "$name: FAIL, the bench did not report '$message'"
    status=1
  else
    echo "$name: pass, $(grep -m1 "$message" "$out/$name.log")"
  fi
}

# The unchanged cases pass
for name in workload tile5; do
  "$out/good/bench" +test=$name +case=$name +period_ns=1.25 > "$out/clean_$name.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$out/clean_$name.log" && ! grep -q "BENCH FAIL" "$out/clean_$name.log"; then
    echo "clean_$name: pass"
  else
    echo "clean_$name: FAIL, the unchanged case does not pass"
    status=1
  fi
done

expect flip_expected good "result beat 700 is" +case=tile5 +flip_expected=700
expect late_seed good "did not follow the one before" +test=workload +case=../../../$relative/cases/late_seed
expect few_kept good "result beats before a reset" +case=../../../$relative/cases/few_kept
expect reset_outputs bad_reset "high during a reset" +case=tile5
exit $status
