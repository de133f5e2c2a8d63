#!/usr/bin/env bash
# ============================================================================
# equiv.sh   eqcheck proof of a layout netlist against the RTL
# ============================================================================

# The make include passes its inputs as EQUIV_* variables. Each run writes a
# fresh reference and job under EQUIV_WORK.
set -euo pipefail

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$EQUIV_WORK"
work=$(cd "$EQUIV_WORK" && pwd -P)
rm -rf "$work/in" "$work"/eqcheck.work.*
mkdir -p "$work/in"

# ============================================================================
# Libraries, as synthesis and layout use them
# ============================================================================

libraries=()
for vt in LVT RVT SLVT; do
  libraries+=(
    "$kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  )
done
libraries+=("$kit/fakeram7_64x256.lib" "$kit/fakeregfile_64x64.lib")

# ============================================================================
# Inputs, one folder below the working folder
# ============================================================================

library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
remove_options=()
for port in $EQUIV_REMOVE; do
  remove_options+=(--remove-port "$port")
done

# shellcheck disable=SC2086
gatesyn ref --top "$EQUIV_TOP" "${library_options[@]}" "${remove_options[@]}" \
  --ignore-assertions --findings "$work/in/ref.found" -o "$work/in/ref.v" \
  $EQUIV_SOURCES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

cp "$EQUIV_NETLIST" "$work/in/net.v"

hints=""
if [ -d "$EQUIV_STAGES" ]; then
  cp -r "$EQUIV_STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  echo "equiv: no stages folder at $EQUIV_STAGES, so the search has no hints"
fi

# ============================================================================
# Job
# ============================================================================

join() {
  local separator=$1
  shift
  local first=1
  for item in "$@"; do
    if [ $first = 1 ]; then
      printf "%s" "$item"
      first=0
    else
      printf "%s%s" "$separator" "$item"
    fi
  done
}

quoted_libraries=()
for library in "${libraries[@]}"; do
  quoted_libraries+=("'$library'")
done
quoted_clocks=()
for clock in $EQUIV_CLOCKS; do
  quoted_clocks+=("'$clock'")
done
held=()
for pair in $EQUIV_HELD; do
  held+=("${pair%%=*}: ${pair#*=}")
done

# golden_x: dont_care because the RTL leaves values open, as ref.found lists
# (x). The return FIFO reads its seven-entry store with a three-bit pointer
# (SV-276). Under golden_x: free the netlist would have to match every value
# of that x, also in the pointer state 7 that the FIFO never reaches, and the
# search ends without an answer on the FIFO's rd_data.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$(join ", " "${quoted_libraries[@]}")]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(join ", " "${quoted_clocks[@]}")]
control_rule: off
constants: {$(join ", " "${held[@]}")}
$hints
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

# ============================================================================
# Run
# ============================================================================

# Only exit 0 is a proof; 2 (no answer) fails like 1 (a difference).
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log 2>/dev/null | tail -1 | sed 's/^.*\] //' || true
case $status in
  0) echo "equiv: 1 passed, 0 failed" ;;
  1) echo "equiv: the netlist differs from the RTL (see $work/eqcheck.log)" ;;
  2) echo "equiv: no answer within the budget counts as a failure (see $work/eqcheck.log)" ;;
  *) echo "equiv: eqcheck could not run, exit $status (see $work/run.log)" ;;
esac
if [ $status != 0 ]; then
  echo "equiv: 0 passed, 1 failed"
  exit 1
fi
