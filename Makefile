# Windflower build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OPENROAD := openroad -no_splash -exit
PYTHON := python3
PLACE_EFFORT ?= full
export PLACE_EFFORT
TIME = /usr/bin/time -f "$(1): run time %e s" --

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
ANA_VIEWS := views/wf_ana.lef views/wf_ana_slow_1p08V_125C.lib views/wf_ana_typ_1p20V_25C.lib \
	views/wf_ana_fast_1p32V_m40C.lib

.PHONY: all synth floorplan scan pdn place cts hold grt route eco final gds flow-ci ci-checks check-floorplan check-floorplan-bad \
	check-floorplan-moved check-spares check-spares-bad check-decap-refill check-spef-open views model clean FORCE

all: gds

# Content stamps
# A stage's stamp holds the hash of its inputs and is rewritten only when that hash changes, so a stage
# reruns when the content of its inputs changes and not when only their dates do.
define stamp
	@mkdir -p $(@D)
	@(sha256sum $(filter-out FORCE,$^); echo "$(1)") | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) inputs changed"; fi
endef

# Kit views under fixed names for Yosys
KIT_LINKS := $(BUILD)/kit/stdcell_slow.lib $(BUILD)/kit/io_slow.lib $(BUILD)/kit/sram_1p_slow.lib \
	$(BUILD)/kit/sram_2p_slow.lib
$(KIT_LINKS):
	@mkdir -p $(@D)
	ln -sf $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BUILD)/kit/stdcell_slow.lib
	ln -sf $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(BUILD)/kit/io_slow.lib
	ln -sf $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(BUILD)/kit/sram_1p_slow.lib
	ln -sf $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(BUILD)/kit/sram_2p_slow.lib

# Synthesis
# The stamp takes only the parts of the design file that synthesis reads, so that a change to the bench's
# runs does not synthesize again.
SYNTH_DESIGN := $(shell $(PYTHON) -c 'import json, hashlib; d = json.load(open("design.json")); \
	print(hashlib.sha256(json.dumps([d.get(k) for k in ("top", "files", "defines", "inc")]).encode()).hexdigest())')
$(BUILD)/synth/inputs.sha: FORCE $(RTL_FILES) flow/synth.ys views/wf_ana_slow_1p08V_125C.lib
	$(call stamp,$(SYNTH_DESIGN))

$(BUILD)/synth/windflower.v: $(BUILD)/synth/inputs.sha | $(KIT_LINKS)
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); \
		defines = " ".join("-D " + x for x in (d.get("defines") or [])); \
		incs = " ".join("-I " + x for x in (d.get("inc") or [])); \
		print("read_slang --top windflower --keep-hierarchy --ignore-assertions --blackboxed-module wf_ana", \
		defines, incs, " ".join(d["files"]))' > $(BUILD)/synth/sources.ys
	$(call TIME,synth) yosys -l $(BUILD)/logs/synth.log -q -s flow/synth.ys
	@awk '/cells$$/ && !total {total = $$1} /sg13g2_buf_/ {buffers += $$1} END \
		{printf "synth: %d cells, %d without buffers\n", total, total - buffers}' $(BUILD)/synth/stat.txt

synth: $(BUILD)/synth/windflower.v

# Floorplan: die, pad ring, macros, rows and keep-outs
$(BUILD)/floorplan/inputs.sha: FORCE $(BUILD)/synth/windflower.v flow/floorplan.tcl flow/settings.tcl $(ANA_VIEWS)
	$(call stamp)

$(BUILD)/floorplan/windflower.odb: $(BUILD)/floorplan/inputs.sha
	@mkdir -p $(BUILD)/floorplan $(BUILD)/reports $(BUILD)/logs
	$(call TIME,floorplan) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

floorplan: $(BUILD)/floorplan/windflower.odb

# Scan flop swap, ahead of the power grid
$(BUILD)/scan/inputs.sha: FORCE $(BUILD)/floorplan/windflower.odb flow/scan_replace.tcl flow/settings.tcl
	$(call stamp)

