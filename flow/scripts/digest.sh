#!/bin/sh
# Digest of every stage's database and of the final views, one line each,
# so that two runs of one commit can be compared with diff. The SPEF's
# date line and the GDS's library and structure dates are left out, since
# they change with every run.
#
# digest.sh RESULTS_DIR
set -eu
results=$1
cd "$results"

gds_digest() {
    python3 - "$1" <<'PYTHON'
import hashlib
import struct
import sys

data = bytearray(open(sys.argv[1], "rb").read())
position = 0
while position + 4 <= len(data):
    length, record = struct.unpack(">HB", data[position:position + 3])
    if length < 4:
        break
    # BGNLIB and BGNSTR carry two dates of six 16-bit fields
    if record in (0x01, 0x05):
        data[position + 4:position + length] = bytes(length - 4)
    position += length
print(hashlib.sha1(data).hexdigest()[:16])
PYTHON
}

found=0
for file in $(ls -1 *.odb 2>/dev/null | sort -V) 6_final.def 6_final.v 6_final.spef 6_final.gds; do
    [ -f "$file" ] || continue
    case $file in
        *.spef) digest=$(grep -v '^\*DATE' "$file" | sha1sum | cut -c1-16) ;;
        *.gds) digest=$(gds_digest "$file") ;;
        *) digest=$(sha1sum "$file" | cut -c1-16) ;;
    esac
    printf '%-26s %s\n' "$file" "$digest"
    found=1
done
[ "$found" = 1 ] || { echo "digest.sh: no database in $results" >&2; exit 1; }
