# vc1_vlc physical flow, synthesis to detailed placement (OpenROAD-flow-scripts)

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/vc1_vlc/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/vc1_vlc/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/vc1_vlc/base
FLOW_SIZE = $(FLOW_RESULTS)/core_size.env
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb
FLOW_OPENROAD := $(shell command -v openroad)
FLOW_YOSYS := $(shell command -v yosys)
# threads of each flow step; results repeat exactly only at a fixed count
FLOW_THREADS ?= 8
# Detailed routing and the post-route stage run alone on the machine, so they
# take 14 of its 15 cores (at 8 the router's first two passes took 105 min,
# run R3 in the routing record).
FLOW_ROUTE_THREADS ?= 14
# The rule check after the post-route stage runs alone on the machine
# (A1's synthesis, beside A0's flow, ends within minutes of its start): a
# strip of check_drc took 5.8 GB at 8 threads, and the stage took 42 min at
# 8 on run F4, so it takes 14 threads as the router does.
FLOW_CHECK_THREADS ?= 14

# The platform's DONT_USE_CELLS is replaced whole, so it is repeated here.
# DFFHQx4 has no scan twin: with it barred, flops map to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# KEEP_VARS keeps FOOTPRINT_TCL visible in the placement stage, where it
# tells the flow that the ports are already placed. FLOW_RTL replaces
# rtl/*.v.
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
    DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) \
    NUM_CORES=$(FLOW_THREADS) \
    KEEP_VARS=1 \
    OPENROAD_EXE=$(FLOW_OPENROAD) \
    OPENSTA_EXE=$(dir $(FLOW_OPENROAD))sta \
    YOSYS_EXE=$(FLOW_YOSYS) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    $(if $(FLOW_RTL),RTL_FILES='$(FLOW_RTL)')

# CORE_CLOCK_RAISE's default is set in flow/config.mk, which only the flow's
# own make reads; the flavour step below reads it here, so the default is
# taken from that file (a value on the command line or in the environment
# still wins). Run F5 was built without this line: its flavour step saw no
# value and copied the database unchanged, and core_clk's latest port
# register stayed at 353.0 ps at SS.
CORE_CLOCK_RAISE ?= $(shell sed -n 's/^export CORE_CLOCK_RAISE ?= *//p' $(FLOW_PROJECT)/flow/config.mk)

# die and core from the synthesized area, for every stage from the floorplan on
FLOW_WITH_SIZE = set -a && . $(FLOW_SIZE) && set +a &&

.PHONY: flow-synth flow-size flow-floorplan flow-place flow-timing flow-check ci-place flow-clean

# Results in a kept build folder stand across a fresh checkout when their
# input files are unchanged in content (scripts/flow_dates.py): the files'
# dates are put back before the flow's first step and recorded after each
# step that the flow's own make decides by dates.
FLOW_DATES = $(PYTHON) $(FLOW_PROJECT)/scripts/flow_dates.py
FLOW_DATES_STAMP = $(FLOW_WORK)/inputs.dates

flow-synth:
	mkdir -p $(FLOW_WORK)
	$(FLOW_DATES) restore $(FLOW_DATES_STAMP)
	$(FLOW_ORFS) synth
	$(FLOW_DATES) record $(FLOW_DATES_STAMP)

flow-size: flow-synth
	@if [ ! -f $(FLOW_SIZE) ] || [ $(FLOW_RESULTS)/1_synth.odb -nt $(FLOW_SIZE) ]; then \
	    SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb SIZE_FILE=$(FLOW_SIZE) \
	    $(FLOW_OPENROAD) -no_init -exit $(FLOW_PROJECT)/flow/core_size.tcl \
	        | tee $(FLOW_LOGS)/1_4_core_size.log; \
	fi
	@grep "^core_size:" $(FLOW_LOGS)/1_4_core_size.log

flow-floorplan: flow-size
	$(FLOW_WITH_SIZE) $(FLOW_ORFS) floorplan
	$(FLOW_DATES) record $(FLOW_DATES_STAMP)

flow-place: flow-floorplan
	$(FLOW_WITH_SIZE) $(FLOW_ORFS) place
	$(FLOW_DATES) record $(FLOW_DATES_STAMP)

