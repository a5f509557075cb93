#!/usr/bin/env bash
# usage: tb/known_miss.sh KEY   prints the reason tb/known_misses.txt gives for KEY, nothing if unlisted
# A line is the key, a tab and the reason. Keys of unit runs hold spaces, so a
# space cannot end them.
awk -F '\t' -v key="$1" '$1 == key { print $2 }' "$(dirname "$0")/known_misses.txt"
