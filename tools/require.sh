#!/usr/bin/env bash
# ============================================================================
# require.sh
# Fails when a synthesis, layout or equivalence tool is missing
# ============================================================================
set -euo pipefail

status=0
for tool in gatesyn laypnr eqcheck; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "CI: required tool '$tool' is not installed" >&2
    status=1
  fi
done
exit $status
