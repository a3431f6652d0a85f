# sf_slice build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
BUILD     := $(CURDIR)/build/flow

VARIANT ?= base
RESULTS := $(BUILD)/results/asap7/sf_slice/$(VARIANT)
LOGS    := $(BUILD)/logs/asap7/sf_slice/$(VARIANT)

# DFFHQx4 has no scan twin, so it is barred next to the platform's own list.
# The platform overwrites DONT_USE_CELLS unless it is given here.
# Five complex gates are barred because the detailed router cannot reach
# their pins on M2 without end-of-line keep-out violations: after two passes
# of run 014's route, AO221x1 held 0.52 such violations an instance, AO33x2
# 0.33, AO32x1 0.16, OA33x2 and OA222x2 0.14, against 0.05 or less for every
# other cell (run 018).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
	AO221x1_ASAP7* AO33x2_ASAP7* AO32x1_ASAP7* OA33x2_ASAP7* OA222x2_ASAP7*

# The source list of design.json, read once here. ORFS expands config.mk's own
# list again for every recipe line, at half a second a time through a pyenv
# shim, so a flow step spent up to a minute on it.
SOURCES := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(SOURCES)"


.PHONY: class-stop class-wait eco-check eco-b port-report bumps grid-trial synth floorplan place cts route finish eco ci-flow flow-checks early check-floorplan clean-flow clock-report report-place sram-enable-slack ci-signoff bench review model xcheck xcheck-fault sram-gate sram-gate-fault ci scan-shift scan-shift-fault views check-vt check-vt-fault full-signoff clock-report-final signoff picture \
	check-floorplan-final eco-pass eco-share eco-share-fault full-signoff-b views-b clock-report-b check-floorplan-b check-vt-b scan-shift-b picture-b

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# The tree stage ends with a repair of the control clock path and a hold repair in scan
# shift and capture, once for each new tree. Both rewrite 4_cts.odb.
cts:
	$(ORFS) cts
	test $(LOGS)/4_2_clock_path.log -nt $(RESULTS)/4_1_cts.odb || \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_path.tcl RUN_LOG_NAME_STEM=4_2_clock_path
	grep -q '^sf: clock path stage after repair' $(LOGS)/4_2_clock_path.log
	test $(LOGS)/4_3_shift_hold.log -nt $(LOGS)/4_2_clock_path.log || \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold
	grep -q '^sf: capture hold after repair' $(LOGS)/4_3_shift_hold.log

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# Timing ECO on the routed database with extracted parasitics, written as the
# fill stage of the flow variant eco, whose final report and GDS steps then
# run unchanged. Its result is revision A's signed-off layout (CLOSED). The
# parasitics are the final report's extraction; ASAP7 has one set of
# extraction rules, so the same file serves both corners.
#
# The ECO runs one pass for each mode in ECO_MODES, since one session reads
# the constraints of one mode: the flow's first, which repairs slew, setup
# and hold, then shift and capture, which repair only the hold misses of the
# test clocking, and the flow's twice again. Each pass starts from the
# previous pass's result (the first from the routed layout) and writes the
# variant eco again. A pass whose repair changes no cell keeps its input's
# result as it is. A repair judges the nets that it changes without
# parasitics, since their extraction no longer fits them (run 020: setup at
# -37.9 ps and 408 ps slews on the extracted result of a repair that saw
# +10.1 ps; run 021: -11.9 ps and 7 slews after a fourth pass that saw
# +10.0 ps), so the later flow passes repair on the extraction of the earlier
# passes' changes, and a pass whose input meets its mode's limits repairs
# nothing. A pass after the first that stops on a tool error ends the chain
# with the result of the pass before it, and says so in 6_0_eco_stopped.txt;
# the sign-off then judges that result.
#
# The repair session writes the patched layout with the changed nets unrouted.
# A session of its own routes those nets in a window of that layout, with every
# other net held, and their wiring is spliced back; check rounds then route
# again the nets of the router checker's markers before the fill.
ECO_RESULTS := $(BUILD)/results/asap7/sf_slice/eco
ECO_LOGS    := $(BUILD)/logs/asap7/sf_slice/eco
CLOSED      := $(ECO_RESULTS)
ECO_MODES   ?= flow shift capture flow flow
ECO_MODE    ?= flow
ECO_PASS    ?= $(ECO_MODE)
ECO_INPUT   ?= $(RESULTS)
ECO_WINDOW_MARGIN   ?= 1.2
ECO_FIRST_PASS_SIZE ?= 28
ECO_REPAIR_PASSES   ?= 16
ECO_FILES = ECO_NETS_FILE=$(ECO_RESULTS)/6_0_eco_nets.txt \
	ECO_GUIDE_FILE=$(ECO_RESULTS)/6_0_eco_guides.txt \
	ECO_MASTER_FILE=$(ECO_RESULTS)/6_0_eco_masters.txt \
	ECO_PATCHED_DEF=$(ECO_RESULTS)/6_0_eco.def \
	ECO_WINDOW_DEF=$(ECO_RESULTS)/6_0_eco_window.def \
	ECO_PATCH_FILE=$(ECO_RESULTS)/6_0_eco_patches.txt \
	ECO_ROUTED_DEF=$(ECO_RESULTS)/6_0_eco_routed.def \
	ECO_SPLICED_DEF=$(ECO_RESULTS)/6_0_eco_spliced.def \
	ECO_WINDOW_MARGIN=$(ECO_WINDOW_MARGIN) \
	ECO_FIRST_PASS_SIZE=$(ECO_FIRST_PASS_SIZE) \
	ECO_REPAIR_PASSES=$(ECO_REPAIR_PASSES)
