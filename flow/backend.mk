PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route eco final gds

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# clock trees, macro clock taps, and repair against the built trees
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb FORCE
	$(call stage,cts,$< flow/cts.tcl $(FLOW_COMMON) $(SDC_FILE),,\
	  THREADS=$(BACKEND_THREADS) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FILE) $(OPENROAD) -no_init -exit flow/cts.tcl)

# global route with repair, fill, detailed route
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb FORCE
	$(call stage,route,$< flow/route.tcl $(FLOW_COMMON) $(SDC_FILE),,\
	  THREADS=$(BACKEND_THREADS) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FILE) $(OPENROAD) -no_init -exit flow/route.tcl)

# hold buffers for the endpoints of both modes that extraction leaves within 5 ps, and the route around them
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb FORCE
	$(call stage,eco,$< flow/extract.tcl flow/eco.tcl flow/shift_mode.tcl $(FLOW_COMMON) $(SDC_FILE) constraints/wde_shift.sdc,,\
	  { EXTRACT_DB=$< EXTRACT_SPEF=$(BUILD_DIR)/eco_input.spef $(OPENROAD) -no_init -exit flow/extract.tcl && \
	  ECO_MODE=func ECO_INPUT=route.odb ECO_OUTPUT=eco_func.odb THREADS=$(BACKEND_THREADS) BUILD_DIR=$(BUILD_DIR) \
	    SDC_FILE=$(SDC_FILE) $(OPENROAD) -no_init -exit flow/eco.tcl && \
	  ECO_MODE=shift ECO_CORNER=slow ECO_INPUT=eco_func.odb ECO_OUTPUT=eco_shift_slow.odb THREADS=$(BACKEND_THREADS) \
	    BUILD_DIR=$(BUILD_DIR) SDC_FILE=constraints/wde_shift.sdc $(OPENROAD) -no_init -exit flow/eco.tcl && \
	  ECO_MODE=shift ECO_CORNER=fast ECO_INPUT=eco_shift_slow.odb ECO_OUTPUT=eco.odb ECO_ROUTE=1 THREADS=$(BACKEND_THREADS) \
	    BUILD_DIR=$(BUILD_DIR) SDC_FILE=constraints/wde_shift.sdc $(OPENROAD) -no_init -exit flow/eco.tcl; })

# final database, DEF, netlist, parasitics and timing
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.odb FORCE
	$(call stage,final,$< flow/finish.tcl $(FLOW_COMMON) $(SDC_FILE),,\
	  THREADS=$(BACKEND_THREADS) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FILE) $(OPENROAD) -no_init -exit flow/finish.tcl)

# GDS from the final DEF, with the kit's layer map and cell layouts
# The kit ships no layout for the fakeram macros, so they stay empty cells.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram7_64x21 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb FORCE
	$(call stage,gds,$(BUILD_DIR)/final.def flow/stream.py,,\
	  $(PYTHON_EXE) flow/stream.py --def $(BUILD_DIR)/final.def --top $(DESIGN) \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --cells $(STREAM_CELLS) \
	  --black-boxes 'fakeram.*' --out $@)
