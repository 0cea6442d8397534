#!/bin/bash
# Stops with the name of the first tool of the flow that is not installed.
set -euo pipefail
for command in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$command" > /dev/null; then
        echo "CI: $command is not installed" >&2
        exit 1
    fi
done
