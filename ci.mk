# Continuous integration and sign-off targets

SIGNOFF_CONFIG := signoff/windflower.toml
SIGNOFF_OUT := build/signoff
CI_CORES ?= 9

.PHONY: ci ci-function ci-flow ci-early reset-x scan-shift clock-check clock-check-bad signoff signoff-run \
	reset-x-final scan-shift-final \
	worst-paths gds-repro gds-records-bad tm2-wide-space tm2-wide-space-bad release drc-extra cap-margin

# Run the function checks and the placement flow side by side
ci:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(MAKE) --no-print-directory ci-function > $(SIGNOFF_OUT)/ci-function.out 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-flow 2>&1 | tee $(SIGNOFF_OUT)/ci-flow.out || status=1; \
	wait $$function_pid || status=1; \
	cat $(SIGNOFF_OUT)/ci-function.out; \
	passed=0; failed=0; \
	for step in function flow; do \
		if grep -q "^ci: $$step passed" $(SIGNOFF_OUT)/ci-$$step.out; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$status

# Lock, design, bench, mutants and coverage, as signoff judges them
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-function -j $(CI_CORES)
	@echo "ci: function passed"

# Flow through placement with its checks, then the early sign-off on the placed database
ci-flow: flow-ci ci-early reset-x scan-shift check-spef-open gds-records-bad tm2-wide-space-bad
	@echo "ci: flow passed"

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place/windflower.odb --out $(SIGNOFF_OUT)/ci-early -j 4

# Four-state reset simulation of the synthesized netlist
reset-x: build/flow/synth/windflower.v
	scripts/reset_x_sim.sh build/flow/synth/windflower.v build/reset_x

# Scan shift through every chain of the placed netlist
scan-shift:
	scripts/scan_shift_sim.sh build/flow/place/windflower.v build/flow/place/scan_chains.txt build/scan_shift

# Clock tree check on the final layout
clock-check: build/flow/final/windflower.odb
	@mkdir -p build/clock_check
	CLOCK_ODB=build/flow/final/windflower.odb CLOCK_SPEF=build/flow/final/windflower_slow.spef \
		CLOCK_REPORT=build/clock_check/final.txt openroad -no_splash -exit scripts/clock_check.tcl \
		2>&1 | tee build/clock_check/final.log
	@grep -q "^clock check: pass" build/clock_check/final.log

# The placed database has no tree and no trunk rule, so the check must fail on it
clock-check-bad: build/flow/place/windflower.odb
	@mkdir -p build/clock_check
	@if CLOCK_ODB=build/flow/place/windflower.odb CLOCK_REPORT=build/clock_check/placed.txt \
		openroad -no_splash -exit scripts/clock_check.tcl > build/clock_check/placed.log 2>&1; then \
		echo "clock-check-bad: the check passed a database without clock trees"; exit 1; fi
	@grep "^miss:\|^clock check:" build/clock_check/placed.log
	@grep -q "^clock check: FAIL" build/clock_check/placed.log

# Four-state reset simulation and scan shift on the final netlist
reset-x-final: build/flow/final/windflower.odb
	scripts/reset_x_sim.sh build/flow/final/windflower.v build/reset_x_final

scan-shift-final: build/flow/final/windflower.odb
	scripts/scan_shift_sim.sh build/flow/final/windflower.v build/flow/place/scan_chains.txt build/scan_shift_final

# The full sign-off run on the GDS, in every group, mode and corner
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
signoff-run: build/flow/final/windflower.gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/windflower -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-run.log

# The worst setup and hold path of each mode at slow and fast, from the sign-off run's timing reports
# RUN names the run in the excerpt's heading; without it, the build folder's name does.
WORST_PATHS_RUN = $(or $(RUN),$(notdir $(realpath build)))
worst-paths:
	@mkdir -p build/reports
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_OUT)/windflower/timing "$(WORST_PATHS_RUN)" build/reports/worst_paths.txt

# Stream the final database a second time and compare both streams record by record: they must be the same
gds-repro: build/flow/final/windflower.gds
	rm -rf build/gds_repro
	@mkdir -p build/gds_repro
	$(PYTHON) flow/wf_ana_views.py build/gds_repro/wf_ana.gds > build/gds_repro/wf_ana.log
	klayout -b -r flow/gds.py -rd def=build/flow/final/windflower.def -rd out=build/gds_repro/windflower.gds \
		-rd work=build/gds_repro > build/gds_repro/gds.log 2>&1 || { tail -n 5 build/gds_repro/gds.log; exit 1; }
	sha256sum build/flow/final/windflower.gds build/gds_repro/windflower.gds | tee build/gds_repro/sha256.txt
	$(PYTHON) scripts/gds_records.py build/flow/final/windflower.gds build/gds_repro/windflower.gds \
		| tee build/gds_repro/records.txt

