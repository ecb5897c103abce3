#!/bin/sh
# elaborate the RTL for one kit and LANES value, with the kit's cells as black boxes
set -e
kit=$1
lanes=$2
case $kit in
  asap7) lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib ;;
  sg13g2) lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib ;;
  *) echo "unknown kit $kit"; exit 2 ;;
esac
files=$(python3 -c "import json,sys; print(' '.join(json.load(open('designs/frec_$kit.json'))['files']))")
out=build/elaborate/$kit-$lanes
mkdir -p $out
TMPDIR=/tmp yosys -q -l $out/yosys.log -p "read_liberty -lib $lib; read_slang $files --top frec -G LANES=$lanes; hierarchy -check -top frec; proc; flatten; opt_clean; check -assert; tee -o $out/stat.txt stat" > /dev/null
grep -E "cells" $out/stat.txt | head -1
