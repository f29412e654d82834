# Layout flow: OpenROAD-flow-scripts on ASAP7, from the synthesized netlist to the routed layout and GDS
# OPENROAD_EXE, SYNTH_NETLIST_FILES and SYNTH_FLAVOURS come from tools/tools.mk.

FLOW_CONFIG  := $(ROOT)/flow/config.mk
FLOW_WORK    ?= $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/scrubbird/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/scrubbird/base
FLOW_SDC     ?= $(ROOT)/constraints/scrubbird_func.sdc
FLOW_CORES   ?= 8
FLOW_PLACED  := $(FLOW_WORK)/scrubbird_placed.def
FLOW_PICTURE := $(FLOW_WORK)/scrubbird_placed.png

# The platform bars every cell of the smallest drives (*xp*) for pin access. The hold buffers
# (HB*xp67) are freed, since one of them gives the delay of two or three BUFx2 for hold repair.
FLOW_SMALL_CELLS := A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7*

# The platform's list, with DFFHQx4 added because it has no scan twin. Scan flops stay free for
# sizing, but only in the flavour that synthesis gave the flops (the first). The list is given
# on the command line because the platform overwrites DONT_USE_CELLS.
FLOW_DONT_USE := *x1p*_ASAP7* $(FLOW_SMALL_CELLS) ICG* DFFHQx4* \
  $(foreach flavour,$(wordlist 2,$(words $(SYNTH_FLAVOURS)),$(SYNTH_FLAVOURS)),SDF*_ASAP7_75t_$(patsubst %VT,%,$(flavour)))

# Filler cells only, in both flavours. The decap cells carry M1 shapes that can break spacing
# to wires routed before them. Given on the command line, since the platform adds the decaps
# of every other flavour to any list.
FLOW_FILL_CELLS := $(foreach flavour,$(SYNTH_FLAVOURS),FILLERxp5_ASAP7_75t_$(patsubst %VT,%,$(flavour)) \
  FILLER_ASAP7_75t_$(patsubst %VT,%,$(flavour)))

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) SDC_FILE=$(FLOW_SDC) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_FILES) ASAP7_USE_VT="$(SYNTH_FLAVOURS)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" FILL_CELLS="$(FLOW_FILL_CELLS)" $(LAYOUT_TOOL_SETTINGS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# the flow's LEFs, for the scripts that read DEF
FLOW_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(SYNTH_FLAVOURS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(flavour))_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# netlist and constraints in
# The flow's own synthesis is skipped. A netlist or SDC of new content removes the stages built
# on the old one.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST_FILES)
	mkdir -p $(FLOW_RESULTS)
	cmp -s $< $@ || { rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*; cp $< $@; }

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cmp -s $< $@ || { rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*; cp $< $@; }

# Stages redone on a change of content
# The flow's own make follows dates and does not see the hooks. Each stage keeps a digest of the
# files that it reads (the first also of the flow's command line), and a new digest removes the
# stage's results and all later ones.
FLOW_HOOK_FILES = $(addprefix $(ROOT)/flow/hooks/,$(1))
FLOW_STAGE_FILES_2 = $(FLOW_CONFIG) $(ROOT)/design.json $(ROOT)/constraints/core_period.tcl $(call FLOW_HOOK_FILES,macros.tcl pins.tcl pdn.tcl scan_swap.tcl)
FLOW_STAGE_FILES_3 = $(call FLOW_HOOK_FILES,place_post.tcl scan_stitch.tcl spares.tcl)
FLOW_STAGE_FILES_4 = $(call FLOW_HOOK_FILES,cts_pre.tcl cts_post.tcl scan_reorder.tcl hold_margins.tcl)
FLOW_STAGE_FILES_5 = $(call FLOW_HOOK_FILES,grt_pre.tcl grt_post.tcl port_buffers.tcl hold_margins.tcl)
FLOW_STAGE_FILES_5_3 = $(call FLOW_HOOK_FILES,hold_eco.tcl vt_recovery.tcl)
FLOW_STAGE_FILES_6 = $(call FLOW_HOOK_FILES,final_pre.tcl)
FLOW_STAGES = 2 3 4 5 5_3 6
# results that a stage's new inputs remove: its own and every later one
FLOW_STAGE_LATER_2 = 2_* 3_* 4_* 5_* 6_*
FLOW_STAGE_LATER_3 = 3_* 4_* 5_* 6_*
FLOW_STAGE_LATER_4 = 4_* 5_* 6_*
FLOW_STAGE_LATER_5 = 5_* 6_*
FLOW_STAGE_LATER_5_3 = 5_3_* 5_route.* 6_*
FLOW_STAGE_LATER_6 = 6_*
FLOW_STAMPS = $(FLOW_WORK)/stamps

flow-stamps:
	@mkdir -p $(FLOW_STAMPS) $(FLOW_RESULTS)
	@set -o pipefail; $(foreach stage,$(FLOW_STAGES),\
	  digest=$$({ cat $(FLOW_STAGE_FILES_$(stage)) && $(if $(filter 2,$(stage)),echo '$(OPENROAD_EXE) $(FLOW_MAKE)',true); } \
	    | sha256sum) || exit 1; \
	  if [ "$$digest" != "$$(cat $(FLOW_STAMPS)/$(stage) 2>/dev/null)" ]; then \
	    echo "flow: new inputs of stage $(stage), its results and later ones removed"; \
	    rm -f $(if $(filter 2,$(stage)),$(FLOW_RESULTS)/1_synth.*) \
	      $(addprefix $(FLOW_RESULTS)/,$(FLOW_STAGE_LATER_$(stage))); \
	    echo "$$digest" > $(FLOW_STAMPS)/$(stage); \
	  fi;)

.PHONY: flow-inputs flow-stamps flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-stage flow-run \
  flow-skew flow-defs flow-clean flow-pictures flow-picture flow-check flow-check-bad flow-early

flow-inputs: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(MAKE) --no-print-directory flow-stamps

flow-floorplan: flow-inputs
	$(FLOW_MAKE) floorplan
	$(MAKE) --no-print-directory flow-defs

flow-place: flow-inputs
	$(FLOW_MAKE) place
	$(MAKE) --no-print-directory flow-defs
	cp $(FLOW_RESULTS)/3_5_place_dp.def $(FLOW_PLACED)

flow-cts: flow-inputs
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory flow-defs

flow-grt: flow-inputs
	$(FLOW_MAKE) grt
	$(MAKE) --no-print-directory flow-defs

flow-route: flow-inputs
	$(FLOW_MAKE) route
	$(MAKE) --no-print-directory flow-defs

# Final layout, netlist and GDS for sign-off, the GDS with its pins drawn as metal
FLOW_FINAL := $(FLOW_WORK)/final
flow-final: flow-inputs
	$(FLOW_MAKE) finish
	mkdir -p $(FLOW_FINAL)
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_FINAL)/scrubbird.def
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_FINAL)/scrubbird.v
	klayout -b -rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(FLOW_FINAL)/scrubbird.gds \
	  -r $(ROOT)/scripts/gds_pins.py > $(FLOW_WORK)/gds_pins.log 2>&1 || { tail -5 $(FLOW_WORK)/gds_pins.log; exit 1; }
	cat $(FLOW_WORK)/gds_pins.log

