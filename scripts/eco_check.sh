#!/bin/bash
# Locked files of the patched copy
set -u

tree=${1:-build/eco/tree}
reference=${2:-.}

# List the checkout's testbench and limits files
mapfile -t locked < <(git -C "$reference" ls-files tb 'signoff/*.limits.toml')
if [ "${#locked[@]}" -eq 0 ]; then
    echo "eco_check: no testbench or limits files found in $reference"
    exit 1
fi
if [ ! -d "$tree" ]; then
    echo "eco_check: $tree does not exist, run make eco-tree"
    exit 1
fi

# Compare each one with the copy
failed=0
for file in "${locked[@]}"; do
    if [ ! -f "$tree/$file" ]; then
        echo "eco_check: $file is missing from the copy"
        failed=$((failed + 1))
    elif ! cmp -s "$reference/$file" "$tree/$file"; then
        echo "eco_check: $file differs in the copy"
        failed=$((failed + 1))
    fi
done

# Look for files that the copy adds
while IFS= read -r -d '' file; do
    file=${file#$tree/}
    if ! printf '%s\n' "${locked[@]}" | grep -qxF "$file"; then
        echo "eco_check: $file is new in the copy"
        failed=$((failed + 1))
    fi
done < <(find "$tree/tb" "$tree"/signoff/*.limits.toml -type f -print0 2>/dev/null)

if [ "$failed" -ne 0 ]; then
    echo "eco_check: FAIL, findings $failed, locked files ${#locked[@]}"
    exit 1
fi
echo "eco_check: PASS, ${#locked[@]} testbench and limits files are the same in the copy"
