#!/usr/bin/env bash
# ============================================================================
# no_unmatched.sh   Fail a stage log whose constraints match nothing
# ============================================================================

# OpenSTA only warns when a name in the constraints matches no object
log=${1:?stage log}
[[ -f $log ]] || { echo "no_unmatched.sh: $log is missing" >&2; exit 1; }
if grep -E "\[WARNING STA-[0-9]+\] ([a-z ]+ '[^']+' not found|no valid objects)" "$log"; then
  echo "$log: a constraint matches nothing" >&2
  exit 1
fi
