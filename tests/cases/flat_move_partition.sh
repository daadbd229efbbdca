#!/bin/bash
# Copies a top DEF with one partition moved along x: move.sh IN OUT INSTANCE DX_DBU
set -euo pipefail
in=$1 out=$2 instance=$3 dx=$4
mkdir -p "$(dirname "$out")"
awk -v name="$instance" -v dx="$dx" '
  $1 == "-" && $2 == name && $4 == "+" && ($5 == "FIXED" || $5 == "PLACED") { $7 = $7 + dx; moved++ }
  { print }
  END { if (moved != 1) { print "no placed instance " name > "/dev/stderr"; exit 1 } }' "$in" > "$out"
