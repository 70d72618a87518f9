#!/usr/bin/env bash
# Hand-off views of one level
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/handoff.sh LEVEL OUT_DIR" >&2
  exit 2
fi
level=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "handoff: FAIL $*"
  exit 1
}

# Inputs, by default the final databases that flow/flow.mk leaves and the
# extraction of the level's last sign-off run
case $level in
  ponagg_channel) round=eco2 ;;
  ponagg) round=eco4 ;;
  *) round="" ;;
esac
if [ -n "${HANDOFF_ODB:-}" ]; then
  odb=$HANDOFF_ODB
elif [ -n "$round" ]; then
  odb=$root/build/flow/$level/results/ihp-sg13g2/$level/$round/6_final.odb
else
  fail "no final database is known for $level, so set HANDOFF_ODB"
fi
gds=${HANDOFF_GDS:-$(dirname "$odb")/6_final.gds}
spef_dir=${HANDOFF_SPEF_DIR:-$root/build/signoff/$level/parasitics}
spef_all=${HANDOFF_SPEF:-}
constraints=${HANDOFF_CONSTRAINTS:-$root/constraints/$level}
block_views=${HANDOFF_BLOCK_VIEWS:-$root/build/flow/ponagg_channel/views/base}
threads=${HANDOFF_THREADS:-2}
logs=${HANDOFF_LOGS:-${out%/}.logs}
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
corners=(fast typ slow)
declare -A cell_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)

# Check every input before writing anything
echo "handoff: $level from $odb"
for file in "$odb" "$gds" "$constraints/func.sdc" "$constraints/shift.sdc" "$root/flow/lib/views.tcl"; do
  [ -s "$file" ] || fail "missing input $file"
done
declare -A spef
for corner in "${corners[@]}"; do
  spef[$corner]=${spef_all:-$spef_dir/${cell_corner[$corner]}.spef}
done
for corner in "${corners[@]}"; do
  file=${spef[$corner]}
  [ -s "$file" ] || fail "missing input $file"
  design=$(grep -m1 '^\*DESIGN' "$file" | cut -d'"' -f2)
  [ "$design" = "$level" ] || fail "$file is the extraction of '$design', not of $level"
  if [ "$odb" -nt "$file" ]; then
    fail "$file is older than $odb, so it cannot be its extraction"
  fi
done

# Start from an empty folder, or one that holds only this level's hand-off
names=("$level.gds" "$level.lef" "$level.v" "$level.pg.v" "${level}_func.sdc" "${level}_shift.sdc" MANIFEST)
for corner in "${corners[@]}"; do
  names+=("${level}_$corner.lib")
  if [ -z "$spef_all" ]; then
    names+=("${level}_$corner.spef")
  fi
done
if [ -n "$spef_all" ]; then
  names+=("$level.spef")
