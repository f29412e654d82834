# Scrubbird-ARE block build
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all ci bench views signoff

all: ci

# Content digests
# A digest is written again only when the content of its files or settings changes, so that a
# target built from it is redone on a change of content and not of dates.
DIGESTS := $(BUILD)/digests
define content_digest
$(DIGESTS)/$(1).sha: FORCE
	@mkdir -p $(DIGESTS)
	@set -o pipefail; { cat $(2) && echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include model/murphi/model.mk

bench:
	signoff run signoff/scrubbird.toml --only design,bench --out build/signoff_bench

# continuous integration
# The function group needs only the sources. The layout steps then take the flow through
# detailed placement and hold it to the floorplan, the constraints and the RTL.
ci:
	bash scripts/ci.sh

# hand-off views of the final layout
# Each corner's timing model is written in a session of its own, from constraints without the
# port drivers, so that each carries its own clock-to-output times.
VIEWS := $(BUILD)/views
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
# The kit ships a second, later RVT FF file of the simple cells, which the flow does not load.
VIEW_LIBS_ss = $(foreach flavour,$(SYNTH_FLAVOURS),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
  $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
VIEW_LIBS_ff = $(filter-out %_250407.lib.gz,$(foreach flavour,$(SYNTH_FLAVOURS),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(flavour)_FF_nldm_2*.lib*)))) \
  $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
VIEW_ENV = ODB_FILE=$(FINAL_ODB) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules OUT_DIR=$(VIEWS) \
  SDC_FILE=$(ROOT)/constraints/scrubbird_func.sdc SDC_NO_PORT_DRIVERS=1

views:
	test -f $(FINAL_ODB) || { echo "missing: $(FINAL_ODB)"; exit 1; }
	mkdir -p $(VIEWS)
	$(VIEW_ENV) CORNER=ss LIB_FILES="$(VIEW_LIBS_ss)" WRITE_LAYOUT_VIEWS=1 $(OPENROAD_EXE) -no_init -exit \
	  scripts/write_views.tcl > $(VIEWS)/ss.log 2>&1 || { tail -20 $(VIEWS)/ss.log; exit 1; }
	$(VIEW_ENV) CORNER=ff LIB_FILES="$(VIEW_LIBS_ff)" $(OPENROAD_EXE) -no_init -exit \
	  scripts/write_views.tcl > $(VIEWS)/ff.log 2>&1 || { tail -20 $(VIEWS)/ff.log; exit 1; }
	cp $(FLOW_FINAL)/scrubbird.gds $(VIEWS)/scrubbird.gds
	cp constraints/scrubbird_func.sdc constraints/scrubbird_shift.sdc $(VIEWS)/
	DEF=$(FLOW_FINAL)/scrubbird.def PIN_FILE=$(VIEWS)/scrubbird.pins LEF_FILES="$(FLOW_LEFS)" \
	  openroad -no_init -exit scripts/write_pin_order.tcl > $(VIEWS)/pins.log 2>&1 || { tail -5 $(VIEWS)/pins.log; exit 1; }
	ls $(VIEWS)

# Everything from a clean checkout to GDS, the views, the whole sign-off run and the own checks.
# SIGNOFF_FLAGS=--release adds the release bars.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory flow-final
	$(MAKE) --no-print-directory views
	signoff run signoff/scrubbird.toml --out build/signoff/scrubbird $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(FLOW_FINAL)/scrubbird.v TARGET_DEF=$(FLOW_FINAL)/scrubbird.def