# Restart from one step, for example FLOW_STEP=3_3_place_gp after a change of the stitching.
# The steps after it are rebuilt by flow-place. Neither this nor flow-run takes a new netlist,
# which would remove the results that they work on.
flow-stage:
	$(FLOW_MAKE) do-$(FLOW_STEP)

# A script of one's own on the flow's results, with the flow's settings and libraries
flow-run:
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPT))

# Clock latency and skew at the port registers of a saved stage
SKEW_STAGE ?= 4_cts
SKEW_PARASITICS ?= placement
SKEW_WINDOW ?= 30
flow-skew:
	SKEW_STAGE=$(SKEW_STAGE) SKEW_PARASITICS=$(SKEW_PARASITICS) SKEW_WINDOW=$(SKEW_WINDOW) \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=skew_$(SKEW_STAGE) \
	  > $(FLOW_WORK)/skew_$(SKEW_STAGE).log 2>&1; status=$$?; \
	  sed -n '/^Latency is/,$$p' $(FLOW_WORK)/skew_$(SKEW_STAGE).log; exit $$status

# Mean clock arrivals of the final layout on sign-off's parasitics, against the figures that the
# die is balanced to: release 1.2's hand-off (doc/integration.rst, Reference pins), within 5 ps.
# clock-mean-bad asks the same layout for means 10 ps later, which the check must refuse.
CLOCK_MEANS ?= clk 293.873 177.637 apb_pclk 90.773 51.441
CLOCK_MEAN_WINDOW ?= 5
CLOCK_MEAN_SPEF_DIR ?= $(BUILD)/signoff/$(LEVEL)/parasitics
.PHONY: clock-mean clock-mean-bad
clock-mean:
	for corner in SS FF; do test -s $(CLOCK_MEAN_SPEF_DIR)/$$corner.spef || { echo "clock-mean: missing $(CLOCK_MEAN_SPEF_DIR)/$$corner.spef"; exit 1; }; done
	SKEW_SPEF_slow=$(CLOCK_MEAN_SPEF_DIR)/SS.spef SKEW_SPEF_fast=$(CLOCK_MEAN_SPEF_DIR)/FF.spef \
	  SKEW_MEANS="$(CLOCK_MEANS)" SKEW_MEAN_WINDOW=$(CLOCK_MEAN_WINDOW) \
	  $(MAKE) --no-print-directory flow-skew SKEW_STAGE=6_final SKEW_PARASITICS=signoff
clock-mean-bad:
	if $(MAKE) --no-print-directory clock-mean CLOCK_MEANS="$$(echo $(CLOCK_MEANS) | awk '{for (i = 1; i <= NF; i++) printf "%s ", (i % 3 == 1) ? $$i : $$i + 10}')" \
	  > $(FLOW_WORK)/clock_mean_bad.log 2>&1; then echo "clock-mean-bad: means 10 ps off passed"; exit 1; fi
	grep -q "^FAIL: the mean arrival of clk at slow" $(FLOW_WORK)/clock_mean_bad.log \
	  || { tail -5 $(FLOW_WORK)/clock_mean_bad.log; echo "clock-mean-bad: failed for another reason"; exit 1; }
	echo "clock-mean-bad: means 10 ps off refused: PASS"