# slack at both corners and the worst paths of each clock, on the placed design
flow-timing:
	test -f $(FLOW_PLACED)
	rm -f $(FLOW_REPORTS)/place_timing.ok
	$(FLOW_WITH_SIZE) $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_6_place_timing
	test -f $(FLOW_REPORTS)/place_timing.ok

# every mode's constraints, supplies and macros of the placed design, one
# session a mode, side by side with the floorplan and scan targets (about
# 2 minutes each; one after another they took 6 of CI's 30 minutes)
FLOW_MODES = func shift capture

define FLOW_CHECK
	test -f $(FLOW_PLACED)
	for mode in $(FLOW_MODES); do \
	    rm -f $(FLOW_REPORTS)/ci_check_$$mode.ok; \
	    $(FLOW_WITH_SIZE) SIGNOFF_MODE=$$mode $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/ci_check.tcl \
	        RUN_LOG_NAME_STEM=3_7_ci_check_$$mode >/dev/null 2>&1 & \
	done; \
	PLACED_ODB=$(FLOW_PLACED) SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb FLOW_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	    $(FLOW_OPENROAD) -no_init -exit $(FLOW_PROJECT)/scripts/check_floorplan.tcl; \
	status=$$?; \
	wait; \
	for mode in $(FLOW_MODES); do \
	    log=$(FLOW_LOGS)/3_7_ci_check_$$mode.log; \
	    if [ ! -f $(FLOW_REPORTS)/ci_check_$$mode.ok ]; then \
	        echo "ci-place: the $$mode check failed, last lines of $$log:"; tail -n 20 $$log; status=1; \
	    elif sed -n '/^ci_check: constraints of .* begin/,/^ci_check: constraints of .* end/p' $$log | grep -i "warning\|error"; then \
	        echo "ci-place: the $$mode constraints name something that is not there"; status=1; \
	    else \
	        grep "^ci_check: " $$log; \
	    fi; \
	done; \
	exit $$status
endef

flow-check:
	$(FLOW_CHECK)

ci-place: flow-place
	$(FLOW_CHECK)

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/vc1_vlc $(FLOW_WORK)/logs/asap7/vc1_vlc \
	    $(FLOW_WORK)/objects/asap7/vc1_vlc $(FLOW_WORK)/reports/asap7/vc1_vlc

# Clock tree to GDS. The clock tree step repairs the functional mode
# (post_cts.tcl); capture and shift mode hold is repaired after it, one
# mode a session (cts_modes.tcl), and the result becomes 4_cts.odb.
FLOW_TEST_MODES = capture shift

.PHONY: flow-cts flow-grt flow-route flow-final flow-clocks flow-scan signoff

flow-cts: flow-place
	$(FLOW_WITH_SIZE) $(FLOW_ORFS) $(FLOW_RESULTS)/4_1_cts.odb
	if [ ! -f $(FLOW_RESULTS)/4_cts.odb ] || [ $(FLOW_RESULTS)/4_1_cts.odb -nt $(FLOW_RESULTS)/4_cts.odb ]; then \
	    cp $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_2_cts_modes.odb && \
	    for mode in $(FLOW_TEST_MODES); do \
	        $(FLOW_WITH_SIZE) SIGNOFF_MODE=$$mode $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/cts_modes.tcl \
	            RUN_LOG_NAME_STEM=4_2_cts_$$mode || exit 1; \
	    done && \
	    cp $(FLOW_RESULTS)/4_2_cts_modes.odb $(FLOW_RESULTS)/4_cts.odb; \
	fi
	$(FLOW_DATES) record $(FLOW_DATES_STAMP)

# global route, judged before detailed routing: the flow stops on overflow
flow-grt: flow-cts
	$(FLOW_WITH_SIZE) $(FLOW_ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_DATES) record $(FLOW_DATES_STAMP)

# Detailed routing in two steps (route_split.tcl), each with its own
# database, so that a route longer than a working session can stop between
# them: flow-route-first runs the router's first ROUTE_FIRST_PASSES passes
# on the global route (5_2_route_first.odb). flow-route goes on from there:
# the router, started again in single steps, routes the nets of the first
# step's markers and clears the markers left (5_2_route.odb), then the
# stock fill step. The first step runs again when the global route is
# newer than its database; the second when the first step's database is
# newer than its own, or when the content of its scripts changed (a
# checksum beside its result).
ROUTE_FIRST_PASSES ?= 7
FLOW_ROUTE_STEP = $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/route_split.tcl
FLOW_ROUTE_INPUTS = flow/route_split.tcl flow/eco_route.tcl flow/config.mk
FLOW_ROUTE_SUM = $(FLOW_RESULTS)/5_2_route.inputs

