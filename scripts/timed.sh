#!/bin/bash
set -o pipefail
record=$1
stage=$2
shift 2
start=$(date +%s.%N)
"$@"
status=$?
end=$(date +%s.%N)
mkdir -p "$(dirname "$record")"
awk -v stage="$stage" -v start="$start" -v end="$end" -v status="$status" \
    'BEGIN { printf "%s %.1f %s\n", stage, end - start, status == 0 ? "ok" : "failed" }' >> "$record"
exit $status
