KITS := asap7 sg13g2
LANE_COUNTS := 1 2 3

.PHONY: test lock elaborate

test:
	sh scripts/test.sh

lock:
	signoff lock

elaborate:
	for kit in $(KITS); do for lanes in $(LANE_COUNTS); do sh scripts/elaborate.sh $$kit $$lanes || exit 1; done; done
