# Hand-off views

# The checks run their parts through this file alone, which needs nothing from the Makefile
HANDOFF_MAKEFILE := $(lastword $(MAKEFILE_LIST))
PYTHON ?= python3
HANDOFF_FINAL ?= build/flow/final
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)_check
HANDOFF_RUN ?= $(notdir $(realpath $(HANDOFF_FINAL)/../..))
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_INPUTS := windflower.odb windflower.gds windflower.v windflower_pg.v windflower.spef
HANDOFF_OPENROAD := openroad -no_splash -exit
HANDOFF_STA := sta -no_splash -exit
HANDOFF_PADS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
HANDOFF_PAD_LIB_slow_1p08V_125C := $(HANDOFF_PADS)/sg13g2_io_slow_1p08V_3p0V_125C.lib
HANDOFF_PAD_LIB_typ_1p20V_25C := $(HANDOFF_PADS)/sg13g2_io_typ_1p2V_3p3V_25C.lib
HANDOFF_PAD_LIB_fast_1p32V_m40C := $(HANDOFF_PADS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# The read-back checks take their views from HANDOFF_VIEWS, which handoff-readback-bad points at damaged copies
HANDOFF_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_CHECKS := handoff-check-manifest handoff-check-model handoff-check-gds handoff-check-netlist \
	handoff-check-spef handoff-check-sdc

.PHONY: handoff handoff-check handoff-readback-bad $(HANDOFF_CHECKS)

# Views of the final database for integration, in one folder with their manifest
# The SPEF is the flow's own, extracted in the final stage with the kit's rules from the same database, and
# each corner's copy scales its capacitance unit by the flow's corner factor (flow/rc.tcl), as sign-off
# does. On run 014 the three copies equalled sign-off's SPEF byte for byte apart from the date line. The target
# builds into a partial folder and replaces HANDOFF_DIR only when every view is written.
handoff:
	@echo "handoff: views of $(HANDOFF_FINAL) into $(HANDOFF_DIR), run $(HANDOFF_RUN)"
	@for file in $(HANDOFF_INPUTS); do \
		if [ ! -s $(HANDOFF_FINAL)/$$file ]; then echo "handoff: FAILED, no $(HANDOFF_FINAL)/$$file"; exit 1; fi; \
		if [ $(HANDOFF_FINAL)/windflower.odb -nt $(HANDOFF_FINAL)/$$file ]; then \
			echo "handoff: FAILED, $(HANDOFF_FINAL)/$$file is older than the database"; exit 1; \
		fi; \
	done
	rm -rf $(HANDOFF_DIR).partial
	mkdir -p $(HANDOFF_DIR).partial/logs
	cp $(HANDOFF_FINAL)/windflower.gds $(HANDOFF_FINAL)/windflower.v $(HANDOFF_FINAL)/windflower_pg.v $(HANDOFF_DIR).partial/
	$(PYTHON) scripts/handoff_sdc.py $(HANDOFF_DIR).partial $(HANDOFF_MODES)
	$(PYTHON) scripts/handoff_spef.py $(HANDOFF_FINAL)/windflower.spef $(HANDOFF_DIR).partial $(HANDOFF_CORNERS)
	$(HANDOFF_OPENROAD) -python scripts/handoff_lef.py $(HANDOFF_FINAL)/windflower.odb $(HANDOFF_DIR).partial/windflower.lef
	@echo "handoff: timing models at $(HANDOFF_CORNERS), one OpenROAD run each, side by side"
	@pids=""; for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$corner HANDOFF_FINAL=$(HANDOFF_FINAL) HANDOFF_DIR=$(HANDOFF_DIR).partial \
		HANDOFF_WORK=$(HANDOFF_DIR).partial/logs HANDOFF_MODEL=$(HANDOFF_DIR).partial/logs/model_raw_$$corner.lib \
			$(HANDOFF_OPENROAD) flow/handoff_model.tcl > $(HANDOFF_DIR).partial/logs/model_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(HANDOFF_CORNERS); do \
		grep "^model:\|ERROR\|^Error" $(HANDOFF_DIR).partial/logs/model_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff: FAILED, a timing model run failed"; exit 1; fi
	$(foreach corner,$(HANDOFF_CORNERS),$(PYTHON) scripts/handoff_liberty.py \
		$(HANDOFF_DIR).partial/logs/model_raw_$(corner).lib $(HANDOFF_DIR).partial/windflower_$(corner).lib \
		$(HANDOFF_DIR).partial/windflower.lef $(HANDOFF_PAD_LIB_$(corner)) \
		"Windflower function mode at $(corner), run $(HANDOFF_RUN)" && ) true
	$(PYTHON) scripts/handoff_manifest.py write $(HANDOFF_DIR).partial $(HANDOFF_RUN) $(abspath $(HANDOFF_FINAL))
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_DIR).partial $(HANDOFF_DIR)
	@echo "handoff: wrote $(HANDOFF_DIR)"

