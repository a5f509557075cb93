#!/usr/bin/env bash
# usage: tb/known_miss.sh KEY   prints the reason tb/known_misses.txt gives for KEY, nothing if unlisted
awk -v key="$1" 'index($0, key " ") == 1 { print substr($0, length(key) + 2) }' "$(dirname "$0")/known_misses.txt"