ECO_REPORTS := $(BUILD)/reports/asap7/sf_slice/eco

# Check rounds after a route (flow/eco_recheck.tcl): the router's checker
# reads the spliced layout, and the nets of its markers on the routed nets are
# routed again, at most ECO_CHECK_ROUNDS times; the last check's count stands
# in the log, and the shell's round is that of the last check. Arguments:
# results, logs, reports, file settings, flow call, tag.
ECO_CHECK_ROUNDS ?= 3
define eco_check_rounds
cp $(1)/6_0_eco_nets.txt $(1)/6_0_eco_pass_nets.txt; \
round=1; \
while :; do \
    $(4) ECO_PASS_NETS_FILE=$(1)/6_0_eco_pass_nets.txt ECO_RELEASE_COUNT=$(1)/6_0_eco_released.txt \
    ECO_CHECK_REPORT=$(3)/eco_check_$(6)_$$round \
        $(5) run RUN_SCRIPT=$(CURDIR)/flow/eco_recheck.tcl RUN_LOG_NAME_STEM=6_0_eco_check_$(6)_$$round && \
    grep -q '^sf: eco check done' $(2)/6_0_eco_check_$(6)_$$round.log || exit 1; \
    released=$$(cat $(1)/6_0_eco_released.txt); \
    if [ $$released -eq 0 ]; then echo "eco: check round $$round finds no violation on the routed nets"; break; fi; \
    if [ $$round -gt $(ECO_CHECK_ROUNDS) ]; then \
        echo "eco: $$released nets still in violation after $(ECO_CHECK_ROUNDS) check rounds"; break; \
    fi; \
    cat $(1)/6_0_eco_nets.txt >> $(1)/6_0_eco_pass_nets.txt; \
    $(4) python3 flow/eco_window.py && \
    $(4) $(5) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$(6)_$$round && \
    grep -q '^sf: eco route done' $(2)/6_0_eco_route_$(6)_$$round.log && \
    $(4) python3 flow/eco_splice.py || exit 1; \
    round=$$((round + 1)); \
done
endef
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) FLOW_VARIANT=eco \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(SOURCES)"
FINAL_FILES := 6_final.odb 6_final.gds 6_final.spef 6_final.sdc 6_final.def 6_final.v
eco: finish
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) && : > $(ECO_RESULTS)/6_0_eco_all_nets.txt
	input=$(RESULTS); index=1; \
	for mode in $(ECO_MODES); do \
	    if ! $(MAKE) --no-print-directory eco-pass ECO_MODE=$$mode ECO_PASS=$${index}_$$mode ECO_INPUT=$$input; then \
	        [ $$index -gt 1 ] || exit 1; \
	        for file in $(FINAL_FILES); do cp $(ECO_RESULTS)/input/$$file $(ECO_RESULTS)/$$file || exit 1; done; \
	        echo "pass $${index}_$$mode stopped on an error; the result of the pass before it stands" \
	            | tee $(ECO_RESULTS)/6_0_eco_stopped.txt; \
	        break; \
	    fi; \
	    input=$(ECO_RESULTS); index=$$((index + 1)); \
	done
	grep -h '^sf: eco .* pass:' $(ECO_LOGS)/6_0_eco_*.log
	grep -h '^sf: eco check:' $(ECO_LOGS)/6_0_eco_check_*.log || echo "eco: no pass routed a net, so no check round ran"

