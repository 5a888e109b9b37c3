#!/usr/bin/env bash
# ============================================================================
# equiv_rtl.sh: eqcheck of two RTL versions, register by register
# ============================================================================

# Usage: equiv_rtl.sh OUT_DIR "GOLDEN_RTL_FILES" "CANDIDATE_RTL_FILES"
# Exit 0: proved. Exit 1: the designs differ, and OUT_DIR/differences.txt
# names every point that differs. Exit 2: no verdict.
# REGISTER_NAMES, if set, is a file of lines "CANDIDATE_NAME GOLDEN_NAME":
# candidate registers that take the golden's name before the two versions
# are compared, so that every register pairs by name.
set -uo pipefail

out_dir=$1
read -r -a golden_files <<< "$2"
read -r -a candidate_files <<< "$3"

threads=${THREADS:-4}
wall_seconds=${EQUIV_WALL_SECONDS:-900}
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
register_names=${REGISTER_NAMES:-}
if [ -n "$register_names" ]; then
  register_names=$(realpath -e "$register_names") || { echo "equiv_rtl: no file $REGISTER_NAMES"; exit 2; }
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$library")
done

fail() {
  echo "equiv_rtl: $*"
  exit 2
}

# ----------------------------------------------------------------------------
# Copies of both RTL versions
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with every input one level below.
rm -rf "$out_dir"
mkdir -p "$out_dir/inputs" "$out_dir/golden" "$out_dir/candidate" || fail "cannot make $out_dir"
out_dir=$(realpath "$out_dir")