fi
mkdir -p "$out" "$logs"
for file in "$out"/* "$out"/.[!.]*; do
  [ -e "$file" ] || continue
  known=0
  for name in "${names[@]}"; do
    if [ "$(basename "$file")" = "$name" ]; then
      known=1
    fi
  done
  [ $known -eq 1 ] || fail "$out holds $(basename "$file"), which is no part of the hand-off of $level"
done
for name in "${names[@]}"; do
  rm -f "${out:?}/$name"
done

# Write the netlists with and without supplies, and list the macros, in the
# log folder until every input is known to be there
cat > "$logs/netlist.tcl" <<'EOF'
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(HANDOFF_LEVEL)} {
  puts "handoff: FAIL the database holds [$block getName], not $::env(HANDOFF_LEVEL)"
  exit 1
}

# Leave out cells without a signal pin (fill), as sign-off's netlists do
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set physical {}
set macros {}
foreach name [dict keys $masters] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical $name
  }
  if {[$master isBlock]} {
    lappend macros $name
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_LOGS)/$::env(HANDOFF_LEVEL).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_LOGS)/$::env(HANDOFF_LEVEL).pg.v
set stream [open $::env(HANDOFF_LOGS)/macros.txt w]
puts $stream [join [lsort $macros] "\n"]
close $stream
puts "handoff: netlists written without [join [lsort $physical] {, }]"
puts "handoff: [llength $macros] macro types: [join [lsort $macros] {, }]"
EOF
echo "handoff: netlists"
HANDOFF_ODB=$odb HANDOFF_LEVEL=$level HANDOFF_LOGS=$logs \
  openroad -threads "$threads" -no_splash -exit "$logs/netlist.tcl" > "$logs/netlist.log" 2>&1 ||
  fail "netlist session, log in $logs/netlist.log"
grep '^handoff:' "$logs/netlist.log" || true
for name in "$level.v" "$level.pg.v"; do
  [ -s "$logs/$name" ] || fail "no $name written, log in $logs/netlist.log"
done

# Find the Liberty of the cells and every macro at each corner
declare -A libraries
for corner in "${corners[@]}"; do
  libraries[$corner]=$platform/lib/sg13g2_stdcell_${cell_corner[$corner]}.lib
  while read -r macro; do
    [ -n "$macro" ] || continue
    case $macro in
      RM_IHPSG13_*) libraries[$corner]+=" $sram_libs/${macro}_${sram_corner[$corner]}.lib" ;;
      *) libraries[$corner]+=" $block_views/${macro}_$corner.lib" ;;
    esac
  done < "$logs/macros.txt"
  for file in ${libraries[$corner]}; do
    [ -s "$file" ] || fail "missing input $file"
  done
done
mv "$logs/$level.v" "$logs/$level.pg.v" "$out/"

# Write the Liberty of each corner in a session of its own, since with several
# corners loaded every model gets the slow corner's clock-to-output. The slow
# session writes the abstract LEF as well.
for corner in "${corners[@]}"; do
  echo "handoff: Liberty at the $corner corner from ${spef[$corner]}"
  started=$SECONDS
  env SCRIPTS_DIR="$FLOW_HOME/scripts" REPORTS_DIR="$logs" PLATFORM_DIR="$platform" \
    DESIGN_NAME="$level" CORNERS="$corner" "${corner^^}_LIB_FILES=${libraries[$corner]}" \
    VIEW_SOURCE="$odb" SDC_FILE="$constraints/func.sdc" VIEW_SPEF="${spef[$corner]}" VIEW_DIR="$out" \
    openroad -threads "$threads" -no_splash -exit "$root/flow/lib/views.tcl" > "$logs/views_$corner.log" 2>&1 ||
    fail "$corner session, log in $logs/views_$corner.log"
  grep -q '^views: wrote' "$logs/views_$corner.log" || fail "$corner session ended early, log in $logs/views_$corner.log"
  [ -s "$out/${level}_$corner.lib" ] || fail "no ${level}_$corner.lib written, log in $logs/views_$corner.log"
  echo "handoff: $corner done in $((SECONDS - started)) s, $(grep -m1 'unannotated drivers' "$logs/views_$corner.log" || echo 'no annotation report')"
done
grep -q "^MACRO $level\$" "$out/$level.lef" || fail "$out/$level.lef holds no macro $level"

# Copy the layout, the extraction and the constraints
echo "handoff: GDS, SPEF and SDC"
cp "$gds" "$out/$level.gds"
if [ -n "$spef_all" ]; then
  cp "$spef_all" "$out/$level.spef"
else
  for corner in "${corners[@]}"; do
    cp "${spef[$corner]}" "$out/${level}_$corner.spef"
  done
fi
cp "$constraints/func.sdc" "$out/${level}_func.sdc"
cp "$constraints/shift.sdc" "$out/${level}_shift.sdc"

# List every file with its size and checksum, and the sources' commit
for name in "${names[@]}"; do
  [ "$name" = MANIFEST ] || [ -s "$out/$name" ] || fail "$out/$name is missing or empty"
done
commit=$(git -C "$root" rev-parse HEAD) || fail "no git commit found in $root"
if [ -n "$(git -C "$root" status --porcelain)" ]; then
  commit="$commit modified"
fi
{
  echo "level $level"
  echo "commit $commit"
  echo "database $odb"
  if [ -n "$spef_all" ]; then
    echo "extraction $spef_all, for every corner"
  else
    echo "extraction $spef_dir"
  fi
  echo "# bytes sha256 file"
  for name in "${names[@]}"; do
    [ "$name" = MANIFEST ] && continue
    echo "$(stat -c %s "$out/$name") $(sha256sum "$out/$name" | cut -d' ' -f1) $name"
  done
} > "$out/MANIFEST"
echo "handoff: $(($(wc -l < "$out/MANIFEST") - 5)) files listed in $out/MANIFEST, commit $commit"
echo "handoff: PASS $level"
