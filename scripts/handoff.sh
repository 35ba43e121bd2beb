#!/bin/bash
set -u

usage="usage: handoff.sh BUILD GDS [--odb DATABASE]"
build=${1:?$usage}
gds=${2:?$usage}
odb=$build/results/6_final.odb
if [ "${3:-}" = "--odb" ]; then
  odb=${4:?$usage}
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out=$build/handoff
corners="slow typ fast"
modes="func shift capture mbist jtag"

fail() {
  echo "HANDOFF: FAIL $*"
  exit 1
}

[ -f "$odb" ] || fail "no database $odb"
[ -f "$gds" ] || fail "no GDS $gds"
rm -rf "$out"
mkdir -p "$out/constraints" "$out/scan" "$out/logs"

# layout
cp "$gds" "$out/teq_chip.gds"

# timing views, one OpenROAD session per corner, the slow one also writing LEF, netlist and any extraction
spef=${odb%.odb}.spef
[ -f "$spef" ] || spef=""
for corner in $corners; do
  full=0
  [ "$corner" = slow ] && full=1
  HANDOFF_DB=$odb HANDOFF_CORNER=$corner HANDOFF_DIR=$out HANDOFF_SPEF=$spef HANDOFF_FULL=$full \
    openroad -no_splash -exit "$root/scripts/handoff.tcl" > "$out/logs/$corner.log" 2>&1 \
    || fail "OpenROAD at the $corner corner, see $out/logs/$corner.log"
  grep "^handoff " "$out/logs/$corner.log"
  if [ -z "$spef" ] && [ -f "$out/teq_chip_extracted.spef" ]; then
    spef=$out/teq_chip_extracted.spef
  fi
done

# parasitics per corner: the flow's or this extraction, the same RC corner for each
spef_source="none, $odb has no routed wires and no SPEF beside it"
if [ -n "$spef" ]; then
  spef_source=$spef
  [ "$spef" = "$out/teq_chip_extracted.spef" ] && spef_source="extracted from $odb"
  for corner in $corners; do
    cp "$spef" "$out/teq_chip_$corner.spef"
  done
  rm -f "$out/teq_chip_extracted.spef"
fi
echo "handoff spef $spef_source"

# constraints: the mode files and every file they source, by their paths from the repository root
pending=""
for mode in $modes; do
  pending="$pending constraints/$mode.sdc"
done
copied=""
while [ -n "${pending// /}" ]; do
  set -- $pending
  file=$1
  shift
  pending="$*"
  case " $copied " in *" $file "*) continue ;; esac
  [ -f "$root/$file" ] || fail "no $file"
  cp "$root/$file" "$out/$file"
  copied="$copied $file"
  pending="$pending $(sed -n 's/^[[:space:]]*source[[:space:]]\+\(constraints\/[^[:space:]]*\).*/\1/p' "$root/$file" | tr '\n' ' ')"
done

# scan chains and the test pin map
scan=$(dirname "$odb")/scan
[ -d "$scan" ] || scan=$build/results/scan
for index in 0 1 2 3 4 5; do
  [ -f "$scan/chain$index.txt" ] || fail "no $scan/chain$index.txt"
  cp "$scan/chain$index.txt" "$out/scan/"
done
{
  echo "Test access of teq_chip"
  echo
  echo "Entry     TAP instruction TEST_MODE (0x8, 4-bit instruction register), then a 1-bit data"
  echo "          register scan of 1 sets test_mode_q at Update-DR. rst_n must stay high from that"
  echo "          update to the end of the session, because rst_n clears test_mode_q."
  echo "Shift     scan_en high shifts and low captures. scan_en changes at least 20 ns before the next"
  echo "          rising edge of clk and adc_clk."
  echo "Clocks    clk and adc_clk from the tester, in phase, 25 MHz while shifting."
  echo "Exit      Test-Logic-Reset of the TAP, trst_n or rst_n low."
  echo "TAP pins  tck, tms, tdi, tdo, trst_n."
  echo
  printf "%-7s %-13s %-12s %6s %8s\n" chain scan_in scan_out flops lockups
  for index in 0 1 2 3 4 5; do
    file=$out/scan/chain$index.txt
    printf "%-7s %-13s %-12s %6d %8d\n" "chain$index" \
      "$(awk '$1 == "scan_in" {print $2}' "$file")" "$(awk '$1 == "scan_out" {print $2}' "$file")" \
      "$(grep -c '^flop ' "$file")" "$(grep -c '^lockup ' "$file")"
  done
} > "$out/test_pins.txt"

# signal ports that the slow model leaves without a timing arc
untimed_ports() {
  [ -f "$1" ] || return
  awk '/^    pin\("/ {
         if (port != "" && !timed) printf "%s ", port
         port = $1; gsub(/pin\("|"\)/, "", port); timed = 0
         if (port ~ /^(IO)?(VDD|VSS)$/) port = ""
       }
       /timing_type/ {timed = 1}
       END {if (port != "" && !timed) printf "%s", port}' "$1"
}

# every view present and not empty
expected="teq_chip.gds teq_chip.lef teq_chip.v test_pins.txt"
for corner in $corners; do
  expected="$expected teq_chip_$corner.lib teq_chip_$corner.spef"
done
for file in $copied; do
  expected="$expected $file"
done
for index in 0 1 2 3 4 5; do
  expected="$expected scan/chain$index.txt"
done
missing=""
for file in $expected; do
  [ -s "$out/$file" ] || missing="$missing $file"
done

{
  echo "Hand-off views of teq_chip"
  echo "database    $odb"
  echo "GDS         $gds"
  echo "parasitics  $(grep -h '^handoff slow parasitics' "$out/logs/slow.log" | cut -d' ' -f4-)"
  echo "SPEF        $spef_source"
  echo "            The kit's extraction rules carry one RC corner, so every corner has the same SPEF."
  echo "Liberty     write_timing_model in the func mode, one corner per session"
  echo "no arcs     $(untimed_ports "$out/teq_chip_slow.lib")"
  echo
  for file in $expected; do
    if [ -f "$out/$file" ]; then
      printf "%12d  %s\n" "$(stat -c %s "$out/$file")" "$file"
    else
      printf "%12s  %s\n" missing "$file"
    fi
  done
} > "$out/MANIFEST.txt"
cat "$out/MANIFEST.txt"

count=$(echo $expected | wc -w)
written=$((count - $(echo $missing | wc -w)))
if [ -n "$missing" ]; then
  echo "HANDOFF: FAIL $written of $count views, missing or empty:$missing (every view present and not empty)"
  exit 1
fi
echo "HANDOFF: PASS $written of $count views in $out (every view present and not empty)"
