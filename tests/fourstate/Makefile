# Four-state reset simulation of mwd under Icarus
ROOT := $(abspath $(CURDIR)/../..)
FLOW_HOME ?= /opt/orfs/flow
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/fourstate
CYCLES ?= 6000

SHELL := bash
.SHELLFLAGS := -o pipefail -c

CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
MACRO_MODELS := $(wildcard $(ROOT)/tb/macros/*.sv)
NETLIST := $(BUILD)/mwd_netlist.v
BENCH := $(CURDIR)/mwd_fourstate_tb.sv
X_CASE := $(ROOT)/tests/cases/fourstate_x_aw_held.svh
EDGE_CASE := $(ROOT)/tests/cases/fourstate_ready_late.svh
IVERILOG = iverilog -g2012 -s mwd_fourstate_tb -s lane_start -o $@ $(CURDIR)/lane_start.sv

.PHONY: all run reset-edges case reset-edges-case netlist clean

all: run reset-edges case reset-edges-case

# netlist and benches
netlist: $(NETLIST)

$(NETLIST): $(wildcard $(RTL)/*.sv) $(MACRO_MODELS) netlist.tcl bmux_shiftx.v
	mkdir -p $(BUILD)
	cd $(ROOT) && MWD_NETLIST=$@ MWD_RTL=$(RTL) FLOW_HOME=$(FLOW_HOME) \
	  yosys -q -l $(BUILD)/netlist.log -c tests/fourstate/netlist.tcl

$(BUILD)/fourstate.vvp: $(BENCH) $(NETLIST)
	$(IVERILOG) $(BENCH) $(NETLIST) $(MACRO_MODELS) $(CELL_MODELS)

$(BUILD)/fourstate_x_case.vvp: $(BENCH) $(NETLIST) $(X_CASE)
	$(IVERILOG) -DFOURSTATE_CASE='"$(X_CASE)"' $(BENCH) $(NETLIST) $(MACRO_MODELS) $(CELL_MODELS)

$(BUILD)/fourstate_edge_case.vvp: $(BENCH) $(NETLIST) $(EDGE_CASE)
	$(IVERILOG) -DFOURSTATE_CASE='"$(EDGE_CASE)"' $(BENCH) $(NETLIST) $(MACRO_MODELS) $(CELL_MODELS)

# checks
run: $(BUILD)/fourstate.vvp
	vvp -n $< +test=fourstate +cycles=$(CYCLES) | tee $(BUILD)/fourstate.log
	grep -qx "fourstate: PASS" $(BUILD)/fourstate.log

reset-edges: $(BUILD)/fourstate.vvp
	vvp -n $< +test=reset_edges | tee $(BUILD)/reset_edges.log
	grep -qx "reset_edges: PASS" $(BUILD)/reset_edges.log

# The bad inputs must fail: an X forced into a control flop after reset, and a ready held high
# past the documented edge.
case: $(BUILD)/fourstate_x_case.vvp
	@if vvp -n $< +test=fourstate +cycles=$(CYCLES) > $(BUILD)/fourstate_x_case.log 2>&1; then \
	  echo "fourstate passed $(notdir $(X_CASE))"; exit 1; \
	fi
	@if grep "^fourstate: FAIL s_axil_awready" $(BUILD)/fourstate_x_case.log; then \
	  echo "fourstate rejects $(notdir $(X_CASE))"; \
	else \
	  echo "fourstate failed $(notdir $(X_CASE)) elsewhere:"; tail -2 $(BUILD)/fourstate_x_case.log; exit 1; \
	fi

reset-edges-case: $(BUILD)/fourstate_edge_case.vvp
	@if vvp -n $< +test=reset_edges > $(BUILD)/fourstate_edge_case.log 2>&1; then \
	  echo "reset_edges passed $(notdir $(EDGE_CASE))"; exit 1; \
	fi
	@if grep "^reset_edges: FAIL wr_req_ready last edge 7" $(BUILD)/fourstate_edge_case.log; then \
	  echo "reset_edges rejects $(notdir $(EDGE_CASE))"; \
	else \
	  echo "reset_edges failed $(notdir $(EDGE_CASE)) elsewhere:"; tail -2 $(BUILD)/fourstate_edge_case.log; exit 1; \
	fi

clean:
	rm -f $(NETLIST) $(BUILD)/*.vvp $(BUILD)/*.log
