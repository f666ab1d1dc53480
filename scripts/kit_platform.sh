#!/bin/bash
# Platform on the updated kit
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: kit_platform.sh KIT_DIR PLATFORM_DIR OUT_DIR" >&2
  exit 2
fi
kit=$(realpath "$1")
platform=$(realpath "$2")
out=$3
rm -rf "$out"
mkdir -p "$out/lib/NLDM"

# Link the platform, except its Liberty, wire values and extraction rules
for entry in "$platform"/*; do
  name=$(basename "$entry")
  case $name in
    lib|setRC.tcl|rcx_patterns.rules) ;;
    *) ln -s "$entry" "$out/$name" ;;
  esac
done
cp "$kit/setRC.tcl" "$kit/rcx_patterns.rules" "$out/"

# Put each updated library under the platform's file name
# The flow names most libraries with .gz, so those are compressed again.
updated=0
for entry in "$platform"/lib/NLDM/*; do
  name=$(basename "$entry")
  source="$kit/lib/${name%.gz}"
  if [ ! -f "$source" ]; then
    ln -s "$entry" "$out/lib/NLDM/$name"
  elif [[ $name == *.gz ]]; then
    gzip -c -n "$source" > "$out/lib/NLDM/$name"
    updated=$((updated + 1))
  else
    cp "$source" "$out/lib/NLDM/$name"
    updated=$((updated + 1))
  fi
done
expected=$(ls "$kit"/lib/*.lib | wc -l)
if [ "$updated" -ne "$expected" ]; then
  echo "kit_platform: $updated of $expected updated libraries placed" >&2
  exit 1
fi
echo "kit_platform: $updated updated libraries in $out"
