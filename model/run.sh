#!/usr/bin/env bash
# Usage: model/run.sh [MODEL.m ...]
# Checks the protocol models with Rumur, the three models of the repository by
# default. Exits non-zero when a model fails, is undecided or runs out of time.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
limit=300
threads=4

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 2
  fi
done

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root/model/sdir_messages.m" "$root/model/sdir_pipeline.m" "$root/model/sdir_agent_enable.m")
fi

mkdir -p "$build"
failed=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log="$build/$name.log"

  rumur --quiet --colour off --threads "$threads" --deadlock-detection stuck \
    --output "$build/$name.c" "$model"
  gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  start=$(date +%s)
  code=0
  timeout "$limit" "$build/$name" > "$log" 2>&1 || code=$?
  seconds=$(( $(date +%s) - start ))

  counts=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)
  states=$(echo "$counts" | awk '{print $1}')
  rules=$(echo "$counts" | awk '{print $3}')

  if [ "$code" -eq 124 ]; then
    verdict="timed out after $limit s"
  elif [ "$code" -eq 0 ] && grep -q 'No error found' "$log"; then
    verdict="pass"
  elif grep -q 'error(s) found' "$log"; then
    reason=$(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
    verdict="FAIL: ${reason:-see $log}"
  else
    verdict="undecided (exit $code)"
  fi

  printf '%-18s states %-9s rules %-10s seconds %-4s %s\n' \
    "$name" "${states:--}" "${rules:--}" "$seconds" "$verdict"

  if [ "$verdict" != "pass" ]; then
    failed=1
  fi
done

exit "$failed"
