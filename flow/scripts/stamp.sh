#!/bin/sh
# Stage stamps for the flow's results: a stage is redone when the content of
# its inputs, or of an earlier stage's, changes. Dates are not compared, since
# a fresh checkout makes every source newer than a kept result.
#
# stamp.sh WORK_DIR RESULTS_DIR PREFIX=FILE,FILE... PREFIX=FILE,...
# With STAMP_RECORD=1 the stamps are written for the results as they stand.
set -eu
work=$1
results=$2
shift 2
mkdir -p "$work" "$results"

chain=""
stale=0
first_done=""
for spec in "$@"; do
    prefix=${spec%%=*}
    files=$(echo "${spec#*=}" | tr ',' ' ')
    for file in $files; do
        [ -f "$file" ] || { echo "stamp.sh: no input $file" >&2; exit 1; }
    done
    # shellcheck disable=SC2086
    chain=$( (echo "$chain"; cat $files) | sha1sum | cut -c1-16)
    stamp="$work/inputs-$prefix"
    if [ "$stale" = 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$chain" ]; then
        first_done=1
        continue
    fi
    if [ "$stale" = 0 ] && [ "${STAMP_RECORD:-0}" != 1 ]; then
        echo "stamp.sh: inputs of stage $prefix changed, its results and later ones are removed"
    fi
    stale=1
    if [ "${STAMP_RECORD:-0}" = 1 ]; then
        echo "$chain" > "$stamp"
        first_done=1
        continue
    fi
    if [ -z "$first_done" ]; then
        rm -rf "${results:?}"/* "$work/objects"
    fi
    rm -f "$results/${prefix}"_* "$results/${prefix}".*
    echo "$chain" > "$stamp"
    first_done=1
done

# Whatever is kept is up to date: give it one time, later than the checkout
now=$(date +%s)
find "$results" "$work/objects" -type f -exec touch -d "@$now" {} + 2>/dev/null || true
