PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route eco eco-setup final gds eco-b

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
eco-setup: $(BUILD_DIR)/eco_setup.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# clock trees, macro clock taps, and repair against the built trees
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb FORCE
	$(call stage,cts,$< flow/cts.tcl $(FLOW_COMMON) $(SDC_FILE),,\
	  THREADS=$(BACKEND_THREADS) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FILE) $(OPENROAD) -no_init -exit flow/cts.tcl)

# global route with repair, hold buffers ahead of the wires, fill, detailed route
# The hold sessions time the functional mode's macro inputs and the shift mode at each corner on global-route
# parasitics. They mend to a margin that covers the move to extracted ones, the macro inputs from under that
# margin and the shift mode's endpoints from under the repair's own 10 ps, since about a thousand scan inputs
# lie between 10 and 15 ps and move little.
PRE_ROUTE_HOLD := ECO_PARASITICS=global ECO_MARGIN=15 ECO_PREFIX=route_hold THREADS=$(BACKEND_THREADS) BUILD_DIR=$(BUILD_DIR)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb FORCE
	$(call stage,route,$< flow/route.tcl flow/global_route.tcl flow/eco.tcl flow/shift_mode.tcl flow/detail.tcl \
	  $(FLOW_COMMON) $(SDC_FILE) constraints/wde_shift.sdc,ROUTE_THREADS=$(ROUTE_THREADS),\
	  { THREADS=$(BACKEND_THREADS) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FILE) $(OPENROAD) -no_init -exit flow/route.tcl && \
	  $(PRE_ROUTE_HOLD) ECO_MODE=func ECO_PINS=macro ECO_INPUT=route_global.odb ECO_OUTPUT=route_func.odb \
	    SDC_FILE=$(SDC_FILE) $(OPENROAD) -no_init -exit flow/eco.tcl && \
	  $(PRE_ROUTE_HOLD) ECO_THRESHOLD=10 ECO_MODE=shift ECO_CORNER=slow ECO_INPUT=route_func.odb ECO_OUTPUT=route_shift_slow.odb \
	    SDC_FILE=constraints/wde_shift.sdc $(OPENROAD) -no_init -exit flow/eco.tcl && \
	  $(PRE_ROUTE_HOLD) ECO_THRESHOLD=10 ECO_MODE=shift ECO_CORNER=fast ECO_INPUT=route_shift_slow.odb ECO_OUTPUT=route_hold.odb \
	    SDC_FILE=constraints/wde_shift.sdc $(OPENROAD) -no_init -exit flow/eco.tcl && \
	  THREADS=$(ROUTE_THREADS) BUILD_DIR=$(BUILD_DIR) $(OPENROAD) -no_init -exit flow/detail.tcl; })

# hold buffers for the endpoints of both modes that extraction leaves under 0 ps, and the route around them
# A stage that finds none keeps the routed layout as it is.
POST_ROUTE_HOLD := ECO_THRESHOLD=0 ECO_MARGIN=5 ECO_PREFIX=eco_hold BUILD_DIR=$(BUILD_DIR)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb FORCE
	$(call stage,eco,$< flow/extract.tcl flow/eco.tcl flow/global_route.tcl flow/shift_mode.tcl $(FLOW_COMMON) $(SDC_FILE) constraints/wde_shift.sdc,\
	  ROUTE_THREADS=$(ROUTE_THREADS),\
	  { EXTRACT_DB=$< EXTRACT_SPEF=$(BUILD_DIR)/eco_input.spef $(OPENROAD) -no_init -exit flow/extract.tcl && \
	  $(POST_ROUTE_HOLD) ECO_MODE=func ECO_INPUT=route.odb ECO_OUTPUT=eco_func.odb THREADS=$(BACKEND_THREADS) \
	    SDC_FILE=$(SDC_FILE) $(OPENROAD) -no_init -exit flow/eco.tcl && \
	  $(POST_ROUTE_HOLD) ECO_MODE=shift ECO_CORNER=slow ECO_INPUT=eco_func.odb ECO_OUTPUT=eco_shift_slow.odb \
	    THREADS=$(BACKEND_THREADS) SDC_FILE=constraints/wde_shift.sdc $(OPENROAD) -no_init -exit flow/eco.tcl && \
	  $(POST_ROUTE_HOLD) ECO_MODE=shift ECO_CORNER=fast ECO_INPUT=eco_shift_slow.odb ECO_OUTPUT=eco.odb ECO_ROUTE=1 \
	    THREADS=$(ROUTE_THREADS) SDC_FILE=constraints/wde_shift.sdc $(OPENROAD) -no_init -exit flow/eco.tcl; })

# setup on the extracted wires of the ECO's layout, by threshold flavour swaps that keep every wire
$(BUILD_DIR)/eco_setup.odb: $(BUILD_DIR)/eco.odb FORCE
	$(call stage,eco_setup,$< flow/extract.tcl flow/eco_setup.tcl $(FLOW_COMMON) $(SDC_FILE),,\
	  { EXTRACT_DB=$< EXTRACT_SPEF=$(BUILD_DIR)/eco_setup_input.spef $(OPENROAD) -no_init -exit flow/extract.tcl && \
	  SETUP_INPUT=eco.odb SETUP_SPEF=eco_setup_input.spef SETUP_OUTPUT=eco_setup.odb THREADS=$(BACKEND_THREADS) \
	    BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FILE) $(OPENROAD) -no_init -exit flow/eco_setup.tcl; })

