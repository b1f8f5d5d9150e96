#!/bin/sh
# Case file $1 of the set in $2 takes the expected results of the same case in the set in $3
set -eu
header_and_stimulus=2304
head -n "$header_and_stimulus" "$2/$1" > "$2/$1.tmp"
tail -n "+$((header_and_stimulus + 1))" "$3/$1" >> "$2/$1.tmp"
mv "$2/$1.tmp" "$2/$1"
