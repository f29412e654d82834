# Project checks beside sign-off: scan shift, four-state reset and the unmeasured targets
# Needs tools/tools.mk and flow/flow.mk (sim_run, PLACED_ODB, FLOW_PLACED, FLOW_CHECK, FLOW_LEFS).

CHECKS_DIR := $(BUILD)/checks
PYTHON ?= python3
# core clock period of the grade, in ns, from design.json
CORE_PERIOD_NS := $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'))")

.PHONY: checks checks-bad check-scan check-scan-bad check-x check-x-netlist check-x-bad \
  check-targets check-targets-bad check-skid check-skid-bad check-levels-bad check-queue-depth check-queue-depth-bad \
  check-sequencer check-sequencer-bad check-queue check-queue-bad check-status-refused check-status-refused-bad

checks: check-scan check-x check-x-netlist check-targets check-skid check-queue-depth check-sequencer check-queue \
  check-status-refused
checks-bad: check-scan-bad check-x-bad check-targets-bad check-skid-bad check-levels-bad check-queue-depth-bad \
  check-sequencer-bad check-queue-bad check-status-refused-bad

# kit cell models
# The kit gives RVT models only, so each flavour gets a run-time copy with its own cell names.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_SOURCES := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_MODELS := $(foreach flavour,L R SL,$(CHECKS_DIR)/cells/asap7_$(flavour).v)
SRAM_MODEL := model/fakeram7_64x256.sv

$(CHECKS_DIR)/cells/asap7_%.v: $(CELL_MODEL_SOURCES)
	@mkdir -p $(@D)
	@cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# netlist under test
# The placed netlist is written from the placement database. For the routed one, give its path.
CHECK_NETLIST ?= $(CHECKS_DIR)/placed.v

$(CHECKS_DIR)/placed.v: $(PLACED_ODB)
	@mkdir -p $(@D)
	@ODB_FILE=$< NETLIST_FILE=$@ $(OPENROAD_EXE) -no_init -exit scripts/write_netlist.tcl \
	  > $(CHECKS_DIR)/placed_netlist.log 2>&1 || { tail -20 $(CHECKS_DIR)/placed_netlist.log; rm -f $@; exit 1; }

# scan shift
# $(call scan_shift,NETLIST,FOLDER): traces the chains into FOLDER/scan_chains.svh unless a table
# is already there, then shifts a stream through every chain of NETLIST
scan_shift = test -f $(2)/scan_chains.svh || { $(PYTHON) scripts/scan_chains.py $(1) --include $(2)/scan_chains.svh \
    > $(2)/trace.log 2>&1 || { grep "^FAIL" $(2)/trace.log; tail -1 $(2)/trace.log; false; }; } \
  && { $(call sim_run,scan_shift_tb,$(SRAM_MODEL) $(1) tb/scan_shift_tb.sv,$(2),$(CELL_MODELS),$(SIM_NETLIST_FLAGS)) \
    > $(2)/sim.log 2>&1; status=$$?; grep "^chain" $(2)/sim.log | head -5; \
    result=$$(grep "^scan shift:" $(2)/sim.log); echo "$${result:-scan shift: no result, exit status $$status: FAIL}"; \
    test $$status -eq 0 && echo "$$result" | grep -q ": PASS$$"; }

SCAN_DIR := $(CHECKS_DIR)/scan

check-scan: $(CHECK_NETLIST) $(CELL_MODELS)
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@$(call scan_shift,$(CHECK_NETLIST),$(SCAN_DIR))