# One pass of the ECO in mode ECO_MODE on the result in ECO_INPUT, its files
# and logs named by ECO_PASS
eco-pass:
	mkdir -p $(ECO_RESULTS)/input
	for file in $(FINAL_FILES); do cp $(ECO_INPUT)/$$file $(ECO_RESULTS)/input/$$file || exit 1; done
	ECO_ODB=$(ECO_RESULTS)/input/6_final.odb ECO_SPEF_SLOW=$(ECO_RESULTS)/input/6_final.spef \
	ECO_SPEF_FAST=$(ECO_RESULTS)/input/6_final.spef ECO_MODE=$(ECO_MODE) \
	ECO_CHANGES_FILE=$(ECO_RESULTS)/6_0_eco_changes_$(ECO_PASS).txt \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$(ECO_PASS)
	grep -q '^sf: eco repair done' $(ECO_LOGS)/6_0_eco_$(ECO_PASS).log
	read added swapped removed changed routed placed < $(ECO_RESULTS)/6_0_eco_changes_$(ECO_PASS).txt; \
	if [ $$((added + swapped + removed + changed + routed + placed)) -eq 0 ]; then \
	    echo "eco: the $(ECO_MODE) pass changed no cell, its input's result stands"; \
	    for file in $(FINAL_FILES); do cp $(ECO_RESULTS)/input/$$file $(ECO_RESULTS)/$$file || exit 1; done; \
	    exit 0; \
	fi; \
	if [ -s $(ECO_RESULTS)/6_0_eco_nets.txt ]; then \
	    $(ECO_FILES) python3 flow/eco_window.py && \
	    $(ECO_FILES) $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$(ECO_PASS) && \
	    grep -q '^sf: eco route done' $(ECO_LOGS)/6_0_eco_route_$(ECO_PASS).log && \
	    $(ECO_FILES) python3 flow/eco_splice.py || exit 1; \
	    $(call eco_check_rounds,$(ECO_RESULTS),$(ECO_LOGS),$(ECO_REPORTS),$(ECO_FILES),$(ORFS_ECO),$(ECO_PASS)); \
	    cat $(ECO_RESULTS)/6_0_eco_pass_nets.txt >> $(ECO_RESULTS)/6_0_eco_all_nets.txt; \
	else \
	    echo "eco: no net to route, the patched layout goes to the fill as it is"; \
	    cp $(ECO_RESULTS)/6_0_eco.def $(ECO_RESULTS)/6_0_eco_spliced.def; \
	fi; \
	$(ECO_FILES) $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=6_0_eco_fill_$(ECO_PASS) && \
	grep -q '^sf: eco done' $(ECO_LOGS)/6_0_eco_fill_$(ECO_PASS).log && \
	cp $(ECO_RESULTS)/input/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	rm -f $(ECO_RESULTS)/6_final.* && \
	cp $(ECO_RESULTS)/input/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
	$(ORFS_ECO) do-6_report do-gds

# Router DRC of the ECO layout and of the base layout in the same windows,
# given as ECO_CHECK_BOXES="x1 y1 x2 y2,..." in DBU
eco-check:
	for layout in base eco; do \
	    def=$(RESULTS)/6_final.def; \
	    [ $$layout = eco ] && def=$(ECO_RESULTS)/6_0_eco_spliced.def; \
	    $(ECO_FILES) ECO_CHECK_DEF=$$def ECO_CHECK_BOXES="$(ECO_CHECK_BOXES)" \
	    ECO_CHECK_REPORT=$(ECO_RESULTS)/eco_check_$$layout \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=6_0_eco_check_$$layout || exit 1; \
	done

