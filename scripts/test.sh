#!/bin/sh
passed=0
failed=0
mkdir -p build/ci

run() {
  name=$1
  shift
  if "$@" > build/ci/$name.log 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/$name.log)"
    tail -n 15 build/ci/$name.log
    failed=$((failed + 1))
  fi
}

# flow through global placement on both kits, side by side with the checks below
for kit in asap7 sg13g2; do
  (make -f flow.mk ci-flow KIT=$kit THREADS=4 > build/ci/flow-$kit.log 2>&1; echo $? > build/ci/flow-$kit.status) &
done

run lock signoff lock
run ir-half-case make ir-half-case
for kit in asap7 sg13g2; do
  run validate-$kit signoff validate signoff/frec_$kit.toml
  for lanes in 1 2 3; do
    run elaborate-$kit-lanes$lanes sh scripts/elaborate.sh $kit $lanes
  done
  run xcheck-$kit sh scripts/xcheck.sh $kit
done

# testbench on both levels, then at LANES = 1 and 3
for kit in asap7 sg13g2; do
  run bench-$kit signoff run signoff/frec_$kit.toml --only lock,design,bench,coverage,mutants --out build/ci/bench_$kit
done
run lanes sh tests/run_lanes.sh

wait
for kit in asap7 sg13g2; do
  if [ "$(cat build/ci/flow-$kit.status 2>/dev/null)" = 0 ]; then
    echo "PASS flow-$kit"
    passed=$((passed + 1))
  else
    echo "FAIL flow-$kit (build/ci/flow-$kit.log)"
    tail -n 15 build/ci/flow-$kit.log
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
test $failed -eq 0
