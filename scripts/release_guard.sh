#!/usr/bin/env bash
# ============================================================================
# release_guard.sh
# Clone state at the start and end of a release
# ============================================================================
# release_guard.sh start|end RECORD
# start: fails on a clone with changes, else writes HEAD to RECORD.
# end: fails when HEAD differs from RECORD or the clone has changes.
set -euo pipefail

step=${1:?usage: release_guard.sh start|end RECORD}
record=${2:?usage: release_guard.sh start|end RECORD}
head=$(git rev-parse HEAD)
changes=$(git status --porcelain)

case $step in
    start)
        if [ -n "$changes" ]; then
            echo "release: the clone has changes at the start" >&2
            echo "$changes" >&2
            exit 1
        fi
        mkdir -p "$(dirname "$record")"
        echo "$head" > "$record"
        echo "release: commit $head, clone clean"
        ;;
    end)
        [ -s "$record" ] || { echo "release: $record is missing" >&2; exit 1; }
        started=$(cat "$record")
        if [ "$head" != "$started" ]; then
            echo "release: started at $started, now at $head" >&2
            exit 1
        fi
        if [ -n "$changes" ]; then
            echo "release: the clone changed while the release ran" >&2
            echo "$changes" >&2
            exit 1
        fi
        echo "release: still at commit $head, clone clean"
        ;;
    *)
        echo "usage: release_guard.sh start|end RECORD" >&2
        exit 2
        ;;
esac
