#!/usr/bin/env bash
# Content stamp of a stage
set -euo pipefail

stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files+=("$1")
    shift
done
[ $# -gt 0 ] && shift

# hash the files by content and name, then the settings
new=$( {
    for file in "${files[@]}"; do
        if [ ! -f "$file" ]; then
            echo "stamp: missing input $file" >&2
            exit 1
        fi
        printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
    printf '%s\n' "$@"
} | sha256sum | cut -d' ' -f1 )

# Rewrite the stamp only when the hash moves, so that make sees a new date on a
# change of content alone.
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
    echo "stamp: $(basename "$stamp") changed"
fi
