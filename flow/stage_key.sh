#!/bin/bash
# Stage key

set -euo pipefail

key=$1
shift

# Hash the files, then list the settings
manifest=$(
    while (($#)) && [[ $1 != -- ]]; do
        [[ -f $1 ]] || { echo "key: $1 is missing" >&2; exit 1; }
        echo "$(sha256sum < "$1" | cut -d ' ' -f 1)  $1"
        shift
    done
    (($#)) && shift
    for setting in "$@"; do
        echo "setting  $setting"
    done
)

# Leave an unchanged key alone. Make compares its date with the stage's
# database, so rewriting it would rebuild the stage.
if [[ -f $key ]] && [[ $(< "$key") == "$manifest" ]]; then
    exit 0
fi

# Name what changed and write the new key
mkdir -p "$(dirname "$key")"
if [[ -f $key ]]; then
    changed=$( (diff "$key" - <<< "$manifest" || true) | sed -n 's/^> [^ ]*  //p' | paste -s -d ' ')
    echo "key: $(basename "$key" .key) changed (${changed})"
else
    echo "key: $(basename "$key" .key) is new"
fi
echo "$manifest" > "$key.new"
mv "$key.new" "$key"
