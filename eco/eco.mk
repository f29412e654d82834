# Release 1.2: a metal-only change on release 1.1's routed layout

# base layout
# Release 1.1 is built again from its own commit, in a folder of its own under build/, with the
# committed files of that commit alone. Its final DEF must have the digest that the release run
# gave, or the patch would land on other base layers.
ECO_BASE_COMMIT := cc63481
ECO_BASE := $(BUILD)/base_1_1
ECO_BASE_FINAL := $(ECO_BASE)/src/build/flow/final
ECO_BASE_DEF := $(ECO_BASE_FINAL)/scrubbird.def
ECO_BASE_DIGEST := $(ROOT)/eco/base_1_1.sha256

.PHONY: eco-base
eco-base: $(ECO_BASE)/base.ok

$(ECO_BASE)/base.ok: $(ECO_BASE_DIGEST)
	rm -rf $(ECO_BASE)
	mkdir -p $(ECO_BASE)/src
	git -C $(ROOT) archive --format=tar $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE)/src
	$(MAKE) --no-print-directory -C $(ECO_BASE)/src synth flow-final > $(ECO_BASE)/build.log 2>&1 \
	  || { tail -20 $(ECO_BASE)/build.log; exit 1; }
	cd $(ECO_BASE_FINAL) && sha256sum -c $(ECO_BASE_DIGEST) \
	  || { echo "eco-base: the rebuilt final DEF of $(ECO_BASE_COMMIT) is not release 1.1's"; exit 1; }
	touch $@

# patch
# The change list's connections are made on the base DEF, where every other net's wires are held
# while the router routes the changed nets alone. Their wires are then spliced into the base DEF,
# whose cells, pins and other nets stay as they are to the character. The flow's final report and
# GDS merge then run on the patched layout as a variant of their own.
ECO := $(BUILD)/eco
ECO_WORK := $(ECO)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/scrubbird/eco
ECO_FINAL := $(ECO)/final
ECO_THREADS ?= 8
ECO_BASE_RESULTS := $(ECO_BASE)/src/build/flow/results/asap7/scrubbird/base
ECO_ENV = LEF_FILES="$(FLOW_LEFS)" MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4
ECO_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco

$(eval $(call content_digest,eco,eco/change_list.tcl eco/patch.tcl eco/splice_def.py $(ECO_BASE_DIGEST),$(ECO_THREADS)))

.PHONY: eco
eco: $(ECO_FINAL)/scrubbird.gds

$(ECO)/patched.def: $(DIGESTS)/eco.sha $(ECO_BASE)/base.ok
	rm -rf $(ECO)
	mkdir -p $(ECO)/reports $(ECO_RESULTS)
	$(ECO_ENV) BASE_DEF=$(ECO_BASE_DEF) CHANGE_LIST=$(ROOT)/eco/change_list.tcl ROUTED_DEF=$(ECO)/routed.def \
	  NETS_FILE=$(ECO)/nets.txt REPORTS=$(ECO)/reports THREADS=$(ECO_THREADS) \
	  $(OPENROAD_EXE) -no_init -exit $(ROOT)/eco/patch.tcl > $(ECO)/patch.log 2>&1 || { tail -20 $(ECO)/patch.log; exit 1; }
	grep "FLW-097[45]\|DRT-0199\].*violations" $(ECO)/patch.log | tail -3
	grep -q "Number of violations = 0\.$$" <(grep "DRT-0199" $(ECO)/patch.log | tail -1) \
	  || { echo "eco: the router left violations on the changed nets"; exit 1; }
	python3 $(ROOT)/eco/splice_def.py $(ECO_BASE_DEF) $(ECO)/routed.def $(ECO)/nets.txt $@.new
	mv $@.new $@

# The patched layout as the flow's last database, with the base's constraints
$(ECO_RESULTS)/6_1_fill.odb: $(ECO)/patched.def
	mkdir -p $(ECO_RESULTS)
	$(ECO_ENV) DEF=$< ODB_FILE=$@ $(OPENROAD_EXE) -no_init -exit $(ROOT)/eco/write_db.tcl > $(ECO)/write_db.log 2>&1 \
	  || { tail -20 $(ECO)/write_db.log; exit 1; }
	cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_FINAL)/scrubbird.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(filter-out %.sdc,$(wildcard $(ECO_RESULTS)/6_final.*)) $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_FLOW_MAKE) do-6_report do-gds > $(ECO)/final.log 2>&1 || { tail -20 $(ECO)/final.log; exit 1; }
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/scrubbird.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/scrubbird.v
	klayout -b -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$@ \
	  -r $(ROOT)/scripts/gds_pins.py > $(ECO)/gds_pins.log 2>&1 || { tail -5 $(ECO)/gds_pins.log; exit 1; }
	cat $(ECO)/gds_pins.log

# picture of the patch for the documents, scaled down in 64 colours (ImageMagick)
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/scrubbird.gds
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(FLOW_LEFS)" DEF=$(ECO_FINAL)/scrubbird.def NETS_FILE=$(ECO)/nets.txt \
	  PICTURE=$(ECO)/patch_full.png openroad -no_init -gui $(ROOT)/eco/patch_picture.tcl > $(ECO)/picture.log 2>&1
	test -s $(ECO)/patch_full.png
	convert $(ECO)/patch_full.png -resize 1100x -colors 64 PNG8:$(ROOT)/doc/eco_patch.png
	ls -l $(ROOT)/doc/eco_patch.png

# Worst paths through the patch, in each mode at SS and FF, from the last sign-off run's parasitics
ECO_PATHS := $(ECO)/paths
.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_PATHS)
	for spef in $(SIGNOFF_SPEF_ss) $(SIGNOFF_SPEF_ff); do test -s $$spef || { echo "eco-paths: missing $$spef"; exit 1; }; done
	run() { LEF_FILES="$(FLOW_LEFS)" DEF=$(SIGNOFF_FINAL)/scrubbird.def LIB_FILES="$$1" SPEF_FILE=$$2 \
	    SDC_FILE=$(ROOT)/constraints/scrubbird_$$3.sdc REPORT=$(ECO_PATHS)/$$3_$$4.rpt \
	    openroad -no_init -exit $(ROOT)/eco/patch_paths.tcl > $(ECO_PATHS)/$$3_$$4.log 2>&1; }; \
	run "$(VIEW_LIBS_ss)" $(SIGNOFF_SPEF_ss) func ss & run "$(VIEW_LIBS_ff)" $(SIGNOFF_SPEF_ff) func ff & \
	run "$(VIEW_LIBS_ss)" $(SIGNOFF_SPEF_ss) shift ss & run "$(VIEW_LIBS_ff)" $(SIGNOFF_SPEF_ff) shift ff & \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status -eq 0 || { tail -5 $(ECO_PATHS)/*.log; echo "eco-paths: a timer session failed"; exit 1; }
	for report in $(ECO_PATHS)/*.rpt; do \
	  awk '/^== /{sections++; if (section && !paths) bad=1; section=1; paths=0} /^Startpoint/{paths++} \
	    END {exit !(sections == 6 && paths && !bad)}' $$report && ! grep -q "No paths found" $$report \
	    || { echo "eco-paths: $$report lacks a path"; exit 1; }; \
	done
	grep -H "slack (" $(ECO_PATHS)/*.rpt
