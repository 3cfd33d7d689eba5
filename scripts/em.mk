# Supply electromigration check

PYTHON ?= python3
EM_RUN ?= build/signoff/windflower
EM_CASE := tests/cases/em_rail
EM_BAD := build/em_check_bad
EM_LAYOUT_IMAGE ?= build/flow/reports/final.png

.PHONY: em-check em-check-bad em-overlay

# Hold a sign-off run's grid currents to the LEF limits, and draw its IR and EM maps in EM_RUN/em
em-check:
	$(PYTHON) scripts/em_check.py $(EM_RUN)

# Check the hottest rail at its drawn width, then expect the same rail at Metal1's minimum width to fail
# A crash also exits with 1, so the failure must name the rail's segment among the offenders.
em-check-bad:
	@mkdir -p $(EM_BAD)
	$(PYTHON) scripts/em_check.py $(EM_CASE) --nets VDD --images $(EM_BAD)/drawn
	@status=0; \
	$(PYTHON) scripts/em_check.py $(EM_CASE) --nets VDD --def $(EM_CASE)/layout/narrow_rail.def \
		--images $(EM_BAD)/narrow > $(EM_BAD)/narrow.log 2>&1 || status=$$?; \
	cat $(EM_BAD)/narrow.log; \
	if [ $$status -eq 0 ]; then echo "em-check-bad: FAILED, the narrowed rail passed"; exit 1; fi; \
	if ! grep -q "^  VDD Metal1 (1430.13, 2884.14) to (1437.13, 2884.14)" $(EM_BAD)/narrow.log; then \
		echo "em-check-bad: FAILED, the check did not name the narrowed rail"; exit 1; fi
	@echo "em-check-bad: passed, the narrowed rail fails the check"

# Lay each map of EM_RUN over the layout picture of the same layout
# The check compares picture size, die outline, scale bar and supply pad outlines pixel for pixel.
em-overlay:
	$(PYTHON) scripts/map_overlay.py $(EM_LAYOUT_IMAGE) $(EM_RUN)/em/*.png
