#!/usr/bin/env bash
# Fails when a stage log shows a warning of the given pattern, or when a log is missing.
set -u
pattern=$1
shift
status=0
for log in "$@"; do
    if [[ ! -s $log ]]; then
        echo "check_flow_logs: missing log $log"
        status=1
        continue
    fi
    if grep -E -- "$pattern" "$log"; then
        echo "check_flow_logs: $log has the warnings above"
        status=1
    fi
done
exit $status
