#!/bin/sh
# Content stamp of a stage's inputs

# Rewrite the stamp only when the content of the files, or the settings
# after "--", changed, so that make redoes a stage on a change of content
# and never on a change of date alone.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

digest=$(
    words=0
    for item in "$@"; do
        if [ "$item" = "--" ]; then
            words=1
        elif [ $words = 1 ]; then
            printf 'word %s\n' "$item"
        elif [ -f "$item" ]; then
            printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
        else
            echo "stamp: missing input $item" >&2
            echo missing
        fi
    done | sha256sum | cut -d' ' -f1
)

for item in "$@"; do
    [ "$item" = "--" ] && break
    [ -f "$item" ] || exit 1
done

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
echo "$digest" > "$stamp"
echo "stamp: $stamp changed"
