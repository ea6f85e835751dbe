# Revision A1: a metal-only ECO of A0's final database from the spare cells,
# as the flow variant a1. A0's targets and results are left as they are.

A1_SRC ?= build/a1/src
A1_START ?= $(FLOW_RESULTS)/6_final.odb
A1_RESULTS = $(FLOW_WORK)/results/asap7/vc1_vlc/a1
A1_THREADS ?= 4
A1_ORFS = $(FLOW_ORFS) FLOW_VARIANT=a1
A1_TIME = /usr/bin/time -f "$@: %e s, peak %M kB"

# the changes, applied in this order
A1_ECO_SCRIPTS = $(FLOW_PROJECT)/eco/a1_stall.tcl $(FLOW_PROJECT)/eco/a1_esc3.tcl

# A0's final database, from the flow
$(FLOW_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory flow-final

# A1's RTL as its design.json lists it, sorted as the flow sorts rtl/*.v
A1_RTL = $(shell $(PYTHON) -c "import json, os; print(' '.join(sorted(os.path.abspath(f) for f in json.load(open('$(A1_SRC)/design.json'))['files'])))")

.PHONY: a1-synth a1-eco a1-xor a1-spares

a1-synth a1-eco: FLOW_THREADS = $(A1_THREADS)

$(A1_SRC)/design.json:
	$(MAKE) a1-rtl

# A1's RTL through the flow's synthesis: the netlist that sign-off holds
# the rewired layout to
a1-synth: $(A1_RESULTS)/1_2_yosys.v

$(A1_RESULTS)/1_2_yosys.v: $(A1_SRC)/design.json
	$(A1_TIME) $(A1_ORFS) RTL_FILES='$(A1_RTL)' synth

# The changes and the incremental routing write the variant's 6_1_fill.odb;
# the flow's final report and GDS steps follow as for A0.
a1-eco: $(A1_RESULTS)/6_final.gds

# After each attempt the router's rule check (flow/route_check.tcl, as a
# check only) reports the markers that name a net A1 routed; A1 then starts
# again from A0's database with each marker's spot a keep-out for its
# router (eco/a1_route.tcl), so that M1 stays, at most three attempts. What
# is left after the third goes on to sign-off. A check line that the
# keep-out list cannot take stops the run.
# The router's passes in each attempt are bounded: on the A0 of runs R3s2
# and F3b it kept one M2 short from its second pass on (still there in the
# 57th on R3s2, at up to six minutes a pass), run from a pad at A0's VIA12
# that had no way out of its own across a held neighbour's VIA12; such a
# pad now keeps A0's escape (eco/a1_route.tcl).
A1_ROUTE_END_ITERATION ?= 10
# A spare with a pin that has no place for a new VIA12 clear of other nets,
# or with a pad that a keep-out from the rule check would cover, is
# avoided, and the changes are made again with the next spare (at most
# A1_AVOID_MAX spares in all)
A1_AVOID = $(A1_RESULTS)/6_0_avoided.txt
A1_AVOID_MAX = 8
A1_LOGS = $(FLOW_WORK)/logs/asap7/vc1_vlc/a1
A1_KEEPOUTS = $(A1_RESULTS)/6_0_keepouts.txt
A1_CHECKED = $(A1_RESULTS)/6_0_check_nets.txt
A1_MARKER = ^route_check: round [0-9]* .* on 
A1_MARKER_BOX = s/^route_check: round [0-9]* .* on \([A-Za-z0-9]*\) (\([-0-9.]*\), \([-0-9.]*\)) - (\([-0-9.]*\), \([-0-9.]*\)): .*/\1 \2 \3 \4 \5/p

$(A1_RESULTS)/6_1_fill.odb: $(A1_START) $(A1_SRC)/design.json $(A1_ECO_SCRIPTS) $(FLOW_PROJECT)/eco/a1_route.tcl \
        $(FLOW_PROJECT)/flow/route_check.tcl
	rm -f $@ $(A1_KEEPOUTS) $(A1_AVOID)
	touch $(A1_AVOID)
	for attempt in 1 2 3; do \
	    rm -f $@ $(A1_CHECKED); \
	    while :; do \
	        avoided=$$(wc -l < $(A1_AVOID)); \
	        $(A1_TIME) env A1_START=$(A1_START) A1_ECO_SCRIPTS='$(A1_ECO_SCRIPTS)' A1_KEEPOUTS=$(A1_KEEPOUTS) \
	            A1_AVOID=$(A1_AVOID) $(A1_ORFS) DETAILED_ROUTE_END_ITERATION=$(A1_ROUTE_END_ITERATION) \
	            run RUN_SCRIPT=$(FLOW_PROJECT)/eco/a1_route.tcl RUN_LOG_NAME_STEM=6_0_eco_$$attempt && break; \
	        [ $$(wc -l < $(A1_AVOID)) -gt $$avoided ] || exit 1; \
	        [ $$(wc -l < $(A1_AVOID)) -le $(A1_AVOID_MAX) ] || { echo "a1: more than $(A1_AVOID_MAX) spares avoided"; exit 1; }; \
	        echo "a1: attempt $$attempt again without $$(tail -n 1 $(A1_AVOID))"; \
	    done; \
	    test -f $@ || exit 1; \
	    $(A1_TIME) env ROUTE_CHECK_BEFORE=$(A1_START) ROUTE_CHECK_IN=$@ ROUTE_CHECK_STEM=6_0_route_check_$$attempt \
	        ROUTE_CHECK_NETS=$(A1_CHECKED) \
	        $(A1_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/route_check.tcl RUN_LOG_NAME_STEM=6_0_route_check_$$attempt || exit 1; \
	    test -f $(A1_CHECKED) || exit 1; \
	    if [ ! -s $(A1_CHECKED) ]; then echo "a1: attempt $$attempt, no marker on the nets A1 routed"; break; fi; \
	    markers=$$(grep -c '$(A1_MARKER)' $(A1_LOGS)/6_0_route_check_$$attempt.log); \
	    boxes=$$(sed -n '$(A1_MARKER_BOX)' $(A1_LOGS)/6_0_route_check_$$attempt.log | tee -a $(A1_KEEPOUTS) | wc -l); \
	    [ "$$markers" -eq "$$boxes" ] || { echo "a1: $$markers markers in the check's log, $$boxes read as keep-outs"; exit 1; }; \
	    echo "a1: attempt $$attempt, $$markers markers on the nets A1 routed, kept out in the next attempt"; \
	done
	test -f $@

$(A1_RESULTS)/6_final.gds: $(A1_RESULTS)/6_1_fill.odb
	cp $(A1_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/6_final.sdc
	$(FLOW_WITH_SIZE) $(A1_TIME) $(A1_ORFS) do-6_report do-gds

# every layer below V1 of A1's GDS equals A0's
a1-xor: $(A1_RESULTS)/6_final.gds
	$(A1_TIME) $(PYTHON_EXE) scripts/gds_xor.py $(FLOW_RESULTS)/6_final.gds $(A1_RESULTS)/6_final.gds

# spare groups and what each change took from them; A1_RUN names the run
# whose final database A1 started from
A1_RUN ?=

a1-spares: $(A1_RESULTS)/6_final.gds
	SPARE_RUN=$(A1_RUN) SPARE_ODB=$(A1_RESULTS)/6_final.odb SPARE_RECORD=$(A1_RESULTS)/eco_spares.csv \
	    SPARE_TABLE=runs/spare_map.rst SPARE_PICTURE=runs/spare_map.png \
	    $(FLOW_OPENROAD) -no_init -exit scripts/spare_map.tcl
