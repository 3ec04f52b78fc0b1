#!/usr/bin/env bash
# ============================================================================
# wall_time.sh
# Wall time of one make signoff step
# ============================================================================
# wall_time.sh LOG NAME COMMAND...
# Runs COMMAND, appends 'NAME SECONDS EXIT' to LOG and exits as COMMAND did.
set -uo pipefail

log=${1:?usage: wall_time.sh LOG NAME COMMAND...}
name=${2:?usage: wall_time.sh LOG NAME COMMAND...}
shift 2
[ $# -gt 0 ] || { echo "wall_time: no command for $name" >&2; exit 2; }

mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@"
status=$?
printf '%-24s %6d s  exit %d\n' "$name" $(( $(date +%s) - start )) "$status" >> "$log"
exit $status
