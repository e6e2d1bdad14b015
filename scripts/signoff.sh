#!/usr/bin/env bash
# Whole sign-off from a clean build, run from the repository root by make signoff
# The eight-lane derivative, which has an outline and pins of its own, starts at once beside revision A's
# layout. Then four more lanes run side by side: revision A's hand-off, own checks and sign-off; revision
# B's ECO on revision A's routed database; the 1.2 GHz grade and the derivative with two ring RAMs, which
# copy revision A's pins. The sign-off command runs one configuration at a time, since each run takes most
# of the machine's memory. The summaries give each verdict.
set -uo pipefail

build=${BUILD:-build}
signoff_exe=${SIGNOFF_EXE:-signoff}
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
make_cmd=(make --no-print-directory BUILD="$build")
# Four lanes share the machine, so each hand-off runs four timing sessions at a time.
handoff_jobs=${HANDOFF_JOBS:-4}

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
lock=$logs/signoff.lock
: > "$lock"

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

not_run() {
  local reason=$1
  shift
  for key in "$@"; do
    echo "$key fail not run, $reason" >> "$steps"
    echo "== $key: not run"
  done
}

# The sign-off command, one configuration at a time
run_signoff() {
  local config=$1 out=$2 log=$3
  echo "== sign-off command: $signoff_exe run $config ${signoff_args[*]}"
  flock "$lock" "$signoff_exe" run "$config" --out "$out" "${signoff_args[@]}" > "$log" 2>&1
  tail -5 "$log"
}

# Revision A's hand-off, which the other lanes read, is marked when it ends.
wait_for_handoff() {
  while [ ! -e "$logs/handoff.done" ]; do
    sleep 10
  done
  grep -q pass "$logs/handoff.done"
}

# Own checks of a routed level, each with the make command and settings of its level
own_checks() {
  local prefix=$1
  shift
  step "${prefix}rule_report" "$@" rule-report
  step "${prefix}utilization" "$@" check-utilization
  step "${prefix}slvt_share" "$@" check-slvt
  step "${prefix}insertion_delay" "$@" check-insertion
  step "${prefix}placed_instances" "$@" check-instances
  step "${prefix}hold_buffers" "$@" check-hold-buffers
  step "${prefix}spares" "$@" check-spares
  step "${prefix}decap" "$@" check-decap
  step "${prefix}chains" "$@" check-chains
}
check_keys() {
  local prefix=$1
  for key in rule_report utilization slvt_share insertion_delay placed_instances hold_buffers spares decap chains; do
    echo "$prefix$key"
  done
}

# Revision A: hand-off, own checks and sign-off
lane_a() {
  steps=$logs/steps.txt
  config=${SIGNOFF_CONFIG:-signoff/gaeta_ser.toml}
  if [ ! -s "$build/final/gaeta_ser.gds" ]; then
    not_run "the layout did not reach GDS" handoff scan_sim fourstate $(check_keys "")
    echo fail > "$logs/handoff.done"
    echo "sign-off command not run: the layout did not reach GDS" > "$logs/signoff.log"
    return
  fi
  if step handoff "${make_cmd[@]}" -j "$handoff_jobs" handoff; then
    echo pass > "$logs/handoff.done"
  else
    echo fail > "$logs/handoff.done"
  fi
  step scan_sim "${make_cmd[@]}" scan-sim SCAN_NETLIST="$build/final/gaeta_ser.v" SCAN_CHAINS="$build/cts/scan_chains.txt"
  step fourstate "${make_cmd[@]}" -k fourstate
  own_checks "" "${make_cmd[@]}"
  run_signoff "$config" "$build/signoff/gaeta_ser" "$logs/signoff.log"
}

# Revision B: the ECO stage on revision A's routed database, its own checks and its sign-off
lane_b() {
  steps=$logs/eco_steps.txt
  local eco=$build/eco
  config=${SIGNOFF_ECO_CONFIG:-signoff/gaeta_ser_eco.toml}
  local eco_make=("${make_cmd[@]}" FINAL="$eco/final" CHAIN_LIST="$eco/cts/scan_chains.txt"
    ROUTE_REPORT="$eco/final/final.log" SPARE_FIX="$eco/patch/spares_used.txt" HANDOFF="$eco/handoff")
  if [ ! -s "$build/final/gaeta_ser.gds" ] || ! step eco_gds "${make_cmd[@]}" eco-synth eco-gds "$eco/final/gaeta_ser.v"; then
    not_run "revision B did not reach GDS" eco_handoff eco_spef eco_masks eco_scan_sim eco_fourstate $(check_keys eco_)
    echo "sign-off command not run: revision B did not reach GDS" > "$logs/signoff_eco.log"
    return
  fi
  step eco_handoff "${eco_make[@]}" -j "$handoff_jobs" handoff
  step eco_masks "${make_cmd[@]}" eco-masks
  step eco_scan_sim "${make_cmd[@]}" scan-sim SCAN_NETLIST="$eco/final/gaeta_ser.v" SCAN_CHAINS="$eco/cts/scan_chains.txt" \
    SCAN_SIM_DIR="$eco/scan_sim"
  step eco_fourstate "${make_cmd[@]}" -k fourstate FOURSTATE_RTL='$(ECO_RTL)' FOURSTATE_NETLIST="$eco/final/gaeta_ser.v" \
    FOURSTATE_DIR="$eco/fourstate"
  own_checks eco_ "${eco_make[@]}"
  if wait_for_handoff; then
    step eco_spef "${make_cmd[@]}" eco-spef
  else
    not_run "revision A's hand-off failed" eco_spef
  fi
  run_signoff "$config" "$build/signoff/gaeta_ser_eco" "$logs/signoff_eco.log"
}