.PHONY: flow-route-first

flow-route-first: flow-grt
	if [ ! -f $(FLOW_RESULTS)/5_2_route_first.odb ] || \
	        [ $(FLOW_RESULTS)/5_1_grt.odb -nt $(FLOW_RESULTS)/5_2_route_first.odb ]; then \
	    rm -f $(FLOW_RESULTS)/5_2_route_first.odb && \
	    $(FLOW_WITH_SIZE) ROUTE_STEP=first ROUTE_FIRST_PASSES=$(ROUTE_FIRST_PASSES) $(FLOW_ROUTE_STEP) \
	        RUN_LOG_NAME_STEM=5_2_route_first && \
	    test -f $(FLOW_RESULTS)/5_2_route_first.odb; \
	fi

flow-route: flow-route-first
	sum=$$(cd $(FLOW_PROJECT) && cat $(FLOW_ROUTE_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(FLOW_RESULTS)/5_2_route.odb ] || \
	        [ $(FLOW_RESULTS)/5_2_route_first.odb -nt $(FLOW_RESULTS)/5_2_route.odb ] || \
	        [ "$$(cat $(FLOW_ROUTE_SUM) 2>/dev/null)" != "$$sum" ]; then \
	    rm -f $(FLOW_ROUTE_SUM) $(FLOW_RESULTS)/5_2_route.odb && \
	    $(FLOW_WITH_SIZE) ROUTE_STEP=rest $(FLOW_ROUTE_STEP) RUN_LOG_NAME_STEM=5_2_route_rest && \
	    test -f $(FLOW_RESULTS)/5_2_route.odb && \
	    echo $$sum > $(FLOW_ROUTE_SUM); \
	fi
	$(FLOW_WITH_SIZE) $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) route
	$(FLOW_DATES) record $(FLOW_DATES_STAMP)

# Post-route ECO on extracted wires (post_route_eco.tcl): spare tie nets,
# slew, port register clock arrival and the last hold misses. It reads the
# router's 5_3_fillcell.odb, and its 5_4_eco.odb becomes 5_route.odb, which
# the final stage reads. It runs again when the router's result is newer or
# when the content of its scripts or constraints changed (a checksum beside
# its result), since a fresh checkout gives every file a new date.
.PHONY: flow-eco

