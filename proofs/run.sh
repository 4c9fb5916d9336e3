#!/usr/bin/env bash
# Runs the RTL proofs of this folder: proofs/run.sh BUILD_FOLDER
# Each proof must pass on the sources, and fail on a broken copy of them (the bad-input case).
set -euo pipefail
out=$1
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# The proof on the sources
(cd "$here" && sby -f -d "$out/doublet_pointers" doublet_pointers.sby) > "$out/doublet_pointers.log" 2>&1 || true
if ! grep -q 'DONE (PASS, rc=0)' "$out/doublet_pointers.log"; then
  tail -n 20 "$out/doublet_pointers.log"
  echo "proofs: doublet_pointers FAIL"
  exit 1
fi
echo "proofs: doublet_pointers pass"

# Bad input: the read pointer of a copy of the builder wraps at DEPTH in place of DEPTH - 1
mkdir -p "$out/bad"
sed "s/read_pointer == POINTER_WIDTH'(DEPTH - 1)/read_pointer == POINTER_WIDTH'(DEPTH)/" \
  "$here/../rtl/core/doublet_builder.sv" > "$out/bad/doublet_builder.sv"
if cmp -s "$here/../rtl/core/doublet_builder.sv" "$out/bad/doublet_builder.sv"; then
  echo "proofs: the bad copy of doublet_builder.sv is unchanged, so the bad-input case cannot run"
  exit 1
fi
sed "s#^\.\./rtl/core/doublet_builder\.sv\$#$out/bad/doublet_builder.sv#" "$here/doublet_pointers.sby" \
  > "$out/bad/doublet_pointers.sby"
sed -i "s#^\([a-z_]*\.s*v\)\$#$here/\1#; s#^\.\./#$here/../#" "$out/bad/doublet_pointers.sby"
sby -f -d "$out/bad/run" "$out/bad/doublet_pointers.sby" > "$out/bad/doublet_pointers.log" 2>&1 || true
if grep -q 'DONE (FAIL, rc=2)' "$out/bad/doublet_pointers.log"; then
  echo "proofs: doublet_pointers fails on the bad copy, as it should"
else
  tail -n 20 "$out/bad/doublet_pointers.log"
  echo "proofs: doublet_pointers did not fail on the bad copy"
  exit 1
fi
