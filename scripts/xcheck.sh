#!/bin/sh
# four-state run in Icarus: no control output is unknown once the resets have acted
# usage: scripts/xcheck.sh KIT [NETLIST]
set -e
kit=$1
netlist=$2
build=build/xcheck/$kit
mkdir -p $build

case $kit in
  asap7)
    gate=rtl/asap7/frec_clock_gate.sv
    cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    ;;
  sg13g2)
    gate=rtl/sg13g2/frec_clock_gate.sv
    cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
    ;;
  *)
    echo "unknown kit $kit"
    exit 2
    ;;
esac

if [ -n "$netlist" ]; then
  sources="$netlist"
  if [ $kit = asap7 ]; then
    # The kit's models cover its RVT cells only. The LVT and SLVT cells have the same logic, so
    # they take copies of the models under their own names (in the build folder). dff.v repeats
    # three flops of the SEQ file, and empty.v holds physical-only cells, which the final
    # netlist leaves out.
    models=$FLOW_HOME/platforms/asap7/verilog/stdcell
    cells=""
    for vt in R L SL; do
      for file in $models/asap7sc7p5t_*_RVT_*.v; do
        copy=$build/$(basename $file .v)_$vt.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $file >$copy
        cells="$cells $copy"
      done
    done
  fi
else
  sources="$gate $(ls rtl/frec*.sv)"
fi

iverilog -g2012 -o $build/xcheck.vvp -s xcheck_tb tests/xcheck_tb.sv $sources $cells 2>$build/compile.log

# the run without resets must fail, or the check shows nothing
vvp -n $build/xcheck.vvp +no_reset >$build/no_reset.log
if grep -q "XCHECK PASS" $build/no_reset.log; then
  echo "xcheck $kit: the run without resets passed, so the check cannot fail"
  exit 1
fi

vvp -n $build/xcheck.vvp >$build/run.log
grep XCHECK $build/run.log
grep -q "^XCHECK PASS" $build/run.log
