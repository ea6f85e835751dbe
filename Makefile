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

.PHONY: all tables cases model-test lint sim xcheck lock bench ci picture clean

all: sim

# generated tables and test cases (committed; these targets rebuild them)
tables:
	$(PYTHON) scripts/gen_lane_roms.py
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
	@for t in $(TESTS); do \
	  echo "== $$t"; $(BUILD)/sim/Vvc1_vlc_tb +test=$$t +period_ns=0.888889 | tail -3; \
	done

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/vc1_vlc.toml --only lock,design,bench --out $(BUILD)/signoff/bench

include flow/flow.mk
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

# layout picture for the README and runs/: the final database by default,
# PICTURE_DB=.../3_place.odb PICTURE=runs/layout_place.png for the placed one
PICTURE_DB ?= build/orfs/results/asap7/vc1_vlc/base/6_final.odb
PICTURE ?= runs/layout_final.png

picture:
	mkdir -p $(BUILD)/picture
	echo "read_db $(PICTURE_DB); write_def $(BUILD)/picture/layout.def" > $(BUILD)/picture/write_def.tcl
	openroad -no_init -exit $(BUILD)/picture/write_def.tcl
	$(PYTHON_EXE) scripts/render_layout.py $(BUILD)/picture/layout.def $(PICTURE)
