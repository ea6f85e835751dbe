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

$(A1_RESULTS)/6_1_fill.odb: $(A1_START) $(A1_SRC)/design.json $(A1_ECO_SCRIPTS) $(FLOW_PROJECT)/eco/a1_route.tcl
	rm -f $@
	$(A1_TIME) env A1_START=$(A1_START) A1_ECO_SCRIPTS='$(A1_ECO_SCRIPTS)' \
	    $(A1_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/eco/a1_route.tcl RUN_LOG_NAME_STEM=6_0_eco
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
