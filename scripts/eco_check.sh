#!/bin/bash
# Patched copy against the checkout
set -u

tree=${1:-build/eco/tree}
reference=${2:-.}
findings=0

report() {
    echo "eco_check: $*"
    findings=$((findings + 1))
}

# List the checkout's files
mapfile -t tracked < <(git -C "$reference" ls-files)
mapfile -t locked < <(git -C "$reference" ls-files tb 'signoff/*.limits.toml')
if [ "${#tracked[@]}" -eq 0 ] || [ "${#locked[@]}" -eq 0 ]; then
    echo "eco_check: FAIL, no tracked, testbench or limits files found in $reference"
    exit 1
fi
if [ ! -d "$tree" ]; then
    echo "eco_check: FAIL, $tree does not exist, run make eco-tree"
    exit 1
fi

# Name the files that the patches touch, with /dev/null for an added or removed file
# A patch line reads "--- a/PATH" or "+++ b/PATH", with a date after a tab in
# some diff programs.
patches=("$reference"/eco/*.patch)
if [ ! -f "${patches[0]}" ]; then
    echo "eco_check: FAIL, no patch in $reference/eco"
    exit 1
fi
mapfile -t named < <(sed -n 's/^\(---\|+++\) \([^\t]*\).*/\2/p' "${patches[@]}" \
    | grep -v '^/dev/null$' | sed 's|^[^/]*/||' | sort -u)
if [ "${#named[@]}" -eq 0 ]; then
    echo "eco_check: FAIL, the patches name no file"
    exit 1
fi
echo "eco_check: the patches name ${named[*]}"
declare -A is_named is_tracked is_locked
for file in "${named[@]}"; do is_named[$file]=1; done
for file in "${tracked[@]}"; do is_tracked[$file]=1; done
for file in "${locked[@]}"; do is_locked[$file]=1; done

# Keep the testbench and limits as the checkout has them
for file in "${locked[@]}"; do
    if [ -n "${is_named[$file]:-}" ]; then
        report "$file is locked, but a patch changes it"
    fi
    if [ ! -f "$tree/$file" ]; then
        report "$file is missing from the copy"
    elif ! cmp -s "$reference/$file" "$tree/$file"; then
        report "$file differs in the copy"
    fi
done
while IFS= read -r -d '' file; do
    file=${file#"$tree"/}
    if [ -z "${is_locked[$file]:-}" ]; then
        report "$file is new in the copy"
    fi
done < <(find "$tree/tb" "$tree"/signoff/*.limits.toml -type f -print0 2>/dev/null)

# Allow changes only in the files that the patches name
# The copy's cases are written by its own model and judged by make eco-cases-same.
compared=${#locked[@]}
for file in "${tracked[@]}"; do
    case $file in tests/cases/*) continue ;; esac
    [ -n "${is_locked[$file]:-}" ] && continue
    compared=$((compared + 1))
    if [ -n "${is_named[$file]:-}" ]; then
        if [ -f "$tree/$file" ] && cmp -s "$reference/$file" "$tree/$file"; then
            report "$file is named by a patch, but is the same in the copy"
        fi
    elif [ ! -f "$tree/$file" ]; then
        report "$file is missing from the copy"
    elif ! cmp -s "$reference/$file" "$tree/$file"; then
        report "$file differs in the copy, but no patch names it"
    fi
done

# Look for files that only the copy holds
while IFS= read -r -d '' file; do
    file=${file#"$tree"/}
    if [ -z "${is_tracked[$file]:-}" ] && [ -z "${is_named[$file]:-}" ] && [ -z "${is_locked[$file]:-}" ]; then
        case $file in tb/*|signoff/*.limits.toml) ;; *) report "$file is in the copy, but neither in the checkout nor named by a patch" ;; esac
    fi
done < <(find "$tree" \( -path "$tree/build" -o -path "$tree/tests/cases" -o -name __pycache__ \) -prune \
    -o -type f -print0)

if [ "$findings" -ne 0 ]; then
    echo "eco_check: FAIL, $compared files compared, findings: $findings"
    exit 1
fi
echo "eco_check: PASS, $compared files compared: the ${#locked[@]} testbench and limits files are the same," \
    "and only the ${#named[@]} files that the patches name differ"
