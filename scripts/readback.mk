# Read-back of the hand-off views, as the die integrator takes them
# Needs the views of the top Makefile (VIEWS, VIEW_LIBS_ss, VIEW_LIBS_ff, SIGNOFF_OUT, SIGNOFF_FINAL).

READBACK := $(VIEWS)/readback
PYTHON ?= python3
STA ?= sta

# Slack against sign-off
# The hand-off SDC counts the port budgets from one register for both corners, where sign-off took
# the register nearest the mean at each corner. The hand-off's reference is the register whose
# early and late arrivals lie nearest those of sign-off's references, and the port paths move by
# the difference (see the SDC's comments). 2 ps is a fifth of a percent of the core period, and
# anything larger is a fault of the views.
READBACK_TOLERANCE_PS ?= 2

# Liberty models against flat timing
# A model may err on the safe side, and the table marks where it does by more than this. It fails
# where a model is optimistic by more, or lacks an arc that the flat layout times.
MODEL_TOLERANCE_PS ?= 2

.PHONY: views-check views-check-bad views-timing views-ports views-lef views-pins

views-check: views-timing views-ports views-lef views-pins

# Each mode and corner in a timer session of its own, four at a time
# The shift mode is timed twice: with the kit's Liberty as it ships, and with the clock gates'
# arcs made unconditional in a run-time copy, the same change that sign-off's timing makes. With
# scan_en at 1 the kit's gates pass no rising edge, so the first leaves the registers behind them
# untimed, and the ports whose paths start or end there, every port of clk when the budgets' reference
# is such a register. Only the second is held to sign-off's figures, and it must clock every
# register and reference pin.
READBACK_LIBS = $(READBACK)/liberty
READBACK_SEQ_LIBS = $(foreach lib,$(VIEW_LIBS_ss) $(VIEW_LIBS_ff),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
readback_libs = $(foreach lib,$(VIEW_LIBS_$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(READBACK_LIBS)/$(notdir $(lib:.gz=)),$(lib)))

views-timing:
	@mkdir -p $(READBACK_LIBS)
	@for file in scrubbird.v scrubbird_ss.spef scrubbird_ff.spef scrubbird_func.sdc scrubbird_shift.sdc; do \
	  test -s $(VIEWS)/$$file || { echo "views-timing: missing $(VIEWS)/$$file"; exit 1; }; \
	done
	@for lib in $(READBACK_SEQ_LIBS); do \
	  copy=$(READBACK_LIBS)/$$(basename $${lib%.gz}); \
	  zcat -f $$lib | sed -f scripts/clock_gate_arcs.sed > $$copy; \
	  dropped=$$(zcat -f $$lib | diff - $$copy | grep -c '^<'); \
	  test $$dropped -gt 0 || { echo "views-timing: no clock gate arc of $$lib has the expected condition"; exit 1; }; \
	  echo "$$(basename $$copy): $$dropped clock gate conditions dropped"; \
	done
	@rm -f $(READBACK)/func_*.txt $(READBACK)/shift_*.txt
	@run() { LIB_FILES="$$1" NETLIST=$(VIEWS)/scrubbird.v SPEF=$(VIEWS)/scrubbird_$$3.spef \
	    SDC=$(VIEWS)/scrubbird_$$2.sdc RESULT=$(READBACK)/$$4.txt \
	    $(STA) -no_init -exit scripts/readback_timing.tcl > $(READBACK)/$$4.log 2>&1; }; \
	finish() { status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  test $$status -eq 0 || { grep -h "^Error" $(READBACK)/*.log; echo "views-timing: a timer session failed"; exit 1; }; }; \
	run "$(VIEW_LIBS_ss)" func ss func_ss & run "$(VIEW_LIBS_ff)" func ff func_ff & \
	run "$(VIEW_LIBS_ss)" shift ss shift_ss_kit & run "$(VIEW_LIBS_ff)" shift ff shift_ff_kit & \
	finish; \
	run "$(call readback_libs,ss)" shift ss shift_ss & run "$(call readback_libs,ff)" shift ff shift_ff & \
	finish
	$(PYTHON) scripts/readback.py timing $(SIGNOFF_OUT)/report.json $(READBACK) \
	  --tolerance $(READBACK_TOLERANCE_PS) | tee $(READBACK)/timing.txt; \
	  exit $${PIPESTATUS[0]}

# The flat netlist with sign-off's parasitics against each corner's model in a top of its own
views-ports:
	@mkdir -p $(READBACK)
	@for file in scrubbird.v scrubbird_ss.lib scrubbird_ff.lib scrubbird_ss.spef scrubbird_ff.spef; do \
	  test -s $(VIEWS)/$$file || { echo "views-ports: missing $(VIEWS)/$$file"; exit 1; }; \
	done
	@rm -f $(READBACK)/ports_*.txt
	$(PYTHON) scripts/readback.py wrapper $(VIEWS)/scrubbird.v scrubbird_model $(READBACK)/scrubbird_model.v
	@for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs="$(VIEW_LIBS_ss)"; else libs="$(VIEW_LIBS_ff)"; fi; \
	  LIB_FILES="$$libs" NETLIST=$(VIEWS)/scrubbird.v TOP=scrubbird SPEF=$(VIEWS)/scrubbird_$$corner.spef \
	    RESULT=$(READBACK)/ports_flat_$$corner.txt \
	    $(STA) -no_init -exit scripts/readback_ports.tcl > $(READBACK)/ports_flat_$$corner.log 2>&1 & \
	  LIB_FILES=$(VIEWS)/scrubbird_$$corner.lib NETLIST=$(READBACK)/scrubbird_model.v TOP=scrubbird_model SPEF= \
	    RESULT=$(READBACK)/ports_model_$$corner.txt \
	    $(STA) -no_init -exit scripts/readback_ports.tcl > $(READBACK)/ports_model_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status -eq 0 || { grep -h "^Error" $(READBACK)/ports_*.log; echo "views-ports: a timer session failed"; exit 1; }
	$(PYTHON) scripts/readback.py ports $(READBACK) --tolerance $(MODEL_TOLERANCE_PS) | tee $(READBACK)/ports.txt; \
	  exit $${PIPESTATUS[0]}

views-lef:
	@mkdir -p $(READBACK)
	$(PYTHON) scripts/pin_views.py lef $(VIEWS)/scrubbird.lef | tee $(READBACK)/lef.txt; exit $${PIPESTATUS[0]}

views-pins:
	@mkdir -p $(READBACK)
	$(PYTHON) scripts/pin_views.py check $(VIEWS)/scrubbird.pins $(VIEWS)/scrubbird.lef $(SIGNOFF_FINAL)/scrubbird.def \
	  | tee $(READBACK)/pins.txt; exit $${PIPESTATUS[0]}

# The pin check must fail on a damaged copy of the pin order file.
views-check-bad:
	@mkdir -p $(READBACK)
	sed -f tests/cases/pin_order_damaged.sed $(VIEWS)/scrubbird.pins > $(READBACK)/damaged.pins
	! cmp -s $(VIEWS)/scrubbird.pins $(READBACK)/damaged.pins
	! $(PYTHON) scripts/pin_views.py check $(READBACK)/damaged.pins $(VIEWS)/scrubbird.lef $(SIGNOFF_FINAL)/scrubbird.def \
	  > $(READBACK)/damaged.txt
	grep "^FAIL" $(READBACK)/damaged.txt
	for expected in "north edge's order differs" "loc_in_valid is on M4 in the pin order file" \
	  "chb_up_valid is on the west edge in the pin order file"; do \
	  grep -q "$$expected" $(READBACK)/damaged.txt || { echo "missed: $$expected"; exit 1; }; \
	done
