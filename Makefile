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

# Sign-off level of the grade that main builds; signoff/scrubbird.toml holds the same layout to
# the 1.125 GHz grade's limits.
LEVEL ?= scrubbird_1g25

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/bench_cases.mk
include model/murphi/model.mk
include eco/eco.mk
include scripts/docs.mk

bench:
	signoff run signoff/$(LEVEL).toml --only design,bench --out build/signoff_bench

# continuous integration
# The function group needs only the sources. The layout steps then take the flow through
# detailed placement and hold it to the floorplan, the constraints and the RTL.
ci:
	bash scripts/ci.sh

# hand-off views of the final layout
# Sign-off's own parasitics of each corner go into that corner's timing model and into the hand-off,
# so that the views time the layout as sign-off did. Each model is written in a session of its own,
# from constraints without the port drivers, so that each carries its own clock-to-output times.
VIEWS := $(BUILD)/views
SIGNOFF_FINAL = $(FLOW_FINAL)
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_OUT := $(BUILD)/signoff/$(LEVEL)
SIGNOFF_SPEF_ss := $(SIGNOFF_OUT)/parasitics/SS.spef
SIGNOFF_SPEF_ff := $(SIGNOFF_OUT)/parasitics/FF.spef
VIEW_SDC_FILES := constraints/scrubbird_func.sdc constraints/scrubbird_shift.sdc
VIEW_THREADS ?= 4
# The kit ships a second, later RVT FF file of the simple cells, which the flow does not load.
VIEW_LIBS_ss = $(foreach flavour,$(SYNTH_FLAVOURS),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
  $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
VIEW_LIBS_ff = $(filter-out %_250407.lib.gz,$(foreach flavour,$(SYNTH_FLAVOURS),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(flavour)_FF_nldm_2*.lib*)))) \
  $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
VIEW_ENV = ODB_FILE=$(FINAL_ODB) OUT_DIR=$(VIEWS) SDC_FILE=$(ROOT)/constraints/scrubbird_func.sdc SDC_NO_PORT_DRIVERS=1

# The parasitics must come from a sign-off run on this very layout, which its report names by digest.
# The reference pins of the hand-off constraints are measured in OpenROAD, with the helper's code
# that sign-off runs there.
views:
	test -f $(FINAL_ODB) || { echo "missing: $(FINAL_ODB)"; exit 1; }
	for spef in $(SIGNOFF_SPEF_ss) $(SIGNOFF_SPEF_ff); do \
	  test -s $$spef || { echo "views: sign-off's parasitics $$spef are missing; the views are built after a sign-off run on this layout (make signoff)"; exit 1; }; \
	done
	grep -q "$$(sha256sum < $(SIGNOFF_FINAL)/scrubbird.def | cut -d' ' -f1)" $(SIGNOFF_OUT)/report.json \
	  || { echo "views: $(SIGNOFF_OUT) comes from a sign-off run on another layout"; exit 1; }
	mkdir -p $(VIEWS)
	LEF_FILES="$(FLOW_LEFS)" DEF=$(SIGNOFF_FINAL)/scrubbird.def LIB_FILES_ss="$(VIEW_LIBS_ss)" LIB_FILES_ff="$(VIEW_LIBS_ff)" \
	  SPEF_ss=$(SIGNOFF_SPEF_ss) SPEF_ff=$(SIGNOFF_SPEF_ff) SDC_FILES="$(VIEW_SDC_FILES)" OUT_DIR=$(VIEWS) \
	  openroad -no_init -threads $(VIEW_THREADS) -exit scripts/write_handoff_sdc.tcl > $(VIEWS)/sdc.log 2>&1 \
	  || { tail -20 $(VIEWS)/sdc.log; exit 1; }
	grep "^reference\|^wrote" $(VIEWS)/sdc.log
	$(VIEW_ENV) CORNER=ss LIB_FILES="$(VIEW_LIBS_ss)" SPEF_FILE=$(SIGNOFF_SPEF_ss) WRITE_LAYOUT_VIEWS=1 \
	  $(OPENROAD_EXE) -no_init -threads $(VIEW_THREADS) -exit scripts/write_views.tcl > $(VIEWS)/ss.log 2>&1 \
	  || { tail -20 $(VIEWS)/ss.log; exit 1; }
	$(VIEW_ENV) CORNER=ff LIB_FILES="$(VIEW_LIBS_ff)" SPEF_FILE=$(SIGNOFF_SPEF_ff) \
	  $(OPENROAD_EXE) -no_init -threads $(VIEW_THREADS) -exit scripts/write_views.tcl > $(VIEWS)/ff.log 2>&1 \
	  || { tail -20 $(VIEWS)/ff.log; exit 1; }
	cp $(SIGNOFF_SPEF_ss) $(VIEWS)/scrubbird_ss.spef
	cp $(SIGNOFF_SPEF_ff) $(VIEWS)/scrubbird_ff.spef
	rm -f $(VIEWS)/scrubbird.spef
	cp $(SIGNOFF_FINAL)/scrubbird.gds $(VIEWS)/scrubbird.gds
	DEF=$(SIGNOFF_FINAL)/scrubbird.def PIN_FILE=$(VIEWS)/scrubbird.pins LEF_FILES="$(FLOW_LEFS)" \
	  openroad -no_init -exit scripts/write_pin_order.tcl > $(VIEWS)/pins.log 2>&1 || { tail -5 $(VIEWS)/pins.log; exit 1; }
	ls $(VIEWS)

include scripts/readback.mk
include scripts/lef.mk

# Everything from a clean checkout to GDS, the whole sign-off run, the views from its parasitics,
# their read-back and the own checks. SIGNOFF_FLAGS=--release adds the release bars.
# The grade's layout takes release 1.2's place on the die. Release 1.1's layout, rebuilt from its
# commit, is the start of sign-off's [frozen] table, and the new LEF and the mean clock arrivals
# are held to release 1.2's.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory eco-base
	$(MAKE) --no-print-directory flow-final
	signoff run signoff/$(LEVEL).toml --out build/signoff/$(LEVEL) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory lef-check
	$(MAKE) --no-print-directory clock-mean
	$(MAKE) --no-print-directory clock-mean-bad
	$(MAKE) --no-print-directory hold-classes hold-classes-bad HOLD_NETLIST=$(SIGNOFF_FINAL)/scrubbird.v
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(SIGNOFF_FINAL)/scrubbird.v TARGET_DEF=$(SIGNOFF_FINAL)/scrubbird.def
	$(MAKE) --no-print-directory views-check
