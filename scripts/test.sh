#!/bin/sh
passed=0
failed=0

run() {
  name=$1
  shift
  if "$@"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

run lock signoff lock
for kit in asap7 sg13g2; do
  run validate-$kit signoff validate signoff/frec_$kit.toml
  for lanes in 1 2 3; do
    run elaborate-$kit-lanes$lanes sh scripts/elaborate.sh $kit $lanes
  done
  run xcheck-$kit sh scripts/xcheck.sh $kit
done

echo "$passed passed, $failed failed"
test $failed -eq 0
