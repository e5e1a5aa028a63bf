# Tools that run the flow's steps; see tools/README.rst

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# Synthesis: tools/synth.tcl OUT_DIR FILE_LIST SDC [counts]
SYNTHESIZE = $(SYNTHESIS_TOOL) $(TOOLS_DIR)/synth.tcl

# Layout: the flow's Tcl scripts, in OpenROAD's commands
LAYOUT = $(LAYOUT_TOOL) -exit

# Equivalence: tools/equiv.sh OUT_DIR FILE_LIST NETLIST STAGES
EQUIVALENCE = $(TOOLS_DIR)/equiv.sh

TOOL_VERSIONS = $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null | head -1; $(LAYOUT_TOOL) -version 2>/dev/null | head -1)

# Every command above, and the simulator of the four-state reset check, must be on the PATH
TOOL_COMMANDS := $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) eqcheck poppy

# Clock tree limits of the layout tool: skew bound and clock slew aim at the slow corner, in ps
LAYOUT_CTS_ARGS := -max_skew 30 -max_slew 60 -max_sink_slew 60

# Hold repair of the layout tool: no padding beyond the margin at ends that already meet it
LAYOUT_HOLD_ARGS := -hold_missed_only

# Setup repair of the layout tool after the tree: changes to the cells of failing paths alone
LAYOUT_SETUP_ARGS := -few_cells
