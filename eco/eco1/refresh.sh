#!/bin/bash
# Writes the patches of ECO 1 again from a patched copy of the repository,
# against the files of this checkout or of the tree given second:
#   eco/eco1/refresh.sh build/eco1/src
# After a change to the base that the patches no longer fit, apply them to
# a copy by hand, mend the copy, and run this on it.
set -euo pipefail
folder=$(cd "$(dirname "$0")" && pwd)
copy=$(cd "$1" && pwd)
root=$(cd "${2:-$folder/../..}" && pwd)

declare -A patches=(
  [rtl]="rtl/lane/zsr_compressor.v rtl/lane/zsr_compress_width.v"
  [model]="model/zsr_format.py model/make_vectors.py model/test_model.py"
  [bench]="designs/zsr_lane.json tb/README.rst tb/zsr_tb.sv tb/zsr_tb_range_escape.svh tests/cases/make_range_escape.py"
)

for name in rtl model bench; do
  output=$folder/$name.patch
  : > "$output.new"
  for file in ${patches[$name]}; do
    if [ ! -e "$copy/$file" ]; then
      echo "refresh: $copy/$file is missing" >&2
      exit 1
    fi
    base=$root/$file
    label=a/$file
    if [ ! -e "$base" ]; then
      base=/dev/null
      label=/dev/null
    fi
    # diff exits 1 when the files differ
    diff -u --label "$label" --label "b/$file" "$base" "$copy/$file" >> "$output.new" || [ $? -eq 1 ]
  done
  mv "$output.new" "$output"
  echo "refresh: $output, $(grep -c '^@@' "$output") hunks"
done
