#!/usr/bin/env bash
# Writes eco/NAME.patch: the difference between the released files and a
# working copy of release 1.1, over the given paths.
#   eco/diff.sh NAME COPY PATH...      for example: eco/diff.sh rtl /tmp/work rtl
set -eu -o pipefail
name=$1
copy=$2
shift 2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
mkdir -p "$scratch/a" "$scratch/b"
for path in "$@"; do
    cp -r --parents "$path" "$scratch/a/"
    (cd "$copy" && cp -r --parents "$path" "$scratch/b/")
done
status=0
# file times are left out of the headers, so a patch changes only with its content
(cd "$scratch" && LC_ALL=C diff -ruN a b) | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' > "eco/$name.patch" || status=$?
if [ "$status" -gt 1 ]; then
    echo "diff failed"
    exit 1
fi
if [ ! -s "eco/$name.patch" ]; then
    rm "eco/$name.patch"
    echo "no difference: eco/$name.patch removed"
else
    echo "eco/$name.patch: $(grep -c '^+++ ' "eco/$name.patch") files"
fi
