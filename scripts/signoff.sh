#!/usr/bin/env bash
# Whole sign-off from a clean build, run from the repository root by make signoff
# Each own step is run and logged, then the sign-off command, and the summary gives the verdict.
set -uo pipefail

build=${BUILD:-build}
config=${SIGNOFF_CONFIG:-signoff/gaeta_ser.toml}
signoff_exe=${SIGNOFF_EXE:-signoff}
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
make_cmd=(make --no-print-directory BUILD="$build")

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
  step handoff "${make_cmd[@]}" handoff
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

echo
python3 scripts/signoff_summary.py --steps "$steps" --signoff-log "$logs/signoff.log" \
  --pending signoff/pending --config "$config" --build "$build" | tee "$logs/summary.txt"
