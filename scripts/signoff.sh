#!/bin/sh
# usage: scripts/signoff.sh [KIT ...]
threads=${THREADS:-8}
kits=${*:-"asap7 sg13g2"}
passed=0
failed=0
mkdir -p build/release

run() {
  name=$1
  shift
  if "$@" > build/release/$name.log 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/release/$name.log)"
    tail -n 15 build/release/$name.log
    failed=$((failed + 1))
  fi
}

for kit in $kits; do
  final=build/$kit/final
  run layout-$kit make -f flow.mk final views KIT=$kit THREADS=$threads
  if [ ! -f $final/frec.gds ]; then
    continue
  fi

  # Sign-off reads the power sources from the routed grid, so they are written first.
  run sources-$kit make power-sources KIT=$kit
  run signoff-$kit signoff run signoff/frec_$kit.toml
  grep "^SIGNOFF" build/release/signoff-$kit.log

  run ir-half-$kit make ir-half KIT=$kit
  run scan-flush-$kit make scan-flush KIT=$kit CHECK_DB=$final/frec.odb
  run targets-$kit make targets KIT=$kit CHECK_DB=$final/frec.odb CHECK_SPEF=build/signoff/frec_$kit/parasitics
  run xcheck-$kit sh scripts/xcheck.sh $kit $final/frec.v
  run row-check-$kit make row-check KIT=$kit
done

echo "$passed passed, $failed failed"
test $failed -eq 0
