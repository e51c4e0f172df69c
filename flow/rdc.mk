# Reset crossing check of each level

RDC         = build/rdc
RDC_REASONS = constraints/reset_crossings.toml
RDC_WATCH   = u_fill_fifo.storage u_fill_fifo.wr_bin_q u_fill_fifo.wr_gray_q
RDC_CHECK   = $(PYTHON) scripts/check_rdc.py --reasons $(RDC_REASONS) --watch $(RDC_WATCH)
RDC_SCRIPTS = scripts/check_rdc.py scripts/sync_stages.py $(RDC_REASONS)

.PHONY: rdc-check-base rdc-check-base-final rdc-check-eco2 rdc-check-grade rdc-check-release-1-1 rdc-check-bad rdc-check-eco2-final rdc-check-grade-final

# The base grade of release 1.5
rdc-check-base: $(BASE_NETLIST) $(RDC_SCRIPTS)
	$(RDC_CHECK) --level base --netlist $(BASE_NETLIST) --rtl '$(BASE_SRC)/rtl/*.v' --out $(RDC)/base

# Release 1.4 of the base grade, which takes each reset at a local edge
rdc-check-eco2: $(ECO2_NETLIST) $(RDC_SCRIPTS)
	$(RDC_CHECK) --level eco2 --netlist $(ECO2_NETLIST) --rtl '$(ECO2_SRC)/rtl/*.v' --out $(RDC)/eco2

# The 1.25 GHz grade as its sources stand
rdc-check-grade: $(GRADE_NETLIST) $(RDC_SCRIPTS)
	$(RDC_CHECK) --level grade --netlist $(GRADE_NETLIST) --rtl '$(GRADE_SRC)/rtl/*.v' --out $(RDC)/grade

# The routed netlists, whose repairs and ECO cones could add a path that the
# synthesized netlist lacks
rdc-check-eco2-final: $(ECO2_FINAL) $(RDC_SCRIPTS)
	$(RDC_CHECK) --level eco2 --netlist $(ECO2_WORK)/adj_resolver.v --rtl '$(ECO2_SRC)/rtl/*.v' --out $(RDC)/eco2-final

rdc-check-base-final: $(BASE_FINAL) $(RDC_SCRIPTS)
	$(RDC_CHECK) --level base --netlist $(BASE_WORK)/adj_resolver.v --rtl '$(BASE_SRC)/rtl/*.v' --out $(RDC)/base-final

rdc-check-grade-final: $(GRADE_FINAL) $(RDC_SCRIPTS)
	$(RDC_CHECK) --level grade --netlist $(GRADE_WORK)/adj_resolver.v --rtl '$(GRADE_SRC)/rtl/*.v' --out $(RDC)/grade-final

# Release 1.1 must fail, with the fill FIFO's write side among the failing
# flops (design review RC-1). A run that ends without its table fails here.
rdc-check-release-1-1: $(ECO_NETLIST) $(RDC_SCRIPTS)
	rm -rf $(RDC)/release-1-1
	if $(RDC_CHECK) --level release-1-1 --netlist $(ECO_NETLIST) --rtl '$(ECO_SRC)/rtl/*.v' \
	  --out $(RDC)/release-1-1; then echo "rdc: release 1.1 passed the check, which it must fail"; exit 1; fi
	for register in $(RDC_WATCH); do \
	  grep -qP "^mem_rst_n\t$$register(\[\d+\])*\t.*\tFAIL$$" $(RDC)/release-1-1/crossings.tsv \
	    || { echo "rdc: $$register is not listed as failing for mem_rst_n"; exit 1; }; \
	  echo "rdc: $$register fails for mem_rst_n, as expected"; \
	done

# The check's cases in tests/cases
rdc-check-bad: $(RDC_SCRIPTS)
	RDC_BUILD=$(abspath $(RDC)) bash tests/rdc/run.sh

# The 1.25 GHz grade of release 1.3, before the fix, must fail the same way
# (design review RC-1). Its sources are release 1.1's with the grade's two
# patches of that release, synthesized with the grade's constraints.
RDC_GRADE_1_3 = $(RDC)/grade-1-3
RDC_GRADE_1_3_PATCHES = $(ECO_PATCHES) grade/40_async_fifo.patch grade/41_axi_capture.patch

.PHONY: rdc-check-grade-1-3

$(RDC_GRADE_1_3)/synth/adj_resolver.v: $(RDC_GRADE_1_3_PATCHES) $(GRADE_SDCS)
	rm -rf $(RDC_GRADE_1_3)/src
	mkdir -p $(RDC_GRADE_1_3)/src
	cp -r rtl tb design.json $(RDC_GRADE_1_3)/src/
	for patch in $(RDC_GRADE_1_3_PATCHES); do patch -s -p1 -d $(RDC_GRADE_1_3)/src --no-backup-if-mismatch < $$patch; done
	$(MAKE) -f tools/synth.mk SYNTH_DIR=$(RDC_GRADE_1_3)/synth SYNTH_SDC=$(GRADE_SDC_DIR)/func.sdc \
	  SYNTH_RTL="$$(ls $(RDC_GRADE_1_3)/src/rtl/*.v | sort | tr '\n' ' ')"

rdc-check-grade-1-3: $(RDC_GRADE_1_3)/synth/adj_resolver.v $(RDC_SCRIPTS)
	rm -rf $(RDC_GRADE_1_3)/check
	if $(RDC_CHECK) --level grade-1-3 --netlist $< --rtl '$(RDC_GRADE_1_3)/src/rtl/*.v' \
	  --out $(RDC_GRADE_1_3)/check; then echo "rdc: the release 1.3 grade passed the check, which it must fail"; exit 1; fi
	for register in $(RDC_WATCH); do \
	  grep -qP "^mem_rst_n\t$$register(\[\d+\])*\t.*\tFAIL$$" $(RDC_GRADE_1_3)/check/crossings.tsv \
	    || { echo "rdc: $$register is not listed as failing for mem_rst_n"; exit 1; }; \
	  echo "rdc: $$register fails for mem_rst_n, as expected"; \
	done
