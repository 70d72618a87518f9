#!/usr/bin/env bash
# Metal-only ECO and spare checks on their test databases and layouts

set -u
python=${PYTHON_EXE:-python3}
folder=${1:-build/metal_eco/cases}
mkdir -p "$folder"

# Write the cases
CASE_DIR="$folder" openroad -no_splash -exit tests/cases/metal_eco_check_cases.tcl > "$folder/cases.log" 2>&1 \
  || { cat "$folder/cases.log"; exit 2; }
"$python" tests/cases/base_layers_cases.py "$folder" || exit 2

# Run each case against its expected exit status
failures=0
expect() {
  local name=$1 status=$2
  shift 2
  "$@" > "$folder/$name.log" 2>&1
  local result=$?
  if [ "$result" -eq "$status" ]; then
    echo "metal_eco_cases: $name exits $result as expected"
  else
    echo "metal_eco_cases: FAIL $name exits $result, expected $status"
    cat "$folder/$name.log"
    failures=$((failures + 1))
  fi
}
for expected in same:0 moved:1 turned:1 resized:1 added:1 removed:1; do
  name=${expected%:*}
  expect "instances_$name" "${expected#*:}" env BASE_ODB="$folder/base.odb" CHANGED_ODB="$folder/$name.odb" \
    openroad -no_splash -exit scripts/metal_eco_check.tcl
done
expect instances_unreadable 2 env BASE_ODB="$folder/base.odb" CHANGED_ODB="$folder/none.odb" \
  openroad -no_splash -exit scripts/metal_eco_check.tcl
for expected in same:0 metal:0 activ:1 poly:1 contact:1 moved:1 added:1; do
  name=${expected%:*}
  expect "layers_$name" "${expected#*:}" "$python" scripts/base_layers_xor.py "$folder/base.gds" "$folder/$name.gds" eco_case
done
expect layers_unreadable 2 "$python" scripts/base_layers_xor.py "$folder/base.gds" "$folder/none.gds" eco_case
expect layers_no_top 2 "$python" scripts/base_layers_xor.py "$folder/base.gds" "$folder/same.gds" other_top


# Spare distance: a free spare of every kind named, or a failure
expect spares_free 0 env SPARE_ODB="$folder/base.odb" SPARE_CELLS="sg13g2_nor2_1 1" SPARE_REPORT="$folder/spares_free.tsv" \
  openroad -no_splash -exit scripts/spare_distance.tcl
expect spares_missing_kind 1 env SPARE_ODB="$folder/base.odb" SPARE_CELLS="sg13g2_nor2_1 1 sg13g2_nand2_1 1" \
  SPARE_REPORT="$folder/spares_missing.tsv" openroad -no_splash -exit scripts/spare_distance.tcl
expect spares_used 1 env SPARE_ODB="$folder/same.odb" SPARE_CELLS="sg13g2_nor2_1 1" SPARE_REPORT="$folder/spares_used.tsv" \
  openroad -no_splash -exit scripts/spare_distance.tcl

echo "metal_eco_cases: $failures failures"
[ "$failures" -eq 0 ]