FLOW_ECO_INPUTS = flow/post_route_eco.tcl flow/eco_route.tcl flow/clock_balance.tcl flow/supply.tcl flow/channels.tcl \
    flow/config.mk $(sort $(wildcard $(FLOW_PROJECT)/constraints/*.sdc))
FLOW_ECO_SUM = $(FLOW_RESULTS)/5_4_eco.inputs

flow-eco: flow-route
	sum=$$(cd $(FLOW_PROJECT) && cat $(FLOW_ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(FLOW_RESULTS)/5_4_eco.odb ] || [ $(FLOW_RESULTS)/5_3_fillcell.odb -nt $(FLOW_RESULTS)/5_4_eco.odb ] || \
	        [ "$$(cat $(FLOW_ECO_SUM) 2>/dev/null)" != "$$sum" ]; then \
	    rm -f $(FLOW_ECO_SUM) $(FLOW_RESULTS)/5_4_eco.odb && \
	    $(FLOW_WITH_SIZE) $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/post_route_eco.tcl \
	        RUN_LOG_NAME_STEM=5_4_eco && \
	    test -f $(FLOW_RESULTS)/5_4_eco.odb && \
	    cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
	    echo $$sum > $(FLOW_ECO_SUM); \
	fi

# Rule check of the post-route stage's routing and repair of the nets it
# routed (route_check.tcl): 5_4_eco.odb to 5_5_route_check.odb, which
# becomes 5_route.odb. Reruns as flow-eco does, on its own checksum.
.PHONY: flow-eco-check

FLOW_CHECK_INPUTS = flow/route_check.tcl flow/eco_route.tcl flow/config.mk
FLOW_CHECK_SUM = $(FLOW_RESULTS)/5_5_route_check.inputs

flow-eco-check: flow-eco
	sum=$$(cd $(FLOW_PROJECT) && cat $(FLOW_CHECK_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(FLOW_RESULTS)/5_5_route_check.odb ] || [ $(FLOW_RESULTS)/5_4_eco.odb -nt $(FLOW_RESULTS)/5_5_route_check.odb ] || \
	        [ "$$(cat $(FLOW_CHECK_SUM) 2>/dev/null)" != "$$sum" ]; then \
	    rm -f $(FLOW_CHECK_SUM) $(FLOW_RESULTS)/5_5_route_check.odb && \
	    $(FLOW_WITH_SIZE) $(FLOW_ORFS) NUM_CORES=$(FLOW_CHECK_THREADS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/route_check.tcl \
	        RUN_LOG_NAME_STEM=5_5_route_check && \
	    test -f $(FLOW_RESULTS)/5_5_route_check.odb && \
	    cp $(FLOW_RESULTS)/5_5_route_check.odb $(FLOW_RESULTS)/5_route.odb && \
	    echo $$sum > $(FLOW_CHECK_SUM); \
	fi

# Port register clock arrival by threshold flavour alone (vt_trim.tcl):
# 5_5_route_check.odb to 5_6_vt_trim.odb, which becomes 5_route.odb. A swap
# keeps the cell's footprint, so nothing is legalized or routed. Only with
# CORE_CLOCK_RAISE=1; otherwise the route check's database is copied as it
# is. Reruns as flow-eco does, on its own checksum.
.PHONY: flow-vt

FLOW_VT_INPUTS = flow/vt_trim.tcl flow/post_route_eco.tcl flow/clock_balance.tcl flow/config.mk \
    $(sort $(wildcard $(FLOW_PROJECT)/constraints/*.sdc))
FLOW_VT_SUM = $(FLOW_RESULTS)/5_6_vt_trim.inputs

flow-vt: flow-eco-check
	sum=$$(cd $(FLOW_PROJECT) && { cat $(FLOW_VT_INPUTS); echo CORE_CLOCK_RAISE=$(CORE_CLOCK_RAISE); } | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(FLOW_RESULTS)/5_6_vt_trim.odb ] || [ $(FLOW_RESULTS)/5_5_route_check.odb -nt $(FLOW_RESULTS)/5_6_vt_trim.odb ] || \
	        [ "$$(cat $(FLOW_VT_SUM) 2>/dev/null)" != "$$sum" ]; then \
	    rm -f $(FLOW_VT_SUM) $(FLOW_RESULTS)/5_6_vt_trim.odb && \
	    if [ "$(CORE_CLOCK_RAISE)" = 1 ]; then \
	        $(FLOW_WITH_SIZE) $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/vt_trim.tcl \
	            RUN_LOG_NAME_STEM=5_6_vt_trim; \
	    else \
	        cp $(FLOW_RESULTS)/5_5_route_check.odb $(FLOW_RESULTS)/5_6_vt_trim.odb; \
	    fi && \
	    test -f $(FLOW_RESULTS)/5_6_vt_trim.odb && \
	    cp $(FLOW_RESULTS)/5_6_vt_trim.odb $(FLOW_RESULTS)/5_route.odb && \
	    echo $$sum > $(FLOW_VT_SUM); \
	fi

flow-final: flow-vt

flow-final: flow-route
	$(FLOW_WITH_SIZE) $(FLOW_ORFS) finish

# Hand-off views of a final database: GDS, abstract LEF, netlist, and SPEF
# and a Liberty model at each corner, one corner a session, then each mode's
# constraints (views.tcl). VIEWS_VARIANT picks the flow variant's
# 6_final.odb and 6_final.gds; VIEWS_DB, VIEWS_GDS and VIEWS_OUT point
# anywhere else. views-only and views-check never start the flow.
VIEWS_VARIANT ?= base
VIEWS_DB ?= $(FLOW_WORK)/results/asap7/vc1_vlc/$(VIEWS_VARIANT)/6_final.odb
VIEWS_GDS ?= $(basename $(VIEWS_DB)).gds
VIEWS_OUT ?= $(FLOW_WORK)/views/$(VIEWS_VARIANT)
VIEWS_THREADS ?= 2
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift capture
VIEWS_RUN = VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_GDS=$(abspath $(VIEWS_GDS)) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
    $(FLOW_ORFS) WORK_HOME=$(abspath $(VIEWS_OUT))/work NUM_CORES=$(VIEWS_THREADS) run

.PHONY: views views-only views-check

# make views: the views of both revisions, A0 (base) and A1 (a1), each
# written and then read back (views-check), the two side by side at
# VIEWS_THREADS each (a session peaks under 2 GB). The target fails if
# either failed; each revision's log is build/orfs/views/VARIANT.log.
VIEWS_VARIANTS = base a1

views: flow-final a1-eco
	mkdir -p $(FLOW_WORK)/views
	for variant in $(VIEWS_VARIANTS); do \
	    { $(MAKE) --no-print-directory -C $(FLOW_PROJECT) views-only views-check VIEWS_VARIANT=$$variant \
	        >$(FLOW_WORK)/views/$$variant.log 2>&1; echo $$? >$(FLOW_WORK)/views/$$variant.rc; } & \
	done; \
	wait; \
	status=0; \
	for variant in $(VIEWS_VARIANTS); do \
	    grep -E '^views: |^views-check: ' $(FLOW_WORK)/views/$$variant.log | sed "s/^/$$variant: /"; \
	    [ "$$(cat $(FLOW_WORK)/views/$$variant.rc 2>/dev/null)" = 0 ] || \
	        { status=1; echo "views: $$variant FAILED, see $(FLOW_WORK)/views/$$variant.log"; }; \
	done; \
	exit $$status

views-only:
	test -f $(VIEWS_DB)
	test -f $(VIEWS_GDS)
	mkdir -p $(VIEWS_OUT)
	for corner in $(VIEWS_CORNERS); do \
	    VIEWS_CORNER=$$corner $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_PROJECT)/flow/views.tcl \
	        RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	    VIEWS_CORNER=ss VIEWS_MODE=$$mode $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_PROJECT)/flow/views.tcl \
	        RUN_LOG_NAME_STEM=views_$$mode || exit 1; \
	done
	cp $(VIEWS_GDS) $(VIEWS_OUT)/vc1_vlc.gds
	ls -l $(VIEWS_OUT)

# Each view read back (scripts/check_views.tcl): the files and the GDS,
# then at each corner the database's own timing with the SPEF and the
# functional constraints, the netlist with the same, and the LEF and
# Liberty model around a top of one instance, then the test modes'
# constraints. Every session runs, and the target fails if any failed.
views-check:
	rm -rf $(VIEWS_OUT)/check
	status=0; \
	CHECK_ROLE=files $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_views.tcl \
	    RUN_LOG_NAME_STEM=check_files || status=1; \
	for corner in $(VIEWS_CORNERS); do \
	    for role in block netlist model; do \
	        CHECK_ROLE=$$role VIEWS_CORNER=$$corner $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_views.tcl \
	            RUN_LOG_NAME_STEM=check_$${role}_$$corner || status=1; \
	    done; \
	done; \
	for mode in $(filter-out func,$(VIEWS_MODES)); do \
	    CHECK_ROLE=mode VIEWS_CORNER=ss VIEWS_MODE=$$mode $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_views.tcl \
	        RUN_LOG_NAME_STEM=check_mode_$$mode || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "views-check: FAILED, see $(VIEWS_OUT)/work/logs"; exit 1; fi; \
	echo "views-check: every view read back within its tolerance"

# own checks of the final database
flow-clocks:
	openroad -no_init -exit $(FLOW_PROJECT)/scripts/check_clocks.tcl

flow-scan:
	$(FLOW_PROJECT)/scripts/scan_shift.sh

# Clean checkout to GDS, then sign-off and the project's own checks, for A0
# and for revision A1 on A0's final database. A1's synthesis runs beside
# A0's flow. Once A0's final database is written, A0's sign-off (with the
# own checks) runs in the background while A1's changes and routing, and
# then A1's sign-off, run in front: A1's routing (4 threads, about 14 GB)
# beside A0's sign-off peaked at 26.9 GB in all on run F4, and with the lane
# tables as case statements each sign-off's comparison with the RTL reads
# the design in under 2 GB. Each revision's output is in its own log under
# build/signoff, and the verdict lines of both are printed at the end.
# SIGNOFF_FLAGS takes --record or --release, for both.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
# RELEASE=1: sign-off with its release bars (an open item fails) for both
# revisions, then the views of both (make views)
RELEASE ?=
ifeq ($(RELEASE),1)
SIGNOFF_FLAGS += --release
endif
SIGNOFF_LOGS = $(FLOW_PROJECT)/build/signoff

.PHONY: signoff-a0 signoff-a1

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory a1-synth >$(SIGNOFF_LOGS)/a1_synth.log 2>&1 & a1_synth=$$!; \
	$(MAKE) --no-print-directory flow-final || status=1; \
	wait $$a1_synth || { status=1; echo "signoff: A1's synthesis failed, see $(SIGNOFF_LOGS)/a1_synth.log"; }; \
	if [ $$status -ne 0 ]; then echo "signoff: A0's flow or A1's synthesis failed, no sign-off run"; exit 1; fi; \
	$(MAKE) --no-print-directory signoff-a0 >$(SIGNOFF_LOGS)/signoff_a0.log 2>&1 & a0=$$!; \
	$(MAKE) --no-print-directory signoff-a1 >$(SIGNOFF_LOGS)/signoff_a1.log 2>&1 || status=1; \
	wait $$a0 || status=1; \
	for rev in a0 a1; do \
	    echo "signoff: $$rev, see $(SIGNOFF_LOGS)/signoff_$$rev.log"; \
	    grep -E '^SIGNOFF |check_clocks: (PASSED|FAILED)|SCAN (PASS|FAIL)|XCHECK (PASS|FAIL)|check_floorplan|^signoff: |gds_xor|spare_map' \
	        $(SIGNOFF_LOGS)/signoff_$$rev.log; \
	done; \
	$(if $(filter 1,$(RELEASE)),[ $$status -ne 0 ] || $(MAKE) --no-print-directory views || status=1;) \
	exit $$status

# A0: the own checks are clock insertion and port skew, scan shift, the
# four-state run, every mode's constraints on the placed design, and the
# floorplan, scan, spare and Vt checks on the placed and on the final
# design. They run one after another beside the sign-off run, all of them
# run, and the target fails if any failed.
#
# Sign-off runs 4 groups at a time. At 8 its comparison with the RTL (Yosys,
# the largest of its tools) was killed for memory beside the other groups,
# and the own checks need about 3 GB beside it.
SIGNOFF_CONFIG ?= signoff/vc1_vlc.toml
SIGNOFF_OUT ?= $(SIGNOFF_LOGS)/full
SIGNOFF_OWN_LOG = $(SIGNOFF_LOGS)/own_checks.log

signoff-a0: flow-final
	cd $(FLOW_PROJECT) && mkdir -p $(SIGNOFF_LOGS) && status=0; \
	( own=0; \
	  openroad -no_init -exit scripts/check_clocks.tcl || own=1; \
	  scripts/scan_shift.sh || own=1; \
	  $(MAKE) xcheck || own=1; \
	  $(MAKE) flow-check || own=1; \
	  PLACED_ODB=$(FLOW_RESULTS)/6_final.odb SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb FLOW_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	      $(FLOW_OPENROAD) -no_init -exit $(FLOW_PROJECT)/scripts/check_floorplan.tcl || own=1; \
	  exit $$own ) >$(SIGNOFF_OWN_LOG) 2>&1 & own_checks=$$!; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	wait $$own_checks || { status=1; echo "signoff: an own check failed, see $(SIGNOFF_OWN_LOG)"; }; \
	grep -E 'check_clocks: (PASSED|FAILED)|SCAN (PASS|FAIL)|XCHECK (PASS|FAIL)|check_floorplan' $(SIGNOFF_OWN_LOG); \
	exit $$status

# A1: the ECO on A0's final database, its sign-off, the XOR below V1 and
# the spare map
A1_SIGNOFF_CONFIG ?= signoff/vc1_vlc_a1.toml
A1_SIGNOFF_OUT ?= $(SIGNOFF_LOGS)/a1

signoff-a1: a1-eco
	cd $(FLOW_PROJECT) && status=0; \
	$(SIGNOFF) run $(A1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(A1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory a1-xor || status=1; \
	$(MAKE) --no-print-directory a1-spares || status=1; \
	exit $$status
