#!/bin/sh
# Mirrors the flow's inputs (rtl/, flow/, constraints/) into a folder under build/, copying only files whose
# content differs and deleting files that are gone. The flow reads the mirror, so a fresh checkout, whose files
# all carry new dates, re-runs only the stages whose inputs changed in content.
# Usage: scripts/mirror_sources.sh DESTINATION
set -eu
dest=$1
mkdir -p "$dest"
for dir in rtl flow constraints; do
    [ -d "$dir" ] || { echo "mirror_sources: missing $dir" >&2; exit 1; }
    find "$dir" -type f | while read -r file; do
        mkdir -p "$dest/$(dirname "$file")"
        cmp -s "$file" "$dest/$file" || cp "$file" "$dest/$file"
    done
done
# Files no longer in the checkout
(cd "$dest" && find rtl flow constraints -type f) | while read -r file; do
    [ -f "$file" ] || rm -f "$dest/$file"
done
