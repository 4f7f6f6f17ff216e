#!/bin/sh
# Stage key from input contents

# Rewrite the key only when the inputs' contents change, so that make's date
# check follows content.
set -e
key=$1
shift
mkdir -p "$(dirname "$key")"
sha256sum "$@" > "$key.new"
if cmp -s "$key.new" "$key"; then
    rm -f "$key.new"
else
    mv "$key.new" "$key"
    echo "stage key: $(basename "$key" .key) inputs changed"
fi