# Revision B: the back-invalidate and acknowledge pins move to the north edge
# by an ECO on revision A's closed layout, written as the fill stage of the
# flow variant eco_b. ECO_B_BASE names another routed base, with its extraction in
# ECO_B_SPEF_SLOW and ECO_B_SPEF_FAST. The changed nets are routed in a window
# of the patched layout with every other net held, and spliced back.
ECO_B_BASE      ?= $(CLOSED)/6_final.odb
ECO_B_SPEF_SLOW ?= $(dir $(ECO_B_BASE))6_final.spef
ECO_B_SPEF_FAST ?= $(ECO_B_SPEF_SLOW)
ECO_B_RESULTS   := $(BUILD)/results/asap7/sf_slice/eco_b
ECO_B_LOGS      := $(BUILD)/logs/asap7/sf_slice/eco_b
ECO_B_REPORTS   := $(BUILD)/reports/asap7/sf_slice/eco_b
ECO_B_FILES = ECO_NETS_FILE=$(ECO_B_RESULTS)/6_0_eco_nets.txt \
	ECO_GUIDE_FILE=$(ECO_B_RESULTS)/6_0_eco_guides.txt \
	ECO_MASTER_FILE=$(ECO_B_RESULTS)/6_0_eco_masters.txt \
	ECO_PATCHED_DEF=$(ECO_B_RESULTS)/6_0_eco.def \
	ECO_WINDOW_DEF=$(ECO_B_RESULTS)/6_0_eco_window.def \
	ECO_PATCH_FILE=$(ECO_B_RESULTS)/6_0_eco_patches.txt \
	ECO_ROUTED_DEF=$(ECO_B_RESULTS)/6_0_eco_routed.def \
	ECO_SPLICED_DEF=$(ECO_B_RESULTS)/6_0_eco_spliced.def \
	ECO_WINDOW_MARGIN=1.2 ECO_FIRST_PASS_SIZE=28 ECO_REPAIR_PASSES=16
ORFS_ECO_B = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) FLOW_VARIANT=eco_b \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(SOURCES)"
eco-b: $(ECO_B_BASE)
	mkdir -p $(ECO_B_RESULTS)
	ECO_ODB=$(ECO_B_BASE) ECO_SPEF_SLOW=$(ECO_B_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_B_SPEF_FAST) $(ECO_B_FILES) \
		$(ORFS_ECO_B) run RUN_SCRIPT=$(CURDIR)/flow/eco_b.tcl RUN_LOG_NAME_STEM=6_0_eco_b
	grep -q '^sf: eco_b repair done' $(ECO_B_LOGS)/6_0_eco_b.log
	$(ECO_B_FILES) python3 flow/eco_window.py
	$(ECO_B_FILES) $(ORFS_ECO_B) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	grep -q '^sf: eco route done' $(ECO_B_LOGS)/6_0_eco_route.log
	$(ECO_B_FILES) python3 flow/eco_splice.py
	$(call eco_check_rounds,$(ECO_B_RESULTS),$(ECO_B_LOGS),$(ECO_B_REPORTS),$(ECO_B_FILES),$(ORFS_ECO_B),b)
	$(ECO_B_FILES) $(ORFS_ECO_B) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=6_0_eco_fill
	grep -q '^sf: eco done' $(ECO_B_LOGS)/6_0_eco_fill.log
	cp $(dir $(ECO_B_BASE))6_final.sdc $(ECO_B_RESULTS)/6_1_fill.sdc
	cp $(dir $(ECO_B_BASE))6_final.sdc $(ECO_B_RESULTS)/6_final.sdc
	$(ORFS_ECO_B) do-6_report do-gds

# Worst slack of each port group, one corner a session, on a routed database
# with its extraction (revision B's result by default)
PORT_ODB       ?= $(ECO_B_RESULTS)/6_final.odb
PORT_SPEF_SLOW ?= $(ECO_B_RESULTS)/6_final.spef
PORT_SPEF_FAST ?= $(PORT_SPEF_SLOW)
PORT_TAG       ?= eco_b
port-report:
	for corner in slow fast; do \
	    spef=$(PORT_SPEF_SLOW); [ $$corner = fast ] && spef=$(PORT_SPEF_FAST); \
	    PORT_ODB=$(PORT_ODB) PORT_SPEF=$$spef PORT_TAG=$(PORT_TAG) $(ORFS) run CORNERS=$$corner \
	        RUN_SCRIPT=$(CURDIR)/scripts/port_slack.tcl RUN_LOG_NAME_STEM=port_slack_$(PORT_TAG)_$$corner || exit 1; \
	done

