#!/usr/bin/env bash
# Writes eco/release-1.3/NAME.patch: the difference between the 1.1 copy that
# make eco-src builds and a working copy of release 1.3, over the given paths.
#   eco/release-1.3/diff.sh NAME COPY PATH...    for example: eco/release-1.3/diff.sh rtl /tmp/work rtl
# BASE overrides the 1.1 copy (default build/eco/src).
set -eu -o pipefail
name=$1
copy=$2
shift 2
base=${BASE:-build/eco/src}
test -f "$base/.applied" || { echo "the 1.1 copy $base is missing: run make eco-src"; exit 1; }
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
mkdir -p "$scratch/a" "$scratch/b"
for path in "$@"; do
    (cd "$base" && cp -r --parents "$path" "$scratch/a/")
    (cd "$copy" && cp -r --parents "$path" "$scratch/b/")
done
status=0
# file times are left out of the headers, so a patch changes only with its content
(cd "$scratch" && LC_ALL=C diff -ruN a b) | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' > "eco/release-1.3/$name.patch" || status=$?
if [ "$status" -gt 1 ]; then
    echo "diff failed"
    exit 1
fi
if [ ! -s "eco/release-1.3/$name.patch" ]; then
    rm "eco/release-1.3/$name.patch"
    echo "no difference: eco/release-1.3/$name.patch removed"
else
    echo "eco/release-1.3/$name.patch: $(grep -c '^+++ ' "eco/release-1.3/$name.patch") files"
fi