# final database, DEF, netlist, parasitics and timing
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco_setup.odb FORCE
	$(call stage,final,$< flow/finish.tcl $(FLOW_COMMON) $(SDC_FILE),,\
	  FINISH_INPUT=eco_setup.odb THREADS=$(BACKEND_THREADS) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FILE) \
	  $(OPENROAD) -no_init -exit flow/finish.tcl)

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

# stepping B
# The hold and slew ECO on stepping A's final layout, into a folder of its own. Its constraints are A's, read with
# eco/wde_b.sdc after them. A's final database is kept as the start that B's frozen checks compare with.
B_DIR := build/$(DESIGN)_b$(SUFFIX)
# the sign-off configurations take the variant's name and folders through their variables
SIGNOFF_VARS := $(if $(SUFFIX),-D suffix=$(SUFFIX) -D a_build=$(BUILD_DIR) -D b_build=$(B_DIR))
B_FUNC_SDC := $(SDC_FILE) eco/wde_b.sdc
B_SHIFT_SDC := constraints/wde_shift.sdc eco/wde_b.sdc
# Pins whose nets lose their wires from the first try of B's route. eco/eco_b_hold_unroute.txt holds the pin at
# which B's route stopped on release 1.0's layout (commit ca78b02) and serves that layout only, so a new layout
# starts with none.
B_UNROUTE_SEED :=
B_HOLD := ECO_THRESHOLD=5 ECO_MARGIN=5 ECO_PREFIX=eco_b_hold BUILD_DIR=$(B_DIR)

eco-b: $(B_DIR)/final.gds

$(B_DIR)/start.odb: $(BUILD_DIR)/final.odb FORCE
	$(call stage,b_start,$< $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.v,,\
	  { cp $< $@ && cp $(BUILD_DIR)/final.spef $(B_DIR)/eco_input.spef && cp $(BUILD_DIR)/final.v $(B_DIR)/start.v; },$(B_DIR))

$(B_DIR)/eco.odb: $(B_DIR)/start.odb FORCE
	$(call stage,b_eco,$< flow/eco_slew.tcl flow/eco.tcl flow/eco_route.sh flow/eco_swap.tcl flow/extract.tcl flow/global_route.tcl flow/shift_mode.tcl $(FLOW_COMMON) \
	  $(B_FUNC_SDC) constraints/wde_shift.sdc $(B_UNROUTE_SEED),ROUTE_THREADS=$(ROUTE_THREADS),\
	  { ECO_INPUT=start.odb ECO_OUTPUT=slew.odb THREADS=$(BACKEND_THREADS) BUILD_DIR=$(B_DIR) \
	    SDC_FILE="$(B_FUNC_SDC)" $(OPENROAD) -no_init -exit flow/eco_slew.tcl && \
	  $(B_HOLD) ECO_MODE=func ECO_INPUT=slew.odb ECO_OUTPUT=eco_func.odb THREADS=$(BACKEND_THREADS) \
	    SDC_FILE="$(B_FUNC_SDC)" $(OPENROAD) -no_init -exit flow/eco.tcl && \
	  $(B_HOLD) ECO_MODE=shift ECO_CORNER=slow ECO_INPUT=eco_func.odb ECO_OUTPUT=eco_shift_slow.odb \
	    THREADS=$(BACKEND_THREADS) SDC_FILE="$(B_SHIFT_SDC)" $(OPENROAD) -no_init -exit flow/eco.tcl && \
	  $(B_HOLD) ECO_MODE=shift ECO_CORNER=fast ECO_INPUT=eco_shift_slow.odb ECO_OUTPUT=eco.odb ECO_ROUTE=1 \
	    THREADS=$(ROUTE_THREADS) SDC_FILE="$(B_SHIFT_SDC)" SWAP_SDC="$(B_FUNC_SDC)" UNROUTE_SEED="$(B_UNROUTE_SEED)" \
	    OPENROAD="$(OPENROAD)" flow/eco_route.sh; },$(B_DIR))

$(B_DIR)/final.odb: $(B_DIR)/eco.odb FORCE
	$(call stage,b_final,$< flow/finish.tcl $(FLOW_COMMON) $(B_FUNC_SDC),,\
	  THREADS=$(BACKEND_THREADS) BUILD_DIR=$(B_DIR) SDC_FILE="$(B_FUNC_SDC)" $(OPENROAD) -no_init -exit flow/finish.tcl,$(B_DIR))

$(B_DIR)/final.gds: $(B_DIR)/final.odb FORCE
	$(call stage,b_gds,$(B_DIR)/final.def flow/stream.py,,\
	  $(PYTHON_EXE) flow/stream.py --def $(B_DIR)/final.def --top $(DESIGN) \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --cells $(STREAM_CELLS) \
	  --black-boxes 'fakeram.*' --out $@,$(B_DIR))
