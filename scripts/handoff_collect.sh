#!/bin/bash
# ============================================================================
# handoff_collect.sh  Hand-off folder with its checks and manifest
# ============================================================================

set -u

# Arguments: folder, how the results were made, then SOURCE=DESTINATION
folder=$1
how=$2
shift 2

# Every file first, so that a missing one stops the hand-off before copying
missing=0
for pair in "$@"; do
    source=${pair%%=*}
    if [ ! -s "$source" ]; then
        echo "handoff: missing $source"
        missing=$((missing + 1))
    fi
done
if [ $missing -gt 0 ]; then
    echo "handoff: FAIL, $missing of $# files missing"
    exit 1
fi

rm -rf "$folder"
mkdir -p "$folder"
for pair in "$@"; do
    destination=$folder/${pair#*=}
    mkdir -p "$(dirname "$destination")"
    cp "${pair%%=*}" "$destination" || { echo "handoff: FAIL, copy to $destination"; exit 1; }
done

# Checks of the copies
map=$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map
status=0
"$PYTHON_EXE" scripts/handoff_gds.py \
    --top jrx_top "$folder/jrx_top/jrx_top.gds" "$HANDOFF_TOP_MANIFEST" \
    --partition jrx_link "$folder/jrx_link/jrx_link.gds" "$HANDOFF_LINK_MANIFEST" || status=1
for level in jrx_link jrx_top; do
    "$PYTHON_EXE" scripts/handoff_pins.py --lef "$folder/$level/$level.lef" \
        --gds "$folder/$level/$level.gds" --map "$map" --cell $level || status=1
done
if [ $status -ne 0 ]; then
    echo "handoff: FAIL, the collected files do not pass their checks"
    exit 1
fi

# Manifest. The tree counts as dirty when git lists any change or new file.
commit=$(git rev-parse HEAD) || { echo "handoff: FAIL, no git commit"; exit 1; }
if [ -n "$(git status --porcelain)" ]; then
    commit=$commit-dirty
fi
manifest=$folder/MANIFEST
{
    echo "# Divot-JRX hand-off"
    echo "# commit    $commit"
    echo "# results   $how"
    echo "# columns   sha256, bytes, commit, file"
    (cd "$folder" && find . -type f ! -name 'MANIFEST*' -printf '%P\n' | sort) | while read -r file; do
        sum=$(sha256sum "$folder/$file" | cut -d' ' -f1)
        size=$(stat -c %s "$folder/$file")
        printf '%s  %10d  %s  %s\n' "$sum" "$size" "$commit" "$file"
    done
} > "$manifest.new"
mv "$manifest.new" "$manifest"
echo "handoff: PASS, $# files in $folder, commit $commit"