# One scan flop's SI is tied low, and in a second copy moved to skip a flop. The trace must fail
# on each copy, and so must the shift against the chain table of the intact netlist.
check-scan-bad: $(CHECK_NETLIST) $(CELL_MODELS)
	@rm -rf $(SCAN_DIR)_bad
	@mkdir -p $(SCAN_DIR)_bad/intact
	@$(PYTHON) scripts/scan_chains.py $(CHECK_NETLIST) --include $(SCAN_DIR)_bad/intact/scan_chains.svh \
	  > $(SCAN_DIR)_bad/intact/trace.log
	@for mode in tie move; do \
	  mkdir -p $(SCAN_DIR)_bad/$$mode; \
	  $(PYTHON) tests/cases/break_scan_chain.py $(CHECK_NETLIST) $(SCAN_DIR)_bad/$$mode/netlist.v --mode $$mode || exit 1; \
	  ! $(PYTHON) scripts/scan_chains.py $(SCAN_DIR)_bad/$$mode/netlist.v > $(SCAN_DIR)_bad/$$mode/trace.log \
	    || { echo "the trace passed a broken chain"; exit 1; }; \
	  grep "^FAIL" $(SCAN_DIR)_bad/$$mode/trace.log; \
	  cp $(SCAN_DIR)_bad/intact/scan_chains.svh $(SCAN_DIR)_bad/$$mode/; \
	  ! { $(call scan_shift,$(SCAN_DIR)_bad/$$mode/netlist.v,$(SCAN_DIR)_bad/$$mode); } \
	    || { echo "the shift passed a broken chain"; exit 1; }; \
	  grep -q "^scan shift: .* chains wrong: FAIL" $(SCAN_DIR)_bad/$$mode/sim.log \
	    || { echo "the shift did not end on a wrong chain"; exit 1; }; \
	done
	@echo "scan shift: both broken chains caught: PASS"

# four-state reset
# RTL and netlist run from unknown registers. In the netlist, scan_out comes from the last flop of
# each chain, which holds data and has no reset, so it stays out of the netlist run.
X_DIR := $(CHECKS_DIR)/x
X_BENCH := tb/reset_x_tb.sv
X_RTL_LIBRARY := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call reset_x,FILES,LIBRARIES,OPTIONS,LOG)
reset_x = $(call sim_run,reset_x_tb,$(1),,$(2),$(3)) > $(4) 2>&1; status=$$?; \
  grep " is unknown at " $(4) | head -5; result=$$(grep "^x check" $(4)); \
  echo "$${result:-x check: no result, exit status $$status: FAIL}"; \
  test $$status -eq 0 && echo "$$result" | grep -q ": PASS$$"

check-x:
	@mkdir -p $(X_DIR)
	@$(call reset_x,$(SRAM_MODEL) $(RTL_FILES) $(X_BENCH),$(X_RTL_LIBRARY),,$(X_DIR)/rtl.log)

check-x-netlist: $(CHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(X_DIR)
	@$(call reset_x,$(SRAM_MODEL) $(CHECK_NETLIST) $(X_BENCH),$(CELL_MODELS),$(SIM_NETLIST_FLAGS) +scan_out_free +view=netlist,$(X_DIR)/netlist.log)

# A copy of the RTL whose skid buffers lose the reset of their occupancy count
check-x-bad:
	@rm -rf $(X_DIR)_bad
	@mkdir -p $(X_DIR)_bad
	@cp -r rtl $(X_DIR)_bad/
	@patch -s -d $(X_DIR)_bad -p1 < tests/cases/reset_x_skid_occupancy.patch
	@! { $(call reset_x,$(SRAM_MODEL) $(addprefix $(X_DIR)_bad/,$(RTL_FILES)) $(X_BENCH),$(X_RTL_LIBRARY),,$(X_DIR)_bad/rtl.log); } \
	  || { echo "the check passed a register without reset"; exit 1; }
	@grep -q "^det_out_valid is unknown at " $(X_DIR)_bad/rtl.log || { echo "det_out_valid was not found unknown"; exit 1; }
	@echo "x check: the missing occupancy reset caught: PASS"

# targets that sign-off does not measure
# The floorplan check gives the outline, utilization and pin sides. The SLVT limit is the
# specification's, counted over logic cells.
TARGET_DEF ?= $(FLOW_PLACED)
TARGETS_DIR ?= $(CHECKS_DIR)/targets
SLVT_LIMIT_PCT := 28
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
TARGET_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(ASAP7_LEF_DIR)/fakeram7_64x256.lef

check-targets:
	@mkdir -p $(TARGETS_DIR)
	@DEF=$(TARGET_DEF) $(FLOW_CHECK) > $(TARGETS_DIR)/floorplan.log 2>&1; status=$$?; \
	  grep "^FAIL" $(TARGETS_DIR)/floorplan.log; \
	  $(PYTHON) scripts/check_targets.py --def $(TARGET_DEF) --lef $(TARGET_LEFS) --floorplan-log $(TARGETS_DIR)/floorplan.log \
	    --floorplan-status $$status --slvt-limit $(SLVT_LIMIT_PCT)

# A copy of the layout with every RVT cell made SLVT; the floorplan check reads it with the SLVT LEF.
check-targets-bad:
	@mkdir -p $(TARGETS_DIR)_bad
	@test -f $(TARGET_DEF)
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t_)R /\1SL /' $(TARGET_DEF) > $(TARGETS_DIR)_bad/slvt.def
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets TARGET_DEF=$(TARGETS_DIR)_bad/slvt.def TARGETS_DIR=$(TARGETS_DIR)_bad \
	  FLOW_LEFS="$(FLOW_LEFS) $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef" > $(TARGETS_DIR)_bad/check.log 2>&1 \
	  || { cat $(TARGETS_DIR)_bad/check.log; echo "the check passed an SLVT share over the limit"; exit 1; }
	@grep "^targets:" $(TARGETS_DIR)_bad/check.log
	@grep -q "^targets: SLVT .* FAIL, utilization" $(TARGETS_DIR)_bad/check.log || { echo "the SLVT share was not found over the limit"; exit 1; }
	@echo "targets: the SLVT share over the limit caught: PASS"

