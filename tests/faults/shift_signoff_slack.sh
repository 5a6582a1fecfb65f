#!/usr/bin/env bash
# Deliberate test bug: sign-off's worst setup slack raised by 0.1 ns
set -euo pipefail

# Copy a sign-off run's timing tables and raise the worst func setup slack at
# the slow corner, which make slack-agreement must then fail on
source_dir=${1:?usage: shift_signoff_slack.sh SIGNOFF_DIR FAULT_DIR}
fault_dir=${2:?usage: shift_signoff_slack.sh SIGNOFF_DIR FAULT_DIR}
for table in "$source_dir"/timing/*/*/sta.tsv; do
  relative=${table#"$source_dir"/}
  mkdir -p "$fault_dir/$(dirname "$relative")"
  cp "$table" "$fault_dir/$relative"
done
table=$fault_dir/timing/func/slow_1p08V_125C/sta.tsv
endpoint=$(awk -F'\t' '$1 == "slack" && $2 == "max" && $3 == "setup" && (worst == "" || $5 + 0 < worst) { worst = $5 + 0; name = $6 } END { print name }' "$table")
awk -F'\t' -v OFS='\t' -v endpoint="$endpoint" \
  '$1 == "slack" && $2 == "max" && $3 == "setup" && $6 == endpoint { $5 = sprintf("%.6f", $5 + 0.1) } { print }' \
  "$table" > "$table.new"
mv "$table.new" "$table"
echo "fault: raised the func/slow setup slack of $endpoint by 0.1 ns in $fault_dir"
