#!/usr/bin/env bash
# Whole sign-off from a clean build, run from the repository root by make signoff
# Each own step is run and logged, then the sign-off command, and the summary gives the verdict: revision A,
# revision B, then the 1.2 GHz grade.
set -uo pipefail

build=${BUILD:-build}
config=${SIGNOFF_CONFIG:-signoff/gaeta_ser.toml}
signoff_exe=${SIGNOFF_EXE:-signoff}
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
make_cmd=(make --no-print-directory BUILD="$build")
# The hand-off's timing sessions (models, their comparison with flat timing) run side by side.
handoff_jobs=${HANDOFF_JOBS:-8}

# A clean build: the folder itself stays, since it may be a link
if [ "${SIGNOFF_CLEAN:-1}" = 1 ]; then
  if [ -z "$build" ] || [ "$(realpath -m "$build")" = / ] || [ "$(realpath -m "$build")" = "$(realpath .)" ]; then
    echo "signoff: refusing to clean '$build'" >&2
    exit 2
  fi
  mkdir -p "$build"
  find "$build"/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
fi

logs=$build/signoff_run
mkdir -p "$logs"
steps=$logs/steps.txt
: > "$steps"

step() {
  local key=$1
  shift
  local start=$SECONDS
  echo "== $key: $*"
  if "$@" > "$logs/$key.log" 2>&1; then
    echo "$key pass $((SECONDS - start)) s" >> "$steps"
    tail -5 "$logs/$key.log"
    return 0
  fi
  echo "$key fail $((SECONDS - start)) s, $logs/$key.log" >> "$steps"
  tail -20 "$logs/$key.log"
  return 1
}

skip() {
  echo "$1 fail not run, the layout did not reach GDS" >> "$steps"
  echo "== $1: not run"
}

# Layout, then the checks that need it
if step gds "${make_cmd[@]}" gds; then
  step handoff "${make_cmd[@]}" -j "$handoff_jobs" handoff
  step rule_report "${make_cmd[@]}" rule-report
  step scan_sim "${make_cmd[@]}" scan-sim SCAN_NETLIST="$build/final/gaeta_ser.v" SCAN_CHAINS="$build/cts/scan_chains.txt"
  step fourstate "${make_cmd[@]}" -k fourstate
  step utilization "${make_cmd[@]}" check-utilization
  step slvt_share "${make_cmd[@]}" check-slvt
  step insertion_delay "${make_cmd[@]}" check-insertion
  step placed_instances "${make_cmd[@]}" check-instances
  step hold_buffers "${make_cmd[@]}" check-hold-buffers
  step spares "${make_cmd[@]}" check-spares
  step decap "${make_cmd[@]}" check-decap
  step chains "${make_cmd[@]}" check-chains
  echo "== sign-off command: $signoff_exe run $config ${signoff_args[*]}"
  "$signoff_exe" run "$config" --out "$build/signoff/gaeta_ser" "${signoff_args[@]}" > "$logs/signoff.log" 2>&1
  tail -5 "$logs/signoff.log"
else
  for key in handoff rule_report scan_sim fourstate utilization slvt_share insertion_delay placed_instances hold_buffers \
    spares decap chains; do
    skip $key
  done
  echo "sign-off command not run: the layout did not reach GDS" > "$logs/signoff.log"
fi

# Revision B: the ECO stage on revision A's routed database, its own checks and its sign-off
eco=$build/eco
eco_config=${SIGNOFF_ECO_CONFIG:-signoff/gaeta_ser_eco.toml}
eco_steps=$logs/eco_steps.txt
: > "$eco_steps"
eco_make=("${make_cmd[@]}" FINAL="$eco/final" CHAIN_LIST="$eco/cts/scan_chains.txt" ROUTE_REPORT="$eco/final/final.log"
  SPARE_FIX="$eco/patch/spares_used.txt" HANDOFF="$eco/handoff")
eco_keys=(eco_handoff eco_spef eco_masks eco_rule_report eco_scan_sim eco_fourstate eco_utilization eco_slvt_share
  eco_insertion_delay eco_placed_instances eco_hold_buffers eco_spares eco_decap eco_chains)

eco_step() {
  steps=$eco_steps step "$@"
}