# skid buffer depth
# The root's skid_phases run at the design's depth of 6 and, in a bench-only build whose two
# depth parameters are overridden, at 5, where the root's limit is 0. The bench asserts a bound
# one below its skid_depth plusarg, so each run passes its depth plus one to be held to a bound
# of its depth. The build at 5 also gives the root's rate with the downstream ports ready.
SKID_DIR := $(CHECKS_DIR)/skid
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# $(call bench_run,TOP,EXTRA FILES,PLUSARGS,LOG)
bench_run = $(call sim_run,$(1),$(SRAM_MODEL) $(RTL_FILES) $(BENCH_FILES) $(2),,$(X_RTL_LIBRARY),) \
  +period_ns=$(CORE_PERIOD_NS) $(3) > $(4) 2>&1

# $(call skid_result,DEPTH,BOUND,LOG): the peaks, and PASS only for a passing run with all three
skid_result = status=$$?; peaks=$$(grep "^FIGURE skid_peak_" $(3) | awk '{printf " %s %s,", substr($$2, 11), $$3}'); \
  if test $$status -eq 0 && test "$$(tail -1 $(3))" = "BENCH PASS" && test $$(grep -c "^FIGURE skid_peak_" $(3)) -eq 3; \
  then echo "skid depth $(1): peak$${peaks} bound $(2): PASS"; \
  else grep -m 3 "Error\|error\|BENCH FAIL" $(3); echo "skid depth $(1): peak$${peaks} exit status $$status: FAIL"; false; fi

# The root run at a depth of 5 must fail on its throughput alone, and its rate is printed.
ROOT_RATE := root, detector output with the downstream ports ready
root_rate = rate=$$(grep -m 1 "^$(ROOT_RATE): " $(2) | sed 's/^$(ROOT_RATE): //'); \
  if test -n "$$rate" && test $$(grep -c "^BENCH ERROR" $(2)) -eq 1 && grep -q "^BENCH ERROR $(ROOT_RATE): .* below" $(2); \
  then echo "skid depth $(1): root $$rate, below full rate: PASS"; \
  else grep -m 3 "Error\|error\|BENCH" $(2); echo "skid depth $(1): root rate $${rate:-missing}: FAIL"; false; fi

check-skid:
	@rm -rf $(SKID_DIR)
	@mkdir -p $(SKID_DIR)
	@$(call bench_run,scrubbird_tb,,+test=skid_phases +skid_depth=7,$(SKID_DIR)/depth_6.log); \
	  $(call skid_result,6,6,$(SKID_DIR)/depth_6.log)
	@$(call bench_run,skid_depth_5,tests/cases/skid_depth_5.sv,+test=skid_phases +skid_depth=6,$(SKID_DIR)/depth_5.log); \
	  $(call skid_result,5,5,$(SKID_DIR)/depth_5.log)
	@$(call bench_run,skid_depth_5,tests/cases/skid_depth_5.sv,+test=root +skid_depth=6,$(SKID_DIR)/depth_5_root.log); \
	  $(call root_rate,5,$(SKID_DIR)/depth_5_root.log)

