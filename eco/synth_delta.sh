#!/bin/bash
# usage: synth_delta.sh RELEASED_SYNTH_STAT ECO_SYNTH_STAT
set -euo pipefail

for report in "$1" "$2"; do
  test -s "$report" || { echo "synth_delta: $report missing or empty"; exit 1; }
  grep -q "Chip area for top module" "$report" || { echo "synth_delta: $report has no top total"; exit 1; }
done

# local cells and area of each module, then the top's totals with its flops
summary() {
  awk '
    /^=== design hierarchy ===/ { section = 1; module = "" }
    /^=== .* ===$/ && !section { module = $2; gsub(/\\/, "", module) }
    module != "" && NF == 3 && $3 == "cells" { count[module] = $1 }
    /Chip area for module/ && module != "" { area[module] = $NF }
    section && /Count including submodules/ { block++ }
    section && block == 2 && NF == 3 && $3 == "cells" { cells = $1 }
    section && block == 2 && NF == 3 && $3 ~ /^(DFF|SDF|DHL|DLL|ASYNC)[A-Za-z0-9]*_ASAP7_/ { flops += $1 }
    /Chip area for top module/ { total = $NF }
    END {
      for (m in count) printf "module %s %s %s\n", m, count[m], area[m]
      printf "top %s %s %d\n", cells, total, flops
    }
  ' "$1"
}

released=$(summary "$1")
eco=$(summary "$2")

# Hierarchical synthesis keeps every module, yet a module whose RTL the patch leaves alone can be
# mapped differently, so the table shows where the difference lies.
printf "%-12s %9s %9s %7s %10s\n" module released eco cells area_um2
join <(echo "$released" | awk '$1 == "module" { print $2, $3, $4 }' | sort) \
     <(echo "$eco" | awk '$1 == "module" { print $2, $3, $4 }' | sort) |
  awk '$2 != $4 || $3 != $5 { printf "%-12s %9d %9d %+7d %+10.3f\n", $1, $2, $4, $4 - $2, $5 - $3 }'

top_released=$(echo "$released" | awk '$1 == "top"')
top_eco=$(echo "$eco" | awk '$1 == "top"')
echo "$top_released $top_eco" | awk '{
  printf "eco_added_cells %d eco_added_area_um2 %.2f flops %d\n", $6 - $2, $7 - $3, $8 - $4 }'
