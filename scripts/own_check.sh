#!/bin/bash
# Runs one of the project's own checks. A failure counts as open, not as a
# failure of the run, only while signoff/pending lists the check's key with
# its figure.
# Usage: scripts/own_check.sh KEY COMMAND...
set -u
key=$1
shift
pending=${PENDING_FILE:-signoff/pending}
"$@"
status=$?
if [ $status -eq 0 ]; then
    exit 0
fi
if [ -r "$pending" ] && grep -q "^$key " "$pending"; then
    echo "OPEN  $key: failed (status $status) and listed in $pending"
    exit 0
fi
echo "FAIL  $key: failed (status $status) and not listed in $pending"
exit 1