# Read each view back with a tool that uses it
# Every check runs, and the target fails if any of them does.
handoff-check:
	@status=0; failed=""; \
	for check in $(HANDOFF_CHECKS); do \
		echo "handoff-check: $$check"; \
		if ! $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) $$check; then status=1; failed="$$failed $$check"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAILED:$$failed"; else echo "handoff-check: every view read back"; fi; \
	exit $$status

handoff-check-manifest:
	$(PYTHON) scripts/handoff_manifest.py check $(HANDOFF_VIEWS)

# The model and the abstract around a one-instance board netlist, timed against the function constraints
handoff-check-model:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) scripts/handoff_wrapper.py $(HANDOFF_VIEWS)/windflower.lef $(HANDOFF_CHECK_DIR)/windflower_board.v
	@pids=""; for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$corner HANDOFF_LIBERTY=$(HANDOFF_VIEWS)/windflower_$$corner.lib \
		HANDOFF_LEF=$(HANDOFF_VIEWS)/windflower.lef HANDOFF_SDC=$(HANDOFF_VIEWS)/windflower_func.sdc \
		HANDOFF_WRAPPER=$(HANDOFF_CHECK_DIR)/windflower_board.v HANDOFF_WORK=$(HANDOFF_CHECK_DIR) \
			$(HANDOFF_OPENROAD) flow/handoff_check_model.tcl > $(HANDOFF_CHECK_DIR)/model_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(HANDOFF_CORNERS); do \
		grep "^check_model:\|ERROR\|^Error" $(HANDOFF_CHECK_DIR)/model_$$corner.log | grep -v "left out at the board"; \
		grep -q "^check_model: pass" $(HANDOFF_CHECK_DIR)/model_$$corner.log || status=1; \
	done; \
	exit $$status

handoff-check-gds:
	klayout -b -r scripts/handoff_check_gds.py -rd gds=$(HANDOFF_VIEWS)/windflower.gds \
		-rd lef=$(HANDOFF_VIEWS)/windflower.lef -rd netlist=$(HANDOFF_VIEWS)/windflower.v

handoff-check-netlist:
	$(PYTHON) scripts/handoff_check_netlist.py $(HANDOFF_VIEWS)/windflower.v $(HANDOFF_VIEWS)/windflower_pg.v \
		$(HANDOFF_CHECK_DIR)/netlist

handoff-check-spef:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@pids=""; for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_VIEWS)/windflower_$$corner.spef \
		HANDOFF_NETLIST=$(HANDOFF_VIEWS)/windflower.v \
			$(HANDOFF_STA) flow/handoff_check_spef.tcl > $(HANDOFF_CHECK_DIR)/spef_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(HANDOFF_CORNERS); do \
		grep "^check_spef:\|^Error" $(HANDOFF_CHECK_DIR)/spef_$$corner.log || status=1; \
		grep -q "^check_spef: pass" $(HANDOFF_CHECK_DIR)/spef_$$corner.log || status=1; \
	done; \
	exit $$status

# Each mode's copy read alone from an empty folder must write back as the repository's constraints do
handoff-check-sdc:
	@mkdir -p $(HANDOFF_CHECK_DIR)/sdc/empty
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
		for source in repository copy; do \
			if [ $$source = repository ]; then sdc=constraints/windflower_$$mode.sdc; folder=.; \
			else sdc=$(HANDOFF_VIEWS)/windflower_$$mode.sdc; folder=$(HANDOFF_CHECK_DIR)/sdc/empty; fi; \
			HANDOFF_SDC=$$sdc HANDOFF_FOLDER=$$folder HANDOFF_NETLIST=$(HANDOFF_VIEWS)/windflower.v \
			HANDOFF_OUTPUT=$(HANDOFF_CHECK_DIR)/sdc/$${source}_$$mode.sdc \
				$(HANDOFF_STA) flow/handoff_check_sdc.tcl > $(HANDOFF_CHECK_DIR)/sdc/$${source}_$$mode.log 2>&1 || status=1; \
			grep "^check_sdc:\|^Error" $(HANDOFF_CHECK_DIR)/sdc/$${source}_$$mode.log || status=1; \
		done; \
		if ! grep -q "^create_clock" $(HANDOFF_CHECK_DIR)/sdc/copy_$$mode.sdc 2>/dev/null; then \
			echo "check_sdc: FAIL $$mode, no clock written back from the copy"; status=1; \
		elif cmp -s $(HANDOFF_CHECK_DIR)/sdc/repository_$$mode.sdc $(HANDOFF_CHECK_DIR)/sdc/copy_$$mode.sdc; then \
			echo "check_sdc: $$mode, the copy reads back as constraints/windflower_$$mode.sdc"; \
		else \
			echo "check_sdc: FAIL $$mode, the copy reads back unlike constraints/windflower_$$mode.sdc:"; \
			diff $(HANDOFF_CHECK_DIR)/sdc/repository_$$mode.sdc $(HANDOFF_CHECK_DIR)/sdc/copy_$$mode.sdc | head -n 6; \
			status=1; \
		fi; \
	done; \
	exit $$status

