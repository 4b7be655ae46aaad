.PHONY: monitor-faults monitor-faults-bad

# SCAN REACH OF THE SAMPLE-GAP MONITOR
# Counts the stuck-at faults of the monitor (its three flops and the logic cells in the fan-in of their D
# pins and the fan-out of their Q pins) that one full-scan capture detects. MONITOR_FLOPS are instance names
# or glob patterns, one flop each; the default matches the synthesised registers (? stands for the $ of
# Yosys' names). MONITOR_FLAGS takes --all-scan for a netlist without chains, such as build/vdec_chip/1_synth.v.
# The proof of the hardest faults uses python-sat, installed in a venv of its own beside the system's NumPy.
MONITOR_NETLIST ?= build/vdec_chip/6_final.v
MONITOR_FLOPS ?= u_core.u_adc_fifo.gap_armed?_DFF* u_core.u_adc_fifo.gap_empty?_DFF* u_core.u_reg_file.adc_gap?_DFF*
MONITOR_FLAGS ?=
MONITOR_BUILD := build/monitor_faults
MONITOR_VENV := $(MONITOR_BUILD)/venv
MONITOR_PYTHON := $(MONITOR_VENV)/bin/python3

$(MONITOR_PYTHON):
	@mkdir -p $(MONITOR_BUILD)
	python3 -m venv --system-site-packages $(MONITOR_VENV)
	$(MONITOR_VENV)/bin/pip install --quiet python-sat==1.9.dev24 || { rm -rf $(MONITOR_VENV); exit 1; }

monitor-faults: $(MONITOR_PYTHON)
	$(MONITOR_PYTHON) scripts/monitor_faults.py $(MONITOR_NETLIST) $(MONITOR_FLAGS) \
	  --flops $(foreach flop,$(MONITOR_FLOPS),'$(flop)') --csv $(MONITOR_BUILD)/faults.csv

# The chain that holds gap_armed is cut at that flop, whose scan input then takes its data net. The check
# has to refuse the broken chain rather than count through it.
MONITOR_BAD := $(MONITOR_BUILD)/bad
MONITOR_CUT := u_core.u_adc_fifo.gap_armed$$_DFF_PN0_

monitor-faults-bad: $(MONITOR_PYTHON)
	@mkdir -p $(MONITOR_BAD)
	place=$$(python3 tests/scan/scan_chains.py $(MONITOR_NETLIST) --plusargs $(MONITOR_BAD)/chains.args \
	  --member '$(MONITOR_CUT)' | sed -n 's/^PASS member_gap_armed: .* is flop \([0-9]*\) of [0-9]* on chain \([0-9]\)$$/\2 \1/p'); \
	test -n "$$place" || { echo "FAIL gap_armed is on no chain of $(MONITOR_NETLIST)"; exit 1; }; \
	read chain position <<< "$$place"; \
	python3 tests/scan/break_chain.py $(MONITOR_NETLIST) $(MONITOR_BAD)/cut.v --chain $$chain \
	  --position $$((position - 1)) || exit 1; \
	$(MONITOR_PYTHON) scripts/monitor_faults.py $(MONITOR_BAD)/cut.v \
	  --flops $(foreach flop,$(MONITOR_FLOPS),'$(flop)') --csv $(MONITOR_BAD)/faults.csv > $(MONITOR_BAD)/result.log; \
	status=$$?; \
	grep -E '^(monitor_faults: [0-9]+ cells|PASS|FAIL)' $(MONITOR_BAD)/result.log; \
	grep -E '^monitor_faults: ERROR' $(MONITOR_BAD)/result.log; \
	test $$status -ne 0 && grep -Eq "^monitor_faults: ERROR scan chain $$chain is broken at .* \(after $$((position - 1)) flops\)" \
	  $(MONITOR_BAD)/result.log
	@echo "monitor-faults-bad: the chain cut at gap_armed is refused"
