#!/usr/bin/env bash
# Writes the key of one flow stage: the settings in its environment, the key of the stage whose
# database it reads, and the content hash of every file that it reads. The file is written only
# when that content differs from the stored key, so that make, which compares the stage's output
# with its key file, redoes the stage when what it reads has changed and never because a file
# was checked out again or touched.
#
#   stage_key.sh KEY_FILE "ENV SETTINGS" UPSTREAM_KEY_FILE|"" FILE...
#
# A file that is missing fails the key, and so the stage.
set -euo pipefail
key=$1 settings=$2 upstream=$3
shift 3
mkdir -p "$(dirname "$key")"
new=$(mktemp "$key.XXXXXX")
trap 'rm -f "$new"' EXIT
{
    echo "# Stage key written by flow/lib/stage_key.sh; the stage is redone when this text changes."
    echo "settings: $settings"
    if [ -n "$upstream" ]; then
        [ -s "$upstream" ] || { echo "stage_key: no key $upstream" >&2; exit 1; }
        echo "input: $(sha256sum < "$upstream" | cut -d' ' -f1) $(basename "$upstream" .key)"
    fi
    for file in "$@"; do
        [ -f "$file" ] || { echo "stage_key: $key reads $file, which is missing" >&2; exit 1; }
        echo "file: $(sha256sum < "$file" | cut -d' ' -f1) $file"
    done
} > "$new"
if [ -f "$key" ] && cmp -s "$new" "$key"; then
    exit 0
fi
if [ -f "$key" ]; then
    echo "stage key changed: $(basename "$key" .key)"
    diff "$key" "$new" | sed -n 's/^> /  now /p' || true
fi
mv "$new" "$key"
trap - EXIT
