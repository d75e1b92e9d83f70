#!/bin/sh
set -eu

top=$1
log=$2
files=$3
threads=$4
shift 4

if [ ! -s "$files" ]; then
    echo "sim: file list $files is missing or empty" >&2
    exit 5
fi
while read -r source; do
    if [ ! -e "$source" ]; then
        echo "sim: $source is missing" >&2
        exit 5
    fi
done < "$files"

# two states, compiled, as the sign-off command's bench runs; concurrent assertions sample
# their disable condition here, where the four-state run evaluates it in the current cycle
build=$(dirname "$log")/compiled
rm -rf "$build"
poppy verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    --timescale 1ns/1ps -j "$threads" -Mdir "$build" -f "$files" > "$log" 2>&1
"$build/V$top" "$@" >> "$log" 2>&1
