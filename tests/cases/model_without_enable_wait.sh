#!/usr/bin/env bash
# The agent-enable model with the write response sent at once must fail: a
# snoop formed before the write reaches the agent after it is powered down.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir="$root/build/model_cases"
mkdir -p "$case_dir"
sed 's/waits_for\[t\] := tracker\[t\]\.valid;/waits_for[t] := false;/' "$root/model/sdir_agent_enable.m" > "$case_dir/sdir_agent_enable_without_wait.m"
if cmp -s "$root/model/sdir_agent_enable.m" "$case_dir/sdir_agent_enable_without_wait.m"; then
  echo "model case: the write response wait was not found"
  exit 1
fi

if "$root/model/run.sh" "$case_dir/sdir_agent_enable_without_wait.m" | tee "$case_dir/without_wait.log"; then
  echo "model case: the model without the write response wait passed"
  exit 1
fi
grep -q "FAIL" "$case_dir/without_wait.log"
echo "model case: the model without the write response wait fails as expected"
