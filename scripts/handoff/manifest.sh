#!/usr/bin/env bash
# ============================================================================
# manifest.sh
# MD5 sums and source commit of the handed-off files
# ============================================================================
# manifest.sh HANDOFF_DIR BUILD_ROOT FILE...
set -euo pipefail

handoff=${1:?usage: manifest.sh HANDOFF_DIR BUILD_ROOT FILE...}
build=${2:?usage: manifest.sh HANDOFF_DIR BUILD_ROOT FILE...}
shift 2

for file in "$@"; do
    [ -s "$file" ] || { echo "manifest: $file is missing or empty" >&2; exit 1; }
done

commit=$(git rev-parse HEAD)
changes=$(git status --porcelain)
if [ -z "$changes" ]; then
    tree="clean"
else
    tree="dirty, $(echo "$changes" | wc -l) paths differ from $commit"
fi

manifest="$handoff/MANIFEST.txt"
{
    echo "# Badile-FSC hand-off views"
    echo "commit   $commit"
    echo "tree     $tree"
    echo "build    $build"
    echo "written  $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    if [ -n "$changes" ]; then
        echo "$changes" | sed -E 's/^(..) /changed  \1  /'
    fi
    echo
    cd "$handoff"
    md5sum "${@#$handoff/}"
} > "$manifest.new"
mv "$manifest.new" "$manifest"
echo "manifest: $manifest, $# files, tree $tree"
