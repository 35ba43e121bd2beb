#!/bin/bash
set -u

usage="usage: handoff.sh --build BUILD --gds GDS --out FOLDER (--parasitics SIGNOFF_FOLDER | --extract) [--odb DATABASE]"
build=""
gds=""
out=""
parasitics=""
extract=0
odb=""
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=${2:?$usage}; shift 2 ;;
    --gds) gds=${2:?$usage}; shift 2 ;;
    --out) out=${2:?$usage}; shift 2 ;;
    --parasitics) parasitics=${2:?$usage}; shift 2 ;;
    --extract) extract=1; shift ;;
    --odb) odb=${2:?$usage}; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
if [ -z "$build" ] || [ -z "$gds" ] || [ -z "$out" ] || [ $((extract + (${#parasitics} > 0))) -ne 1 ]; then
  echo "$usage"
  exit 2
fi
[ -n "$odb" ] || odb=$build/results/6_final.odb
root=$(cd "$(dirname "$0")/.." && pwd)
scan=$build/results/scan
corners="slow typ fast"
modes="func shift capture mbist jtag"
declare -A signoff_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A nominal=([slow]="1.08 125" [typ]="1.20 25" [fast]="1.32 -40")

fail() {
  echo "HANDOFF: FAIL $*" >&2
  exit 1
}

# tool step with a log of its own, failing on a non-zero exit or an error line
run() {
  local log=$out/logs/$1.log
  shift
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || grep -q "^\[ERROR\|^Error" "$log"; then
    tail -n 15 "$log" >&2
    fail "$(basename "$log" .log) exited with $status, see $log"
  fi
  grep "^handoff " "$log"
}

# inputs
for tool in openroad sta klayout sha256sum; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$odb" ] || fail "no database $odb"
[ -f "$gds" ] || fail "no GDS $gds"
for file in pins.txt chain0.txt chain1.txt chain2.txt chain3.txt chain4.txt chain5.txt; do
  [ -s "$scan/$file" ] || fail "no scan definition $scan/$file"
done
for mode in $modes; do
  [ -f "$root/constraints/$mode.sdc" ] || fail "no constraints/$mode.sdc"
done
if [ -n "$parasitics" ]; then
  for corner in $corners; do
    spef=$parasitics/${signoff_corner[$corner]}.spef
    [ -s "$spef" ] || fail "no sign-off parasitics $spef (run make signoff first, or pass --extract)"
    [ "$spef" -nt "$odb" ] || fail "$spef is older than $odb, so it comes from an earlier layout"
  done
fi

# the folder is emptied first, so it must be new, empty or an earlier hand-off
if [ -d "$out" ] && [ -n "$(ls -A "$out")" ] && [ ! -f "$out/MANIFEST.txt" ] && [ ! -d "$out/logs" ]; then
  fail "$out holds other files"
fi
rm -rf "$out"
mkdir -p "$out/constraints" "$out/scan" "$out/logs" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# layout
run gds klayout -b -r "$root/scripts/handoff_gds.py" -rd gds="$gds" -rd topcell=teq_chip
cp "$gds" "$out/teq_chip.gds" || fail "cannot copy $gds"

# Liberty and parasitics, one OpenROAD session per corner, the slow one also writing LEF, netlist and pads
for corner in $corners; do
  spef=""
  if [ -n "$parasitics" ]; then
    spef=$parasitics/${signoff_corner[$corner]}.spef
    cp "$spef" "$out/teq_chip_$corner.spef" || fail "cannot copy $spef"
  fi
  full=0
  [ $corner = slow ] && full=1
  HANDOFF_DB=$odb HANDOFF_CORNER=$corner HANDOFF_DIR=$out HANDOFF_SPEF=$spef HANDOFF_FULL=$full \
    HANDOFF_SCAN=$scan run $corner openroad -no_splash -exit "$root/scripts/handoff.tcl"
  read -r voltage temperature <<< "${nominal[$corner]}"
  grep -q "nom_voltage *: *$voltage;" "$out/teq_chip_$corner.lib" && \
    grep -q "nom_temperature *: *$temperature\(\.0*\)\?;" "$out/teq_chip_$corner.lib" || \
    fail "teq_chip_$corner.lib is not characterized at $voltage V and $temperature C"
done

# Constraints: each mode flattened on the netlist in OpenSTA, then read back alone with the slow
# parasitics and written again, which must give the same file. Any warning fails, since it means an
# object that the netlist or the SPEF lacks.
for mode in $modes; do
  for pass in write check; do
    if [ $pass = write ]; then
      sdc=constraints/$mode.sdc
      written=$out/constraints/$mode.sdc
      spef=""
    else
      sdc=$out/constraints/$mode.sdc
      written=$out/logs/${mode}_again.sdc
      spef=$out/teq_chip_slow.spef
    fi
    HANDOFF_NETLIST=$out/teq_chip.v HANDOFF_SDC=$sdc HANDOFF_SDC_OUT=$written HANDOFF_SPEF=$spef \
      run sdc_${mode}_$pass sta -no_init -no_splash -exit "$root/scripts/handoff_sdc.tcl" > /dev/null
    warnings=$(sed -n '/^reading the netlist/,$p' "$out/logs/sdc_${mode}_$pass.log" | grep -ci "warning")
    [ "$warnings" -eq 0 ] || fail "$warnings warnings on $sdc, see $out/logs/sdc_${mode}_$pass.log"
  done
  cmp -s "$out/constraints/$mode.sdc" "$out/logs/${mode}_again.sdc" || \
    fail "constraints/$mode.sdc does not read back to the same constraints"
  echo "handoff constraints $mode.sdc flattened, read back alone with the slow SPEF, no warnings"
done

# scan chains and the test pin map, as the flow wrote them
cp "$scan"/pins.txt "$scan"/chain[0-5].txt "$out/scan/" || fail "cannot copy $scan"

# signal ports that the slow model leaves without a timing arc
untimed=$(awk '/^    pin\("/ {
    if (port != "" && !timed) printf "%s ", port
    port = $1; gsub(/pin\("|"\)/, "", port); timed = 0
    if (port ~ /^(IO)?(VDD|VSS)$/) port = ""
  }
  /timing_type/ {timed = 1}
  END {if (port != "" && !timed) printf "%s", port}' "$out/teq_chip_slow.lib")

# every view present and not empty
expected="teq_chip.gds teq_chip.lef teq_chip.v pads.txt"
for corner in $corners; do
  expected="$expected teq_chip_$corner.lib teq_chip_$corner.spef"
done
for mode in $modes; do
  expected="$expected constraints/$mode.sdc"
done
expected="$expected scan/pins.txt"
for index in 0 1 2 3 4 5; do
  expected="$expected scan/chain$index.txt"
done
missing=""
for file in $expected; do
  [ -s "$out/$file" ] || missing="$missing $file"
done
[ -z "$missing" ] || fail "missing or empty:$missing"

if [ -n "$parasitics" ]; then
  spef_source="sign-off extraction in $parasitics, one file per corner"
else
  spef_source="extracted here with the kit's OpenRCX rules, which hold one RC corner, so the three files are equal"
fi
{
  echo "database    $odb"
  echo "GDS         $gds"
  echo "scan        $scan"
  echo "SPEF        $spef_source"
  echo "Liberty     write_timing_model in the func mode, one corner per session"
  echo "no arcs     $untimed"
  echo "commit      $(git -C "$root" rev-parse --short HEAD 2> /dev/null || echo unknown)$(git -C "$root" diff --quiet HEAD 2> /dev/null || echo ", with changes")"
  echo
  for file in $expected; do
    printf "%12d  %s\n" "$(stat -c %s "$out/$file")" "$file"
  done
} > "$out/MANIFEST.txt"
(cd "$out" && sha256sum $expected > SHA256SUMS) || fail "sha256sum"
cat "$out/MANIFEST.txt"

count=$(echo $expected | wc -w)
echo "HANDOFF: PASS $count views in $out (every view built, none empty)"