# The design's depth of 6 held to the bound of a depth of 5
check-skid-bad:
	@mkdir -p $(SKID_DIR)_bad
	@! { $(call bench_run,scrubbird_tb,,+test=skid_phases +skid_depth=6,$(SKID_DIR)_bad/depth_6.log); \
	  $(call skid_result,6,5,$(SKID_DIR)_bad/depth_6.log); } || { echo "the bound of 5 passed a skid buffer of 6"; exit 1; }
	@grep -q "skid buffer holds 6 flits, above the bound of 5" $(SKID_DIR)_bad/depth_6.log \
	  || { echo "the skid bound did not fire"; exit 1; }
	@echo "skid bound: six flits against a bound of 5 caught: PASS"

# A partner level low for two cycles, which the link protocol forbids
check-levels-bad:
	@mkdir -p $(CHECKS_DIR)/levels_bad
	@! $(call bench_run,level_glitch,tests/cases/level_glitch.sv,+test=workload,$(CHECKS_DIR)/levels_bad/workload.log) \
	  || ! grep -q "^BENCH PASS" $(CHECKS_DIR)/levels_bad/workload.log || { echo "the bench passed a short level"; exit 1; }
	@grep -m 1 "cha_up_sender_up rose after 2 cycles low" $(CHECKS_DIR)/levels_bad/workload.log \
	  || { echo "the level check did not fire"; exit 1; }
	@echo "link levels: a partner level low for two cycles caught: PASS"

# operand queue depth
# The workload run sustains one flit per cycle at the frozen depth of 13 and falls short in a
# bench-only build at 12, as the protocol models give.
QUEUE_DEPTH_DIR := $(CHECKS_DIR)/queue_depth

# $(call full_rate,DEPTH,LOG): PASS only for a passing run at one flit per cycle
full_rate = status=$$?; rate=$$(sed -n 's/^FIGURE sustained_flits_per_cycle //p' $(2)); \
  if test $$status -eq 0 && test "$$(tail -1 $(2))" = "BENCH PASS" && test "$$rate" = "1.000"; \
  then echo "queue depth $(1): $$rate flits per cycle: PASS"; \
  else grep -m 3 "Error\|error\|BENCH FAIL" $(2); echo "queue depth $(1): $${rate:-no} flits per cycle, exit status $$status: FAIL"; false; fi

# $(call short_rate,DEPTH,LOG): PASS only for a run that gives a rate and fails it below one
short_rate = rate=$$(sed -n 's/^FIGURE sustained_flits_per_cycle //p' $(2)); \
  if test -n "$$rate" && awk -v rate=$$rate 'BEGIN { exit !(rate < 1.0) }' && grep -q "flits per cycle, below 1.000" $(2); \
  then echo "queue depth $(1): $$rate flits per cycle, below full rate: PASS"; \
  else echo "queue depth $(1): $${rate:-no} flits per cycle, not below full rate: FAIL"; false; fi

check-queue-depth:
	@rm -rf $(QUEUE_DEPTH_DIR)
	@mkdir -p $(QUEUE_DEPTH_DIR)
	@$(call bench_run,scrubbird_tb,,+test=workload,$(QUEUE_DEPTH_DIR)/depth_13.log); $(call full_rate,13,$(QUEUE_DEPTH_DIR)/depth_13.log)
	@$(call bench_run,queue_depth_12,tests/cases/queue_depth_12.sv,+test=workload,$(QUEUE_DEPTH_DIR)/depth_12.log); \
	  $(call short_rate,12,$(QUEUE_DEPTH_DIR)/depth_12.log)

# The 12-entry build held to full rate
check-queue-depth-bad:
	@mkdir -p $(QUEUE_DEPTH_DIR)_bad
	@! { $(call bench_run,queue_depth_12,tests/cases/queue_depth_12.sv,+test=workload,$(QUEUE_DEPTH_DIR)_bad/depth_12.log); \
	  $(call full_rate,12,$(QUEUE_DEPTH_DIR)_bad/depth_12.log); } || { echo "full rate passed a queue of 12 entries"; exit 1; }
	@echo "queue depth: twelve entries held to full rate caught: PASS"

