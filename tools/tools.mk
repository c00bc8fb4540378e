# Commands of the flow's tools. Everything outside tools/ calls them through these variables.

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr

# synthesis, with the sign-off's SDC procedures readable from the constraints
SYNTH_COMMAND = $(SYNTH_TOOL) tools/synth.tcl

# layout stages: one script per run, threads pinned so that runs repeat
LAYOUT_COMMAND = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# logic cells: the netlist without buffers, tie cells, pads and macros
define count_logic_cells
	$(SYNTH_TOOL) counts --lib $(firstword $(SLOW_LIBS)) $(addprefix --lib ,$(wordlist 2,9,$(SLOW_LIBS))) \
	    --top $(TOP) --attributes -o $(1).counts $(1) > /dev/null && \
	awk '$$NF ~ /^sg13g2_/ && $$NF !~ /^sg13g2_(buf|tie|IOPad|Filler|Corner)/ { cells += $$1 } \
	     $$NF ~ /^sg13g2_(buf|tie)/ { buffers += $$1 } \
	     END { printf "logic_cells %d\nbuffers_and_ties %d\n", cells, buffers }' $(1).counts > $(2)
endef

# equivalence of the placed netlist with the RTL
EQUIV_COMMAND = tools/equiv.sh

# release 2.2's ECO: the router's own layers and least wire length for a net
ECO2_ROUTING_HOOK := tools/eco2_routing.tcl

# release 2.3's layout: the router's own layers for a net
NET_LAYERS_HOOK := tools/net_layers.tcl