# The read-back on damaged copies, where every check must fail: the slow Liberty cut to half its length, the
# abstract without its spi_miso pin, the GDS with its top cell renamed, a pad cell in the netlist with supply
# pins renamed to a cell the kit lacks, the first net's parasitics taken out of the slow SPEF and the shift
# clock's period halved in its SDC.
# The other views are linked in unchanged, and each failure must name its damaged view.
HANDOFF_BAD := $(HANDOFF_CHECK_DIR)/bad
handoff-readback-bad:
	@test -s $(HANDOFF_DIR)/manifest.csv || { echo "handoff-readback-bad: FAILED, no $(HANDOFF_DIR)/manifest.csv"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/views
	for file in $(HANDOFF_DIR)/*; do ln -s $(abspath $(HANDOFF_DIR))/$$(basename $$file) $(HANDOFF_BAD)/views/; done
	cd $(HANDOFF_BAD)/views && rm windflower_slow_1p08V_125C.lib windflower.lef windflower.gds windflower_pg.v \
		windflower_slow_1p08V_125C.spef windflower_shift.sdc
	head -c $$(($$(stat -c %s $(HANDOFF_DIR)/windflower_slow_1p08V_125C.lib) / 2)) \
		$(HANDOFF_DIR)/windflower_slow_1p08V_125C.lib > $(HANDOFF_BAD)/views/windflower_slow_1p08V_125C.lib
	sed '/^  PIN spi_miso$$/,/^  END spi_miso$$/d' $(HANDOFF_DIR)/windflower.lef > $(HANDOFF_BAD)/views/windflower.lef
	$${PYTHON_EXE:-$(PYTHON)} -c "import klayout.db as db; layout = db.Layout(); \
		layout.read('$(HANDOFF_DIR)/windflower.gds'); layout.top_cell().name = 'windflower_renamed'; \
		layout.write('$(HANDOFF_BAD)/views/windflower.gds')"
	sed '0,/^ sg13g2_IOPadIn /s// sg13g2_IOPadIn_renamed /' $(HANDOFF_DIR)/windflower_pg.v > $(HANDOFF_BAD)/views/windflower_pg.v
	awk '/^\*D_NET/ && !cut {cut = 1; skip = 1} skip && /^\*END/ {skip = 0; next} !skip' \
		$(HANDOFF_DIR)/windflower_slow_1p08V_125C.spef > $(HANDOFF_BAD)/views/windflower_slow_1p08V_125C.spef
	sed 's/^create_clock -name clk_core -period 40.0 /create_clock -name clk_core -period 20.0 /' \
		$(HANDOFF_DIR)/windflower_shift.sdc > $(HANDOFF_BAD)/views/windflower_shift.sdc
	@status=0; \
	for check in $(HANDOFF_CHECKS); do \
		echo "handoff-readback-bad: $$check on the damaged copies"; \
		if $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) $$check HANDOFF_VIEWS=$(HANDOFF_BAD)/views \
				HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/check > $(HANDOFF_BAD)/$$check.log 2>&1; then \
			echo "handoff-readback-bad: FAILED, $$check passed the damaged copies"; status=1; \
		fi; \
		grep "FAIL\|rror" $(HANDOFF_BAD)/$$check.log | grep -v "^make" | head -n 6; \
	done; \
	for expected in \
		"handoff-check-manifest:windflower_slow_1p08V_125C.lib differs" \
		"handoff-check-manifest:windflower_pg.v differs" \
		"handoff-check-model:ERROR.*windflower_slow_1p08V_125C.lib.*syntax error" \
		"handoff-check-model:check_model: FAIL pins only in the abstract: , only in the model: spi_miso" \
		"handoff-check-gds:check_gds: FAIL top cell windflower_renamed" \
		"handoff-check-netlist:FAIL yosys failed on .*windflower_pg.v.*sg13g2_IOPadIn_renamed" \
		"handoff-check-spef:check_spef: FAILED, .*windflower_slow_1p08V_125C.spef" \
		"handoff-check-sdc:check_sdc: FAIL shift"; do \
		if ! grep -rq "$${expected#*:}" $(HANDOFF_BAD)/$${expected%%:*}.log $(HANDOFF_BAD)/check; then \
			echo "handoff-readback-bad: FAILED, $${expected%%:*} did not report: $${expected#*:}"; status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "handoff-readback-bad: passed, each check failed on its damaged view"