$(BUILD)/scan/windflower.odb: $(BUILD)/scan/inputs.sha
	@mkdir -p $(BUILD)/scan $(BUILD)/logs
	$(call TIME,scan) $(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/logs/scan_replace.log

scan: $(BUILD)/scan/windflower.odb

# Power grid
$(BUILD)/pdn/inputs.sha: FORCE $(BUILD)/scan/windflower.odb flow/pdn.tcl flow/settings.tcl
	$(call stamp)

$(BUILD)/pdn/windflower.odb: $(BUILD)/pdn/inputs.sha
	@mkdir -p $(BUILD)/pdn $(BUILD)/logs
	$(call TIME,pdn) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

pdn: $(BUILD)/pdn/windflower.odb

# Placement, scan stitching, repair and reports
$(BUILD)/place/inputs.sha: FORCE $(BUILD)/pdn/windflower.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
		flow/settings.tcl flow/rc.tcl $(SDC_FILES)
	$(call stamp,$(PLACE_EFFORT))

$(BUILD)/place/windflower.odb: $(BUILD)/place/inputs.sha
	@mkdir -p $(BUILD)/place $(BUILD)/reports $(BUILD)/logs
	$(call TIME,place) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log
	klayout -b -r flow/layout_image.py -rd def=$(BUILD)/place/windflower.def -rd image=$(BUILD)/reports/placed.png

place: $(BUILD)/place/windflower.odb

# Clock trees, with setup and hold repair
$(BUILD)/cts/inputs.sha: FORCE $(BUILD)/place/windflower.odb flow/cts.tcl flow/corner.tcl flow/scenes.tcl flow/clock_report.tcl \
		flow/timing_report.tcl flow/settings.tcl flow/rc.tcl $(SDC_FILES)
	$(call stamp)

$(BUILD)/cts/windflower.odb: $(BUILD)/cts/inputs.sha
	@mkdir -p $(BUILD)/cts $(BUILD)/reports $(BUILD)/logs
	$(call TIME,cts) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log

cts: $(BUILD)/cts/windflower.odb

# Hold repair in function mode and then in shift mode, each at the slow and fast corners
# The SRAMs' hold time at their inputs (0.9 ns) binds at the slow corner too.
$(BUILD)/hold/inputs.sha: FORCE $(BUILD)/cts/windflower.odb flow/hold.tcl flow/corner.tcl flow/scenes.tcl \
		flow/timing_report.tcl flow/settings.tcl flow/rc.tcl $(SDC_FILES)
	$(call stamp)

$(BUILD)/hold/windflower.odb: $(BUILD)/hold/inputs.sha
	@mkdir -p $(BUILD)/hold $(BUILD)/reports $(BUILD)/logs
	FLOW_MODE=func FLOW_CORNER=slow HOLD_INPUT=cts/windflower.odb HOLD_OUTPUT=hold/func_slow.odb \
		$(call TIME,hold_func_slow) $(OPENROAD) flow/hold.tcl 2>&1 | tee $(BUILD)/logs/hold_func_slow.log
	FLOW_MODE=func FLOW_CORNER=fast HOLD_INPUT=hold/func_slow.odb HOLD_OUTPUT=hold/func_fast.odb \
		$(call TIME,hold_func_fast) $(OPENROAD) flow/hold.tcl 2>&1 | tee $(BUILD)/logs/hold_func_fast.log
	FLOW_MODE=shift FLOW_CORNER=slow HOLD_INPUT=hold/func_fast.odb HOLD_OUTPUT=hold/shift_slow.odb \
		$(call TIME,hold_shift_slow) $(OPENROAD) flow/hold.tcl 2>&1 | tee $(BUILD)/logs/hold_shift_slow.log
	FLOW_MODE=shift FLOW_CORNER=fast HOLD_INPUT=hold/shift_slow.odb HOLD_OUTPUT=hold/windflower.odb \
		$(call TIME,hold_shift_fast) $(OPENROAD) flow/hold.tcl 2>&1 | tee $(BUILD)/logs/hold_shift_fast.log

hold: $(BUILD)/hold/windflower.odb

# Global routing: setup repair at slow, hold repair at fast and typical, then setup again and filler cells
$(BUILD)/grt/inputs.sha: FORCE $(BUILD)/hold/windflower.odb flow/grt.tcl flow/decap.tcl flow/layers.tcl flow/rebuffer_chains.tcl flow/corner.tcl flow/scenes.tcl flow/timing_report.tcl \
		flow/settings.tcl flow/rc.tcl $(SDC_FILES)
	$(call stamp)

$(BUILD)/grt/windflower.odb: $(BUILD)/grt/inputs.sha
	@mkdir -p $(BUILD)/grt $(BUILD)/reports $(BUILD)/logs
	GRT_STEP=setup FLOW_CORNER=slow GRT_INPUT=hold/windflower.odb GRT_OUTPUT=grt/setup.odb \
		$(call TIME,grt_setup) $(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/grt_setup.log
	GRT_STEP=hold FLOW_CORNER=fast GRT_INPUT=grt/setup.odb GRT_OUTPUT=grt/hold_fast.odb \
		$(call TIME,grt_hold_fast) $(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/grt_hold_fast.log
	GRT_STEP=hold FLOW_CORNER=typ GRT_INPUT=grt/hold_fast.odb GRT_OUTPUT=grt/hold_typ.odb \
		$(call TIME,grt_hold_typ) $(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/grt_hold_typ.log
	GRT_STEP=finish FLOW_CORNER=slow GRT_INPUT=grt/hold_typ.odb GRT_OUTPUT=grt/windflower.odb \
		$(call TIME,grt_finish) $(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/grt_finish.log

grt: $(BUILD)/grt/windflower.odb

# Detailed routing
$(BUILD)/route/inputs.sha: FORCE $(BUILD)/grt/windflower.odb flow/drt.tcl flow/layers.tcl flow/settings.tcl
	$(call stamp)

$(BUILD)/route/windflower.odb: $(BUILD)/route/inputs.sha
	@mkdir -p $(BUILD)/route $(BUILD)/reports $(BUILD)/logs
	$(call TIME,route) $(OPENROAD) flow/drt.tcl 2>&1 | tee $(BUILD)/logs/drt.log

route: $(BUILD)/route/windflower.odb

# Timing ECO on the routed database: hold at the fast corner, on parasitics extracted in a session of their own,
# then antenna repair in a session of its own. It runs by default (ECO=0 leaves it out). In run 016 its
# antenna rounds ran in the session that had run the incremental global router, and the clock trunks that got
# diodes were left open; with the rounds in their own session and the stages' routing layers, the ECO on run
# 016's routed layout repaired hold at fast and every antenna net, and sign-off's parasitics check passed
# (run 016, ECO of this version). A second session at the slow corner repairs setup, hold and the drivers
# of capacitance misses; it met setup on run 016's and run 019's layouts after the fast session (runs 018,
# 020 and 021). In run 019, the release run without it, hold repair's delay cells on two PHY data inputs
# missed setup by 0.155 ns. ECO_SLOW=0 leaves it out.
ECO ?= 1
ECO_SLOW ?= 1
$(BUILD)/eco/inputs.sha: FORCE $(BUILD)/route/windflower.odb flow/eco.tcl flow/eco_route.tcl flow/eco_antenna.tcl flow/layers.tcl \
		flow/extract.tcl flow/spef.tcl flow/corner.tcl flow/scenes.tcl flow/timing_report.tcl flow/settings.tcl flow/rc.tcl $(SDC_FILES)
	$(call stamp,$(ECO) $(ECO_SLOW))

# One corner's ECO: extraction, repair and routing, then antenna repair in a session of its own
# $(1) corner, $(2) input database, $(3) output database, all under the build folder
define eco_session
	EXTRACT_INPUT=$(2) EXTRACT_OUTPUT=eco/in_$(1) \
		$(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/eco_extract_$(1).log && \
	FLOW_MODE=func FLOW_CORNER=$(1) ECO_INPUT=$(2) ECO_SPEF=eco/in_$(1) ECO_OUTPUT=eco/func_$(1)_routed.odb \
		$(call TIME,eco_func_$(1)) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco_func_$(1).log && \
	FLOW_MODE=func FLOW_CORNER=$(1) ECO_INPUT=eco/func_$(1)_routed.odb ECO_OUTPUT=$(3) \
		$(call TIME,eco_antenna_$(1)) $(OPENROAD) flow/eco_antenna.tcl 2>&1 | tee $(BUILD)/logs/eco_antenna_$(1).log
endef

$(BUILD)/eco/repair.odb: $(BUILD)/eco/inputs.sha
	@mkdir -p $(BUILD)/eco $(BUILD)/reports $(BUILD)/logs
	@if [ "$(ECO)" = 0 ]; then \
		echo "eco: left out (ECO=0), the routed database goes to the final stage unchanged"; \
		cp $(BUILD)/route/windflower.odb $@; exit 0; \
	fi; \
	$(call eco_session,fast,route/windflower.odb,eco/func_fast.odb) && \
	if [ "$(ECO_SLOW)" = 0 ]; then cp $(BUILD)/eco/func_fast.odb $@; exit 0; fi; \
	$(call eco_session,slow,eco/func_fast.odb,eco/repair.odb)

# Hold in shift mode at slow, on parasitics extracted after the function-mode sessions
# On run 031's layout the PHY clock mux's delay cell (clk_core_phy_mux_delay) stood 370 um from the mux after
# legalization, and in shift mode its 0.74 ns edge put the clk_phy registers 1.0 to 1.3 ns after the clk_core
# registers at slow on the extracted layout: hold -0.603 ns at the PHY FIFO's scan inputs, which the hold
# stage's placement estimate had met. This session repairs shift-mode hold on the extracted layout, then
# antennas in a session of their own, as the other sessions do. ECO_SHIFT=0 leaves it out.
ECO_SHIFT ?= 1
$(BUILD)/eco/shift_inputs.sha: FORCE $(BUILD)/eco/repair.odb flow/eco.tcl flow/eco_route.tcl flow/eco_antenna.tcl \
		flow/layers.tcl flow/extract.tcl flow/spef.tcl flow/corner.tcl flow/scenes.tcl flow/timing_report.tcl \
		flow/settings.tcl flow/rc.tcl $(SDC_FILES)
	$(call stamp,$(ECO) $(ECO_SHIFT))

$(BUILD)/eco/shift.odb: $(BUILD)/eco/shift_inputs.sha
	@mkdir -p $(BUILD)/eco $(BUILD)/reports $(BUILD)/logs
	@if [ "$(ECO)" = 0 ] || [ "$(ECO_SHIFT)" = 0 ]; then \
		echo "eco: shift-mode session left out"; cp $(BUILD)/eco/repair.odb $@; exit 0; \
	fi; \
	EXTRACT_INPUT=eco/repair.odb EXTRACT_OUTPUT=eco/in_shift \
		$(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/eco_extract_shift.log && \
	FLOW_MODE=shift FLOW_CORNER=slow ECO_INPUT=eco/repair.odb ECO_SPEF=eco/in_shift ECO_OUTPUT=eco/shift_slow_routed.odb \
		$(call TIME,eco_shift_slow) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco_shift_slow.log && \
	FLOW_MODE=shift FLOW_CORNER=slow ECO_INPUT=eco/shift_slow_routed.odb ECO_OUTPUT=eco/shift.odb \
		$(call TIME,eco_antenna_shift) $(OPENROAD) flow/eco_antenna.tcl 2>&1 | tee $(BUILD)/logs/eco_antenna_shift.log

# Setup at slow once more, after the antenna sessions (flow/eco_setup.tcl)
# The slow session repairs setup on its own extraction, and its reroute and the antenna sessions after it
# route nets again: in run 037, u_line1.u_ffifo.fifo_full missed setup by 0.196 ns after them, behind a weak
# gate that drove 262 um of wire to its one repeater. This session mends the stages over 1.0 ns of slew on
# the paths below 0.03 ns of setup slack, then repairs antennas in a session of its own, as the other
# sessions do; with nothing to mend it passes the database on unchanged. ECO_SETUP=0 leaves it out.
ECO_SETUP ?= 1
$(BUILD)/eco/setup_inputs.sha: FORCE $(BUILD)/eco/shift.odb flow/eco_setup.tcl flow/eco_route.tcl flow/eco_antenna.tcl \
		flow/layers.tcl flow/extract.tcl flow/spef.tcl flow/corner.tcl flow/scenes.tcl flow/timing_report.tcl \
		flow/settings.tcl flow/rc.tcl $(SDC_FILES)
	$(call stamp,$(ECO) $(ECO_SETUP))

$(BUILD)/eco/setup.odb: $(BUILD)/eco/setup_inputs.sha
	@mkdir -p $(BUILD)/eco $(BUILD)/reports $(BUILD)/logs
	@if [ "$(ECO)" = 0 ] || [ "$(ECO_SETUP)" = 0 ]; then \
		echo "eco: setup session left out"; cp $(BUILD)/eco/shift.odb $@; exit 0; \
	fi; \
	EXTRACT_INPUT=eco/shift.odb EXTRACT_OUTPUT=eco/in_setup \
		$(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/eco_extract_setup.log && \
	FLOW_MODE=func FLOW_CORNER=slow ECO_INPUT=eco/shift.odb ECO_SPEF=eco/in_setup ECO_OUTPUT=eco/setup_routed.odb \
		$(call TIME,eco_setup) $(OPENROAD) flow/eco_setup.tcl 2>&1 | tee $(BUILD)/logs/eco_setup.log && \
	if grep -q "^eco_setup: nothing to mend" $(BUILD)/logs/eco_setup.log; then \
		cp $(BUILD)/eco/setup_routed.odb $@; exit 0; \
	fi; \
	FLOW_MODE=func FLOW_CORNER=slow ECO_INPUT=eco/setup_routed.odb ECO_OUTPUT=eco/setup.odb \
		$(call TIME,eco_antenna_setup) $(OPENROAD) flow/eco_antenna.tcl 2>&1 | tee $(BUILD)/logs/eco_antenna_setup.log

# The SRAM clock branch's middle buffers back on their planned points (flow/eco_clock.tcl)
# In run 037 the legalizer had moved clk_core_sram_west_mid_0 out of the PHY crossing's fence, 180 um from
# its planned point, and make clock-check failed on the SRAM spread (0.178 ns against 0.15 ns). This session
# puts each middle buffer that stands more than 20 um from its planned point back on it, in the fence's group
# where the point lies in the fence, and routes the touched nets again; the antenna session after it routes
# the clock trunks again, as after the other sessions. With nothing to move it passes the database on
# unchanged. ECO_CLOCK=0 leaves it out.
ECO_CLOCK ?= 1
$(BUILD)/eco/clock_inputs.sha: FORCE $(BUILD)/eco/setup.odb flow/eco_clock.tcl flow/eco_route.tcl flow/eco_antenna.tcl \
		flow/layers.tcl flow/spef.tcl flow/corner.tcl flow/scenes.tcl flow/timing_report.tcl flow/settings.tcl \
		flow/rc.tcl $(SDC_FILES)
	$(call stamp,$(ECO) $(ECO_CLOCK))

$(BUILD)/eco/clock.odb: $(BUILD)/eco/clock_inputs.sha
	@mkdir -p $(BUILD)/eco $(BUILD)/reports $(BUILD)/logs
	@if [ "$(ECO)" = 0 ] || [ "$(ECO_CLOCK)" = 0 ]; then \
		echo "eco: clock session left out"; cp $(BUILD)/eco/setup.odb $@; exit 0; \
	fi; \
	FLOW_MODE=func FLOW_CORNER=slow ECO_INPUT=eco/setup.odb ECO_OUTPUT=eco/clock_routed.odb \
		$(call TIME,eco_clock) $(OPENROAD) flow/eco_clock.tcl 2>&1 | tee $(BUILD)/logs/eco_clock.log && \
	if grep -q "^eco_clock: nothing to move" $(BUILD)/logs/eco_clock.log; then \
		cp $(BUILD)/eco/clock_routed.odb $@; exit 0; \
	fi; \
	FLOW_MODE=func FLOW_CORNER=slow ECO_INPUT=eco/clock_routed.odb ECO_OUTPUT=eco/clock.odb \
		$(call TIME,eco_antenna_clock) $(OPENROAD) flow/eco_antenna.tcl 2>&1 | tee $(BUILD)/logs/eco_antenna_clock.log

# The ECO's last session: hold repair at fast once more, since each antenna session routes the clock trunks
# again from scratch and so moves clock arrivals (run 022: the slow session's trunk route left hold at fast
# 0.011 ns short), then the open-net check and repair passes of flow/eco_final.sh, which route again only the
# nets that an extraction finds open and fail if any is still open after 3 passes. It is off by default
# (ECO_FINAL=1 runs it): in its test on run 023's layout every detailed route after the trunks were in place
# left some trunks open (9, then 1, then 5 after each pass), so the passes did not converge and the test was
# stopped. flow/eco_finish.tcl now routes every trunk from scratch when any is open, as the antenna sessions
# do, and has not yet run in that form.
ECO_FINAL ?= 0
$(BUILD)/eco/final_inputs.sha: FORCE $(BUILD)/eco/clock.odb flow/eco_final.sh flow/eco.tcl flow/eco_finish.tcl \
		flow/eco_route.tcl scripts/spef_open_nets.py flow/layers.tcl flow/extract.tcl flow/spef.tcl flow/corner.tcl \
		flow/scenes.tcl flow/timing_report.tcl flow/settings.tcl flow/rc.tcl $(SDC_FILES)
	$(call stamp,$(ECO) $(ECO_FINAL))

$(BUILD)/eco/windflower.odb: $(BUILD)/eco/final_inputs.sha
	@mkdir -p $(BUILD)/eco $(BUILD)/reports $(BUILD)/logs
	@if [ "$(ECO)" = 0 ] || [ "$(ECO_FINAL)" = 0 ]; then \
		echo "eco: last session left out"; cp $(BUILD)/eco/clock.odb $@; exit 0; \
	fi; \
	OPENROAD="$(OPENROAD)" PYTHON=$(PYTHON) flow/eco_final.sh $(BUILD) 2>&1 | tee $(BUILD)/logs/eco_final.log

eco: $(BUILD)/eco/windflower.odb

# Final database, netlist, SPEF, SDC and reports
$(BUILD)/final/inputs.sha: FORCE $(BUILD)/eco/windflower.odb flow/final.tcl flow/spef.tcl flow/corner.tcl flow/scenes.tcl flow/timing_report.tcl \
		flow/clock_report.tcl flow/report_scene.tcl flow/settings.tcl flow/rc.tcl $(SDC_FILES)
	$(call stamp)

$(BUILD)/final/windflower.odb: $(BUILD)/final/inputs.sha
	@mkdir -p $(BUILD)/final $(BUILD)/reports $(BUILD)/logs
	$(call TIME,final) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/final.log
	for scene in func:typ func:fast shift:slow shift:typ shift:fast bist:fast; do \
		FLOW_MODE=$${scene%:*} FLOW_CORNER=$${scene#*:} $(OPENROAD) flow/report_scene.tcl 2>&1 \
			| tee $(BUILD)/logs/report_$${scene/:/_}.log || exit 1; \
	done

final: $(BUILD)/final/windflower.odb

# GDS: the kit's cell layouts under the final DEF, the analog block's pin-and-outline layout, the seal ring
# and tile fill (flow/gds.py)
$(BUILD)/gds/inputs.sha: FORCE $(BUILD)/final/windflower.odb flow/gds.py flow/wf_ana_views.py
	$(call stamp)

$(BUILD)/final/windflower.gds: $(BUILD)/gds/inputs.sha
	@mkdir -p $(BUILD)/gds $(BUILD)/logs
	$(PYTHON) flow/wf_ana_views.py $(BUILD)/gds/wf_ana.gds
	@git diff --quiet -- views || { echo "gds: the analog block's views differ from their generator"; exit 1; }
	$(call TIME,gds) klayout -b -r flow/gds.py -rd def=$(BUILD)/final/windflower.def \
		-rd out=$(BUILD)/final/windflower.gds -rd work=$(BUILD)/gds 2>&1 | tee $(BUILD)/logs/gds.log
	klayout -b -r flow/layout_image.py -rd def=$(BUILD)/final/windflower.def -rd image=$(BUILD)/reports/final.png

gds: $(BUILD)/final/windflower.gds

# Continuous integration: the flow through legal placement, without repair, then its checks
flow-ci:
	$(MAKE) place PLACE_EFFORT=ci
	$(MAKE) ci-checks check-floorplan check-floorplan-bad check-floorplan-moved PLACE_EFFORT=ci

ci-checks: $(BUILD)/place/windflower.odb
	for mode in func bist shift; do \
		CHECK_MODE=$$mode $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/logs/ci_checks_$$mode.log || exit 1; \
	done

check-floorplan: $(BUILD)/place/windflower.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/place/windflower.odb 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# The floorplan check on a copy with a port pin on TopMetal2, where it must fail
check-floorplan-bad: $(BUILD)/place/windflower.odb
	$(OPENROAD) -python scripts/port_pin_to_topmetal.py $(BUILD)/place/windflower.odb $(BUILD)/place/bad_port_pin.odb
	@if $(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/place/bad_port_pin.odb > $(BUILD)/logs/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the check passed a port pin on TopMetal2"; exit 1; fi
	@grep "FAIL" $(BUILD)/logs/check_floorplan_bad.log

# The floorplan check on copies with the die, the core box, a pad or a revision cell moved, where it must fail
# on each and name what moved
check-floorplan-moved: $(BUILD)/place/windflower.odb
	@for kind in die core pad revision; do \
		case $$kind in \
			die) expected="FAIL die (";; \
			core) expected="FAIL core box (";; \
			pad) expected="FAIL pad ring cells differ from release 1.0: 1$$";; \
			revision) expected="FAIL revision bit 3's cells do not abut in one row";; \
		esac; \
		$(OPENROAD) -python scripts/floorplan_moved.py $(BUILD)/place/windflower.odb $(BUILD)/place/moved_$$kind.odb \
			$$kind || exit 1; \
		if $(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/place/moved_$$kind.odb \
				> $(BUILD)/logs/check_floorplan_moved_$$kind.log 2>&1; then \
			echo "check-floorplan-moved: the check passed a database with the $$kind moved"; exit 1; fi; \
		grep "FAIL" $(BUILD)/logs/check_floorplan_moved_$$kind.log; \
		grep -q "$$expected" $(BUILD)/logs/check_floorplan_moved_$$kind.log || \
			{ echo "check-floorplan-moved: the check did not fail on the moved $$kind"; exit 1; }; \
	done
	@echo "check-floorplan-moved: passed, the check fails on each moved copy"

# Spare islands and decap on the final database, or on the database that SPARES_ODB names
SPARES_ODB ?= $(BUILD)/final/windflower.odb
check-spares:
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -python scripts/check_spares.py $(SPARES_ODB) 2>&1 | tee $(BUILD)/logs/check_spares.log

# The spare check on copies with a spare output used, a spare input open, a spare flop or a whole island
# removed, or the decap deleted, where it must fail on each and name the defect
check-spares-bad:
	@mkdir -p $(BUILD)/logs $(BUILD)/spares_bad
	@for kind in used floating missing far decap; do \
		case $$kind in \
			used) expected="spare outputs drive logic or a port";; \
			floating) expected="spare inputs float";; \
			missing) expected="spare cells of the table are missing";; \
			far) expected="from the nearest island, over";; \
			decap) expected="below the specification's";; \
		esac; \
		$(OPENROAD) -python scripts/spares_bad.py $(SPARES_ODB) $(BUILD)/spares_bad/$$kind.odb $$kind || exit 1; \
		if $(OPENROAD) -python scripts/check_spares.py $(BUILD)/spares_bad/$$kind.odb \
				> $(BUILD)/logs/check_spares_bad_$$kind.log 2>&1; then \
			echo "check-spares-bad: the check passed a database with the $$kind defect"; exit 1; fi; \
		grep "FAIL" $(BUILD)/logs/check_spares_bad_$$kind.log; \
		grep -q "$$expected" $(BUILD)/logs/check_spares_bad_$$kind.log || \
			{ echo "check-spares-bad: the check did not fail on the $$kind defect"; exit 1; }; \
	done
	@echo "check-spares-bad: passed, the check fails on each bad copy"

# Decap through filler removal and refill on the global routing stage's database, then with the decap
# released, where it must fail
check-decap-refill: $(BUILD)/grt/windflower.odb
	REFILL_ODB=$(BUILD)/grt/windflower.odb $(OPENROAD) scripts/decap_refill.tcl 2>&1 | tee $(BUILD)/logs/decap_refill.log
	@if REFILL_ODB=$(BUILD)/grt/windflower.odb REFILL_UNLOCK=1 $(OPENROAD) scripts/decap_refill.tcl \
			> $(BUILD)/logs/decap_refill_bad.log 2>&1; then \
		echo "check-decap-refill: the check passed with the decap released"; exit 1; fi
	@grep "^decap_refill:" $(BUILD)/logs/decap_refill_bad.log

# The open-net check on its cases: the connected one must list no partial net, the open one its open trunk
check-spef-open:
	@mkdir -p $(BUILD)/logs
	$(PYTHON) scripts/spef_open_nets.py tests/cases/spef_open/connected.spef | tee $(BUILD)/logs/spef_open_connected.log
	@grep -q "^spef_open_nets: 2 nets, 0 partial, 1 unrouted$$" $(BUILD)/logs/spef_open_connected.log || \
		{ echo "check-spef-open: the connected case is not read as connected"; exit 1; }
	$(PYTHON) scripts/spef_open_nets.py tests/cases/spef_open/open.spef | tee $(BUILD)/logs/spef_open_open.log
	@grep -q "^partial trunk_a$$" $(BUILD)/logs/spef_open_open.log || \
		{ echo "check-spef-open: the open case's trunk is not found open"; exit 1; }

# Analog block views, committed with their generator
views:
	$(PYTHON) flow/wf_ana_views.py

# Model checks
model:
	model/run.sh

clean:
	rm -rf $(BUILD)

include ci.mk
include scripts/handoff.mk
