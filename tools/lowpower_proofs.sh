#!/usr/bin/env bash
# usage: lowpower_proofs.sh FOLDER REVISION4_RTL LOADS_RTL GATES_RTL NAME...
set -u -o pipefail

folder=$(realpath "$1")
shift
declare -A rtl=([revision4]=$(realpath "$1") [loads]=$(realpath "$2") [gates]=$(realpath "$3"))
shift 3
project=$(pwd)

platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=(--lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      --lib $srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
      --lib $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib)
budget=${PROOF_BUDGET_S:-600}
threads=${PROOF_THREADS:-4}

# name: step, top, parameters, domain, boxes, units
# A gates proof takes the netlist of step two's unit, which step two's RTL must match with its clock gates
# as cells and step one's with each gate read as the enable of its flip-flops. A loads proof takes the
# netlist of step one's unit behind its wrapper, which revision 4's RTL behind the same wrapper must match.
engine_units=dmx_pkg,dmx_clock_gate,dmx_hist_ram,dmx_coef_ram,dmx_lane,dmx_rescale
held_units=dmx_pkg,dmx_clock_gate,held_hist_ram,held_coef_ram,dmx_rescale
declare -A proofs=(
  [gates_top]="gates newent_dmx - block - $engine_units,dmx_sync,dmx_reset_sync,dmx_shift,dmx_idft6,dmx_e1_seq,dmx_idft4,dmx_e1,dmx_e4,dmx_capture,dmx_select,dmx_regport,dmx_density,dmx_regs,dmx_bist,newent_dmx"
  [gates_e1]="gates dmx_e1 - core - $engine_units,dmx_idft6,dmx_e1_seq,dmx_e1"
  [gates_e1_seq]="gates dmx_e1_seq - core - dmx_clock_gate,dmx_e1_seq"
  [gates_e2]="gates dmx_e4 CONTEXTS=6 core - $engine_units,dmx_shift,dmx_idft4,dmx_e4"
  [gates_e3]="gates dmx_e4 CONTEXTS=12 core - $engine_units,dmx_shift,dmx_idft4,dmx_e4"
  [gates_bist]="gates dmx_bist - core - dmx_clock_gate,dmx_bist"
  [gates_capture]="gates dmx_capture - core - dmx_clock_gate,dmx_capture"
  [gates_regs]="gates dmx_regs - core - dmx_pkg,dmx_clock_gate,dmx_sync,dmx_density,dmx_regs"
  [gates_regport]="gates dmx_regport - core - dmx_clock_gate,dmx_sync,dmx_regport"
  [loads_capture]="loads proof_capture - plain - dmx_capture,capture_unit"
  [loads_bist]="loads proof_bist - plain - dmx_bist,bist_unit"
  [loads_e1]="loads proof_e1 - core - $held_units,dmx_lane,dmx_idft6,dmx_e1_seq,dmx_e1,e1_unit"
  [loads_e2]="loads proof_e4 CONTEXTS=6 core - $held_units,dmx_lane,dmx_shift,dmx_idft4,dmx_e4,e4_unit"
  [loads_e1_front]="loads proof_e1 STREAM=0 core lane_sums $held_units,free_lane,dmx_idft6,dmx_e1_seq,dmx_e1,e1_unit"
  [loads_e1_capture]="loads proof_e1_front STREAM=0 core lane_sums $held_units,free_lane,dmx_capture,dmx_idft6,dmx_e1_seq,dmx_e1,e1_front_unit"
  [loads_e2_front]="loads proof_e4 CONTEXTS=6,STREAM=0 core lane_sums $held_units,free_lane,dmx_shift,dmx_idft4,dmx_e4,e4_unit"
  [loads_e3_front]="loads proof_e4 CONTEXTS=12,STREAM=0 core lane_sums $held_units,free_lane,dmx_shift,dmx_idft4,dmx_e4,e4_unit"
  [loads_e3]="loads proof_e4 CONTEXTS=12 core - $held_units,dmx_lane,dmx_shift,dmx_idft4,dmx_e4,e4_unit"
)

