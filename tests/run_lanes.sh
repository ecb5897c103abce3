#!/bin/sh
# testbench at LANES = 1 and 3, built from a copy of the RTL whose LANES default is changed
set -u
cd "$(dirname "$0")/.."

kit=${KIT:-asap7}
lanes_values=${LANES_VALUES:-"1 3"}
out=${OUT:-build/lanes}
jobs=${JOBS:-4}
design=designs/frec_$kit.json

value() {
  python3 -c "import json; d = json.load(open('$design')); print($1)"
}

files=$(value "' '.join(d['files'])")
bench_files=$(value "' '.join(d['bench']['files'])")
runs=$(value "' '.join(p.replace(' ', ',') for p in d['bench']['plusargs'])")
period=$(value "d['clocks'][0]['period_ns']")
if [ -n "${RUNS:-}" ]; then
  runs=$RUNS
fi

mkdir -p "$out"

# kit clock gates as latch and AND, the function of both cells
cat > "$out/cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open_state;
  always_latch if (!CLK) open_state = ENA | SE;
  assign GCLK = CLK & open_state;
endmodule

module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  logic open_state;
  always_latch if (!CLK) open_state = GATE | SCE;
  assign GCLK = CLK & open_state;
endmodule
EOF

build() {
  lanes=$1
  dir=$out/lanes$lanes
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  sources=""
  for file in $files; do
    copy=$dir/rtl/$(basename "$file")
    if [ "$(basename "$file")" = frec.sv ]; then
      sed "s/parameter int LANES = 2$/parameter int LANES = $lanes/" "$file" > "$copy"
      if ! grep -q "parameter int LANES = $lanes$" "$copy"; then
        echo "FAIL lanes$lanes: LANES default not found in $file"
        return 1
      fi
    else
      cp "$file" "$copy"
    fi
    sources="$sources $copy"
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -j "$jobs" --Mdir "$dir/obj" -o bench --top-module frec_tb -GLANES="$lanes" \
    "$out/cells.sv" $sources $bench_files > "$dir/build.log" 2>&1
}

status=0
for lanes in $lanes_values; do
  if ! build "$lanes"; then
    echo "FAIL lanes$lanes: build, see $out/lanes$lanes/build.log"
    status=1
    continue
  fi
  for run in $runs; do
    name=$(echo "$run" | sed 's/^+//; s/,+/,/g')
    log=$out/lanes$lanes/$name.log
    timeout 60 "$out/lanes$lanes/obj/bench" $(echo "$run" | tr ',' ' ') +period_ns="$period" > "$log" 2>&1
    # the last line that the bench printed, after Verilator's own report
    last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && grep -q "LANES $lanes," "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS lanes$lanes $name"
    else
      echo "FAIL lanes$lanes $name: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
      status=1
    fi
  done
done
exit $status
