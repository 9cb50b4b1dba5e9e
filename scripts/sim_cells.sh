#!/bin/sh
# =============================================================================
# sim_cells.sh : cell models of every Vt flavour for netlist simulation
# =============================================================================

# The kit ships behavioural models for RVT cells only. LVT and SLVT cells
# share their function, so run-time copies under the LVT and SLVT names are
# written to the given folder, which must lie outside the repository. The
# sequential cells come from tests/seq_cells.v instead.
set -eu

models=${PLATFORM_DIR:?PLATFORM_DIR is not set}/verilog/stdcell
mkdir -p "$1"
out=$(cd "$1" && pwd -P)
list=$out/cells.f
: > "$list"

for group in AO INVBUF OA SIMPLE; do
  source=$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v)
  echo "$source" >> "$list"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$out/${group}_$flavour.v"
    echo "$out/${group}_$flavour.v" >> "$list"
  done
done

# Tap, filler and decap cells are empty
for flavour in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$models/empty.v" > "$out/empty_$flavour.v"
  echo "$out/empty_$flavour.v" >> "$list"
done

echo "$(pwd)/tests/seq_cells.sv" >> "$list"