unit_files() {
  local side=$1 units=$2
  for unit in ${units//,/ }; do
    case $unit in
      *_unit | held_* | free_*) echo "$project/lowpower/proofs/$unit.sv" ;;
      *) echo "${rtl[$side]}/$unit.sv" ;;
    esac
  done
}

job() {
  local side=$1 top=$2 domain=$3 clock_gates=$4
  cat <<JOB
input_paths:
  - ['in/$side.v', 'in/$side.v.boxes']
  - ['in/net.v', 'in/$side.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib', '$platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib']
mode: reset
reset_cycles: 4
golden_x: free
coarse_cells: true
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'out/$side.json'
log_file: 'out/$side.log'
JOB
  case $domain in
    block) printf '%s\n' "clock: ['clk_core', 'clk_reg']" "reset: {rst_core_n: 0, rst_reg_n: 0}" \
             "constants: {scan_en: 0, scan_mode: 0}" "control_rule: off" ;;
    core) printf '%s\n' "clock: ['clk']" "reset: {rst_n: 0}" "constants: {test_en: 0}" ;;
    plain) printf '%s\n' "clock: ['clk']" "reset: {rst_n: 0}" ;;
  esac
  [ "$clock_gates" = enables ] && echo "clock_gates: as_enables"
}

failed=0
for name in "$@"; do
  [ -n "${proofs[$name]:-}" ] || { echo "$name: no such proof"; failed=1; continue; }
  read -r step top parameters domain boxes units <<< "${proofs[$name]}"
  work=$folder/$name
  rm -rf "$work"
  mkdir -p "$work/in" "$work/out" "$work/rtl"

  if [ "$step" = gates ]; then
    sides=(gates loads)
  else
    sides=(loads revision4)
  fi
  for side in "${sides[@]}"; do
    unit_files "$side" "$units" > "$work/$side.f"
  done

  # Step two gives every gated unit a test enable for its gates. Step one's copy of the unit gets the same
  # port, unread, so that both sides have one port list.
  top_file=${rtl[loads]}/$top.sv
  if [ "$step" = gates ] && grep -q 'logic *test_en,' "${rtl[gates]}/$top.sv" && ! grep -q 'logic *test_en,' "$top_file"; then
    sed -E '0,/^( *input +logic +)rst_n,$/s//&\n\1test_en,/' "$top_file" > "$work/rtl/$top.sv"
    grep -q 'logic *test_en,' "$work/rtl/$top.sv" || { echo "$name: no rst_n port in $top_file"; failed=1; continue; }
    sed -i "s|^$top_file\$|$work/rtl/$top.sv|" "$work/loads.f"
  fi

  options=(--top "$top" --boxes-by-parameters)
  [ "$boxes" = - ] || for box in ${boxes//,/ }; do options+=(--blackbox "$box"); done
  [ "$parameters" = - ] || for parameter in ${parameters//,/ }; do options+=(-G "$parameter"); done

  for side in "${sides[@]}"; do
    gatesyn ref "${options[@]}" "${libs[@]}" --findings "$work/in/$side.found" -o "$work/in/$side.v" \
      $(cat "$work/$side.f") > "$work/out/$side-ref.log" 2>&1 || { tail -5 "$work/out/$side-ref.log"; failed=1; continue 2; }
  done
  gatesyn "$project/tools/proof_synth.tcl" "$top" "$work/in/net.v" "$work/in/stages" "$boxes" "$parameters" \
    $(cat "$work/${sides[0]}.f") > "$work/out/synth.log" 2>&1 || { tail -5 "$work/out/synth.log"; failed=1; continue; }

  for side in "${sides[@]}"; do
    clock_gates=cells
    [ "$step/$side" = gates/loads ] && clock_gates=enables
    job "$side" "$top" "$domain" "$clock_gates" > "$work/in/$side.yaml"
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
