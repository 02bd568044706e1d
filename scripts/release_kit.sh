#!/usr/bin/env bash
# Derive the ASAP7 release kit: the installed platform without fakeram_256x128.
set -euo pipefail

source_dir=${1:-$FLOW_HOME/platforms/asap7}
kit_dir=${2:-build/kit/asap7}
withdrawn=fakeram_256x128

if [[ ! -f $source_dir/config.mk ]]; then
    echo "release_kit: no ASAP7 platform at $source_dir" >&2
    exit 1
fi

# Content hash of this script and of every source file
source_hash=$( {
    sha256sum "$0" | cut -d' ' -f1
    (cd "$source_dir" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum)
} | sha256sum | cut -d' ' -f1 )

if [[ -f $kit_dir/.release_hash && $(cat "$kit_dir/.release_hash") == "$source_hash" ]]; then
    echo "release_kit: $kit_dir is up to date ($source_hash)"
    exit 0
fi

staging=$kit_dir.staging
rm -rf "$staging"
trap 'rm -rf "$staging"' EXIT
mkdir -p "$staging"
cp -a "$source_dir/." "$staging/"
chmod -R u+w "$staging"

# Views named after the macro
removed=$(cd "$staging" && find . -type f -name "*${withdrawn}*" | LC_ALL=C sort)
for file in $removed; do
    rm -f "$staging/$file"
done

# Lists and configurations that name it
edited=""
while IFS= read -r -d '' file; do
    case $file in
        *.lef | *.lib | *.v | *.sv | *.gds | *.gz)
            echo "release_kit: $file describes $withdrawn beside other cells, which this script cannot split" >&2
            exit 1
            ;;
    esac
    sed -i "/\\b${withdrawn}\\b/d" "$file"
    edited+=" ${file#"$staging"/}"
done < <(grep -rlZ --binary-files=without-match -w "$withdrawn" "$staging" || true)

# Nothing may name the macro any more, compressed and binary views included
leftovers=$(grep -rla "$withdrawn" "$staging" || true)
while IFS= read -r -d '' file; do
    if zgrep -q "$withdrawn" "$file"; then
        leftovers+=" $file"
    fi
done < <(find "$staging" -type f -name '*.gz' -print0)
if [[ -n ${leftovers// /} ]]; then
    echo "release_kit: $withdrawn is still named in:$leftovers" >&2
    exit 1
fi
if [[ -z $removed ]]; then
    echo "release_kit: $source_dir has no view of $withdrawn, so it is not the platform we expect" >&2
    exit 1
fi

{
    echo "source $source_dir"
    echo "removed" $removed
    echo "edited${edited:- none}"
} > "$staging/.release_notes"
echo "$source_hash" > "$staging/.release_hash"

rm -rf "$kit_dir"
mv "$staging" "$kit_dir"
echo "release_kit: wrote $kit_dir ($source_hash)"
sed 's/^/release_kit:   /' "$kit_dir/.release_notes"