if [ -s "$build/final/gaeta_ser.gds" ] && eco_step eco_gds "${make_cmd[@]}" eco-synth eco-gds "$eco/final/gaeta_ser.v"; then
  eco_step eco_handoff "${eco_make[@]}" -j "$handoff_jobs" handoff
  eco_step eco_spef "${make_cmd[@]}" eco-spef
  eco_step eco_masks "${make_cmd[@]}" eco-masks
  eco_step eco_rule_report "${eco_make[@]}" rule-report
  eco_step eco_scan_sim "${make_cmd[@]}" scan-sim SCAN_NETLIST="$eco/final/gaeta_ser.v" SCAN_CHAINS="$eco/cts/scan_chains.txt" \
    SCAN_SIM_DIR="$eco/scan_sim"
  eco_step eco_fourstate "${make_cmd[@]}" -k fourstate FOURSTATE_RTL='$(ECO_RTL)' FOURSTATE_NETLIST="$eco/final/gaeta_ser.v" \
    FOURSTATE_DIR="$eco/fourstate"
  eco_step eco_utilization "${eco_make[@]}" check-utilization
  eco_step eco_slvt_share "${eco_make[@]}" check-slvt
  eco_step eco_insertion_delay "${eco_make[@]}" check-insertion
  eco_step eco_placed_instances "${eco_make[@]}" check-instances
  eco_step eco_hold_buffers "${eco_make[@]}" check-hold-buffers
  eco_step eco_spares "${eco_make[@]}" check-spares
  eco_step eco_decap "${eco_make[@]}" check-decap
  eco_step eco_chains "${eco_make[@]}" check-chains
  echo "== sign-off command: $signoff_exe run $eco_config ${signoff_args[*]}"
  "$signoff_exe" run "$eco_config" --out "$build/signoff/gaeta_ser_eco" "${signoff_args[@]}" > "$logs/signoff_eco.log" 2>&1
  tail -5 "$logs/signoff_eco.log"
else
  for key in "${eco_keys[@]}"; do
    echo "$key fail not run, revision B did not reach GDS" >> "$eco_steps"
    echo "== $key: not run"
  done
  echo "sign-off command not run: revision B did not reach GDS" > "$logs/signoff_eco.log"
fi

# The 1.2 GHz grade: its own layout from revision B's sources, its footprint against revision A's
# hand-off, its own checks and its sign-off. Its candidate clock trees are built four at a time.
fast=$build/fast
fast_config=${SIGNOFF_FAST_CONFIG:-signoff/gaeta_ser_fast.toml}
fast_steps=$logs/fast_steps.txt
: > "$fast_steps"
fast_make=("${make_cmd[@]}" BUILD="$fast" VARIANT=fast)
fast_keys=(fast_handoff fast_footprint fast_rule_report fast_scan_sim fast_fourstate fast_utilization fast_slvt_share
  fast_insertion_delay fast_placed_instances fast_hold_buffers fast_spares fast_decap fast_chains)

fast_step() {
  steps=$fast_steps step "$@"
}

if fast_step fast_gds "${fast_make[@]}" -j 4 gds "$fast/final/gaeta_ser.v"; then
  fast_step fast_handoff "${fast_make[@]}" -j "$handoff_jobs" handoff
  fast_step fast_footprint "${fast_make[@]}" check-footprint REFERENCE_HANDOFF="$build/handoff"
  fast_step fast_rule_report "${fast_make[@]}" rule-report
  fast_step fast_scan_sim "${fast_make[@]}" scan-sim SCAN_NETLIST="$fast/final/gaeta_ser.v" \
    SCAN_CHAINS="$fast/cts/scan_chains.txt"
  fast_step fast_fourstate "${fast_make[@]}" -k fourstate FOURSTATE_RTL='$(SYNTH_RTL)'
  fast_step fast_utilization "${fast_make[@]}" check-utilization
  fast_step fast_slvt_share "${fast_make[@]}" check-slvt
  fast_step fast_insertion_delay "${fast_make[@]}" check-insertion
  fast_step fast_placed_instances "${fast_make[@]}" check-instances
  fast_step fast_hold_buffers "${fast_make[@]}" check-hold-buffers
  fast_step fast_spares "${fast_make[@]}" check-spares
  fast_step fast_decap "${fast_make[@]}" check-decap
  fast_step fast_chains "${fast_make[@]}" check-chains
  echo "== sign-off command: $signoff_exe run $fast_config ${signoff_args[*]}"
  "$signoff_exe" run "$fast_config" --out "$build/signoff/gaeta_ser_fast" "${signoff_args[@]}" > "$logs/signoff_fast.log" 2>&1
  tail -5 "$logs/signoff_fast.log"
else
  for key in "${fast_keys[@]}"; do
    echo "$key fail not run, the grade did not reach GDS" >> "$fast_steps"
    echo "== $key: not run"
  done
  echo "sign-off command not run: the grade did not reach GDS" > "$logs/signoff_fast.log"
fi

echo
echo "Revision A ($config)"
python3 scripts/signoff_summary.py --steps "$steps" --signoff-log "$logs/signoff.log" \
  --pending signoff/pending --config "$config" --build "$build" | tee "$logs/summary.txt"
status_a=${PIPESTATUS[0]}
echo
echo "Revision B ($eco_config)"
python3 scripts/signoff_summary.py --steps "$eco_steps" --signoff-log "$logs/signoff_eco.log" \
  --pending signoff/pending --config "$eco_config" --build "$build" | tee "$logs/summary_eco.txt"
status_b=${PIPESTATUS[0]}
echo
echo "1.2 GHz grade ($fast_config)"
python3 scripts/signoff_summary.py --steps "$fast_steps" --signoff-log "$logs/signoff_fast.log" \
  --pending signoff/pending --config "$fast_config" --build "$build" | tee "$logs/summary_fast.txt"
status_fast=${PIPESTATUS[0]}
[ "$status_a" -eq 0 ] && [ "$status_b" -eq 0 ] && [ "$status_fast" -eq 0 ]
