#!/usr/bin/env bash
# Gate-level run in poppy: tools/gatesim.sh pass|fail LOG LINE.. -- SOURCES AND OPTIONS
# pass: the run must exit 0, print every LINE (extended regular expressions) and no line with FAIL.
# fail: the run is a bad input and must print every LINE, its expected failures, and no line with PASS.
# A time-out, a crash or a missing line fails the run either way.
set -uo pipefail
mode=$1 log=$2
shift 2
lines=()
while (($#)) && [[ $1 != -- ]]; do
  lines+=("$1")
  shift
done
if (($# == 0 || ${#lines[@]} == 0)); then
  echo "gatesim: usage: tools/gatesim.sh pass|fail LOG LINE.. -- SOURCES AND OPTIONS"
  exit 2
fi
shift

mkdir -p "$(dirname "$log")"
start=$SECONDS
timeout "${GATESIM_TIMEOUT:-900}" poppy sim -nospecify --timescale 1ns/1ps --threads "${THREADS:-4}" "$@" \
  >"$log" 2>&1
status=$?
took=$((SECONDS - start))
name=$(basename "$(dirname "$log")")

missing=()
for line in "${lines[@]}"; do
  grep -qE -- "$line" "$log" || missing+=("$line")
done
case $mode in
  pass)
    if ((status == 0 && ${#missing[@]} == 0)) && ! grep -q FAIL "$log"; then
      echo "gatesim $name: pass in $took s"
      exit 0
    fi ;;
  fail)
    if ((status != 124 && ${#missing[@]} == 0)) && ! grep -q PASS "$log"; then
      echo "gatesim $name: failed as expected in $took s"
      grep -E -- "$(IFS='|'; echo "${lines[*]}")" "$log" | head -5 | sed 's/^/  /'
      exit 0
    fi ;;
  *)
    echo "gatesim: mode $mode is neither pass nor fail"
    exit 2 ;;
esac
tail -25 "$log"
((${#missing[@]})) && printf 'gatesim %s: no line matches %s\n' "$name" "${missing[@]}"
echo "gatesim $name: FAIL (mode $mode, exit $status, $took s), see $log"
exit 1
