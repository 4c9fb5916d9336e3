#!/usr/bin/env bash
# Equivalence of a placed netlist with its RTL: tools/equiv.sh TOP NETLIST STAGES WORK RTL..
# Optional: CLOCKS (default clk), BLACKBOXES, MACRO_LIBS and RESETS (NAME=VALUE), each a list with spaces,
# and RESET_CYCLES (default 16), the ticks for which the resets are held.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below. Scan is compared in functional mode, without the scan outputs.
# Where gatesyn ref's findings name an x of the RTL (a read past the end of an array of 2^n - k
# entries, an x constant), the job takes golden_x: dont_care, as `gatesyn help ref` asks: such an x
# may then hold any value in the netlist. Under golden_x: free the netlist has to agree whatever the
# x holds, so the search has to show that no state from reset reaches it: at the top of revision 1.2,
# whose reference adds a read past the end of a ten-entry queue, that gave no answer in 1,200 s, and
# dont_care proved it in about a minute. A reference without such findings keeps golden_x: free.
set -euo pipefail
top=$1 netlist=$2 stages=$3 work=$4
shift 4

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for lib in ${MACRO_LIBS:-}; do libs+=("$(realpath "$lib")"); done

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
sources=()
for file in "$@"; do sources+=("$(realpath "$file")"); done

boxes=()
for box in ${BLACKBOXES:-}; do boxes+=(--blackbox "$box"); done
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}"
touch "$work/in/ref.v.boxes"
golden_x=free
if grep -q '^x ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equiv: the reference holds x ($(grep '^x ' "$work/in/findings.txt" | cut -d' ' -f2- | paste -sd, -)), so golden_x: dont_care"
fi
cp -r "$stages" "$work/in/stages"

# Netlist copy without the scan outputs
sed -E -e '/^    scan_out,$/d' -e 's/^ output (\[[0-9]+:0\] )?scan_out;$/ wire \1scan_out;/' "$netlist" > "$work/in/net.v"
if grep -qE '^ output .*scan_out;' "$work/in/net.v" || ! grep -qE '^ wire .*scan_out;' "$work/in/net.v"; then
  echo "equiv: could not take scan_out off $netlist" >&2
  exit 1
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " ${CLOCKS:-clk} | sed 's/, $//')]"
  if [ "$(wc -w <<< "${CLOCKS:-clk}")" -gt 1 ]; then echo "control_rule: off"; fi
  echo "constants: {scan_en: 0}"
  if [ -n "${RESETS:-}" ]; then
    echo "reset: {$(for reset in $RESETS; do printf '%s: %s, ' "${reset%%=*}" "${reset#*=}"; done | sed 's/, $//')}"
    echo "reset_cycles: ${RESET_CYCLES:-16}"
  fi
  echo "hints: ['in/stages']"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
