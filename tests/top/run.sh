#!/bin/bash
# usage: run.sh [TEST...]   (tests: lint rom wrappers reg_port stream fifo top; default all)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD:-$repo/build/top}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
tests=${*:-lint rom wrappers reg_port stream fifo top}
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}

for tool in verilator yosys; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

top="$repo/rtl/top"
common="$repo/rtl/common"
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
sram_lane="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
units="$top/ppp_input_stage.sv $top/ppp_distributor.sv $top/ppp_stream_check.sv $top/ppp_phase_code.sv
  $top/ppp_sine_rom.sv $top/ppp_record_fifo.sv $top/ppp_skid_buffer.sv $top/ppp_fifo_bist.sv
  $top/ppp_reg_handshake.sv $top/ppp_reg_file.sv $top/ppp_bist_sequencer.sv $top/ppp_lane_spine.sv
  $top/ppp_config_spine.sv"
wrappers="$common/ppp_sram_2p.sv $common/ppp_clock_gate.sv $common/ppp_sync.sv $common/ppp_reset_sync.sv"

for file in $units $wrappers $top/jinjar_ppp.sv; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# the units and wrappers alone, then the whole top with the lane and engine
lint() {
  local name=$1
  shift
  if ! verilator --lint-only -Wall --timescale 1ns/1ps -Wno-SPECIFYIGN -DFUNCTIONAL "$here/lint.vlt" \
      --top-module "$name" "$@" > "$build/lint_$name.log" 2>&1; then
    echo "lint: FAIL in $name (see $build/lint_$name.log)"
    grep '^%' "$build/lint_$name.log" | head -n 5
    return 1
  fi
}

run_lint() {
  local file
  for file in $units $wrappers; do
    lint "$(basename "$file" .sv)" $units $wrappers $sram $cells || return 1
  done
  lint jinjar_ppp "$repo"/rtl/top/*.sv "$repo"/rtl/lane/*.sv "$repo"/rtl/common/*.sv $sram $cells $sram_lane || return 1
  local lib="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  local ram2="$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  local ram1="$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  if ! yosys -q -l "$build/slang.log" -p "read_liberty -lib $lib; read_liberty -lib $ram2; read_liberty -lib $ram1;
      read_slang $repo/rtl/top/*.sv $repo/rtl/lane/*.sv $repo/rtl/common/*.sv --top jinjar_ppp; hierarchy -check" > /dev/null 2>&1; then
    echo "lint: FAIL in read_slang (see $build/slang.log)"
    return 1
  fi
  echo "lint: PASS"
}

# the sine table against the model's table
run_rom() {
  if ! python3 - "$repo" <<'CHECK'
import re
import sys

sys.path.insert(0, sys.argv[1])
from model import tables

text = open(sys.argv[1] + "/rtl/top/ppp_sine_rom.sv").read()
rom = {int(k): int(v) for k, v in re.findall(r"7'd(\d+): value = 15'd(\d+);", text)}
want = dict(tables.sine_entries())
if rom != want:
    sys.exit("rom: %d entries, %d differ" % (len(rom), sum(rom.get(k) != v for k, v in want.items())))
CHECK
  then
    echo "rom: FAIL"
    return 1
  fi
  echo "rom: PASS"
}

run_bench() {
  local name=$1
  shift
  local obj="$build/obj_$name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL \
      --top-module "ppp_${name}_tb" -Mdir "$obj" "$here/ppp_${name}_tb.sv" "$@" > "$build/build_$name.log" 2>&1; then
    echo "$name: FAIL to build (see $build/build_$name.log)"
    return 1
  fi
  local code=0
  timeout 300 "$obj/Vppp_${name}_tb" > "$build/run_$name.log" 2>&1 || code=$?
  local last
  last=$(grep -v '^- ' "$build/run_$name.log" | tail -n 1)
  if [ "$code" != 0 ] || [ "$last" != "PASS" ]; then
    echo "$name: FAIL (see $build/run_$name.log)"
    tail -n 5 "$build/run_$name.log"
    return 1
  fi
  echo "$name: PASS"
}

status=0
for test in $tests; do
  case $test in
    lint) run_lint || status=1 ;;
    rom) run_rom || status=1 ;;
    wrappers) run_bench wrappers $wrappers $cells || status=1 ;;
    reg_port) run_bench reg_port $units $wrappers $sram || status=1 ;;
    stream) run_bench stream $units $wrappers $sram || status=1 ;;
    fifo) run_bench fifo $units $wrappers $sram || status=1 ;;
    top) run_bench top "$repo"/rtl/top/*.sv "$repo"/rtl/lane/*.sv "$repo"/rtl/common/*.sv $sram $cells $sram_lane || status=1 ;;
    *) echo "FAIL: unknown test $test"; status=1 ;;
  esac
done
exit $status
