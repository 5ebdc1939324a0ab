# ONE CHIP LIBRARY
# The chip reads both cells' hand-off views into one library, so a name that both define must mean
# the same in both. The base's views are those of its release (the patch), the derivative's those
# of its own layout; each is made by its own design's rules in its own build folder.
LIBRARY_VIEWS := $(CURDIR)/build/layout_patch/views/cumbres_cmp $(CURDIR)/build/w256/layout/views/cumbres_cmp_w256
LIBRARY_CHECK_DIR := $(CURDIR)/build/library_check

.PHONY: library-views library-check library-check-selftest

# Each design's make starts without the caller's settings. The own checks' LAYOUT_WORK, left in
# the environment, sent the base's release 1.1 rebuild into the derivative's layout folder.
LIBRARY_MAKE = env -u LAYOUT_WORK -u DESIGN -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) --no-print-directory

library-views:
	$(LIBRARY_MAKE) DESIGN=cumbres_cmp THREADS=$(THREADS) patch-views
	$(LIBRARY_MAKE) DESIGN=cumbres_cmp_w256 THREADS=$(THREADS) views

library-check: library-views
	$(CHECK_PYTHON) scripts/library_check.py --views $(LIBRARY_VIEWS) --record $(LIBRARY_CHECK_DIR)/library_check.txt

# The check must fail on a copy of the derivative's views with a clash planted in each kind of view.
library-check-selftest: library-views
	$(CHECK_PYTHON) scripts/library_check.py --views $(LIBRARY_VIEWS) --selftest --scratch $(LIBRARY_CHECK_DIR)/selftest