# A level of its own in build/VARIANT: layout, hand-off, own checks and sign-off, and for a level that copies
# revision A's pins (footprint 1) its footprint against revision A's hand-off. The layout builds its
# candidate clock trees four at a time.
lane_variant() {
  local variant=$1 config=$2 footprint=$3
  steps=$logs/${variant}_steps.txt
  local folder=$build/$variant
  local variant_make=("${make_cmd[@]}" BUILD="$folder" VARIANT="$variant")
  local keys=("${variant}_handoff" "${variant}_scan_sim" "${variant}_fourstate")
  [ "$footprint" = 1 ] && keys+=("${variant}_footprint")
  if ! step "${variant}_gds" "${variant_make[@]}" -j 4 gds "$folder/final/gaeta_ser.v"; then
    not_run "the $variant layout did not reach GDS" "${keys[@]}" $(check_keys "${variant}_")
    echo "sign-off command not run: the $variant layout did not reach GDS" > "$logs/signoff_$variant.log"
    return
  fi
  step "${variant}_handoff" "${variant_make[@]}" -j "$handoff_jobs" handoff
  step "${variant}_scan_sim" "${variant_make[@]}" scan-sim SCAN_NETLIST="$folder/final/gaeta_ser.v" \
    SCAN_CHAINS="$folder/cts/scan_chains.txt"
  step "${variant}_fourstate" "${variant_make[@]}" -k fourstate FOURSTATE_RTL='$(SYNTH_RTL)'
  own_checks "${variant}_" "${variant_make[@]}"
  if [ "$footprint" != 1 ]; then
    :
  elif wait_for_handoff; then
    step "${variant}_footprint" "${variant_make[@]}" check-footprint REFERENCE_HANDOFF="$build/handoff"
  else
    not_run "revision A's hand-off failed" "${variant}_footprint"
  fi
  run_signoff "$config" "$build/signoff/gaeta_ser_$variant" "$logs/signoff_$variant.log"
}

# Levels to run: all five unless SIGNOFF_LEVELS names some of a, b, fast, ring2 and lanes8. A partial run
# goes with SIGNOFF_CLEAN=0 on the build of a whole run, whose other levels, revision A's hand-off
# mark and step lists it keeps, and each named level reruns the stages whose inputs changed. Only the
# named levels are summed up.
levels=" ${SIGNOFF_LEVELS:-a b fast ring2 lanes8} "
level() {
  [[ $levels == *" $1 "* ]]
}

# The eight-lane derivative beside revision A's layout, then the four lanes that start from that layout
steps=$logs/steps.txt
level a && : > "$steps" && rm -f "$logs/handoff.done"
level b && : > "$logs/eco_steps.txt"
level fast && : > "$logs/fast_steps.txt"
level ring2 && : > "$logs/ring2_steps.txt"
level lanes8 && : > "$logs/lanes8_steps.txt"
level lanes8 && lane_variant lanes8 "${SIGNOFF_LANES8_CONFIG:-signoff/gaeta_ser_lanes8.toml}" 0 > "$logs/lane_lanes8.out" 2>&1 &
steps=$logs/steps.txt
level a && step gds "${make_cmd[@]}" gds

level a && lane_a > "$logs/lane_a.out" 2>&1 &
level b && lane_b > "$logs/lane_b.out" 2>&1 &
level fast && lane_variant fast "${SIGNOFF_FAST_CONFIG:-signoff/gaeta_ser_fast.toml}" 1 > "$logs/lane_fast.out" 2>&1 &
level ring2 && lane_variant ring2 "${SIGNOFF_RING2_CONFIG:-signoff/gaeta_ser_ring2.toml}" 1 > "$logs/lane_ring2.out" 2>&1 &
wait

status=0
summary() {
  local title=$1 steps_file=$2 log=$3 config=$4 out=$5
  echo
  echo "$title ($config)"
  python3 scripts/signoff_summary.py --steps "$steps_file" --signoff-log "$log" \
    --pending signoff/pending --config "$config" --build "$build" | tee "$out"
  [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
}
level a && summary "Revision A" "$logs/steps.txt" "$logs/signoff.log" "${SIGNOFF_CONFIG:-signoff/gaeta_ser.toml}" "$logs/summary.txt"
level b && summary "Revision B" "$logs/eco_steps.txt" "$logs/signoff_eco.log" "${SIGNOFF_ECO_CONFIG:-signoff/gaeta_ser_eco.toml}" \
  "$logs/summary_eco.txt"
level fast && summary "1.2 GHz grade" "$logs/fast_steps.txt" "$logs/signoff_fast.log" "${SIGNOFF_FAST_CONFIG:-signoff/gaeta_ser_fast.toml}" \
  "$logs/summary_fast.txt"
level ring2 && summary "Derivative with two ring RAMs" "$logs/ring2_steps.txt" "$logs/signoff_ring2.log" \
  "${SIGNOFF_RING2_CONFIG:-signoff/gaeta_ser_ring2.toml}" "$logs/summary_ring2.txt"
level lanes8 && summary "Eight-lane derivative" "$logs/lanes8_steps.txt" "$logs/signoff_lanes8.log" \
  "${SIGNOFF_LANES8_CONFIG:-signoff/gaeta_ser_lanes8.toml}" "$logs/summary_lanes8.txt"
exit $status
