# FORMAL
FORMAL_BUILD ?= build/formal
FORMAL_THREADS ?= 4

.PHONY: prove-desc-queue

# Descriptor queue: one read request per cycle and the slot invariants by k-induction, then the covers. The
# target passes only when sby exits cleanly and both tasks wrote PASS.
prove-desc-queue:
	mkdir -p $(FORMAL_BUILD)
	/usr/bin/time -f '%e' -o $(FORMAL_BUILD)/desc_queue.time \
		sby -f -j $(FORMAL_THREADS) --prefix $(FORMAL_BUILD)/desc_queue formal/desc_queue.sby \
		> $(FORMAL_BUILD)/desc_queue.log 2>&1 \
		|| { grep "DONE\|failed assertion\|unreached\|ERROR\|cannot run" $(FORMAL_BUILD)/desc_queue.log; \
		echo "prove-desc-queue: FAIL, see $(FORMAL_BUILD)/desc_queue.log"; exit 1; }
	test -f $(FORMAL_BUILD)/desc_queue_prove/PASS -a -f $(FORMAL_BUILD)/desc_queue_cover/PASS \
		|| { echo "prove-desc-queue: FAIL, no PASS from both tasks in $(FORMAL_BUILD)"; exit 1; }
	@steps=$$(grep -c "Trying induction" $(FORMAL_BUILD)/desc_queue_prove/logfile.txt); \
	covers=$$(grep -c "reached cover" $(FORMAL_BUILD)/desc_queue_cover/PASS); \
	echo "prove-desc-queue: PASS, k-induction with k=$$((steps - 1)) on smtbmc yices, $$covers covers reached, $$(cat $(FORMAL_BUILD)/desc_queue.time) s"