# Supply bump points of the sign-off configurations of both revisions, from
# the M9 straps of the power grid. Run it after a change of flow/pdn.tcl, and
# commit the result.
bumps: $(RESULTS)/2_floorplan.odb
	for config in signoff/sf_slice.toml signoff/sf_slice_eco.toml; do \
	    BUMP_ODB=$(RESULTS)/2_floorplan.odb BUMP_TOML_IN=$$config BUMP_TOML_OUT=$$config \
	        openroad -no_init -no_splash -exit scripts/bump_sources.tcl || exit 1; \
	done

# Static IR drop of the grid that flow/pdn.tcl builds, judged by the sign-off
# command on another run's routed database with its grid replaced, before a
# full run. The signal wires stay as they were routed.
GRID_SOURCE ?= $(RESULTS)/6_final.odb
GRID_RESULTS := $(BUILD)/results/asap7/sf_slice/gridtrial
grid-trial:
	mkdir -p $(GRID_RESULTS) build/grid
	GRID_SOURCE_ODB=$(GRID_SOURCE) GRID_TRIAL_ODB=$(GRID_RESULTS)/6_final.odb \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(BUILD) FLOW_VARIANT=gridtrial NUM_CORES=4 \
		run RUN_SCRIPT=$(CURDIR)/scripts/grid_trial.tcl RUN_LOG_NAME_STEM=grid_trial
	BUMP_ODB=$(GRID_RESULTS)/6_final.odb BUMP_TOML_IN=signoff/sf_slice.toml BUMP_TOML_OUT=build/grid/sf_slice.toml \
		openroad -no_init -no_splash -exit scripts/bump_sources.tcl
	signoff run build/grid/sf_slice.toml --only ir -D variant=gridtrial -j 4 --out build/signoff_gridtrial

# Insertion delay and port register skew of the built tree, one corner at a time
# CLOCK_SPEF=file reads extracted parasitics in place of the placement estimate.
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_TAG ?=
clock-report:
	status=0; \
	for corner in slow fast; do \
		CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) $(ORFS) run CORNERS=$$corner \
			RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(CLOCK_TAG)$$corner; \
		grep -q "^clock_report: passed" $(LOGS)/clock_report_$(CLOCK_TAG)$$corner.log || status=1; \
	done; \
	exit $$status

# Flow checks on the placed database, with the grid check of each supply net
# in a session of its own beside them, because each takes minutes.
# ORFS's run target pipes through tee, so the verdicts are read from the logs.
FLOW_CHECK_LOGS := $(LOGS)/ci_checks.log $(LOGS)/ci_grid_VDD.log $(LOGS)/ci_grid_VSS.log
flow-checks: place
	rm -f $(FLOW_CHECK_LOGS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks > /dev/null & \
	for net in VDD VSS; do \
	    GRID_NET=$$net $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_grid.tcl RUN_LOG_NAME_STEM=ci_grid_$$net > /dev/null & \
	done; \
	wait
	cat $(FLOW_CHECK_LOGS)
	grep -q '^sf: flow checks passed' $(LOGS)/ci_checks.log
	grep -q '^sf: power grid VDD passed' $(LOGS)/ci_grid_VDD.log
	grep -q '^sf: power grid VSS passed' $(LOGS)/ci_grid_VSS.log

EARLY_CORES ?= 4
early: place
	signoff run signoff/sf_slice.toml --early $(RESULTS)/3_place.odb -j $(EARLY_CORES)

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	grep -q '^check_floorplan: passed' $(LOGS)/check_floorplan.log

ci-flow: flow-checks check-floorplan early

clean-flow:
	$(ORFS) clean_all

# Timing, size and Vt share of the placed database
# Worst slack to the SRAM clock gates' enables and the SRAM enables
SRAM_ENABLE_ODB ?= $(RESULTS)/4_cts.odb
SRAM_ENABLE_SPEF ?=
sram-enable-slack:
	REPORT_ODB=$(abspath $(SRAM_ENABLE_ODB)) REPORT_SPEF=$(if $(SRAM_ENABLE_SPEF),$(abspath $(SRAM_ENABLE_SPEF))) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/sram_enable_slack.tcl RUN_LOG_NAME_STEM=sram_enable_slack

report-place: $(RESULTS)/3_place.odb
	REPORT_ODB=$(RESULTS)/3_place.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_place

# Sign-off checks that need only the sources
CI_SIGNOFF_CORES ?= 4
ci-signoff:
	signoff run signoff/sf_slice.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_CORES) --out build/signoff_ci

