# Testbench at four and five elements

ELEMENT_COUNTS ?= 4 5
ELEMENTS_BUILD ?= build/elements

# Run every count, then fail if any count missed
elements:
	@failed=""; \
	for count in $(ELEMENT_COUNTS); do \
	  scripts/elements.sh $$count $(ELEMENTS_BUILD)/$$count || failed="$$failed $$count"; \
	done; \
	if [ -n "$$failed" ]; then echo "elements: missed at NUM_ELEMENTS$$failed"; exit 1; fi; \
	echo "elements: every count passed"
