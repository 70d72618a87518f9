#!/usr/bin/env bash
# TopMetal2 spacing check on its test layouts

set -u
python=${PYTHON_EXE:-python3}
folder=${1:-build/topmetal2/cases}

# Write the layouts
"$python" tests/cases/topmetal2_cases.py "$folder" || exit 2

# Run each case against its expected exit status
failures=0
for expected in clean:0 edge:0 width_5:0 grid:0 violating:1 mixed:1 ring:1 notch:1 pin:1 no_topmetal2:2; do
  name=${expected%:*}
  status=${expected#*:}
  "$python" scripts/topmetal2_spacing.py "$folder/$name.gds" tm2_case
  result=$?
  if [ "$result" -eq "$status" ]; then
    echo "topmetal2_cases: $name exits $result as expected"
  else
    echo "topmetal2_cases: FAIL $name exits $result, expected $status"
    failures=$((failures + 1))
  fi
done

echo "topmetal2_cases: $failures failures"
[ "$failures" -eq 0 ]
