#!/usr/bin/env bash
# usage: grade_proofs.sh FOLDER REFERENCE_RTL GRADE_RTL NAME...
set -u -o pipefail

folder=$(realpath "$1")
reference_rtl=$(realpath "$2")
grade_rtl=$(realpath "$3")
shift 3
project=$(pwd)

platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=(--lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      --lib $srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
      --lib $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib)
budget=${PROOF_BUDGET_S:-600}
threads=${PROOF_THREADS:-3}

# name: top, claim, parameters, boxes, units
declare -A proofs=(
  [rescale_e1]="proof_rescale paired Z_BITS=37,BASE=10 - dmx_pkg,dmx_rescale"
  [rescale_e4]="proof_rescale paired Z_BITS=25,BASE=0 - dmx_pkg,dmx_rescale"
  [shift]="proof_shift settled - - dmx_shift"
  [idft6]="proof_idft6 primed - - dmx_pkg,dmx_idft6"
  [idft4]="proof_idft4 settled - - dmx_pkg,dmx_idft4"
  [lane_e1]="dmx_lane settled SUM_BITS=21 - dmx_lane"
  [lane_e4]="dmx_lane settled SUM_BITS=23 - dmx_lane"
  [e1]="dmx_e1 engine - dmx_lane dmx_pkg,dmx_clock_gate,quiet_hist_ram,quiet_coef_ram,dmx_lane,dmx_idft6,dmx_rescale,dmx_e1_seq,dmx_e1"
  [e1_front]="proof_e1_front engine - dmx_lane dmx_pkg,dmx_clock_gate,quiet_hist_ram,quiet_coef_ram,dmx_lane,dmx_idft6,dmx_rescale,dmx_e1_seq,dmx_e1,dmx_capture,e1_front"
  [e2]="dmx_e4 engine CONTEXTS=6 dmx_lane dmx_pkg,dmx_clock_gate,quiet_hist_ram,quiet_coef_ram,dmx_lane,dmx_shift,dmx_idft4,dmx_rescale,dmx_e4"
  [e3]="dmx_e4 engine CONTEXTS=12 dmx_lane dmx_pkg,dmx_clock_gate,quiet_hist_ram,quiet_coef_ram,dmx_lane,dmx_shift,dmx_idft4,dmx_rescale,dmx_e4"
  [e2_hybrid]="dmx_e4 engine CONTEXTS=6 dmx_lane dmx_pkg,dmx_clock_gate,quiet_hist_ram,quiet_coef_ram,dmx_lane,dmx_e4,hybrid"
)

unit_files() {
  local rtl=$1 units=$2 wrapper=$3
  for unit in ${units//,/ }; do
    case $unit in
      quiet_* | e1_front) echo "$project/grade/proofs/$unit.sv" ;;
      hybrid) echo "$work/hybrid.sv" ;;
      *) echo "$rtl/$unit.sv" ;;
    esac
  done
  [ "$wrapper" = - ] || echo "$project/grade/proofs/$wrapper"
}

job() {
  local golden=$1 top=$2 claim=$3 report=$4
  cat <<JOB
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/net.v', 'in/$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib', '$platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib']
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'out/$report.json'
log_file: 'out/$report.log'
JOB
  case $claim in
    paired) echo "registers: paired" ;;
    settled) echo "mode: settled" ;;
    primed) printf '%s\n' "mode: reset" "reset: {load: 1, first: 1}" "reset_cycles: 4" ;;
    engine) printf '%s\n' "mode: reset" "reset: {rst_n: 0}" "reset_cycles: 4" "constants: {test_en: 0}" ;;
  esac
}

failed=0
for name in "$@"; do
  read -r top claim parameters boxes units <<< "${proofs[$name]}"
  work=$folder/$name
  rm -rf "$work"
  mkdir -p "$work/in" "$work/out"

  reference_wrapper=-
  grade_wrapper=-
  if [[ $top == proof_* && $top != proof_e1_front ]]; then
    reference_wrapper=reference_units.sv
    grade_wrapper=grade_units.sv
  fi
  unit_files "$reference_rtl" "${units/,hybrid/,dmx_shift,dmx_idft4,dmx_rescale}" $reference_wrapper > "$work/reference.f"
  unit_files "$grade_rtl" "$units" $grade_wrapper > "$work/grade.f"

  # The hybrid is the grade's engine around revision 4's units, each behind the wrapper that its unit
  # proof compares with the grade's unit, so that the engine proof sees the engine's own changes alone.
  if [[ $units == *hybrid ]]; then
    sed -n '/^\/\/ Revision 4 takes the pair/q; p' "$project/grade/proofs/reference_units.sv" \
      | sed -e 's/^module proof_\(shift\|idft4\|rescale\)\b/module dmx_\1/' \
            -e 's/^  dmx_\(shift\|idft4\|rescale\)\b/  rev4_dmx_\1/' > "$work/hybrid.sv"
    cat "$reference_rtl"/dmx_{shift,idft4,rescale}.sv | sed 's/^module dmx_/module rev4_dmx_/' >> "$work/hybrid.sv"
  fi

  options=(--top "$top" --boxes-by-parameters)
  [ "$boxes" = - ] || options+=(--blackbox "$boxes")
  [ "$parameters" = - ] || for parameter in ${parameters//,/ }; do options+=(-G "$parameter"); done

  # both revisions as references, and the grade's netlist between them
  for side in reference grade; do
    gatesyn ref "${options[@]}" "${libs[@]}" --findings "$work/in/$side.found" -o "$work/in/$side.v" \
      $(cat "$work/$side.f") > "$work/out/$side-ref.log" 2>&1 || { tail -5 "$work/out/$side-ref.log"; failed=1; continue 2; }
  done
  gatesyn "$project/tools/proof_synth.tcl" "$top" "$work/in/net.v" "$work/in/stages" "$boxes" "$parameters" \
    $(cat "$work/grade.f") > "$work/out/synth.log" 2>&1 || { tail -5 "$work/out/synth.log"; failed=1; continue; }

  for side in grade reference; do
    job "$side" "$top" "$claim" "$side" > "$work/in/$side.yaml"
    start=$(date +%s.%N)
    (cd "$work" && timeout $((budget + 120)) eqcheck --config "in/$side.yaml" > "out/$side.txt" 2>&1)
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -m1 -o 'Verdict: [A-Z-]*' "$work/out/$side.txt" | cut -d' ' -f2)
    printf '%s %s: exit %s, %s, %.0f s\n' "$name" "$side" "$status" "${verdict:-no verdict}" "$seconds" \
      | tee -a "$folder/summary.txt"
    [ $status -eq 0 ] || failed=1
  done
done
exit $failed