[ ${#golden_files[@]} -gt 0 ] && [ ${#candidate_files[@]} -gt 0 ] || fail "no RTL files given"

golden_copies=()
for file in "${golden_files[@]}"; do
  cp "$file" "$out_dir/golden/" || fail "cannot copy $file"
  golden_copies+=("$out_dir/golden/$(basename "$file")")
done
candidate_copies=()
for file in "${candidate_files[@]}"; do
  cp "$file" "$out_dir/candidate/" || fail "cannot copy $file"
  candidate_copies+=("$out_dir/candidate/$(basename "$file")")
done

cd "$out_dir" || fail "cannot enter $out_dir"

# ----------------------------------------------------------------------------
# References and gate views
# ----------------------------------------------------------------------------

# The checker reads word-level cells on the golden side only, so each version
# is also written in one-bit gates, and the reference of each version is
# proved equal to its own gate view before the two gate views are compared.
# Bit-blasting drops registers that no output needs, which the reference
# keeps. Every declared register bit is therefore listed and kept, so that
# the references and gate views pair one to one.
make_views() {
  local side=$1
  shift

  $synth ref --top tgs "${lib_words[@]}" --findings "$side.findings.txt" \
    -o "inputs/$side.reference.v" "$@" > "$side.reference.log" 2>&1 \
    || fail "reference of the $side RTL, see $side.reference.log"

  $synth elab --top tgs "${lib_words[@]}" -o "$side.elaborated.sv" "$@" \
    > "$side.elaborated.log" 2>&1 || fail "elaboration of the $side RTL, see $side.elaborated.log"

  python3 - "$side.elaborated.sv" > "$side.registers.txt" <<'EOF' || fail "register list of the $side RTL"
import re
import sys

# Elaboration splits a packed array that is loaded a word at a time into
# one register a word, named after its bit range, such as
# "u_bin.word_data[95:0]". Its bits keep the array's names in the gate
# view ("u_bin.word_data[85]"), so the range is taken off the name.
declaration = re.compile(r"^\s*reg\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;", re.M)
for match in declaration.finditer(open(sys.argv[1]).read()):
    name = match.group(3)
    if name.startswith("_"):
        continue
    if match.group(1) is None:
        print(name)
        continue
    suffix = f"[{match.group(1)}:{match.group(2)}]"
    if name.endswith(suffix):
        name = name[: -len(suffix)]
    low, high = sorted((int(match.group(1)), int(match.group(2))))
    for index in range(low, high + 1):
        print(f"{name}[{index}]")
EOF

  cat > "$side.gates.tcl" <<EOF
foreach library {${libraries[*]}} {
  read_liberty \$library
}
set_thread_count $threads
read_rtl -top tgs {$*}
set_reset_inputs {rst_core_n rst_trk_n}
set_register_policy -also $side.registers.txt keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
synthesize -provable -dump blast=inputs/$side.gates.v -stop_after blast
EOF
  $synth "$side.gates.tcl" > "$side.gates.log" 2>&1 || fail "gate view of the $side RTL, see $side.gates.log"
  [ -s "inputs/$side.gates.v" ] || fail "no gate view of the $side RTL"
}

make_views golden "${golden_copies[@]}"
make_views candidate "${candidate_copies[@]}"

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# A register that the checker pairs by a guessed name leaves any difference
# without a verdict. The candidate's gate view is copied with the listed
# registers under the golden's names (instance names only, so the logic
# stays); each listed name has to be one register instance on its side, and
# no new name may be taken already.
compared_candidate=inputs/candidate.gates.v
if [ -n "$register_names" ]; then
  compared_candidate=inputs/candidate.named.v
  python3 - "$register_names" inputs/golden.gates.v inputs/candidate.gates.v "$compared_candidate" \
      > names.txt <<'EOF' || { cat names.txt; fail "register names not applied"; }
import re
import sys

names_path, golden_path, candidate_path, output_path = sys.argv[1:]
instance = re.compile(r"^(\s*\\?\$_[A-Z0-9_]+_\s+\\)(\S+?)(\$_[A-Z0-9_]+_)(\s)")

def registers(path):
    found = {}
    for line in open(path):
        match = instance.match(line)
        if match:
            found[match.group(2)] = found.get(match.group(2), 0) + 1
    return found

names = {}
for number, line in enumerate(open(names_path), start=1):
    words = line.split()
    if len(words) != 2 or words[0] in names:
        sys.exit(f"{names_path}:{number}: not one new pair of names: {line.rstrip()}")
    names[words[0]] = words[1]
if not names:
    sys.exit(f"{names_path}: no names")

golden = registers(golden_path)
candidate = registers(candidate_path)
errors = []
for old, new in names.items():
    if candidate.get(old) != 1:
        errors.append(f"candidate has {candidate.get(old, 0)} registers {old}")
    if golden.get(new) != 1:
        errors.append(f"golden has {golden.get(new, 0)} registers {new}")
    if new in candidate and new not in names:
        errors.append(f"candidate already has a register {new}")
if errors:
    print("\n".join(errors[:20]))
    sys.exit(f"{len(errors)} names do not fit")

renamed = 0
with open(output_path, "w") as output:
    for line in open(candidate_path):
        match = instance.match(line)
        if match and match.group(2) in names:
            line = match.group(1) + names[match.group(2)] + match.group(3) + match.group(4) + line[match.end():]
            renamed += 1
        output.write(line)
if renamed != len(names):
    sys.exit(f"renamed {renamed} registers of {len(names)}")
print(f"names: {renamed} candidate registers renamed as the golden's")
EOF
  cat names.txt
fi

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

write_job() {
  local name=$1 golden=$2 candidate=$3
  shift 3
  {
    echo "input_paths: ['$golden', '$candidate']"
    echo "verilog_design1_top: 'tgs'"
    echo "verilog_design2_top: 'tgs'"
    printf "liberty_files: ["
    printf "'%s', " "${libraries[@]:0:3}"
    printf "'%s']\n" "${libraries[3]}"
    echo "registers: paired"
    echo "mode: strict"
    echo "fine_cells: both"
    echo "clock: ['clk_core', 'clk_trk']"
    echo "control_rule: off"
    for line in "$@"; do
      echo "$line"
    done
    echo "threads: $threads"
    echo "budget_wall_s: $wall_seconds"
    echo "max_reported_differences: 100000"
    echo "report_json: '$name.json'"
    echo "log_file: '$name.log'"
  } > "$name.yaml"
}

# Each reference against its own gate view, with no input held
write_job golden_link inputs/golden.reference.v inputs/golden.gates.v "coarse_cells: true"
write_job candidate_link inputs/candidate.reference.v inputs/candidate.gates.v "coarse_cells: true"

# The two versions in functional mode. A library clock gate of the
# candidate stands for the enable of its registers, and scan_en is held at
# 0, since the gates' test enable clocks every register in shift.
write_job versions inputs/golden.gates.v "$compared_candidate" \
  "constants: {scan_en: 0}" "clock_gates: as_enables"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# The verdict line and the registers that the proof could not pair
run_job() {
  local name=$1
  $equiv --config "$name.yaml" > "$name.out" 2>&1
  status=$?
  echo "$name: $(grep -h -o 'Verdict: .*' "$name.out" | tail -1)"
  [ -f "$name.json" ] && python3 - "$name.json" "$name" <<'EOF'
import json
import sys

registers = json.load(open(sys.argv[1])).get("registers") or {}
if registers:
    golden, candidate = registers["unpaired"]
    print(f"{sys.argv[2]}: registers paired {registers['paired']} ({registers['renamed_count']} by a"
          f" guessed name), unpaired {golden} and {candidate}")
EOF
}

# Only exit code 0 proves a link
for link in golden_link candidate_link; do
  run_job $link
  [ $status -eq 0 ] || fail "$link not proved (exit $status), see $out_dir/$link.log"
done

run_job versions
[ $status -le 1 ] || fail "no verdict on the versions (exit $status), see $out_dir/versions.log"

# A proof holds only where every register of the two versions paired by
# its name (a difference is reported without a register table)
if [ $status -eq 0 ]; then
  guessed=$(python3 -c 'import json, sys; print((json.load(open(sys.argv[1])).get("registers") or {}).get("renamed_count", "none"))' versions.json) \
    || fail "report of the versions unreadable"
  [ "$guessed" = 0 ] || fail "registers paired by a guessed name: $guessed (list them in REGISTER_NAMES)"
fi

# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------

# One line for each point that differs: the point and its pin, with the
# cell tag of the gate view taken off the register name
python3 - versions.json $status > differences.txt <<'EOF' || fail "report of the versions unreadable"
import json
import re
import sys

report = json.load(open(sys.argv[1]))
status = int(sys.argv[2])
comparison = report["comparison"]
if report["exit_code"] != status:
    sys.exit("exit code and report disagree")
if status == 0:
    if report["verdict"] != "EQUIVALENT":
        sys.exit("exit 0 without a proof")
    print("verdict equivalent")
    print("points 0")
    sys.exit(0)

differences = comparison["differences"]
if report["verdict"] != "NOT-EQUIVALENT" or comparison["differences_truncated"] \
        or comparison["compare_points_compared"] != comparison["compare_points_comparable"] \
        or comparison["differences_found"] != len(differences) or not differences:
    sys.exit("the report does not list every difference")

print("verdict different")
print(f"points {len(differences)}")
for difference in differences:
    name = difference.get("candidate") or difference["golden"]
    point, _, pin = name.partition(":")
    point = re.sub(r"\$_[A-Z0-9_]+_$", "", point)
    print(f"point {point} {pin or '-'}")
EOF

exit $status
