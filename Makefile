# vc1_vlc: tables, bench, flow and sign-off
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD ?= build
THREADS ?= 8
STDCELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v) \
                 $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_*.v) \
                 $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_*.v)
RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MODELS = $(wildcard tb/models/*.v)
TESTS = $(shell $(PYTHON) -c "import json; print(' '.join(p.split('=')[1].split()[0] for p in json.load(open('design.json'))['bench']['plusargs']))")

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all tables cases model-test lint sim sim-own xcheck lock bench ci picture clean

all: sim

# generated tables and test cases (committed; these targets rebuild them)
tables:
	$(PYTHON) scripts/gen_lane_roms.py
	$(PYTHON) scripts/gen_tile_rom.py
	$(PYTHON) scripts/gen_scan_rom.py

cases:
	$(PYTHON) scripts/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module vc1_vlc $(RTL) $(MODELS) $(STDCELL_MODELS)

# own quick bench runs, outside sign-off
$(BUILD)/sim/Vvc1_vlc_tb: $(RTL) $(MODELS) tb/vc1_vlc_tb.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module vc1_vlc_tb \
	  --Mdir $(BUILD)/sim -o Vvc1_vlc_tb tb/vc1_vlc_tb.sv $(RTL) $(MODELS) $(STDCELL_MODELS) >$(BUILD)/sim/build.log

sim: $(BUILD)/sim/Vvc1_vlc_tb
	@for t in $(TESTS) $(OWN_RUNS); do \
	  echo "== $$t"; $(BUILD)/sim/Vvc1_vlc_tb +test=$$t +period_ns=0.888889 | tail -3; \
	done

# Bench runs outside sign-off's bench, whose runs must take under 40 s
# together: wideplane's two pictures of about 8,192 macroblocks take about
# 800,000 cycles (47 s in Verilator). CI runs them here; each must end in
# BENCH PASS.
OWN_RUNS = wideplane

sim-own: $(BUILD)/sim/Vvc1_vlc_tb
	@failed=0; for t in $(OWN_RUNS); do \
	  $(BUILD)/sim/Vvc1_vlc_tb +test=$$t +period_ns=0.888889 >$(BUILD)/sim/$$t.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BUILD)/sim/$$t.log && ! grep -q 'BENCH FAIL' $(BUILD)/sim/$$t.log; then \
	    echo "pass $$t"; \
	  else \
	    echo "FAIL $$t: $$(grep -v '^- ' $(BUILD)/sim/$$t.log | tail -1)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/vc1_vlc.toml --only lock,design,bench --out $(BUILD)/signoff/bench

include flow/flow.mk
include eco/a1_flow.mk
include eco/eco.mk

# the README's test command, run by CI
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/sim

# four-state run: no control output unknown after reset (Icarus)
xcheck: $(RTL) $(MODELS) tb/xcheck_tb.v
	mkdir -p $(BUILD)/xcheck
	iverilog -g2005 -o $(BUILD)/xcheck/xcheck.vvp -s xcheck_tb tb/xcheck_tb.v $(RTL) $(MODELS) $(STDCELL_MODELS) 2>$(BUILD)/xcheck/build.log
	vvp -n $(BUILD)/xcheck/xcheck.vvp | tee $(BUILD)/xcheck/run.log
	grep -q '^XCHECK PASS' $(BUILD)/xcheck/run.log

# Layout pictures for the README and runs/ (scripts/unit_map.py): cells in
# their unit's colour with the routed wires of PICTURE_DB, and with
# PICTURE_GUIDE and PICTURE_DRC the routing-pressure picture (global-route
# demand on M2 and M3 over track capacity, router markers) and the table of
# the hottest 10 um bins beside PICTURE.
PICTURE_DB ?= build/orfs/results/asap7/vc1_vlc/base/6_final.odb
PICTURE ?= runs/layout_final.png
PICTURE_GUIDE ?=
PICTURE_DRC ?=

picture:
	mkdir -p $(BUILD)/picture
	MAP_DB=$(PICTURE_DB) MAP_OUT=$(BUILD)/picture/cells.tsv openroad -no_init -exit scripts/unit_map.tcl
	echo "read_db $(PICTURE_DB); write_def $(BUILD)/picture/layout.def" > $(BUILD)/picture/write_def.tcl
	openroad -no_init -exit $(BUILD)/picture/write_def.tcl
	$(PYTHON) scripts/unit_map.py $(BUILD)/picture/cells.tsv $(BUILD)/picture --def $(BUILD)/picture/layout.def \
	  $(if $(PICTURE_GUIDE),--guide $(PICTURE_GUIDE)) $(if $(PICTURE_DRC),--drc $(PICTURE_DRC))
	cp $(BUILD)/picture/units.png $(PICTURE)
	$(if $(PICTURE_GUIDE),cp $(BUILD)/picture/pressure.png $(basename $(PICTURE))_pressure.png)
	$(if $(PICTURE_GUIDE),cp $(BUILD)/picture/bins.txt $(basename $(PICTURE))_bins.txt)
