# Revision A1: A0's RTL and bench with the A1 patches, and the A1 bench runs

A1_SRC ?= $(BUILD)/a1/src
A1_SIM = $(BUILD)/a1/sim
# A1_ESC3=no leaves the status flag out: the stall change alone, with A0's status word
A1_ESC3 ?= yes
A1_STATUS = $(if $(filter yes,$(A1_ESC3)),A1,A0)
A1_PATCHES = eco/a1_stall.patch $(if $(filter yes,$(A1_ESC3)),eco/a1_esc3.patch) eco/a1_bench.patch
A1_BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(A1_SRC)/design.json'))['files']))")
A1_BENCH_THREADS = 4

# runs beyond the twelve of A1's design.json: the parts of its three joined runs,
# each alone, so that a failing joined run points at its part
A1_MORE_RUNS = codes_a codes_b bitplane bigplane fifo reset_fab

.PHONY: a1-rtl a1-bench

# the copy, its cases from the reference model, and its design.json
a1-rtl:
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -r rtl tb tests design.json $(A1_SRC)/
	for patch in $(A1_PATCHES); do patch -p1 -s -d $(A1_SRC) < $$patch || exit 1; done
	$(PYTHON) $(A1_SRC)/tests/a1_cases.py --root . --out $(A1_SRC)/tests/cases \
	  --status $(A1_STATUS) --design $(A1_SRC) $(A1_SRC)/design.json

a1-bench: a1-rtl
	rm -rf $(A1_SIM)
	mkdir -p $(A1_SIM)
	verilator --binary --timing -j $(A1_BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module vc1_vlc_tb --Mdir $(A1_SIM) -o Vvc1_vlc_tb $(A1_SRC)/tb/vc1_vlc_tb.sv \
	  $(A1_BENCH_RTL) $(MODELS) $(STDCELL_MODELS) >$(A1_SIM)/build.log
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(A1_SRC)/design.json'))['bench']['plusargs']))" >$(A1_SIM)/runs.txt
	for run in $(A1_MORE_RUNS); do echo "+test=$$run +cases=$(A1_SRC)/tests/cases"; done >>$(A1_SIM)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+test=\([^ ]*\).*/\1/'); \
	  $(A1_SIM)/Vvc1_vlc_tb $$args +period_ns=0.888889 </dev/null >$(A1_SIM)/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(A1_SIM)/$$name.log && ! grep -q 'BENCH FAIL' $(A1_SIM)/$$name.log; then \
	    echo "pass $$name $$(grep -h 'FIGURE\|stall check' $(A1_SIM)/$$name.log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$name: $$(grep -v '^- ' $(A1_SIM)/$$name.log | tail -1)"; failed=$$((failed + 1)); \
	  fi; \
	done <$(A1_SIM)/runs.txt; \
	echo "$$failed failing runs"; \
	test $$failed -eq 0
