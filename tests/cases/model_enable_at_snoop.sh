#!/usr/bin/env bash
# The agent-enable model with the enable applied to the snoop as it leaves,
# instead of to the targets as they are formed, must fail: the tracker waits
# for an agent that is not snooped, or a snoop goes out with no target.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir="$root/build/model_cases"
mkdir -p "$case_dir"
sed -e '/^  targets := enabled(targets);$/d' \
  -e 's/targets := tracker\[t\]\.targets;/targets := enabled(tracker[t].targets);/' \
  "$root/model/sdir_agent_enable.m" > "$case_dir/sdir_agent_enable_at_snoop.m"
if [ "$(diff "$root/model/sdir_agent_enable.m" "$case_dir/sdir_agent_enable_at_snoop.m" | grep -c '^[<>]')" -ne 3 ]; then
  echo "model case: the two enable lines were not found"
  exit 1
fi

if "$root/model/run.sh" "$case_dir/sdir_agent_enable_at_snoop.m" | tee "$case_dir/at_snoop.log"; then
  echo "model case: the model with the enable at the snoop passed"
  exit 1
fi
grep -q "FAIL" "$case_dir/at_snoop.log"
echo "model case: the model with the enable at the snoop fails as expected"
