#!/bin/sh
# Whether write_timing_model keeps the OCV derates in a block's check arcs.
# A block of a register behind three buffers on its data input and four on
# its clock input is timed flat and through a model written from it, with
# the derates of the sign-off SDC (0.95 early, 1.05 late) and without them.
# Prints the hold and setup slack of the input a in each of the four cases.
# Usage: tests/cases/model_derate/run.sh [work folder]
set -e
here=$(cd "$(dirname "$0")" && pwd)
work=${1:-/tmp/model_derate}
lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
command -v sta > /dev/null || { echo "FAIL model_derate: no sta on the path"; exit 1; }
test -f "$lib" || { echo "FAIL model_derate: no $lib"; exit 1; }
mkdir -p "$work"
cd "$work"
printf 'module wrap (clk, a, y);\ninput clk, a; output y;\nblk u (.clk(clk), .a(a), .y(y));\nendmodule\n' > wrap.v
for derate in on off; do
  {
    echo "create_clock -name clk -period 8 [get_ports clk]"
    echo "set_propagated_clock [all_clocks]"
    echo "set_input_delay 0 -clock clk [get_ports a]"
    echo "set_output_delay 0 -clock clk [get_ports y]"
    if [ $derate = on ]; then
      echo "set_timing_derate -early 0.95"
      echo "set_timing_derate -late 1.05"
    fi
  } > sdc_$derate.tcl
  printf 'read_liberty %s\nread_verilog %s/block.v\nlink_design blk\nsource sdc_%s.tcl\nwrite_timing_model -library_name m -cell_name blk model_%s.lib\n' \
    "$lib" "$here" $derate $derate > write_$derate.tcl
  sta -no_init -no_splash -exit write_$derate.tcl > write_$derate.log 2>&1
  for kind in flat model; do
    if [ $kind = flat ]; then
      printf 'read_liberty %s\nread_verilog %s/block.v\n' "$lib" "$here" > $kind.tcl
    else
      printf 'read_liberty %s\nread_liberty model_%s.lib\n' "$lib" $derate > $kind.tcl
    fi
    printf 'read_verilog wrap.v\nlink_design wrap\nsource sdc_%s.tcl\n' $derate >> $kind.tcl
    printf 'foreach side {min max} {puts "slack $side [format %%.3f [get_property [lindex [find_timing_paths -from [get_ports a] -path_delay $side] 0] slack]]"}\n' >> $kind.tcl
    sta -no_init -no_splash -exit $kind.tcl > ${kind}_$derate.log 2>&1
    hold=$(sed -n 's/^slack min //p' ${kind}_$derate.log)
    setup=$(sed -n 's/^slack max //p' ${kind}_$derate.log)
    if [ -z "$hold" ] || [ -z "$setup" ]; then
      echo "FAIL model_derate: no slack in $work/${kind}_$derate.log"
      exit 1
    fi
    echo "derates $derate, $kind: hold $hold ns, setup $setup ns"
  done
done