# Testbench on its own, with a pass and fail count
bench:
	$(MAKE) -f tb/bench.mk bench

# Directed runs for the review cases, capped_class among them
review:
	$(MAKE) -f tb/review.mk review

# Directed runs for the class stop on lines held for a throttled class
class-stop:
	$(MAKE) -f tests/class_stop.mk class-stop

# Directed runs for reads that wait for their class cap
class-wait:
	$(MAKE) -f tests/class_wait.mk class-wait

# Protocol models, outside CI
model:
	$(MAKE) -C protocol model

# Four-state simulation of the RTL, and the same check on a faulty copy
xcheck:
	scripts/xcheck.sh

xcheck-fault:
	tests/faults/xcheck_lost_reset.sh

# SRAM clock gates against the project's models and the kit's views, and the
# same check on wrappers whose gate is always open
sram-gate:
	scripts/sram_gate.sh

sram-gate-fault:
	tests/faults/sram_gate_open.sh

# Everything CI runs, in three lanes side by side: the flow through placement
# followed by its three checks, the sign-off checks of the sources, and the
# four-state simulations. Each step logs to build/ci and is counted, and a
# failed step stops nothing else. The thread counts add up to 15 cores at any
# time: flow 10, sign-off 4 and simulation 1. After placement the flow's 10
# go to six of the early run's nine timing sessions and one each to the four
# other sessions, which are single-threaded scripts.
CI_LOGS := $(CURDIR)/build/ci
CI_STEPS := ci-signoff xcheck xcheck-fault sram-gate sram-gate-fault place flow-checks check-floorplan early
CI_FLOW_CORES ?= 10
CI_EARLY_CORES ?= 6

