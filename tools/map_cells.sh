#!/usr/bin/env bash
# Synthesis of one small module onto a given set of cells: every other cell of the libraries is barred.
# map_cells.sh --top T --out NET.v --log LOG --cells "CELL.." --libs "LIB.." SOURCE.v
set -euo pipefail

while [ $# -gt 1 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --cells) cells=$2; shift 2 ;;
    --libs) libs=$2; shift 2 ;;
    *) echo "map_cells.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
source_file=$1

barred=()
for lib in $libs; do
  for cell in $( (zcat -f "$lib") | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p'); do
    case " $cells " in
      *" $cell "*) ;;
      *) barred+=(--dont-use "$cell") ;;
    esac
  done
done
[ ${#barred[@]} -gt 0 ] || { echo "map_cells.sh: no cell read from $libs" >&2; exit 2; }

lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
"${GATESYN:-gatesyn}" --top "$top" "${lib_args[@]}" "${barred[@]}" --threads 1 -o "$out" "$source_file" > "$log" 2>&1 || \
  { tail -20 "$log" >&2; exit 1; }
grep -q 'PROOF-001.*proved' "$log" || { echo "map_cells.sh: synthesis did not prove its netlist" >&2; exit 1; }
