#!/usr/bin/env bash
# ============================================================================
# equiv.sh: eqcheck proof of a netlist against the RTL
# ============================================================================

# Usage: equiv.sh OUT_DIR NETLIST STAGES_DIR RTL_FILES...
# REMOVE_PORTS names outputs that the netlist lacks, CONSTANTS held inputs.
set -euo pipefail

out_dir=$1
netlist=$2
stages=$3
shift 3
rtl_files=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with every input one level below.
rm -rf "$out_dir"
mkdir -p "$out_dir/inputs"
out_dir=$(realpath "$out_dir")

lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$library")
done

${SYNTH:-gatesyn} ref --top tgs "${lib_words[@]}" \
  --findings "$out_dir/inputs/findings.txt" ${REMOVE_PORTS:-} \
  -o "$out_dir/inputs/reference.v" "${rtl_files[@]}"
cp "$netlist" "$out_dir/inputs/netlist.v"
cp -rL "$stages" "$out_dir/inputs/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Both clocks are listed, so the pulse guards on the crossings are off.
job=$out_dir/job.yaml
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: 'tgs'"
  echo "verilog_design2_top: 'tgs'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]:0:3}"
  printf "'%s']\n" "${libraries[3]}"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_trk']"
  echo "control_rule: off"
  if [ -n "${CONSTANTS:-}" ]; then echo "constants: ${CONSTANTS}"; fi
  echo "hints: ['inputs/stages']"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_SECONDS:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$job"

# Only exit code 0 is a proof
cd "$out_dir"
${EQUIV:-eqcheck} --config job.yaml
