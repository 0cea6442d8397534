#!/bin/bash
# Runs one bench of the project's own checks in poppy, in four states.
# Usage: tools/simulate.sh TOP FILE... [+PLUSARG...]
set -euo pipefail
top=$1
shift
threads=${THREADS:-2}
options=(--top "$top" --threads "$threads" --build-threads "$threads")
for define in ${SIM_DEFINES:-}; do
    options+=("+define+$define")
done
for folder in ${SIM_INCLUDES:-}; do
    options+=("+incdir+$folder")
done

# netlists: the cells' specify blocks hold zero delays only, and the register
# files' model errors on random shift data must not end the run, so the
# bench's own report decides
if [ "${SIM_GATES:-0}" = 1 ]; then
    options+=(-nospecify --error-exit 0)
fi

exec poppy sim "${options[@]}" "$@"
