#!/usr/bin/env bash
# CI sequence, run from the repository root by make ci
# Every step runs and is timed; a step that needs the placed design is failed without running when
# placement failed. The last line is the count of passed and failed steps.
set -uo pipefail

build=${BUILD:-build}
make_cmd=(make --no-print-directory BUILD="$build")
checks=${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}
logs=$build/ci/logs
mkdir -p "$logs"

passed=0
failed=0
placed=1
summary=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    summary+=("$(printf '%-10s pass %5d s' "$name" $((SECONDS - start)))")
    tail -3 "$logs/$name.log"
    return 0
  fi
  failed=$((failed + 1))
  summary+=("$(printf '%-10s FAIL %5d s  (%s)' "$name" $((SECONDS - start)) "$logs/$name.log")")
  tail -40 "$logs/$name.log"
  return 1
}

skip() {
  failed=$((failed + 1))
  summary+=("$(printf '%-10s FAIL     0 s  (not run: placement failed)' "$1")")
  echo "== $1: not run, placement failed"
}

step tests python3 -m pytest -q tests
step signoff signoff run signoff/gaeta_ser.toml --only "$checks" --out "$build/ci/signoff"
step place "${make_cmd[@]}" place check-place || placed=0

# Revision B: the patches apply to copies, the patched model passes its tests and the patched bench
# passes on the patched RTL
step eco bash -c "${make_cmd[*]} eco-src && (cd $build/eco/src && python3 -m pytest -q -p no:cacheprovider tests/test_model.py) \
  && signoff run signoff/gaeta_ser_eco.toml --only design,bench --out $build/ci/eco"

if [ $placed -eq 1 ]; then
  step equiv "${make_cmd[@]}" equiv
  step early signoff run signoff/gaeta_ser.toml --early "$build/place/gaeta_ser.def" --out "$build/ci/early"
  step floorplan "${make_cmd[@]}" check-floorplan
  step scan "${make_cmd[@]}" scan-sim
else
  skip equiv
  skip early
  skip floorplan
  skip scan
fi

# The 1.2 GHz grade: its sources' sign-off, its flow through placement in its own folder, equivalence of
# the placed netlist with revision B's RTL, early sign-off and the floorplan check. Its sign-off
# configuration reads build/fast.
fast_make=("${make_cmd[@]}" BUILD="$build/fast" VARIANT=fast)
step fast_signoff bash -c "${fast_make[*]} eco-src && signoff run signoff/gaeta_ser_fast.toml --only lock,design,bench \
  --out $build/ci/fast"
if step fast_place "${fast_make[@]}" place check-place; then
  step fast_equiv "${fast_make[@]}" equiv
  step fast_early signoff run signoff/gaeta_ser_fast.toml --early "$build/fast/place/gaeta_ser.def" --out "$build/ci/fast_early"
  step fast_floor "${fast_make[@]}" check-floorplan
else
  skip fast_equiv
  skip fast_early
  skip fast_floor
fi

# The derivative with two ring RAMs: its sources' sign-off, the lock-step simulation of its ring against
# revision B's, its flow through placement in its own folder, equivalence of the placed netlist with its
# RTL, early sign-off and the floorplan check. Its sign-off configuration reads build/ring2.
ring2_make=("${make_cmd[@]}" BUILD="$build/ring2" VARIANT=ring2)
step ring2_signoff bash -c "${ring2_make[*]} ring2-src && signoff run signoff/gaeta_ser_ring2.toml --only lock,design,bench \
  --out $build/ci/ring2"
step ring2_lockstep "${ring2_make[@]}" ring2-lockstep
if step ring2_place "${ring2_make[@]}" place check-place; then
  step ring2_equiv "${ring2_make[@]}" equiv
  step ring2_early signoff run signoff/gaeta_ser_ring2.toml --early "$build/ring2/place/gaeta_ser.def" --out "$build/ci/ring2_early"
  step ring2_floor "${ring2_make[@]}" check-floorplan
else
  skip ring2_equiv
  skip ring2_early
  skip ring2_floor
fi

# The eight-lane derivative: its sources' sign-off with the small-field window, its flow through placement
# in its own outline, equivalence of the placed netlist with its RTL, early sign-off and the floorplan
# check with its pin band. Its sign-off configuration reads build/lanes8.
lanes8_make=("${make_cmd[@]}" BUILD="$build/lanes8" VARIANT=lanes8)
step lanes8_signoff bash -c "${lanes8_make[*]} lanes8-src && signoff run signoff/gaeta_ser_lanes8.toml --only lock,design,bench \
  --out $build/ci/lanes8"
if step lanes8_place "${lanes8_make[@]}" place check-place; then
  step lanes8_equiv "${lanes8_make[@]}" equiv
  step lanes8_early signoff run signoff/gaeta_ser_lanes8.toml --early "$build/lanes8/place/gaeta_ser.def" --out "$build/ci/lanes8_early"
  step lanes8_floor "${lanes8_make[@]}" check-floorplan
else
  skip lanes8_equiv
  skip lanes8_early
  skip lanes8_floor
fi

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
