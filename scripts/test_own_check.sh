#!/bin/bash
# own_check.sh must fail on a failing check that the pending list leaves out,
# and pass one that it lists.
set -u
work=build/own_check_selftest
mkdir -p "$work"
printf 'listed_key               a figure\n' > "$work/pending"
status=0
if PENDING_FILE=$work/pending scripts/own_check.sh other_key false > "$work/unlisted.log"; then
    echo "FAIL  own_check selftest: an unlisted failing check passed"
    status=1
else
    echo "PASS  own_check selftest: an unlisted failing check fails"
fi
if PENDING_FILE=$work/pending scripts/own_check.sh listed_key false > "$work/listed.log"; then
    echo "PASS  own_check selftest: a listed failing check is open"
else
    echo "FAIL  own_check selftest: a listed failing check failed"
    status=1
fi
if PENDING_FILE=$work/missing scripts/own_check.sh listed_key false > "$work/missing.log"; then
    echo "FAIL  own_check selftest: a failing check passed without a pending list"
    status=1
else
    echo "PASS  own_check selftest: without a pending list a failing check fails"
fi
exit $status
