#!/usr/bin/env bash
# Run a project check on a bad input and pass only if the check itself rejects it
#
# Usage: scripts/expect_reject.sh REGEX COMMAND [ARG ...]
#
# Passes when COMMAND exits with a failure and prints a line that matches REGEX (grep -E),
# the check's own verdict for the fault that the bad input carries. A crash, a missing file or a
# check that stops before its verdict fails here, since none of them prints that line.
set -uo pipefail
if [ "$#" -lt 2 ]; then
  echo "expect_reject: usage: expect_reject.sh REGEX COMMAND [ARG ...]" >&2
  exit 2
fi
pattern=$1
shift
log=$(mktemp)
trap 'rm -f "$log"' EXIT
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  echo "expect_reject: FAIL, the check passed the bad input"
  exit 1
fi
if ! grep -Eq -- "$pattern" "$log"; then
  echo "expect_reject: FAIL, the check failed (status $status) without the verdict /$pattern/"
  exit 1
fi
echo "expect_reject: PASS, the check rejected the bad input (status $status): $(grep -E -m1 -- "$pattern" "$log")"
