#!/usr/bin/env bash
# Units of the chip proved equal to their release 1.1 RTL with eqcheck
# Usage: tools/unit_equiv.sh [--replace FILE=COPY].. WORK_DIR UNIT_LIST [UNIT..]
set -uo pipefail

base=${UNIT_EQUIV_BASE:-228df34}
wall=${UNIT_EQUIV_WALL_S:-900}
reset_wall=${UNIT_EQUIV_RESET_WALL_S:-900}
threads=${UNIT_EQUIV_THREADS:-1}
from_reset=${UNIT_EQUIV_FROM_RESET:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
root=$(git rev-parse --show-toplevel 2>/dev/null || pwd)

fail() {
  echo "unit-equivalence: $*" >&2
  exit 1
}

declare -A replace=()
while [ $# -gt 0 ] && [ "$1" = "--replace" ]; do
  [ $# -ge 2 ] && [[ $2 == *=* ]] || fail "--replace takes FILE=COPY"
  replace[${2%%=*}]=$(realpath -e "${2#*=}") || fail "${2#*=} is missing"
  shift 2
done
[ $# -ge 2 ] || fail "usage: tools/unit_equiv.sh [--replace FILE=COPY].. WORK_DIR UNIT_LIST [UNIT..]"
work=$1
list=$(realpath -e "$2") || fail "the unit list $2 is missing"
shift 2
wanted=("$@")

command -v gatesyn > /dev/null || fail "gatesyn is not on PATH"
command -v eqcheck > /dev/null || fail "eqcheck is not on PATH"

cd "$root"
git cat-file -e "$base^{commit}" 2> /dev/null \
  || fail "commit $base (release 1.1's units) is not in the history of $root; a shallow or exported copy cannot run this check"

libs=(
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_args=()
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "Liberty file $lib is missing"
  lib_args+=(--lib "$lib")
done
liberty_list=$(printf "'%s', " "${libs[@]}")
liberty_list="[${liberty_list%, }]"

# eqcheck refuses paths through links, so the folder is resolved first
mkdir -p "$work/golden"
work=$(realpath "$work")

# One job file a proof. Registers are paired by name unless a mode is given.
write_job() {
  local file=$1 unit=$2 clocks=$3 mode=$4 budget=$5
  {
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
    echo "verilog_design1_top: '$unit'"
    echo "verilog_design2_top: '$unit'"
    echo "liberty_files: $liberty_list"
    if [ "$mode" = paired ] || [ "$mode" = paired_plain ]; then
      echo "registers: paired"
      echo "polarity: either"
      echo "controls: plain"
    else
      echo "mode: reset"
      echo "reset: {rst_n: 0}"
      echo "reset_cycles: 1"
    fi
    echo "coarse_cells: true"
    echo "golden_x: free"
    echo "clock: [$clocks]"
    if [[ $clocks == *,* ]] || [ "$mode" = paired_plain ]; then
      echo "control_rule: off"
    fi
    echo "clock_gates: as_enables"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/hints']"
    echo "report_json: 'report_$mode.json'"
    echo "log_file: 'eqcheck_$mode.log'"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "budget_rss_gb: 5"
  } > "$file"
}

# exit status of eqcheck, or 124 when the wall clock ran out around it
prove() {
  local mode=$1 budget=$2
  (cd "$dir" && timeout $((budget + 120)) eqcheck --config "job_$mode.yaml" > "run_$mode.txt" 2>&1)
}

# The reference names its registers by cell; this gives the register's name
register_names() {
  local line cell name
  IFS= read -r line
  for cell in $(echo "$line" | grep -o "_[0-9]*_" | sort -u); do
    name=$(awk -v cell="$cell" '$0 ~ "[)] " cell " [(]" { found = 1 }
      found && /[.]Q[(]/ { sub(/.*[.]Q[(]/, ""); sub(/[)].*/, ""); print; exit }' "$dir/in/golden.v")
    [ -n "$name" ] && line=${line//$cell/$name}
  done
  echo "$line"
}

verdict() {
  grep -h "Verdict:" "$dir/run_$1.txt" 2> /dev/null | tail -1 | sed 's/.*Verdict: //'
}

proved=0
failed=0
seen=0
while read -r unit rest; do
  case "$unit" in
    "" | "#"*) continue ;;
  esac
  if [ ${#wanted[@]} -gt 0 ] && [[ " ${wanted[*]} " != *" $unit "* ]]; then
    continue
  fi
  seen=$((seen + 1))
  start=$SECONDS

  clocks="'clk'"
  files=("$unit.sv")
  for word in $rest; do
    case "$word" in
      clock=*) clocks=$(echo "${word#clock=}" | sed "s/[^,]*/'&'/g; s/,/, /g") ;;
      *) files+=("$word") ;;
    esac
  done
  files+=(clock_gate.sv)

  dir=$work/$unit
  rm -rf "$dir"
  mkdir -p "$dir/in"

  golden=()
  candidate=()
  missing=""
  # A file that release 1.1 lacks belongs to the candidate alone
  for file in "${files[@]}"; do
    if git show "$base:rtl/$file" > "$work/golden/$file" 2> /dev/null; then
      golden+=("$work/golden/$file")
    elif [ "$file" = "$unit.sv" ]; then
      missing+=" $base:rtl/$file"
    fi
    if [ -n "${replace[$file]:-}" ]; then
      candidate+=("${replace[$file]}")
    else
      candidate+=("$root/rtl/$file")
      [ -f "$root/rtl/$file" ] || missing+=" rtl/$file"
    fi
  done
  if [ -n "$missing" ]; then
    echo "unit-equivalence: $unit: no answer, missing$missing"
    failed=$((failed + 1))
    continue
  fi

  # The golden is release 1.1's RTL as word-level cells. The checker reads a
  # candidate only as library cells, so the current RTL is synthesized at
  # unit level, with its own clock gates and every register kept, from the
  # cells that the chip's synthesis may use, and no gate inferred.
  if ! gatesyn ref --top "$unit" "${lib_args[@]}" --ignore-assertions \
      --findings "$dir/in/golden.findings" -o "$dir/in/golden.v" "${golden[@]}" > "$dir/golden.log" 2>&1; then
    echo "unit-equivalence: $unit: no answer, the release 1.1 reference was not built (see $dir/golden.log)"
    failed=$((failed + 1))
    continue
  fi
  {
    echo "set_thread_count $threads"
    for lib in "${libs[@]}"; do
      echo "read_liberty $lib"
    done
    echo "set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1"
    echo "  sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp}"
    echo "read_rtl -top $unit -ignore_assertions {${candidate[*]}}"
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity -no_loops"
    echo "synthesize -provable -period 8700"
    echo "write_hints $dir/in/hints"
    echo "write_netlist $dir/in/candidate.v"
  } > "$dir/candidate.tcl"
  if ! gatesyn "$dir/candidate.tcl" > "$dir/candidate.log" 2>&1; then
    echo "unit-equivalence: $unit: no answer, the candidate was not synthesized (see $dir/candidate.log)"
    failed=$((failed + 1))
    continue
  fi
  gates=$(grep -c "^ *sg13g2_slgcp_1 " "$dir/in/candidate.v")
  gate_words="$gates clock gates"
  [ "$gates" -eq 1 ] && gate_words="1 clock gate"

  write_job "$dir/job_paired.yaml" "$unit" "$clocks" paired "$wall"
  prove paired "$wall"
  status=$?
  result=""
  case $status in
    0) result="proved" ;;
    1) result="not equivalent" ;;
    2 | 124) result="no answer" ;;
    *) result="no answer (eqcheck exit $status)" ;;
  esac

  # A gate whose enable holds the unit's reset is refused as an enable by
  # the control rule, which the golden's reset does not reach as logic.
  # Registers are then paired again with that rule off, which leaves
  # glitches on the gated clocks unjudged (the kit's gate latches its
  # enable, so it passes none).
  if [ "$result" = "no answer" ] && grep -q "control-hazard" "$dir/run_paired.txt"; then
    write_job "$dir/job_paired_plain.yaml" "$unit" "$clocks" paired_plain "$wall"
    prove paired_plain "$wall"
    case $? in
      0) result="proved, registers paired, control rule off" ;;
      1) result="not equivalent (registers paired, control rule off)" ;;
      *) result="no answer" ;;
    esac
  fi

  # A gate whose enable leaves out a state that no run from reset reaches
  # cannot be proved register by register; the proof from reset can.
  if [ "$result" = "no answer" ] && [ "$from_reset" = 1 ]; then
    write_job "$dir/job_reset.yaml" "$unit" "$clocks" reset "$reset_wall"
    prove reset "$reset_wall"
    case $? in
      0) result="proved from reset (no answer with registers paired)" ;;
      1) result="not equivalent (from reset)" ;;
      *) result="no answer (also from reset)" ;;
    esac
  fi

  elapsed=$((SECONDS - start))
  echo "unit-equivalence: $unit: $result ($gate_words, ${elapsed} s)"
  case "$result" in
    proved) proved=$((proved + 1)) ;;
    proved*)
      proved=$((proved + 1))
      grep -h "diagnosis: registers without partner" "$dir/run_paired.txt" | head -1 \
        | sed 's/.*diagnosis: /  paired: /' | register_names
      ;;
    *)
      failed=$((failed + 1))
      for mode in paired paired_plain reset; do
        [ -f "$dir/run_$mode.txt" ] || continue
        echo "  $mode: $(verdict $mode)"
        grep -h "diagnosis: suspect" "$dir/run_$mode.txt" | head -3 | sed 's/.*diagnosis: /  /'
      done
      ;;
  esac
done < "$list"

if [ ${#wanted[@]} -gt 0 ] && [ "$seen" -ne ${#wanted[@]} ]; then
  echo "unit-equivalence: some of ${wanted[*]} are not in $list"
  failed=$((failed + 1))
fi
[ "$seen" -gt 0 ] || fail "no unit to prove in $list"
echo "unit-equivalence: $proved proved, $failed failed"
[ "$failed" -eq 0 ]
