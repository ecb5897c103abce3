#!/bin/sh
# usage: scripts/signoff.sh [KIT ...]
# The levels are built side by side, each with a fixed thread count (THREADS_asap7 and
# THREADS_sg13g2), since a run repeats exactly only at the same count. Each level prints its
# own lines to build/release/KIT.txt; the summary follows once both have ended.
kits=${*:-"asap7 sg13g2"}
THREADS_asap7=${THREADS_asap7:-8}
THREADS_sg13g2=${THREADS_sg13g2:-6}
mkdir -p build/release

run() {
  name=$1
  shift
  if "$@" > build/release/$name.log 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (build/release/$name.log)"
    # indented, so that the closing count takes only the script's own lines
    tail -n 15 build/release/$name.log | sed 's/^/    /'
  fi
}

level() {
  kit=$1
  threads=$2
  final=build/$kit/final
  run layout-$kit make -f flow.mk final views KIT=$kit THREADS=$threads

  # one line a stage, for comparing builds
  for stage in synth floorplan grid scan global place cts route eco eco2 final; do
    grep -h "^fingerprint" build/$kit/logs/$stage.log 2>/dev/null || echo "fingerprint $stage: none"
  done
  if [ ! -f $final/frec.gds ]; then
    echo "FAIL $kit: no GDS, the checks below did not run"
    return
  fi

  # Sign-off reads the power sources from the routed grid, so they are written first.
  run sources-$kit make power-sources KIT=$kit
  run signoff-$kit signoff run signoff/frec_$kit.toml -j $threads
  verdict=$(grep "^SIGNOFF" build/release/signoff-$kit.log | tail -n 1)
  case "$verdict" in
    "SIGNOFF PASS"*) echo "$verdict" ;;
    "") echo "FAIL signoff-$kit: no verdict line" ;;
    *) echo "FAIL signoff-$kit: $verdict" ;;
  esac

  run ir-half-$kit make ir-half KIT=$kit
  run scan-flush-$kit make scan-flush KIT=$kit CHECK_DB=$final/frec.odb
  run targets-$kit make targets KIT=$kit CHECK_DB=$final/frec.odb CHECK_SPEF=build/signoff/frec_$kit/parasitics
  run xcheck-$kit sh scripts/xcheck.sh $kit $final/frec.v
  run row-check-$kit make row-check KIT=$kit
  run row-check-input-case-$kit make row-check-input-case KIT=$kit
  run hold-extraction-$kit make hold-extraction KIT=$kit
  run hold-extraction-case-$kit make hold-extraction-case KIT=$kit
  run handoff-$kit make handoff KIT=$kit THREADS=$threads RUN=${RUN:-signoff}
  run handoff-check-$kit make handoff-check KIT=$kit
  run handoff-check-case-$kit make handoff-check-case KIT=$kit
}

for kit in $kits; do
  eval threads=\$THREADS_$kit
  if [ -z "$threads" ]; then
    echo "no thread count for $kit"
    exit 2
  fi
  level $kit $threads > build/release/$kit.txt 2>&1 &
done
wait

passed=0
failed=0
for kit in $kits; do
  cat build/release/$kit.txt
  passed=$((passed + $(grep -c "^PASS" build/release/$kit.txt)))
  failed=$((failed + $(grep -c "^FAIL" build/release/$kit.txt)))
done
echo "$passed passed, $failed failed"
test $failed -eq 0