# A DEF beside each saved database
FLOW_STAGE_DBS = 2_floorplan.odb 3_3_place_gp.odb 3_5_place_dp.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb \
  5_route.odb
flow-defs:
	for odb in $(addprefix $(FLOW_RESULTS)/,$(FLOW_STAGE_DBS)); do \
	  test -f $$odb || continue; \
	  test $${odb%.odb}.def -nt $$odb && continue; \
	  ODB_FILE=$$odb DEF_FILE=$${odb%.odb}.def $(OPENROAD_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl \
	    > $${odb%.odb}.def.log 2>&1 || { tail -5 $${odb%.odb}.def.log; exit 1; }; \
	done
	if test -f $(FLOW_RESULTS)/3_5_place_dp.def; then cp -u $(FLOW_RESULTS)/3_5_place_dp.def $(FLOW_PLACED); fi

# Every stage is built again from the netlist on the next flow target.
flow-clean:
	rm -f $(FLOW_RESULTS)/[2-6]_* $(FLOW_PLACED)

# Pictures for the documents, from the final layout and the global route's stage
FLOW_PICTURE_ENV = env $(FLOW_SETTINGS) QT_QPA_PLATFORM=offscreen LEF_FILES="$(FLOW_LEFS)" \
  FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl

# Cells smaller than a pixel are not drawn, so the layout is drawn at two pixels a row and then
# scaled down, in 128 colours, to keep the committed picture small (ImageMagick).
flow-pictures:
	$(MAKE) --no-print-directory flow-defs
	$(FLOW_PICTURE_ENV) DEF=$(FLOW_FINAL)/scrubbird.def PICTURE=$(FLOW_WORK)/layout_full.png \
	  openroad -no_init -threads $(FLOW_CORES) -gui $(ROOT)/scripts/layout_picture.tcl > $(FLOW_WORK)/picture_layout.log 2>&1
	convert $(FLOW_WORK)/layout_full.png -resize 960x -colors 128 PNG8:$(ROOT)/doc/layout.png
	$(FLOW_PICTURE_ENV) DEF=$(FLOW_RESULTS)/5_1_grt.def PICTURE=$(FLOW_WORK)/congestion_full.png \
	  openroad -no_init -threads $(FLOW_CORES) -gui $(ROOT)/scripts/congestion_picture.tcl > $(FLOW_WORK)/picture_congestion.log 2>&1
	convert $(FLOW_WORK)/congestion_full.png -colors 128 PNG8:$(ROOT)/doc/congestion.png
	ls -l $(ROOT)/doc/layout.png $(ROOT)/doc/congestion.png

flow-picture: $(FLOW_PLACED)
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_PLACED) PICTURE=$(FLOW_PICTURE) LEF_FILES="$(FLOW_LEFS)" \
	  openroad -no_init -gui $(ROOT)/scripts/layout_picture.tcl > $(FLOW_WORK)/picture.log 2>&1
	test -s $(FLOW_PICTURE)

# Floorplan and scan targets, with the settings that the flow ran with
FLOW_SETTINGS = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) print-DIE_AREA print-CORE_AREA print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
  print-MIN_CLK_ROUTING_LAYER print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y 2>/dev/null | sed -n 's/^\([A-Z_0-9]*\): \(.*\)$$/\1="\2"/p')
FLOW_CHECK = env $(FLOW_SETTINGS) LEF_FILES="$(FLOW_LEFS)" openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl

flow-check: $(FLOW_PLACED)
	DEF=$(FLOW_PLACED) $(FLOW_CHECK) > $(FLOW_WORK)/check_floorplan.log 2>&1; status=$$?; \
	  grep "^FAIL\|^die\|^chain\|floorplan check" $(FLOW_WORK)/check_floorplan.log; exit $$status

# The check must fail on a layout broken in known ways.
flow-check-bad: $(FLOW_PLACED)
	DEF=$(FLOW_PLACED) BROKEN_DEF=$(FLOW_WORK)/broken.def LEF_FILES="$(FLOW_LEFS)" \
	  openroad -no_init -exit $(ROOT)/tests/cases/floorplan_broken.tcl > $(FLOW_WORK)/broken.log 2>&1 \
	  || { tail -5 $(FLOW_WORK)/broken.log; exit 1; }
	! DEF=$(FLOW_WORK)/broken.def $(FLOW_CHECK) > $(FLOW_WORK)/check_broken.log 2>&1
	grep "^FAIL" $(FLOW_WORK)/check_broken.log
	for expected in "has orientation" "is on the west edge" "stands in child a's keep-out" "does not reach scan_out"; do \
	  grep -q "$$expected" $(FLOW_WORK)/check_broken.log || { echo "missed: $$expected"; exit 1; }; \
	done

flow-early: $(FLOW_PLACED)
	signoff run signoff/$(LEVEL).toml --early $(FLOW_PLACED) --out $(BUILD)/signoff_early