# CI places its own flow variant, without the timing-driven and
# routability-driven modes of global placement. Their repair, timing and
# congestion rounds took all but about a minute of global placement, and the
# CI checks judge constraints, macros, legality, supply pins, floorplan, pins,
# chains and taps, never timing or congestion, so each keeps its meaning.
# Resizing still buffers the design, and its new cells still need their
# supply connections. The own variant keeps this placement away from the
# database that cts and route build on.
CI_FLOW := VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	step() { \
	    name=$$1; shift; start=$$(date +%s); \
	    echo "ci: make $$name started"; \
	    if $(MAKE) --no-print-directory $$name "$$@" > $(CI_LOGS)/$$name.log 2>&1; then \
	        result=passed; \
	    else \
	        result=failed; \
	    fi; \
	    echo "$$result $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$name.status; \
	    echo "ci: make $$name $$result after $$(( $$(date +%s) - start )) s"; \
	    test $$result = passed; \
	}; \
	( step ci-signoff CI_SIGNOFF_CORES=$(CI_SIGNOFF_CORES) ) & \
	( step xcheck; step xcheck-fault; step sram-gate; step sram-gate-fault ) & \
	( if step place $(CI_FLOW) NUM_CORES=$(CI_FLOW_CORES); then \
	      step flow-checks $(CI_FLOW) NUM_CORES=1 & \
	      step check-floorplan $(CI_FLOW) NUM_CORES=1 & \
	      step early $(CI_FLOW) NUM_CORES=1 EARLY_CORES=$(CI_EARLY_CORES) & \
	      wait; \
	  else \
	      for name in flow-checks check-floorplan early; do \
	          echo "not run, placement failed" > $(CI_LOGS)/$$name.log; \
	          echo "failed 0" > $(CI_LOGS)/$$name.status; \
	      done; \
	  fi ) & \
	wait; \
	passed=0; failed=0; \
	for name in $(CI_STEPS); do \
	    read result seconds < $(CI_LOGS)/$$name.status || result=failed; \
	    if [ "$$result" = passed ]; then \
	        echo "ci: make $$name passed ($$seconds s)"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "ci: make $$name failed, last lines of $(CI_LOGS)/$$name.log:"; \
	        tail -n 20 $(CI_LOGS)/$$name.log | sed 's/^/    /'; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift simulation through every chain, on the routed database once it exists
SCAN_ODB ?= $(firstword $(wildcard $(CLOSED)/6_final.odb $(RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)
SCAN_OUT ?= build/scan
scan-shift:
	scripts/scan_shift.sh $(SCAN_ODB) $(SCAN_OUT)

scan-shift-fault:
	tests/faults/scan_shift_lost_enable.sh $(SCAN_ODB)

# Hand-off views of a routed database, one session for each corner and one
# for the constraints of each mode
VIEWS_ODB ?= $(CLOSED)/6_final.odb
VIEWS     ?= $(CURDIR)/build/views/revision_a
VIEWS_TAG ?= a
views: $(VIEWS_ODB)
	mkdir -p $(VIEWS)
	cp $(dir $(VIEWS_ODB))6_final.gds $(VIEWS)/sf_slice.gds
	for corner in slow fast; do \
	    SF_MODE=func VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) VIEW_ODB=$(VIEWS_ODB) VIEW_SDC=$(CURDIR)/constraints/sf_slice.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$(VIEWS_TAG)_$$corner || exit 1; \
	done
	for mode in func shift capture; do \
	    SF_MODE=$$mode VIEW_DIR=$(VIEWS) VIEW_ODB=$(VIEWS_ODB) VIEW_SDC=$(CURDIR)/constraints/sf_slice.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=views_$(VIEWS_TAG)_$$mode || exit 1; \
	done
	ls -l $(VIEWS)

# Picture of a routed layout, metals M2 to M9
PYTHON_EXE ?= python3
PICTURE_GDS ?= $(CLOSED)/6_final.gds
PICTURE_PNG ?= build/pictures/sf_slice-routed.png
picture: $(PICTURE_GDS)
	mkdir -p $(dir $(PICTURE_PNG))
	PICTURE_GDS=$(PICTURE_GDS) PICTURE_PNG=$(PICTURE_PNG) \
	PICTURE_LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(PYTHON_EXE) scripts/gds_picture.py

# SLVT share of the final database, and the same check on a copy with too many SLVT cells
VT_ODB ?= $(firstword $(wildcard $(CLOSED)/6_final.odb $(RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)
check-vt:
	CHECK_ODB=$(VT_ODB) openroad -no_init -no_splash -exit scripts/check_vt.tcl

check-vt-fault:
	mkdir -p build/vt_fault
	SOURCE_ODB=$(VT_ODB) FAULT_ODB=build/vt_fault/fault.odb openroad -no_init -no_splash -exit tests/faults/vt_share.tcl
	! CHECK_ODB=build/vt_fault/fault.odb openroad -no_init -no_splash -exit scripts/check_vt.tcl
	@echo "vt fault: check_vt failed on the copy, as it should"

# Floorplan, pin sides and scan chains of a routed layout of either revision
FLOORPLAN_ODB ?= $(CLOSED)/6_final.odb
REVISION      ?= A
check-floorplan-final: $(FLOORPLAN_ODB)
	CHECK_ODB=$(FLOORPLAN_ODB) CHECK_REVISION=$(REVISION) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(REVISION)
	grep -q '^check_floorplan: passed' $(LOGS)/check_floorplan_$(REVISION).log

# Share of standard cells that revision B's ECO added, resized or moved, at
# most 3% of the base's, and the same check on a copy with 5% moved
ECO_SHARE_ODB ?= $(ECO_B_RESULTS)/6_final.odb
eco-share:
	BASE_ODB=$(ECO_B_BASE) ECO_ODB=$(ECO_SHARE_ODB) openroad -no_init -no_splash -exit scripts/eco_share.tcl

eco-share-fault:
	mkdir -p build/eco_fault
	SOURCE_ODB=$(ECO_B_BASE) FAULT_ODB=build/eco_fault/fault.odb openroad -no_init -no_splash -exit tests/faults/eco_moved.tcl
	! BASE_ODB=$(ECO_B_BASE) ECO_ODB=build/eco_fault/fault.odb openroad -no_init -no_splash -exit scripts/eco_share.tcl
	@echo "eco fault: eco_share failed on the copy, as it should"

# The sign-off command on each revision. SIGNOFF_RECORD=--record writes the
# run's figures into runs/signoff.csv, for a closing run to be committed.
SIGNOFF_CORES ?= 6
SIGNOFF_RECORD ?=
full-signoff:
	signoff run signoff/sf_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff_full

full-signoff-b:
	signoff run signoff/sf_slice_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff_eco_b

# Insertion delay and port register skew on revision A's closed layout, with
# the final report's extraction
clock-report-final: $(CLOSED)/6_final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(CLOSED)/6_final.odb CLOCK_SPEF=$(CLOSED)/6_final.spef

# Revision B's own checks, each on the ECO's routed layout
ECO_B_ODB := $(ECO_B_RESULTS)/6_final.odb
views-b:
	$(MAKE) --no-print-directory views VIEWS_ODB=$(ECO_B_ODB) VIEWS=$(CURDIR)/build/views/revision_b VIEWS_TAG=b

clock-report-b:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(ECO_B_ODB) CLOCK_SPEF=$(ECO_B_RESULTS)/6_final.spef CLOCK_TAG=b_

check-floorplan-b:
	$(MAKE) --no-print-directory check-floorplan-final FLOORPLAN_ODB=$(ECO_B_ODB) REVISION=B

check-vt-b:
	$(MAKE) --no-print-directory check-vt VT_ODB=$(ECO_B_ODB)

scan-shift-b:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO_B_ODB) SCAN_OUT=build/scan_b

picture-b:
	$(MAKE) --no-print-directory picture PICTURE_GDS=$(ECO_B_RESULTS)/6_final.gds PICTURE_PNG=build/pictures/sf_slice_eco-routed.png

# Rebuild revision A from the sources to GDS and close it by the timing ECO,
# build revision B from the closed layout by its own ECO, then run the sign-off command and the own checks of both side by side,
# each with its own log in build/signoff_steps. Revision B's checks wait for
# its ECO. Every step runs, and the count says what failed. The thread counts
# add up to about 15 cores: each sign-off run 6, the ECO 4 and the own
# checks one each.
SIGNOFF_A_STEPS := full-signoff views clock-report-final check-floorplan-final check-vt scan-shift xcheck sram-gate picture
SIGNOFF_B_STEPS := full-signoff-b views-b clock-report-b check-floorplan-b check-vt-b scan-shift-b eco-share eco-share-fault picture-b
STEP_LOGS := $(CURDIR)/build/signoff_steps
signoff: eco
	@rm -rf $(STEP_LOGS); mkdir -p $(STEP_LOGS); \
	step() { \
	    name=$$1; shift; start=$$(date +%s); \
	    echo "signoff: make $$name started"; \
	    if $(MAKE) --no-print-directory $$name "$$@" > $(STEP_LOGS)/$$name.log 2>&1; then \
	        result=passed; \
	    else \
	        result=failed; \
	    fi; \
	    echo "$$result $$(( $$(date +%s) - start ))" > $(STEP_LOGS)/$$name.status; \
	    echo "signoff: make $$name $$result after $$(( $$(date +%s) - start )) s"; \
	    test $$result = passed; \
	}; \
	for name in $(SIGNOFF_A_STEPS); do \
	    step $$name NUM_CORES=1 & \
	done; \
	( if step eco-b NUM_CORES=4; then \
	      for name in $(SIGNOFF_B_STEPS); do \
	          step $$name NUM_CORES=1 & \
	      done; \
	      wait; \
	  else \
	      for name in $(SIGNOFF_B_STEPS); do \
	          echo "not run, the ECO failed" > $(STEP_LOGS)/$$name.log; \
	          echo "failed 0" > $(STEP_LOGS)/$$name.status; \
	      done; \
	  fi ) & \
	wait; \
	passed=0; failed=0; \
	for name in $(SIGNOFF_A_STEPS) eco-b $(SIGNOFF_B_STEPS); do \
	    read result seconds < $(STEP_LOGS)/$$name.status || result=failed; \
	    if [ "$$result" = passed ]; then \
	        echo "signoff: make $$name passed ($$seconds s)"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "signoff: make $$name failed, last lines of $(STEP_LOGS)/$$name.log:"; \
	        tail -n 12 $(STEP_LOGS)/$$name.log | sed 's/^/    /'; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
