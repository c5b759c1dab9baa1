#!/bin/bash
# Two databases byte for byte

set -u
if [ $# -ne 2 ]; then
    echo "same-database: usage: same_database.sh BASE FINAL"
    exit 2
fi
for file in "$1" "$2"; do
    test -s "$file" || { echo "same-database: FAIL, $file is missing or empty"; exit 1; }
done
if cmp -s "$1" "$2"; then
    echo "same-database: PASS, $2 equals $1 ($(stat -c %s "$2") bytes, sha256 $(sha256sum < "$2" | cut -c1-16))"
else
    echo "same-database: FAIL, $2 differs from $1 at byte $(cmp "$1" "$2" | awk '{print $5}' | tr -d ,)"
    exit 1
fi
