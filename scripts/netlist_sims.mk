.PHONY: scan-shift scan-shift-bad bist-netlist bist-netlist-bad netsims-final netlist-always

NETSIM_BUILD := build/netsim
NETLIST_DB ?= build/vdec_chip/4_groute.odb

# NETLIST is also read by the four-state check, which runs on the RTL while it is empty, so the default is
# kept in a name of its own.
NETSIM_NETLIST = $(or $(NETLIST),$(NETSIM_BUILD)/netlist_db.v)

# NETLIST FROM A DATABASE
# The database is checked here rather than named as a prerequisite, so that these targets never start the
# flow. The netlist is rewritten whenever the database is newer or another database is named.
$(NETSIM_BUILD)/netlist_db.v: netlist-always
	@test -f $(NETLIST_DB) || { echo "missing $(NETLIST_DB), run make groute"; exit 1; }
	@mkdir -p $(NETSIM_BUILD)
	@if [ ! -f $@ ] || [ $(NETLIST_DB) -nt $@ ] \
	  || [ "$$(cat $@.source 2> /dev/null)" != $(abspath $(NETLIST_DB)) ]; then \
	  rm -f $@.source; \
	  NETLIST_DB=$(NETLIST_DB) NETLIST_OUT=$@ openroad -no_init -exit -threads 2 scripts/write_netlist.tcl \
	    > $(NETSIM_BUILD)/write_netlist.log 2>&1 || { cat $(NETSIM_BUILD)/write_netlist.log; rm -f $@; exit 1; }; \
	  echo $(abspath $(NETLIST_DB)) > $@.source; \
	fi

# SCAN SHIFT
scan-shift: $(NETSIM_NETLIST)
	bash scripts/scan_shift.sh --netlist $(NETSIM_NETLIST) --build $(NETSIM_BUILD)/scan

# The scan input of flop 600 of chain 2 is moved to its data net. The tracer and the shift of that chain have
# to fail while the other chains pass. A spare flop named as a member has to be reported off the chains.
SCAN_BAD := $(NETSIM_BUILD)/scan_bad

scan-shift-bad: $(NETSIM_NETLIST)
	@mkdir -p $(SCAN_BAD)
	python3 tests/scan/break_chain.py $(NETSIM_NETLIST) $(SCAN_BAD)/broken.v --chain 2 --position 600
	bash scripts/scan_shift.sh --netlist $(SCAN_BAD)/broken.v --build $(SCAN_BAD) > $(SCAN_BAD)/result.log; \
	status=$$?; \
	cat $(SCAN_BAD)/result.log; \
	test $$status -ne 0 && \
	grep -q '^FAIL trace_chain2:' $(SCAN_BAD)/result.log && \
	grep -q '^FAIL shift_chain2:' $(SCAN_BAD)/result.log && \
	grep -q '^PASS shift_chain0:' $(SCAN_BAD)/result.log && \
	grep -q '^PASS shift_chain3:' $(SCAN_BAD)/result.log
	python3 tests/scan/scan_chains.py $(NETSIM_NETLIST) --plusargs $(SCAN_BAD)/member.args \
	  --member spare_g00_flop_0 > $(SCAN_BAD)/member.log; \
	status=$$?; \
	grep member_ $(SCAN_BAD)/member.log; \
	test $$status -ne 0 && grep -q '^FAIL member_spare_g00_flop_0: spare_g00_flop_0 is on no chain' $(SCAN_BAD)/member.log
	@echo "scan-shift-bad: the broken chain and a spare flop named as a chain member are reported"

# MEMORY BIST
bist-netlist: $(NETSIM_NETLIST)
	bash scripts/bist_netlist.sh --netlist $(NETSIM_NETLIST) --build $(NETSIM_BUILD)/bist

# Case chd1 runs without its stuck cell, and the cld and olb groups expect each other's flags. Exactly
# those rules have to fail.
BIST_BAD := $(NETSIM_BUILD)/bist_bad
BIST_BAD_FAILS := chd1_pad_pads chd1_pad_registers chd1_spi_pads chd1_spi_registers \
  cld0_pad_registers cld0_spi_registers cld1_pad_registers cld1_spi_registers \
  olb0_pad_registers olb0_spi_registers olb1_pad_registers olb1_spi_registers

bist-netlist-bad: $(NETSIM_NETLIST)
	@mkdir -p $(BIST_BAD)
	bash scripts/bist_netlist.sh --netlist $(NETSIM_NETLIST) --build $(BIST_BAD) --drop-fault chd1 \
	  --swap-groups cld,olb > $(BIST_BAD)/result.log; \
	status=$$?; \
	cat $(BIST_BAD)/result.log; \
	failed=$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(BIST_BAD)/result.log | LC_ALL=C sort | xargs); \
	test $$status -ne 0 && \
	test "$$failed" = "$(sort $(BIST_BAD_FAILS))" && \
	grep -q '^bist_netlist: 36 passed, 12 failed$$' $(BIST_BAD)/result.log
	@echo "bist-netlist-bad: the missing fault and the swapped flags are reported"

# FINAL NETLIST
# The netlist that the flow writes with the final database is read as it is. The flow leaves out the fill,
# Filler, bond pad and corner cells, and the antenna diodes and supply pads that remain have models.
# NETLIST, when given, takes its place. Every simulation runs even after one has failed.
NETSIM_FINAL ?= build/vdec_chip/6_final.v
FINAL_NETLIST = $(or $(NETLIST),$(NETSIM_FINAL))
FINAL_DB = $(FINAL_NETLIST:.v=.odb)

netsims-final:
	@test -f $(FINAL_NETLIST) || { echo "FAIL missing $(FINAL_NETLIST), run make final"; exit 1; }
	@if [ -f $(FINAL_DB) ] && [ $(FINAL_DB) -nt $(FINAL_NETLIST) ]; then \
	  echo "FAIL $(FINAL_NETLIST) is older than $(FINAL_DB)"; exit 1; \
	fi
	$(MAKE) --no-print-directory -j1 -k NETLIST=$(FINAL_NETLIST) NETSIM_BUILD=$(NETSIM_BUILD)/final \
	  scan-shift scan-shift-bad bist-netlist bist-netlist-bad
