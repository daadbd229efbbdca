#!/bin/bash
# Writes the first FRACTION of a SPEF, cut after the last whole net, so that it still reads
# without an error: truncate.sh IN OUT FRACTION
set -euo pipefail
in=$1 out=$2 fraction=$3
size=$(stat -c %s "$in")
mkdir -p "$(dirname "$out")"
head -c "$(python3 -c "print(int($size * $fraction))")" "$in" | awk '
  { lines[NR] = $0 }
  $1 == "*END" { last = NR }
  END { for (i = 1; i <= last; i++) print lines[i] }' > "$out"
