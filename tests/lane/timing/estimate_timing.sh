#!/usr/bin/env bash
# usage: estimate_timing.sh [RTL_ROOT] [OUT_DIR]
# Exits 1 when a step fails, a result is missing, or the worst slack is below
# MARGIN ns (default 1.0), the room left for placement and wiring.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_root=$(cd "${1:-$root/rtl}" && pwd)
out=${2:-$root/build/lanetiming/estimate}
margin=${MARGIN:-1.0}
export TMPDIR=${TMPDIR:-/tmp}

for tool in yosys openroad; do
  command -v "$tool" >/dev/null || { echo "estimate_timing: $tool not found" >&2; exit 1; }
done
: "${PDK_ROOT:?PDK_ROOT is not set}"
stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
sources=("$rtl_root/common/ppp_sram_sp.sv" "$rtl_root"/lane/*.sv)
for file in "$stdcell_lib" "$sram_lib" "${sources[@]}"; do
  [ -f "$file" ] || { echo "estimate_timing: missing $file" >&2; exit 1; }
done

mkdir -p "$out"
rm -f "$out/ppp_lane.v" "$out/cells.txt" "$out/sta.log" "$out/endpoints.rpt"

# synthesis, with multipliers mapped as in the flow
yosys -q -l "$out/synth.log" -p "
  read_liberty -lib $stdcell_lib
  read_liberty -lib $sram_lib
  read_slang --top ppp_lane ${sources[*]}
  synth -top ppp_lane -flatten -booth
  dfflibmap -liberty $stdcell_lib
  abc -D 8333 -liberty $stdcell_lib
  opt_clean -purge
  splitnets
  rename -wire -suffix _reg t:sg13g2_dfrbpq_1
  tee -o $out/cells.txt stat -liberty $stdcell_lib -liberty $sram_lib
  write_verilog -noattr $out/ppp_lane.v
"

# timing, ideal clock
NETLIST=$out/ppp_lane.v ENDPOINTS=$out/endpoints.rpt STDCELL_LIB=$stdcell_lib SRAM_LIB=$sram_lib \
  openroad -no_init -no_splash -threads 4 -exit "$here/estimate.tcl" >"$out/sta.log" 2>&1 || {
  echo "estimate_timing: openroad failed, see $out/sta.log" >&2
  exit 1
}

cells=$(awk '$NF == "cells" { count = $1 } END { print count }' "$out/cells.txt")
flops=$(awk '$NF ~ /^sg13g2_.*df/ { count += $1 } END { print count + 0 }' "$out/cells.txt")
wns=$(awk '$1 == "wns" && $2 == "max" { print $3 }' "$out/sta.log")
tns=$(awk '$1 == "tns" && $2 == "max" { print $3 }' "$out/sta.log")
worst=$(awk '$1 == "worst" && $2 == "slack" && $3 == "max" { print $4 }' "$out/sta.log")
violators=$(awk '$1 == "violating_endpoints" { print $2 }' "$out/sta.log")
if [ -z "$cells" ] || [ -z "$wns" ] || [ -z "$tns" ] || [ -z "$worst" ] || [ -z "$violators" ]; then
  echo "estimate_timing: results missing from $out/cells.txt or $out/sta.log" >&2
  exit 1
fi

echo "cells $cells"
echo "flip-flops $flops"
echo "worst slack $worst ns"
echo "wns $wns ns"
echo "tns $tns ns"
echo "violating endpoints $violators"

# worst slack of each register, bits folded together
awk '$NF == "(MET)" || $NF == "(VIOLATED)" {
  name = $1
  sub(/\/(D|RESET_B)$/, "", name)
  sub(/(\[[0-9]+\])?(_reg)?$/, "", name)
  slack = $(NF - 1)
  if (!(name in worst) || slack + 0 < worst[name] + 0) worst[name] = slack
} END { for (name in worst) print worst[name], name }' "$out/endpoints.rpt" | sort -g >"$out/families.txt"
[ -s "$out/families.txt" ] || { echo "estimate_timing: no endpoints in $out/endpoints.rpt" >&2; exit 1; }
echo "worst registers:"
head -n 12 "$out/families.txt"
awk -v slack="$worst" -v margin="$margin" 'BEGIN { exit !(slack + 0 >= margin + 0) }' || {
  echo "estimate_timing: worst slack $worst ns is below the margin of $margin ns" >&2
  exit 1
}
