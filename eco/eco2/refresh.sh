#!/bin/bash
# Writes the ECO's patches again against the files of the checkout's HEAD.
#
#   eco/eco2/refresh.sh            reapply each patch with offsets and fuzz, then rewrite it
#   eco/eco2/refresh.sh EDITED     rewrite each patch from a patched copy (EDITED/rtl, EDITED/tb)
#
# rtl.patch holds the changes under rtl/, bench.patch those under tb/. A hunk that
# no longer applies stops the script with the rejected hunks left in the
# scratch folder, to be merged by hand in a patched copy and written from it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
patches=(rtl.patch bench.patch)
declare -A scope=([rtl.patch]=rtl [bench.patch]=tb)
edited=${1:-}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if [ -n "$edited" ]; then
  edited=$(cd "$edited" && pwd)
fi

cd "$root"
mkdir -p "$scratch/base"
git archive HEAD rtl tb | tar -x -C "$scratch/base"

for name in "${patches[@]}"; do
  patch_file=eco/eco2/$name
  if [ -n "$edited" ]; then
    new=$edited
    files=$(cd "$edited" && find "${scope[$name]}" -type f | sort | while read -r file; do
      cmp -s "$file" "$scratch/base/$file" || echo "$file"
    done)
  else
    files=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file")
    new=$scratch/new
    rm -rf "$new"
    cp -r "$scratch/base" "$new"
    if ! patch -p1 -F3 --no-backup-if-mismatch -d "$new" < "$patch_file"; then
      trap - EXIT
      echo "refresh: $name does not apply to HEAD; rejected hunks are in $new" >&2
      exit 1
    fi
  fi
  output=$scratch/$name
  : > "$output"
  for file in $files; do
    old_path=$scratch/base/$file
    old_label=a/$file
    if [ ! -e "$old_path" ]; then
      old_path=/dev/null
      old_label=/dev/null
    fi
    diff -u --label "$old_label" --label "b/$file" "$old_path" "$new/$file" >> "$output" || [ $? -eq 1 ]
  done
  if cmp -s "$output" "$patch_file"; then
    echo "refresh: $name unchanged"
  else
    cp "$output" "$patch_file"
    echo "refresh: $name written"
  fi
done
