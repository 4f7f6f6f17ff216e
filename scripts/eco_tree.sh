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

# Read the series
# The model's patch must follow the RTL's, so name order is not used. A patch
# left out of the series, or a listed one that is missing, stops the copy.
mapfile -t series < <(grep -v -e '^#' -e '^[[:space:]]*$' "$root/eco/series")
if [ "${#series[@]}" -eq 0 ]; then
    echo "eco_tree: eco/series lists no patch"
    exit 1
fi
for patch in "$root"/eco/*.patch; do
    if ! printf '%s\n' "${series[@]}" | grep -qxF "$(basename "$patch")"; then
        echo "eco_tree: ${patch#"$root"/} is not listed in eco/series"
        exit 1
    fi
done

# Apply the patches in series order
# Fuzz is refused, so that a patch whose context has moved stops the copy.
for name in "${series[@]}"; do
    if [ ! -f "$root/eco/$name" ]; then
        echo "eco_tree: eco/series lists $name, which is not in eco/"
        exit 1
    fi
    echo "eco_tree: applying eco/$name"
    patch -d "$stage" -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < "$root/eco/$name"
done

# Update the copy where its content changed, so that dates follow content
# The patched model writes the copy's cases, so they are copied only once.
mkdir -p "$tree"
rsync -r --checksum --delete --exclude=/build --exclude=/tests/cases "$stage/" "$tree/"
[ -d "$tree/tests/cases" ] || cp -r "$stage/tests/cases" "$tree/tests/cases"

# Share the checkout's build folder
ln -sfn "$(realpath "$root/build")" "$tree/build"
echo "eco_tree: $tree holds the project with ${series[*]} applied"
