#!/bin/bash
# usage: run.sh [CORDIC_STAGES...], default 12 and 6
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD:-$repo/build/engine}
stages=${*:-12 6}

: "${PDK_ROOT:?PDK_ROOT is not set}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
done

rtl=$repo/rtl/top
sources="$rtl/ppp_moment_engine.sv $rtl/ppp_dump_arbiter.sv $rtl/ppp_normaliser.sv
  $rtl/ppp_cordic.sv $rtl/ppp_cordic_stage.sv $rtl/ppp_log2.sv $rtl/ppp_isqrt.sv
  $rtl/ppp_moments.sv $repo/rtl/common/ppp_clock_gate.sv"

mkdir -p "$build"
for n in $stages; do
  python3 "$here/gen.py" --stages "$n" --out "$build/vectors_$n"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ppp_engine_tb -GCORDIC_STAGES="$n" -Mdir "$build/obj_$n" \
    "$here/ppp_engine_tb.sv" $sources "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
    > "$build/build_$n.log" 2>&1 || { tail -20 "$build/build_$n.log" >&2; exit 1; }
  "$build/obj_$n/Vppp_engine_tb" +vectors="$build/vectors_$n" ${RUN_ARGS:-}
done
