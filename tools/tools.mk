# Team tools: synthesis, equivalence, simulation and the layout tool

TOP := scrubbird
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# libraries
# Slow corner for synthesis. The first flavour supplies the flip-flops, and the layout flow
# must load the same flavours (the constraints' port driver is an RVT buffer).
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_FLAVOURS ?= LVT RVT
SYNTH_LIBS := $(foreach flavour,$(SYNTH_FLAVOURS),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
              $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# synthesis
GATESYN ?= gatesyn
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/scrubbird_func.sdc
SYNTH_EFFORT ?= high
SYNTH_MARGIN ?= 0.15
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(eval $(call content_digest,synth,tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) design.json constraints/core_period.tcl,$(SYNTH_EFFORT) $(SYNTH_MARGIN) $(SYNTH_LIBS)))
$(SYNTH_NETLIST): $(DIGESTS)/synth.sha
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) -effort $(SYNTH_EFFORT) -margin $(SYNTH_MARGIN) \
	  -libs "$(SYNTH_LIBS)" -rtl "$(RTL_FILES)" > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

.PHONY: synth synth-modules
synth: $(SYNTH_NETLIST)

# cell count by module, from a build that keeps every module's borders
synth-modules: tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC)
	mkdir -p build/synth_modules
	$(GATESYN) --run-record build/synth_modules/run.json tools/synth.tcl -out build/synth_modules -sdc $(SYNTH_SDC) \
	  -effort $(SYNTH_EFFORT) -margin $(SYNTH_MARGIN) -modules 1 -libs "$(SYNTH_LIBS)" -rtl "$(RTL_FILES)" \
	  > build/synth_modules/synth.log 2>&1 || { tail -20 build/synth_modules/synth.log; exit 1; }
	grep -h "FLOW-040" build/synth_modules/synth.log

# equivalence of the synthesized netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below. Scan outputs come off both designs.
# Where the reference holds values that the RTL leaves open (reads past an array's end, cases
# without a default), the netlist may take any value there.
EQCHECK ?= eqcheck
EQUIV_DIR = $(realpath build)/equiv_synth
EQUIV_REMOVED_PORTS := scan_out
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(EQUIV_DIR)/inputs/reference.findings -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/remove_ports.py $(SYNTH_NETLIST) $(EQUIV_DIR)/inputs/$(TOP).v $(TOP) $(EQUIV_REMOVED_PORTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/inputs/reference.findings; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	sed -e 's|@LIBERTY_FILES@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(realpath $(lib))'))|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck/synth.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  test $$status -eq 0 || { echo "equivalence check ended with $$status, not a pass"; exit 1; }

# equivalence of the placed netlist with the RTL
# The placed netlist has scan flops and repair buffers. With scan_en held at 0 the job that
# serves synthesis serves it too, and the synthesis stages still guide the register pairing.
PLACED_ODB ?= $(FLOW_RESULTS)/3_5_place_dp.odb
EQUIV_PLACE_DIR = $(realpath build)/equiv_place

.PHONY: equiv-place
equiv-place: $(SYNTH_NETLIST)
	test -f $(PLACED_ODB) || { echo "missing: $(PLACED_ODB)"; exit 1; }
	rm -rf $(EQUIV_PLACE_DIR)
	mkdir -p $(EQUIV_PLACE_DIR)/inputs
	ODB_FILE=$(PLACED_ODB) NETLIST_FILE=$(EQUIV_PLACE_DIR)/placed.v $(OPENROAD_EXE) -no_init -exit scripts/write_netlist.tcl \
	  > $(EQUIV_PLACE_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_PLACE_DIR)/netlist.log; exit 1; }
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(EQUIV_PLACE_DIR)/inputs/reference.findings -o $(EQUIV_PLACE_DIR)/inputs/reference.v $(RTL_FILES) \
	  > $(EQUIV_PLACE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_PLACE_DIR)/reference.log; exit 1; }
	python3 tools/remove_ports.py $(EQUIV_PLACE_DIR)/placed.v $(EQUIV_PLACE_DIR)/inputs/$(TOP).v $(TOP) $(EQUIV_REMOVED_PORTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_PLACE_DIR)/inputs/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_PLACE_DIR)/inputs/reference.findings; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	sed -e 's|@LIBERTY_FILES@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(realpath $(lib))'))|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck/synth.yaml > $(EQUIV_PLACE_DIR)/job.yaml
	cd $(EQUIV_PLACE_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  test $$status -eq 0 || { echo "equivalence check ended with $$status, not a pass"; exit 1; }

# simulation
POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM := $(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED)
SIM_VERILATE := $(POPPY) verilate
SIM_NETLIST_FLAGS := -nospecify

# $(call sim_run,TOP,FILES,INCLUDE FOLDERS,CELL LIBRARIES,OPTIONS) for the project's own checks
# Sources without a time unit take 1 ns, and a run that hangs is ended after SIM_TIMEOUT seconds.
SIM_TIMEOUT ?= 120
sim_run = timeout $(SIM_TIMEOUT) $(SIM) --timescale 1ns/1ps --top $(1) $(addprefix -I ,$(3)) \
  $(addprefix -v ,$(4)) $(5) $(2)

# layout tool, for the flow's make variables
# The flow names the netlist by its full path, which make takes for another target.
OPENROAD_EXE ?= /usr/local/bin/laypnr
SYNTH_NETLIST_FILES ?= $(abspath $(SYNTH_NETLIST))
export OPENROAD_EXE

# layout tool's timer settings for the hand-off timing models
VIEW_TOOL_TCL := $(abspath tools/views.tcl)
export VIEW_TOOL_TCL

$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST) ;

# layout tool's own options, given on the flow's command line
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. Port registers must
# arrive within 30 ps of the mean clock arrival, so the whole tree is held to 30 ps. The sink
# slew aim at the slow corner keeps clock pins under 60 ps at the typical one. The tree is
# built of LVT buffers, whose shorter insertion delay leaves less to the 5% derates.
# Sink clusters span at most 40 um: the builder's own span gave the 1.25 GHz grade's tree a
# level more than release 1.3's and a mean arrival 20 ps later at SS, and 40 um, with the root
# delay cell, puts it within 1 ps of the die's figure (route_13, runs/route_13.rst).
CTS_BUFFERS = $(foreach drive,4 8 12f 16f 24,BUFx$(drive)_ASAP7_75t_L)
LAYOUT_TOOL_SETTINGS = CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 30 -max_sink_slew 70 -sink_clustering_max_diameter 40 \
  -buf_list {$(CTS_BUFFERS)} -root_buf BUFx24_ASAP7_75t_L"
