#!/bin/bash
# Bad-input run of a check
# Usage: scripts/expect_failure.sh LOG REASON command [arguments ...]
set -u
if [ $# -lt 3 ]; then
  echo "expect_failure: usage: expect_failure.sh LOG REASON command [arguments ...]"
  exit 2
fi
log=$1
reason=$2
shift 2
mkdir -p "$(dirname "$log")"

# Run the check on the bad input and show its output
echo "expect_failure: running $* (must fail with: $reason)"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Succeed only on a failure for the expected reason
if [ "$status" -eq 0 ]; then
  echo "expect_failure: FAIL, the check passed on a bad input"
  exit 1
fi
if ! grep -Eq -- "$reason" "$log"; then
  echo "expect_failure: FAIL, the check failed (exit $status) but not with: $reason"
  exit 1
fi
echo "expect_failure: PASS, the check failed as it must (exit $status)"
