#!/usr/bin/env bash
# The message model with the spill fence taken out must fail: a fill then reads
# DRAM ahead of an older spill of the same line.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir="$root/build/model_cases"
mkdir -p "$case_dir"
sed 's/pft\[p\]\.fence := spill_count;/pft[p].fence := 0;/' "$root/model/sdir_messages.m" > "$case_dir/sdir_messages_without_fence.m"
if cmp -s "$root/model/sdir_messages.m" "$case_dir/sdir_messages_without_fence.m"; then
  echo "model case: the fence line was not found"
  exit 1
fi

if "$root/model/run.sh" "$case_dir/sdir_messages_without_fence.m" | tee "$case_dir/without_fence.log"; then
  echo "model case: the model without the fence passed"
  exit 1
fi
grep -q "FAIL" "$case_dir/without_fence.log"
echo "model case: the model without the fence fails as expected"
