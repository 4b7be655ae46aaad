# METAL-ONLY ECO
# The change (ECO_CHANGE, netlist edits on spare cells in Tcl) is made on release 1.2's database, rebuilt by
# make base, in a build folder of its own. That folder then takes the main flow's final stage, GDS and
# timing reports, with the ECO's database standing in for the extracted rounds' output. The router's result
# depends on its thread count, so the stage is pinned to its own.
ECO_CHANGE ?= eco/adc_gap.tcl
ECO_BUILD := build/eco_metal
ECO_START := $(BASE_BUILD)/6_final.odb
ECO_CHECKS ?= lock,frozen,routing,antenna,lvs,drc,slack
ECO_THREADS := 4

.PHONY: eco-final eco-metal

# The final stage runs in a make of its own on the ECO's folder, where these rules would meet the main flow's.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

$(ECO_BUILD)/eco.stamp: FORCE base-digest
	$(call stamp,$(ECO_CHANGE),$(ECO_CHANGE) $(ECO_START) flow/eco_metal.tcl $(FLOW_COMMON))

$(ECO_BUILD)/9_eco.odb: $(ECO_BUILD)/eco.stamp
	THREADS=$(ECO_THREADS) BUILD_DIR=$(CURDIR)/$(ECO_BUILD) ECO_START=$(CURDIR)/$(ECO_START) ECO_CHANGE=$(ECO_CHANGE) \
	  $(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(ECO_BUILD)/9_eco.log; test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

eco-final: $(ECO_BUILD)/9_eco.odb
	$(MAKE) -o $(ECO_BUILD)/9_eco.odb FLOW_BUILD=$(ECO_BUILD) THREADS=$(ECO_THREADS) final

# The netlist of the changed RTL is the command's files.synth, for its equiv check.
eco-metal: eco-final $(FLOW_BUILD)/1_synth.v
	signoff run signoff/vdec_chip_eco.toml -D build=$(ECO_BUILD) -j $(JOBS) --only $(ECO_CHECKS) \
	  --out build/signoff/eco_metal
endif
