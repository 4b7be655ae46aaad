.PHONY: handoff

HANDOFF_SOURCE ?= build/vdec_chip
HANDOFF_ACTIVITY ?= build/power/vdec_chip_virus.saif
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)-work
HANDOFF_THREADS ?= 2

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_INPUTS := $(addprefix $(HANDOFF_SOURCE)/,6_final.odb 6_final.v 6_final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),6_final_$(corner).spef)) $(HANDOFF_ACTIVITY)
HANDOFF_VIEWS := vdec_chip.gds vdec_chip.lef $(foreach corner,$(HANDOFF_CORNERS),vdec_chip_$(corner).lib) \
  vdec_chip.v vdec_chip_pg.v $(foreach corner,$(HANDOFF_CORNERS),vdec_chip_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),vdec_chip_$(mode).sdc) vdec_chip_virus.saif

HANDOFF_RUN := env FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(HANDOFF_SOURCE)) THREADS=$(HANDOFF_THREADS) \
  HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK))
HANDOFF_OPENROAD := openroad -no_init -exit -threads $(HANDOFF_THREADS)

# Each step writes its own log and prints its time
HANDOFF_STEP := handoff_step() { \
    name=$$1; shift; start=$$(date +%s); \
    "$$@" > $(HANDOFF_WORK)/$$name.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$$name.log; echo "handoff: $$name failed"; return 1; }; \
    echo "handoff: $$name $$(( $$(date +%s) - start )) s"; \
  }

# HAND-OFF VIEWS OF THE FINAL DATABASE
# The inputs are checked here rather than named as prerequisites, so that this target never starts the flow.
# The virus activity is simulated again when it is older than the final netlist (run R10's first hand-off
# copied R9's), since it is a view of that netlist.
handoff:
	@if [ "$(HANDOFF_ACTIVITY)" = build/power/vdec_chip_virus.saif ] && [ -s $(HANDOFF_SOURCE)/6_final.v ] \
	  && { [ ! -s $(HANDOFF_ACTIVITY) ] || [ $(HANDOFF_SOURCE)/6_final.v -nt $(HANDOFF_ACTIVITY) ]; }; then \
	  $(MAKE) --no-print-directory virus-activity POWER_NETLIST=$(HANDOFF_SOURCE)/6_final.v || exit 1; \
	fi
	@test ! $(HANDOFF_SOURCE)/6_final.v -nt $(HANDOFF_ACTIVITY) \
	  || { echo "handoff: $(HANDOFF_ACTIVITY) is older than $(HANDOFF_SOURCE)/6_final.v"; exit 1; }
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: missing or empty $$input"; missing=1; }; \
	done; \
	test -s $(HANDOFF_SOURCE)/6_final.odb || echo "handoff: the final database comes from make final"; \
	test -s $(HANDOFF_ACTIVITY) || echo "handoff: the virus activity comes from make virus-activity"; \
	exit $$missing
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	@rm -f $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS) MANIFEST)
	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_OUT)/vdec_chip.gds
	cp $(HANDOFF_ACTIVITY) $(HANDOFF_OUT)/vdec_chip_virus.saif

	@$(HANDOFF_STEP); handoff_step netlists_lef $(HANDOFF_RUN) CORNERS=typ $(HANDOFF_OPENROAD) flow/handoff.tcl

# The SDC of a mode is written by the timer after it has read that mode, so the copy is plain SDC in the
# final netlist's names (includes, Tcl variables, loops and all_registers resolved) with the clocks
# propagated, and no reader depends on Tcl or on its own register inference.
	@$(HANDOFF_STEP); for mode in $(HANDOFF_MODES); do \
	  handoff_step sdc_$$mode $(HANDOFF_RUN) CORNERS=typ SDC_FILE=constraints/vdec_chip_$$mode.sdc \
	    $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl || exit 1; \
	done

# A session with several corners gives the fast model the slow corner's clock-to-output, so each corner's
# model comes from a session of its own.
	@$(HANDOFF_STEP); for corner in $(HANDOFF_CORNERS); do \
	  handoff_step model_$$corner $(HANDOFF_RUN) CORNERS=$$corner SDC_FILE=constraints/vdec_chip_func.sdc \
	    $(HANDOFF_OPENROAD) flow/handoff_model.tcl || exit 1; \
	done

	@$(HANDOFF_STEP); for corner in $(HANDOFF_CORNERS); do \
	  handoff_step spef_$$corner tclsh flow/handoff_spef.tcl $(HANDOFF_SOURCE)/6_final_$$corner.spef \
	    $(HANDOFF_OUT)/vdec_chip_$$corner.spef || exit 1; \
	done

# CHECKS
	@empty=0; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_OUT)/$$view || { echo "handoff: missing or empty view $$view"; empty=1; }; \
	done; \
	exit $$empty
	@$(HANDOFF_STEP); handoff_step check $(HANDOFF_RUN) $(HANDOFF_OPENROAD) flow/handoff_check.tcl
	@grep -E '^(LEF|vdec_chip|6_final|arc |core_clk|setup|hold|FAIL)' $(HANDOFF_WORK)/check.log

# MANIFEST
	@{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ', with local changes')"; \
	  echo "source $(abspath $(HANDOFF_SOURCE))"; \
	  echo; \
	  printf '%-64s  %11s  %s\n' sha256 bytes file; \
	  for view in $(HANDOFF_VIEWS); do \
	    printf '%s  %11d  %s\n' $$(sha256sum $(HANDOFF_OUT)/$$view | cut -d' ' -f1) $$(stat -c %s $(HANDOFF_OUT)/$$view) $$view; \
	  done; \
	} > $(HANDOFF_OUT)/MANIFEST
	@cat $(HANDOFF_OUT)/MANIFEST
