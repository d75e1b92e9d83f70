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

# four states; cells and netlists run without their timing, as zero-delay logic
poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