# formal proofs
# $(call proof,FOLDER,NAME,LABEL): runs formal/NAME.sby from FOLDER, which holds rtl/ and formal/
proof = cd $(1) && sby -f -d run formal/$(2).sby > sby.log 2>&1; status=$$?; \
  result=$$(grep -o "DONE (.*)" sby.log); echo "$(3): $${result:-no result, exit status $$status}"; \
  test $$status -eq 0 && echo "$$result" | grep -q "^DONE (PASS"

# bank sequencer room
# A proof that the sequencer requests a read only with a free queue entry and never counts more
# than the queue depth free, given that a pop never comes with every entry free.
SEQUENCER_DIR := $(CHECKS_DIR)/sequencer
room_proof = $(call proof,$(1),sequencer_room,sequencer room proof)

check-sequencer:
	@rm -rf $(SEQUENCER_DIR)
	@mkdir -p $(SEQUENCER_DIR)
	@cp -r rtl formal $(SEQUENCER_DIR)/
	@$(call room_proof,$(SEQUENCER_DIR))

# A copy whose sequencer requests reads whatever room it has
check-sequencer-bad:
	@rm -rf $(SEQUENCER_DIR)_bad
	@mkdir -p $(SEQUENCER_DIR)_bad
	@cp -r rtl formal $(SEQUENCER_DIR)_bad/
	@patch -s -d $(SEQUENCER_DIR)_bad -p1 < tests/cases/sequencer_room_hold.patch
	@! { $(call room_proof,$(SEQUENCER_DIR)_bad); } || { echo "the proof passed a sequencer with no room check"; exit 1; }
	@grep -q "^DONE (FAIL" <(grep -o "DONE (.*)" $(SEQUENCER_DIR)_bad/sby.log) || { echo "no assertion failed"; exit 1; }
	@echo "sequencer room proof: the missing room check caught: PASS"

# operand queue occupancy
# A proof over both child paths and the core's claims and pops that every queue entry is free,
# in flight, spare or due for its pop, so that a pop never comes with every entry free and a claim
# always finds a spare operand, given the link levels' low time. It gives the premise of the
# sequencer room proof.
QUEUE_DIR := $(CHECKS_DIR)/queue
occupancy_proof = $(call proof,$(1),queue_occupancy,queue occupancy proof)

check-queue:
	@rm -rf $(QUEUE_DIR)
	@mkdir -p $(QUEUE_DIR)
	@cp -r rtl formal $(QUEUE_DIR)/
	@$(call occupancy_proof,$(QUEUE_DIR))

# A copy whose local port is offered a slot on child A's last spare operand in the cycle a
# transfer claims it
check-queue-bad:
	@rm -rf $(QUEUE_DIR)_bad
	@mkdir -p $(QUEUE_DIR)_bad
	@cp -r rtl formal $(QUEUE_DIR)_bad/
	@patch -s -d $(QUEUE_DIR)_bad -p1 < tests/cases/queue_claim_unspared.patch
	@! { $(call occupancy_proof,$(QUEUE_DIR)_bad); } || { echo "the proof passed a claim without a spare operand"; exit 1; }
	@line=$$(grep -m 1 -o "failed assertion .* at queue_occupancy.sv:[0-9]*" $(QUEUE_DIR)_bad/sby.log | sed 's/.*://'); \
	  sed -n "$${line:-0}p" formal/queue_occupancy.sv | grep -q "assert (spare\[child\] != 5'd0)" \
	  || { echo "the failed assertion is not the claim's spare operand"; exit 1; }
	@echo "queue occupancy proof: the claim without a spare operand caught: PASS"

# config_refused set term
# A proof that STATUS.config_refused stays the same with complete or pwrite dropped from its set
# term, for every bus sequence that keeps the APB master rules, with APB resets in any cycle, and
# a cover run that finds a refused CONFIG write under the same rules.
STATUS_REFUSED_DIR := $(CHECKS_DIR)/status_refused
refused_proof = $(call proof,$(1),status_refused,config_refused proof)
refused_cover = $(call proof,$(1),status_refused_cover,config_refused cover)

