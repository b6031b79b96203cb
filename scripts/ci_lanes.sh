#!/usr/bin/env bash
set -uo pipefail

logs=
first=
while [ $# -gt 0 ]; do
  case $1 in
    --logs) logs=$2; shift 2;;
    --first) first=$2; shift 2;;
    *) break;;
  esac
done
if [ -z "$logs" ] || [ $# -eq 0 ]; then
  echo "ci: FAIL, give --logs and at least one lane"
  exit 2
fi
make_command=${MAKE:-make}

# LANES
lane_names=()
lane_steps=()
for lane in "$@"; do
  lane_names+=("${lane%%:*}")
  lane_steps+=("${lane#*:}")
done

# A step in two lanes would run twice at once in one build folder.
declare -A lane_of
steps=()
for step in $first; do
  lane_of[$step]=first
  steps+=("$step")
done
for index in "${!lane_names[@]}"; do
  for step in ${lane_steps[$index]}; do
    if [ -n "${lane_of[$step]:-}" ]; then
      echo "ci: FAIL, step $step stands in lanes ${lane_of[$step]} and ${lane_names[$index]}"
      exit 2
    fi
    lane_of[$step]=${lane_names[$index]}
    steps+=("$step")
  done
done

rm -rf "$logs"
mkdir -p "$logs"

# STEPS
# Each step writes its own log, and one line when it ends. The lanes take
# the patched sources as made, which the first steps make alone.
run_step() {
  local lane=$1 step=$2 start status seconds verdict
  start=$(date +%s)
  status=0
  $make_command --no-print-directory "$step" CI_SOURCES_MADE=1 > "$logs/$step.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  echo "$status $seconds" > "$logs/$step.result"
  verdict=pass
  [ "$status" -eq 0 ] || verdict=FAIL
  printf 'ci: %-28s %-4s %5d s  lane %s\n' "$step" "$verdict" "$seconds" "$lane"
}

echo "ci: load $(cut -d ' ' -f 1-3 /proc/loadavg) on $(nproc) cores at the start"
start=$(date +%s)
for step in $first; do
  run_step first "$step"
done

lane_pids=()
for index in "${!lane_names[@]}"; do
  (
    for step in ${lane_steps[$index]}; do
      run_step "${lane_names[$index]}" "$step"
    done
  ) &
  lane_pids+=($!)
done
wait "${lane_pids[@]}"
total=$(( $(date +%s) - start ))
echo "ci: load $(cut -d ' ' -f 1-3 /proc/loadavg) at the end"

# LOGS
for step in "${steps[@]}"; do
  read -r status seconds < "$logs/$step.result" 2>/dev/null || { status=none; seconds=0; }
  echo
  echo "==== $step, lane ${lane_of[$step]}, exit $status, $seconds s ===="
  cat "$logs/$step.log" 2>/dev/null || echo "ci: no log for $step"
done

# SUMMARY
echo
printf '%-28s %-8s %6s  %s\n' step lane seconds result
passed=0
failed=0
failed_steps=()
for step in "${steps[@]}"; do
  read -r status seconds < "$logs/$step.result" 2>/dev/null || { status=none; seconds=0; }
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
    result="FAIL, exit $status"
  fi
  printf '%-28s %-8s %6d  %s\n' "$step" "${lane_of[$step]}" "$seconds" "$result"
done
for step in "${failed_steps[@]}"; do
  echo
  echo "ci: $step failed, last lines of $logs/$step.log:"
  tail -n 40 "$logs/$step.log" 2>/dev/null
done
echo
echo "ci: $total s from the first step to the last"
for step in "${failed_steps[@]}"; do
  echo "ci: $step failed"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
