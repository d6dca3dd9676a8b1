#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# apply_revision.sh  Copy of a source folder with a revision patch applied
# ----------------------------------------------------------------------------
# Usage: apply_revision.sh SOURCE PATCH TARGET. SOURCE (rtl or tb) is copied
# to TARGET/SOURCE and PATCH is applied there with -p1. The patch must touch
# files of SOURCE alone and apply exactly, with no fuzz and no offset, or the
# copy is removed and the script exits 1.
set -euo pipefail

source_dir=$1
patch_file=$(realpath "$2")
target=$3

fail() {
    echo "FAIL $patch_file: $1"
    rm -rf "${target:?}/$source_dir"
    exit 1
}

[ -d "$source_dir" ] || fail "no folder $source_dir"
if grep -E '^\+\+\+ ' "$patch_file" | grep -v -E "^\+\+\+ b/$source_dir/" | grep -q .; then
    fail "touches files outside $source_dir/"
fi

rm -rf "${target:?}/$source_dir"
mkdir -p "$target/$source_dir"
cp -r "$source_dir/." "$target/$source_dir/"

log=$target/$source_dir.patch.log
if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d "$target" -i "$patch_file" > "$log" 2>&1; then
    cat "$log"
    fail "does not apply"
fi
if grep -q -E -i 'offset|fuzz|hunk .* ignored|already applied' "$log"; then
    cat "$log"
    fail "applies only with offset or fuzz"
fi
sed 's/^/  /' "$log"
echo "PASS $patch_file: applied to $target/$source_dir"
