# own tests of release 1.5's two mends, run from the repository root
MEND_GOAL := $(.DEFAULT_GOAL)
MEND_BAD := build/mend/bad
MEND_PREMEND := build/mend/premend

.PHONY: mend-tests mend-tests-bad mend-premend

mend-tests:
	status=0; for test in powerup lock_limit; do tests/mend/run.sh $$test || status=1; done; exit $$status

# Each patch undoes one mend in a copy of rtl/. The matching test must end
# with status 1 and its own FAIL line, because status 2 is a build or setup
# failure and never counts as the expected one.
mend-tests-bad:
	rm -rf $(MEND_BAD)
	for fault in powerup lock_limit; do \
	  mkdir -p $(MEND_BAD)/$$fault && cp -r rtl $(MEND_BAD)/$$fault/ && \
	  patch --quiet -p1 -d $(MEND_BAD)/$$fault < tests/mend/fault_$$fault.patch || exit 1; \
	  tests/mend/run.sh $$fault --rtl $(MEND_BAD)/$$fault/rtl --out $(MEND_BAD)/$$fault/run > $(MEND_BAD)/$$fault.log; \
	  status=$$?; tail -n 1 $(MEND_BAD)/$$fault.log; \
	  test $$status -eq 1 || { echo "mend-tests-bad: $$fault ended with status $$status, expected 1"; exit 1; }; \
	done
	tail -n 1 $(MEND_BAD)/powerup.log | grep -q '^FAIL: powerup: .* with an access the host did not make (.*read of 0x04 (LOCK_LIMIT) gave'
	tail -n 1 $(MEND_BAD)/lock_limit.log | grep -q '^FAIL: lock_limit: block lock rose or beats were released after [1-9][0-9]* of [1-9][0-9]* LOCK_LIMIT writes of 0134ffff served at E14'

# Release 1.4.1's RTL (55403dc with its eco/rtl.patch) has both faults. Its
# ID is 0x50534132, which the power-up test is told, so that only the fault
# fails it.
mend-premend:
	rm -rf $(MEND_PREMEND) && mkdir -p $(MEND_PREMEND)
	git archive 55403dc rtl | tar -x -C $(MEND_PREMEND)
	git show 55403dc:eco/rtl.patch | patch --quiet -p1 -d $(MEND_PREMEND)
	tests/mend/run.sh powerup --rtl $(MEND_PREMEND)/rtl --out $(MEND_PREMEND)/powerup --id 50534132 > $(MEND_PREMEND)/powerup.log; \
	  status=$$?; tail -n 1 $(MEND_PREMEND)/powerup.log; test $$status -eq 1
	tests/mend/run.sh lock_limit --rtl $(MEND_PREMEND)/rtl --out $(MEND_PREMEND)/lock_limit > $(MEND_PREMEND)/lock_limit.log; \
	  status=$$?; tail -n 1 $(MEND_PREMEND)/lock_limit.log; test $$status -eq 1

.DEFAULT_GOAL := $(MEND_GOAL)
