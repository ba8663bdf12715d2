VERIFY := build/verify
SCAN_DB ?= build/wcb_partition/5_dpl.odb

.PHONY: xcheck xcheck-bad scan-sim scan-sim-bad

# FOUR-STATE CHECK
xcheck:
	tests/xcheck/run.sh design

# Both damaged runs must fail on an unknown output, not on a compile error.
xcheck-bad:
	@mkdir -p $(VERIFY)/cases
	sed -f tests/cases/xcheck_unreset_arbiter.sed rtl/wcb_drain_arbiter.sv > $(VERIFY)/cases/wcb_drain_arbiter.sv
	@if cmp -s rtl/wcb_drain_arbiter.sv $(VERIFY)/cases/wcb_drain_arbiter.sv; then \
	  echo "the reset to remove is no longer in rtl/wcb_drain_arbiter.sv"; exit 1; \
	fi
	@if XCHECK_REPLACE=rtl/wcb_drain_arbiter.sv=$(VERIFY)/cases/wcb_drain_arbiter.sv \
	    tests/xcheck/run.sh unreset_arbiter; then \
	  echo "the four-state check passed a register without reset"; exit 1; \
	fi
	@grep -qs "^XCHECK unknown" $(VERIFY)/xcheck/unreset_arbiter/sim.log || \
	  { echo "the damaged run failed for a reason other than an unknown output"; exit 1; }
	@if tests/xcheck/run.sh short_reset $$(cat tests/cases/xcheck_short_reset.args); then \
	  echo "the four-state check passed a short reset"; exit 1; \
	fi
	@grep -qs "^XCHECK unknown" $(VERIFY)/xcheck/short_reset/sim.log || \
	  { echo "the damaged run failed for a reason other than an unknown output"; exit 1; }
	@echo "the four-state check failed both damaged runs, as it must"

# SCAN SHIFT
scan-sim: $(SCAN_DB)
	PARTITION_DB=$(SCAN_DB) tests/scan/run.sh design

# One chain is cut and another one flop short. Exactly those two must fail.
scan-sim-bad: $(SCAN_DB)
	@mkdir -p $(VERIFY)/scan/damaged
	PARTITION_DB=$(SCAN_DB) NETLIST=$(VERIFY)/scan/damaged/wcb_partition.v \
	  $(OPENROAD) -no_init -threads 1 -exit tests/cases/scan_damaged_chains.tcl \
	  > $(VERIFY)/scan/damaged/make.log 2>&1
	@if tests/scan/run.sh damaged $(VERIFY)/scan/damaged/wcb_partition.v; then \
	  echo "the scan simulation passed damaged chains"; exit 1; \
	fi
	@grep -qs "^SCAN chain 1 broken" $(VERIFY)/scan/damaged/sim.log && \
	  awk '/^SCAN chain 5 length/ { found = ($$5 == $$7 - 1) } END { exit !found }' $(VERIFY)/scan/damaged/sim.log && \
	  grep -q "^SCAN FAIL: 2 of 8 chains" $(VERIFY)/scan/damaged/sim.log || \
	  { echo "the damaged chains did not fail as expected"; exit 1; }
	@echo "the scan simulation failed the damaged chains, as it must"

# TOP SCAN SHIFT
TOP_SCAN_DB ?= build/beckum_wcb/5_dpl.odb
PARTITION_SCAN_DB ?= build/wcb_partition/5_dpl.odb

.PHONY: scan-sim-top scan-sim-top-bad

scan-sim-top: $(TOP_SCAN_DB) $(PARTITION_SCAN_DB)
	TOP_DB=$(TOP_SCAN_DB) PARTITION_DB=$(PARTITION_SCAN_DB) tests/scan/run_top.sh design

# A top flop of chain 2 is cut and one of chain 6 bypassed. Exactly those two must fail.
scan-sim-top-bad: $(TOP_SCAN_DB) $(PARTITION_SCAN_DB)
	@if TOP_DB=$(TOP_SCAN_DB) PARTITION_DB=$(PARTITION_SCAN_DB) \
	    tests/scan/run_top.sh damaged tests/cases/scan_top_damaged_chains.tcl; then \
	  echo "the top scan simulation passed damaged chains"; exit 1; \
	fi
	@grep -qs "^cut the scan input .* on chain 2" $(VERIFY)/scan_top/damaged/top_netlist.log && \
	  grep -qs "^bypassed .* on chain 6" $(VERIFY)/scan_top/damaged/top_netlist.log && \
	  grep -qs "^SCAN chain 2 broken" $(VERIFY)/scan_top/damaged/sim.log && \
	  awk '/^SCAN chain 6 length/ { found = ($$5 == $$7 - 1) } END { exit !found }' $(VERIFY)/scan_top/damaged/sim.log && \
	  grep -q "^SCAN FAIL: 2 of 8 chains" $(VERIFY)/scan_top/damaged/sim.log || \
	  { echo "the damaged chains did not fail as expected"; exit 1; }
	@echo "the top scan simulation failed the damaged chains, as it must"
