# Pinout and notch figures

OPENROAD ?= openroad -no_splash -exit
PINOUT_DB ?= build/flow/final/windflower.odb
PINOUT_GDS ?= $(PINOUT_DB:.odb=.gds)
PINOUT_TABLE ?= doc/interface.rst
PINOUT_WORK ?= build/pinout
RUN ?=

.PHONY: pinout pinout-bad

# Write the pinout and the notch figures of the integration notes from a final database and its GDS
# RUN names the database's run in their headers, and the script stops without it.
pinout:
	$(OPENROAD) -python scripts/pinout.py --run "$(RUN)" --table $(PINOUT_TABLE) --gds $(PINOUT_GDS) \
		--notch doc/analog_notch.rst $(PINOUT_DB) doc/pinout.rst

# Run the same on a copy of the interface document with spi_miso as an input, which must fail on that pin
# A missing file or a crash also exits with 1, so the failure must name spi_miso's direction.
pinout-bad:
	@mkdir -p $(PINOUT_WORK)
	awk '/^   \* - ``spi_miso``$$/ {row = 1} row && /^     - out$$/ {$$0 = "     - in"; row = 0} {print}' \
		$(PINOUT_TABLE) > $(PINOUT_WORK)/interface_bad.rst
	@if cmp -s $(PINOUT_TABLE) $(PINOUT_WORK)/interface_bad.rst; then \
		echo "pinout-bad: FAIL, the copy of $(PINOUT_TABLE) is unchanged"; exit 1; fi
	@status=0; \
	$(OPENROAD) -python scripts/pinout.py --run "$(RUN)" --table $(PINOUT_WORK)/interface_bad.rst \
		--gds $(PINOUT_GDS) --notch $(PINOUT_WORK)/analog_notch.rst $(PINOUT_DB) $(PINOUT_WORK)/pinout.rst \
		> $(PINOUT_WORK)/bad.log 2>&1 || status=$$?; \
	cat $(PINOUT_WORK)/bad.log; \
	if [ $$status -eq 0 ]; then echo "pinout-bad: FAIL, the pinout passed an input spi_miso"; exit 1; fi; \
	if ! grep -q "^pinout: FAIL spi_miso is out in the database and in in the pin table" $(PINOUT_WORK)/bad.log; then \
		echo "pinout-bad: FAIL, the pinout did not name spi_miso's direction"; exit 1; fi
	@echo "pinout-bad: passed, the pinout fails on an input spi_miso"
