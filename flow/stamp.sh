#!/usr/bin/env bash
# Content stamp of a build stage

set -euo pipefail

stamp=$1
shift
name=$(basename "$stamp" .stamp)
if [ $# -eq 0 ]; then
    echo "stamp $name: no input files given" >&2
    exit 1
fi

# Hash the inputs in name order
mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$fresh"' EXIT
if ! printf '%s\n' "$@" | LC_ALL=C sort -u | tr '\n' '\0' | xargs -0 sha256sum -- > "$fresh"; then
    echo "stamp $name: an input file cannot be read" >&2
    exit 1
fi

# Keep the stamp and its date while the content is the same
if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
    exit 0
fi

# Name the files that changed, then replace the stamp
if [ -f "$stamp" ]; then
    changed=$({ diff "$stamp" "$fresh" || true; } | sed -n 's/^[<>] [0-9a-f]*  //p' | LC_ALL=C sort -u | tr '\n' ' ')
    echo "stamp $name: changed ${changed% }"
else
    echo "stamp $name: new"
fi
chmod 644 "$fresh"
mv "$fresh" "$stamp"
trap - EXIT
