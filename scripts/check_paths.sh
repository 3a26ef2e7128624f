#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_paths.sh : no machine folder in records and documents
# ---------------------------------------------------------------------------

# Records and documents name folders relative to the checkout. A path from
# the root of a machine's file system is a folder that no other checkout has.
set -u

if [ $# -eq 0 ]; then
    echo "check_paths: FAIL, no file or folder given"
    exit 1
fi

pattern='(^|[[:space:]`'"'"'"(=:,])/(var|work|tmp|home|opt|root|usr|mnt|srv|scratch|data|proj|nfs)(/|[[:space:]`'"'"'"),.]|$)'

files=()
for item in "$@"; do
    if [ -d "$item" ]; then
        while IFS= read -r file; do
            files+=("$file")
        done < <(find "$item" -type f \( -name '*.rst' -o -name '*.csv' -o -name '*.md' -o -name '*.txt' \) | sort)
    elif [ -f "$item" ]; then
        files+=("$item")
    else
        echo "check_paths: FAIL, $item is missing"
        exit 1
    fi
done
if [ ${#files[@]} -eq 0 ]; then
    echo "check_paths: FAIL, no record or document found in $*"
    exit 1
fi

hits=$(grep -nHE "$pattern" "${files[@]}")
status=$?
if [ $status -gt 1 ]; then
    echo "check_paths: FAIL, the files could not be read"
    exit 1
fi
if [ -n "$hits" ]; then
    echo "$hits"
    echo "check_paths: FAIL, $(echo "$hits" | wc -l) lines name a machine folder"
    exit 1
fi
echo "check_paths: PASS, ${#files[@]} files name no machine folder"
