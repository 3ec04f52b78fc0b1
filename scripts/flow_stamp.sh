#!/usr/bin/env bash
# ============================================================================
# flow_stamp.sh
# Content hash stamp for make rules
# ============================================================================
# flow_stamp.sh STAMP FILE...
# Writes the hash of the files' contents, in the order given, to STAMP, and
# leaves STAMP untouched when it already holds that hash, so that a rule
# that depends on STAMP reruns only when an input's content changes. Paths
# are left out, so a second checkout that shares the build reuses every
# stage whose inputs are equal.
set -euo pipefail

stamp=${1:?usage: flow_stamp.sh STAMP FILE...}
shift

for file in "$@"; do
    [ -f "$file" ] || { echo "flow_stamp: $file is missing" >&2; exit 1; }
done

mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    sha256sum < "$file"
done | sha256sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
