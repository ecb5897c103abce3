#!/bin/sh
# usage: scripts/scan_flush.sh KIT DATABASE [CASE]
# CASE is a Tcl file that edits the database before the netlist is written.
set -e
kit=$1
database=$2
case_script=$3
if [ -z "$kit" ] || [ -z "$database" ]; then
  echo "usage: scripts/scan_flush.sh KIT DATABASE [CASE]"
  exit 2
fi
if [ ! -f "$database" ]; then
  echo "FAIL scan_flush: no database $database"
  exit 1
fi
name=scan_flush
if [ -n "$case_script" ]; then
  name=$(basename "$case_script" .tcl)
fi
out=build/checks/$kit/$name
rm -rf $out
mkdir -p $out

# cell models from the typical Liberty
case $kit in
  asap7)
    lib=$FLOW_HOME/platforms/asap7/lib/NLDM
    libraries=""
    for vt in LVT SLVT; do
      libraries="$libraries $lib/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
      libraries="$libraries $lib/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz $lib/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
      libraries="$libraries $lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
    done
    ;;
  sg13g2)
    libraries=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    ;;
  *)
    echo "unknown kit $kit"
    exit 2
    ;;
esac
commands=""
for library in $libraries; do
  commands="$commands read_liberty -ignore_miss_func $library;"
done
TMPDIR=/tmp yosys -q -l $out/cells.log -p "$commands write_verilog -noattr $out/cells.v" > /dev/null \
  || { echo "FAIL scan_flush: no cell models, see $out/cells.log"; exit 1; }

# netlist and scan flop count
FLOW_KIT=$kit CHECK_DB=$database CHECK_CASE=$case_script CHECK_OUT=$out \
  openroad -no_init -no_splash -exit -threads 4 scripts/scan_flush.tcl > $out/netlist.log 2>&1 \
  || { tail $out/netlist.log; echo "FAIL scan_flush: no netlist from $database"; exit 1; }
flops=$(awk '/^scan flops/ {print $3}' $out/netlist.log)
output_pin=$(awk '/^scan output/ {print $3}' $out/netlist.log)

# shift simulation
TMPDIR=/tmp verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb \
  -Mdir $out/obj tests/scan_flush_tb.sv $out/frec.v $out/cells.v > $out/compile.log 2>&1 \
  || { grep -m 5 "%Error" $out/compile.log; echo "FAIL scan_flush: the testbench does not build"; exit 1; }
$out/obj/Vscan_flush_tb +depth=$((flops + 16)) > $out/flush.log 2>&1 || true
grep -E "^(chain|FLUSH)" $out/flush.log || true

# every scan flop on exactly one chain, and inversions from QN links only
# On a QN kit each flop inverts, so a chain's polarity is its length modulo two.
set +e
awk -v flops="$flops" -v inverting=$([ "$output_pin" = QN ] && echo 1 || echo 0) '
  /^chain [0-9]+: length/ {
    chains++
    sub(",", "", $4)
    total += $4
    if ($6 != (inverting ? $4 % 2 : 0)) {
      print "FAIL scan_flush: chain " $2 " polarity " $6 " after " $4 " flops"
      bad++
    }
  }
  /^FLUSH PASS/ { passed = 1 }
  END {
    if (!passed || chains != 9) {
      print "FAIL scan_flush: " chains + 0 " of 9 chains returned their pattern"
      exit 1
    }
    if (total != flops) {
      print "FAIL scan_flush: the chains hold " total " flops, the database " flops
      exit 1
    }
    if (bad) {
      exit 1
    }
    print "PASS scan_flush: " chains " chains, " total " flops"
  }' $out/flush.log
