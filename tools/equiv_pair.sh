#!/usr/bin/env bash
# ============================================================================
# equiv_pair.sh: eqcheck of two netlists, register by register
# ============================================================================

# Usage: equiv_pair.sh OUT_DIR GOLDEN CANDIDATE
# Registers are paired by name and their inputs compared for every value of
# the registers, with scan_en held at 0. Both netlists must lack scan_out.
set -euo pipefail

out_dir=$1
golden=$2
candidate=$3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses paths through links and inputs in its own folder
rm -rf "$out_dir"
mkdir -p "$out_dir/inputs"
out_dir=$(realpath "$out_dir")
cp "$golden" "$out_dir/inputs/golden.v"
cp "$candidate" "$out_dir/inputs/candidate.v"

job=$out_dir/job.yaml
{
  echo "input_paths: ['inputs/golden.v', 'inputs/candidate.v']"
  echo "verilog_design1_top: 'tgs'"
  echo "verilog_design2_top: 'tgs'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]:0:3}"
  printf "'%s']\n" "${libraries[3]}"
  echo "registers: paired"
  echo "mode: strict"
  echo "clock: ['clk_core', 'clk_trk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_SECONDS:-1800}"
  echo "max_reported_differences: 100000"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$job"

# Only exit code 0 is a proof
cd "$out_dir"
${EQUIV:-eqcheck} --config job.yaml