# The record comparison on two streams of one small layout written 2 s apart: with KLayout's write-time
# stamps it must fail on the library and structure headers, and without them it must pass
gds-records-bad:
	rm -rf build/gds_records
	@mkdir -p build/gds_records
	@for stamps in 1 0; do \
		klayout -b -r tests/cases/gds_stamp/write.py -rd stamps=$$stamps -rd out=build/gds_records/first_$$stamps.gds \
			&& sleep 2 && \
		klayout -b -r tests/cases/gds_stamp/write.py -rd stamps=$$stamps -rd out=build/gds_records/second_$$stamps.gds \
			|| exit 1; \
	done
	@if $(PYTHON) scripts/gds_records.py build/gds_records/first_1.gds build/gds_records/second_1.gds \
		> build/gds_records/stamped.txt; then \
		cat build/gds_records/stamped.txt; echo "gds-records-bad: FAIL, two stamped streams compared the same"; exit 1; fi
	@cat build/gds_records/stamped.txt
	@grep -q "^differing BGNLIB records: 1$$" build/gds_records/stamped.txt || \
		{ echo "gds-records-bad: FAIL, the library header's stamp was not found"; exit 1; }
	$(PYTHON) scripts/gds_records.py build/gds_records/first_0.gds build/gds_records/second_0.gds
	@echo "gds-records-bad: passed, the stamped streams differ and the plain ones are the same"

# The kit's rule TM2.bR (space beside a TopMetal2 line wider than 5 um, over a run of more than 50 um) on the
# final GDS, which the sign-off run does not show between two wide lines (scripts/tm2_wide_space.drc)
tm2-wide-space: build/flow/final/windflower.gds
	@mkdir -p build/tm2_wide_space
	klayout -b -r scripts/tm2_wide_space.drc -rd input=build/flow/final/windflower.gds \
		-rd report=build/tm2_wide_space/final.lyrdb 2>&1 | tee build/tm2_wide_space/final.log
	@grep -q "^tm2-wide-space: pass" build/tm2_wide_space/final.log

# The same check on small layouts: it must fail on the bad set with two markers, and pass the good set
tm2-wide-space-bad:
	rm -rf build/tm2_wide_space_cases
	@mkdir -p build/tm2_wide_space_cases
	@for set in bad good; do \
		klayout -b -r tests/cases/tm2_wide_space/write.py -rd set=$$set -rd out=build/tm2_wide_space_cases/$$set.gds \
			|| exit 1; \
		klayout -b -r scripts/tm2_wide_space.drc -rd input=build/tm2_wide_space_cases/$$set.gds \
			-rd report=build/tm2_wide_space_cases/$$set.lyrdb > build/tm2_wide_space_cases/$$set.log 2>&1 \
			|| { cat build/tm2_wide_space_cases/$$set.log; echo "tm2-wide-space-bad: FAIL, the check did not run on the $$set set"; exit 1; }; \
		grep "^marker:\|^tm2-wide-space:" build/tm2_wide_space_cases/$$set.log; \
		test -s build/tm2_wide_space_cases/$$set.lyrdb || { echo "tm2-wide-space-bad: FAIL, no report for the $$set set"; exit 1; }; \
	done
	@grep -q "^tm2-wide-space: FAIL, 2 markers of TM2.bR$$" build/tm2_wide_space_cases/bad.log || \
		{ echo "tm2-wide-space-bad: FAIL, the check did not give the bad set's two markers"; exit 1; }
	@grep -q "^tm2-wide-space: pass" build/tm2_wide_space_cases/good.log || \
		{ echo "tm2-wide-space-bad: FAIL, the check did not pass the good set"; exit 1; }
	@echo "tm2-wide-space-bad: passed, the check fails on the bad set and passes the good set"

# Everything from the committed files to the GDS, the sign-off run and the project's own checks on its
# results. Each step runs even where an earlier one fails, and the target fails if any of them does.
OWN_CHECKS := check-floorplan clock-check em-check bist-power bist-power-bad scan-shift-final reset-x-final \
	gds-repro gds-records-bad tm2-wide-space tm2-wide-space-bad
signoff:
	@status=0; failed=""; \
	for step in gds handoff handoff-check signoff-run worst-paths $(OWN_CHECKS); do \
		echo "signoff: $$step"; \
		if ! $(MAKE) --no-print-directory $$step; then status=1; failed="$$failed $$step"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: failed:$$failed"; else echo "signoff: every step passed"; fi; \
	exit $$status

# A release: make signoff from the committed files, then sign-off's release bars on the same build, with an
# output folder of its own. Both run, and the target fails if either does.
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record || status=1; \
	echo "release: signoff run --release"; \
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release -j $(SIGNOFF_CORES) 2>&1 \
		| tee build/signoff-release.log || status=1; \
	if [ $$status -ne 0 ]; then echo "release: failed"; else echo "release: make signoff and the release bars passed"; fi; \
	exit $$status

# The kit's extra DRC rules on the final GDS, once for a release, in an output folder of their own
DRC_EXTRA_CORES ?= 4
drc-extra: build/flow/final/windflower.gds
	signoff run signoff/windflower-extra-drc.toml --only drc --out $(SIGNOFF_OUT)/drc-extra -j $(DRC_EXTRA_CORES) \
		2>&1 | tee build/signoff-drc-extra.log

include scripts/em.mk scripts/bist_power.mk scripts/pinout.mk

# Standard-cell driver pins at 90% or more of their capacitance limit at slow, on the final layout
CAP_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
cap-margin: build/flow/final/windflower.odb
	@mkdir -p build/reports
	CAP_ODB=build/flow/final/windflower.odb CAP_SPEF=build/flow/final/windflower_slow.spef \
		CAP_LIST=build/reports/cap_list.txt openroad -no_splash -exit scripts/cap_margin.tcl > build/reports/cap_margin.log 2>&1 \
		|| { tail -n 5 build/reports/cap_margin.log; exit 1; }
	$(PYTHON) scripts/cap_margin.py build/reports/cap_list.txt $(CAP_LIBERTY) | tee build/reports/cap_margin.txt