# $(call refused_assertion,FOLDER,MUTANT): true when the proof in FOLDER failed at MUTANT's assertion
refused_assertion = grep -m 1 -o "failed assertion .* step [0-9]*" $(1)/sby.log \
  && line=$$(grep -m 1 -o "failed assertion .* at status_refused.sv:[0-9]*" $(1)/sby.log | sed 's/.*://') \
  && sed -n "$${line}p" $(1)/formal/status_refused.sv | grep -q "assert ($(2) == config_refused)"

# $(call refused_copy,FOLDER,PATCH): a fresh copy of rtl/ and formal/, patched when a patch is given
refused_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl formal $(1)/ $(if $(2),&& patch -s -d $(1) -p1 < $(2))

check-status-refused:
	@$(call refused_copy,$(STATUS_REFUSED_DIR)/proof,)
	@$(call refused_copy,$(STATUS_REFUSED_DIR)/cover,)
	@$(call refused_proof,$(STATUS_REFUSED_DIR)/proof)
	@$(call refused_cover,$(STATUS_REFUSED_DIR)/cover)

# Two copies each without one master rule, where a setup phase or wait state may go without its
# access phase or pwrite may change before it, and a third whose added rule admits no write
check-status-refused-bad:
	@$(call refused_copy,$(STATUS_REFUSED_DIR)_bad/access,tests/cases/refused_proof_access_free.patch)
	@$(call refused_copy,$(STATUS_REFUSED_DIR)_bad/pwrite,tests/cases/refused_proof_pwrite_free.patch)
	@$(call refused_copy,$(STATUS_REFUSED_DIR)_bad/no_write,tests/cases/refused_proof_no_write.patch)
	@! { $(call refused_proof,$(STATUS_REFUSED_DIR)_bad/access); } \
	  || { echo "the proof passed with a setup phase free to go without its access phase"; exit 1; }
	@$(call refused_assertion,$(STATUS_REFUSED_DIR)_bad/access,refused_without_complete) \
	  || { echo "the failed assertion is not the set term without complete"; exit 1; }
	@! { $(call refused_proof,$(STATUS_REFUSED_DIR)_bad/pwrite); } \
	  || { echo "the proof passed with pwrite free to change before the access phase"; exit 1; }
	@$(call refused_assertion,$(STATUS_REFUSED_DIR)_bad/pwrite,refused_without_write) \
	  || { echo "the failed assertion is not the set term without pwrite"; exit 1; }
	@! { $(call refused_cover,$(STATUS_REFUSED_DIR)_bad/no_write); } \
	  || { echo "the cover run found a refused write where no write is admitted"; exit 1; }
	@grep -q "unreached cover statements" $(STATUS_REFUSED_DIR)_bad/no_write/sby.log \
	  || { echo "the cover run failed without an unreached cover"; exit 1; }
	@echo "config_refused proof: a setup phase without its access phase, a pwrite change and no write caught: PASS"

# worst paths of the last whole sign-off run: hold at FF and setup at SS, both modes
.PHONY: worst-paths
worst-paths:
	@$(PYTHON) scripts/worst_paths.py $(BUILD)/signoff/$(LEVEL)

# hold buffers of the final layout by class, against the most that release 1.3 may keep
# hold-classes-bad asks the same netlist for at most 1,000, which the count must refuse.
HOLD_BUFFER_LIMIT ?= 5500
HOLD_NETLIST ?= $(CHECK_NETLIST)
.PHONY: hold-classes hold-classes-bad
hold-classes:
	test -s "$(HOLD_NETLIST)" || { echo "hold-classes: missing netlist $(HOLD_NETLIST)"; exit 1; }
	mkdir -p build/checks
	set -o pipefail; $(PYTHON) scripts/hold_classes.py --limit $(HOLD_BUFFER_LIMIT) $(HOLD_NETLIST) | tee build/checks/hold_classes.txt
hold-classes-bad:
	test -s "$(HOLD_NETLIST)" || { echo "hold-classes-bad: missing netlist $(HOLD_NETLIST)"; exit 1; }
	! $(PYTHON) scripts/hold_classes.py --limit 1000 $(HOLD_NETLIST) > build/checks/hold_classes_bad.txt
	grep -q "against at most 1000: FAIL" build/checks/hold_classes_bad.txt
	echo "hold-classes-bad: a limit of 1,000 refused: PASS"

