# Router for the layout flow

export OPENROAD_EXE = /usr/local/bin/laypnr

# Tools that the flow calls by name
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy openroad yosys verilator klayout; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present"

# Equivalence targets run from the synthesis make file
eq-synth eq-layout:
	$(MAKE) --no-print-directory -f tools/synth.mk -f tools/eqcheck.mk $@

# The router's tree builder trades skew for slack unless it is bounded.
export CTS_TREE_LIMITS = -max_skew 50

# The router's setup repair before routing sizes every cell together unless
# it is asked to change only the cells of the failing paths, which a layout
# that sets TREE_SETUP_FEW_CELLS asks for in its tree stage.
export SETUP_FEW_CELLS_ARGS = -few_cells
