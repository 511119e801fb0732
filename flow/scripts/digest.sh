#!/bin/sh
# Digest of every stage's database and of the final views, one line each,
# so that two runs of one commit can be compared with diff
#
# digest.sh RESULTS_DIR
set -eu
results=$1
cd "$results"
found=0
for file in $(ls -1 *.odb 2>/dev/null | sort -V) 6_final.def 6_final.v 6_final.spef 6_final.gds; do
    [ -f "$file" ] || continue
    printf '%-22s %s\n' "$file" "$(sha1sum "$file" | cut -c1-16)"
    found=1
done
[ "$found" = 1 ] || { echo "digest.sh: no database in $results" >&2; exit 1; }
