#!/bin/bash
# Patched copy of the project
set -euo pipefail

root=$(pwd)
tree=${1:-build/eco/tree}
stage=$(mktemp -d "${TMPDIR:-/tmp}/eco_tree.XXXXXX")
trap 'rm -rf "$stage"' EXIT

# Copy the checkout's tracked files, as they stand in the working tree
echo "eco_tree: copying the project"
git -C "$root" ls-files -z | while IFS= read -r -d '' file; do
    [ -e "$root/$file" ] && printf '%s\0' "$file"
done | rsync -a --from0 --files-from=- "$root/" "$stage/"

# Apply the change in the order of its patches
for patch in "$root"/eco/*.patch; do
    echo "eco_tree: applying ${patch#$root/}"
    patch -d "$stage" -p1 --forward --no-backup-if-mismatch -s < "$patch"
done

# Update the copy where its content changed, so that dates follow content
# The patched model writes the copy's cases, so they are copied only once.
mkdir -p "$tree"
rsync -r --checksum --delete --exclude=/build --exclude=/tests/cases "$stage/" "$tree/"
[ -d "$tree/tests/cases" ] || cp -r "$stage/tests/cases" "$tree/tests/cases"

# Share the checkout's build folder
ln -sfn "$(realpath "$root/build")" "$tree/build"
echo "eco_tree: $tree holds the patched project"
