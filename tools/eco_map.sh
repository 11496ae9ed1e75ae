#!/bin/bash
# ============================================================================
#  eco_map.sh    ECO cones synthesized onto spare masters with gatesyn
# ============================================================================
#
# tools/eco_map.sh CONES BARRED NETLIST PERIOD_PS LIBERTY...

set -euo pipefail
cones=$1 barred=$2 netlist=$3 period=$4
shift 4

words=()
for lib in "$@"; do words+=(--lib "$lib"); done
while read -r cell; do
    [[ -n $cell ]] && words+=(--dont-use "$cell")
done < "$barred"

# Area first: the cones are a few levels deep, and each cell is a spare
gatesyn --top eco_cones "${words[@]}" --goal area --effort 4 --period "$period" -o "$netlist" "$cones"