# windows of the die that sign-off's DRC ran on, in one or more sign-off runs (their output folders
# in DRC_RUNS, as drawn by --seed), and the union of them all
# drc-windows-bad gives the script a copy of the first run whose first window file also holds the
# shapes of its second, which holds no one clear window and must be refused.
DRC_RUNS ?= $(BUILD)/signoff/$(LEVEL)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_BAD := build/checks/drc_windows_bad
.PHONY: drc-windows drc-windows-bad
drc-windows:
	mkdir -p build/checks
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(DRC_RUNS) | tee build/checks/drc_windows.txt; exit $${PIPESTATUS[0]}
drc-windows-bad:
	run=$(firstword $(DRC_RUNS)); \
	test -s $$run/drc/window0.gds -a -s $$run/drc/window1.gds || { echo "drc-windows-bad: $$run has no window files"; exit 1; }; \
	rm -rf $(DRC_BAD) && mkdir -p $(DRC_BAD)/drc && cp $$run/report.json $(DRC_BAD)/ && \
	for file in $$run/drc/window*.gds; do ln -s $$(realpath $$file) $(DRC_BAD)/drc/; done && \
	rm $(DRC_BAD)/drc/window0.gds && \
	$(KLAYOUT_PYTHON) -c "import sys, klayout.db as db; layout = db.Layout(); [layout.read(f) for f in sys.argv[1:3]]; layout.write(sys.argv[3])" \
	  $$run/drc/window0.gds $$run/drc/window1.gds $(DRC_BAD)/drc/window0.gds
	! $(KLAYOUT_PYTHON) scripts/drc_windows.py $(DRC_BAD) > $(DRC_BAD).txt
	grep -q "window0.gds: no clear window" $(DRC_BAD).txt
	echo "drc-windows-bad: a window file with the shapes of two windows refused: PASS"

# M7 supply straps over the SRAM banks against the windows of the last drc-windows map (a report)
# drc-straps-bad gives it that map without its southmost line, which it must refuse.
.PHONY: drc-straps drc-straps-bad
drc-straps:
	$(PYTHON) scripts/drc_straps.py $(FLOW_FINAL)/scrubbird.def build/checks/drc_windows.txt | tee build/checks/drc_straps.txt; \
	  exit $${PIPESTATUS[0]}
drc-straps-bad:
	grep -v "^ *0 [#.]*$$" build/checks/drc_windows.txt > build/checks/drc_windows_cut.txt
	! $(PYTHON) scripts/drc_straps.py $(FLOW_FINAL)/scrubbird.def build/checks/drc_windows_cut.txt > build/checks/drc_straps_bad.txt
	grep -q "no union map of 26 by 17 windows): FAIL" build/checks/drc_straps_bad.txt
	echo "drc-straps-bad: a map without its southmost line refused: PASS"

# Setup endpoints of the functional mode at SS that keep less than SETUP_CLASS_WITHIN ps, by the
# class of their startpoint, on the last sign-off run's parasitics (a report, not a check)
SETUP_CLASS_WITHIN ?= 89
SETUP_CLASS_SPEF ?= $(BUILD)/signoff/$(LEVEL)/parasitics/SS.spef
SETUP_CLASS_NETLIST ?= $(FLOW_FINAL)/scrubbird.v
.PHONY: setup-classes
setup-classes:
	@test -s $(SETUP_CLASS_SPEF) || { echo "setup-classes: missing $(SETUP_CLASS_SPEF)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@LIB_FILES="$(VIEW_LIBS_ss)" NETLIST=$(SETUP_CLASS_NETLIST) SPEF=$(SETUP_CLASS_SPEF) \
	  SDC=constraints/scrubbird_func.sdc WITHIN=$(SETUP_CLASS_WITHIN) RESULT=$(CHECKS_DIR)/setup_classes.txt \
	  $(STA) -no_init -exit scripts/setup_classes.tcl > $(CHECKS_DIR)/setup_classes.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/setup_classes.log; exit 1; }
	@cat $(CHECKS_DIR)/setup_classes.txt
