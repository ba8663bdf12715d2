STA ?= sta
CHECK_THREADS := 4
CHECKS_BUILD ?= build/checks
CHECK_BAD := $(CHECKS_BUILD)/bad
SIGNOFF_OUT ?= build/signoff

# INPUTS
# By default every check reads the sign-off outputs of both levels.
# CHECK_INPUTS=placed points them at the placed databases and at netlists and
# placement parasitics written from them (check-inputs-placed), with ideal
# clocks, since neither level has a clock tree there.
CHECK_INPUTS ?= signoff
PLACED_PARTITION_DB ?= build/wcb_partition/5_dpl.odb
PLACED_TOP_DB ?= build/beckum_wcb/5_dpl.odb
PLACED := $(CHECKS_BUILD)/placed

ifeq ($(CHECK_INPUTS),placed)
PARTITION_ODB ?= $(PLACED_PARTITION_DB)
TOP_ODB ?= $(PLACED_TOP_DB)
TOP_NETLIST ?= $(PLACED)/beckum_wcb.v
PARTITION_NETLIST ?= $(PLACED)/wcb_partition.v
TOP_SPEF_SS ?= $(PLACED)/beckum_wcb_ss.spef
TOP_SPEF_FF ?= $(PLACED)/beckum_wcb_ff.spef
PARTITION_SPEF_SS ?= $(PLACED)/wcb_partition_ss.spef
PARTITION_SPEF_FF ?= $(PLACED)/wcb_partition_ff.spef
FLAT_CLOCKS ?= ideal
else
PARTITION_ODB ?= $(SIGNOFF_OUT)/wcb_partition/layout/final.odb
TOP_ODB ?= $(SIGNOFF_OUT)/beckum_wcb/layout/final.odb
TOP_NETLIST ?= $(SIGNOFF_OUT)/beckum_wcb/layout/final.v
PARTITION_NETLIST ?= $(SIGNOFF_OUT)/wcb_partition/layout/final.v
TOP_SPEF_SS ?= $(SIGNOFF_OUT)/beckum_wcb/parasitics/SS.spef
TOP_SPEF_FF ?= $(SIGNOFF_OUT)/beckum_wcb/parasitics/FF.spef
PARTITION_SPEF_SS ?= $(SIGNOFF_OUT)/wcb_partition/parasitics/SS.spef
PARTITION_SPEF_FF ?= $(SIGNOFF_OUT)/wcb_partition/parasitics/FF.spef
FLAT_CLOCKS ?= propagated
endif
TOP_IR ?= $(SIGNOFF_OUT)/beckum_wcb/ir
PARTITION_IR ?= $(SIGNOFF_OUT)/wcb_partition/ir
PARTITION_REPORT ?= $(SIGNOFF_OUT)/wcb_partition/report.json
SUPPLY_VOLTS ?= 0.70

CHECK_OPENROAD = $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit

.PHONY: checks checks-bad check-inputs-placed \
	check-utilization check-utilization-bad check-channels check-channels-bad \
	check-slvt check-slvt-bad check-pin-order check-pin-order-bad \
	check-ir-sum check-ir-sum-bad flat-timing flat-timing-bad \
	check-port-budgets check-port-budgets-bad flat-bad-session \
	check-scan-func check-scan-func-bad

checks: check-utilization check-channels check-slvt check-pin-order check-ir-sum flat-timing check-port-budgets \
	check-scan-func partition-gaps top-gaps
checks-bad: check-utilization-bad check-channels-bad check-slvt-bad check-pin-order-bad check-ir-sum-bad \
	flat-timing-bad check-port-budgets-bad check-scan-func-bad metal-gaps-bad router-markers-bad

# PLACED INPUTS
check-inputs-placed:
	@mkdir -p $(PLACED)
	FLOW_SETUP=flow/wcb_partition/setup.tcl PLACED_DB=$(PLACED_PARTITION_DB) \
	  NETLIST=$(PLACED)/wcb_partition.v SPEF_STEM=$(PLACED)/wcb_partition \
	  $(CHECK_OPENROAD) scripts/write_placed_inputs.tcl > $(PLACED)/wcb_partition.log 2>&1
	FLOW_SETUP=flow/beckum_wcb/setup.tcl PLACED_DB=$(PLACED_TOP_DB) \
	  NETLIST=$(PLACED)/beckum_wcb.v SPEF_STEM=$(PLACED)/beckum_wcb \
	  $(CHECK_OPENROAD) scripts/write_placed_inputs.tcl > $(PLACED)/beckum_wcb.log 2>&1

# UTILIZATION
check-utilization:
	PARTITION_ODB=$(PARTITION_ODB) $(CHECK_OPENROAD) scripts/check_utilization.tcl

check-utilization-bad:
	@mkdir -p $(CHECK_BAD)
	PARTITION_ODB=$(PARTITION_ODB) BAD_DB=$(CHECK_BAD)/utilization.odb \
	  $(CHECK_OPENROAD) tests/cases/utilization_bad.tcl > $(CHECK_BAD)/utilization_make.log 2>&1
	@if PARTITION_ODB=$(CHECK_BAD)/utilization.odb $(CHECK_OPENROAD) scripts/check_utilization.tcl \
	    > $(CHECK_BAD)/utilization_check.log 2>&1; then \
	  echo "the utilization check passed a partition without its check macros"; exit 1; \
	fi
	@grep "^FAIL utilization [0-9.]*%" $(CHECK_BAD)/utilization_check.log || \
	  { echo "the utilization check failed for another reason"; exit 1; }
	@echo "the utilization check failed the damaged partition, as it must"

# CHANNELS
check-channels:
	TOP_ODB=$(TOP_ODB) $(CHECK_OPENROAD) scripts/check_channels.tcl

check-channels-bad:
	@mkdir -p $(CHECK_BAD)
	TOP_ODB=$(TOP_ODB) BAD_DB=$(CHECK_BAD)/channels.odb \
	  $(CHECK_OPENROAD) tests/cases/channels_bad.tcl > $(CHECK_BAD)/channels_make.log 2>&1
	@if TOP_ODB=$(CHECK_BAD)/channels.odb $(CHECK_OPENROAD) scripts/check_channels.tcl \
	    > $(CHECK_BAD)/channels_check.log 2>&1; then \
	  echo "the channel check passed a wide channel and a cell in a channel"; exit 1; \
	fi
	@grep "^FAIL channel" $(CHECK_BAD)/channels_check.log
	@grep -q "^FAIL channel 3|4: .* wider than" $(CHECK_BAD)/channels_check.log && \
	  grep -q "^FAIL channel 5|6: 1 cells inside" $(CHECK_BAD)/channels_check.log || \
	  { echo "the channel check missed the wide channel or the cell"; exit 1; }
	@echo "the channel check failed the damaged top, as it must"

# SLVT SHARE
check-slvt:
	TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST) $(PYTHON) scripts/check_slvt.py

check-slvt-bad:
	@mkdir -p $(CHECK_BAD)
	awk -f tests/cases/slvt_bad.awk $(PARTITION_NETLIST) > $(CHECK_BAD)/wcb_partition_slvt.v
	@if TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(CHECK_BAD)/wcb_partition_slvt.v \
	    $(PYTHON) scripts/check_slvt.py > $(CHECK_BAD)/slvt_check.log 2>&1; then \
	  echo "the SLVT check passed a partition with a third of its cells SLVT"; exit 1; \
	fi
	@grep "^FAIL slvt" $(CHECK_BAD)/slvt_check.log
	@grep -q "^FAIL slvt partition" $(CHECK_BAD)/slvt_check.log && \
	  grep -q "^FAIL slvt block" $(CHECK_BAD)/slvt_check.log || \
	  { echo "the SLVT check missed the partition or the block"; exit 1; }
	@echo "the SLVT check failed the damaged netlist, as it must"

# SCAN INPUTS IN FUNCTIONAL MODE
# Proves what the partition's functional false path from scan_in rests on.
SCAN_FUNC_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
check-scan-func:
	DB=$(PARTITION_ODB) LIBERTY_FILES="$(SCAN_FUNC_LIBERTY)" $(CHECK_OPENROAD) scripts/check_scan_func.tcl

# scan_in[3] is made to drive the D pin of data_q[16]_reg: the check must
# name that pin.
check-scan-func-bad:
	@mkdir -p $(CHECK_BAD)
	@if DB=$(PARTITION_ODB) LIBERTY_FILES="$(SCAN_FUNC_LIBERTY)" DAMAGE=tests/cases/scan_func_damage.tcl \
	    $(CHECK_OPENROAD) scripts/check_scan_func.tcl > $(CHECK_BAD)/scan_func.log 2>&1; then \
	  echo "the scan input check passed scan_in[3] into a D pin"; exit 1; \
	fi
	@grep "^FAIL scan-func" $(CHECK_BAD)/scan_func.log
	@grep -qF 'FAIL scan-func: scan_in[3] reaches data_q\[16\]_reg/D' $(CHECK_BAD)/scan_func.log || \
	  { echo "the scan input check failed for another reason"; exit 1; }
	@echo "the scan input check failed the damaged database, as it must"

# PIN ORDER
check-pin-order:
	TOP_ODB=$(TOP_ODB) $(CHECK_OPENROAD) scripts/check_pin_order.tcl

check-pin-order-bad:
	@mkdir -p $(CHECK_BAD)
	TOP_ODB=$(TOP_ODB) BAD_DB=$(CHECK_BAD)/pin_order.odb \
	  $(CHECK_OPENROAD) tests/cases/pin_order_bad.tcl > $(CHECK_BAD)/pin_order_make.log 2>&1
	@if TOP_ODB=$(CHECK_BAD)/pin_order.odb $(CHECK_OPENROAD) scripts/check_pin_order.tcl \
	    > $(CHECK_BAD)/pin_order_check.log 2>&1; then \
	  echo "the pin order check passed a mirrored placement and a reordered master"; exit 1; \
	fi
	@grep -A2 "^FAIL" $(CHECK_BAD)/pin_order_check.log
	@for item in same_master same_orientation "pin_order wcb_partition_reordered"; do \
	  grep -q "^FAIL $$item" $(CHECK_BAD)/pin_order_check.log || \
	    { echo "the pin order check missed $$item"; exit 1; }; \
	done
	@echo "the pin order check failed the damaged top, as it must"

# IR DROP OF BOTH LEVELS
check-ir-sum:
	TOP_NETLIST=$(TOP_NETLIST) PARTITION_REPORT=$(PARTITION_REPORT) PARTITION_IR=$(PARTITION_IR) \
	  TOP_IR=$(TOP_IR) SUPPLY_VOLTS=$(SUPPLY_VOLTS) $(PYTHON) scripts/check_ir_sum.py

# The hand-made case must pass as it stands, then fail with a large drop at
# placement 5 and with a partition run that was fed over all of its pins.
IR_CASE := tests/cases/ir_sum
ir_sum_case = TOP_NETLIST=$(1)/top.v PARTITION_REPORT=$(1)/partition_report.json PARTITION_IR=$(1)/partition \
	TOP_IR=$(1)/top SUPPLY_VOLTS=0.70 $(PYTHON) scripts/check_ir_sum.py

check-ir-sum-bad:
	@mkdir -p $(CHECK_BAD)
	@$(call ir_sum_case,$(IR_CASE)) > $(CHECK_BAD)/ir_sum_case.log 2>&1 || \
	  { cat $(CHECK_BAD)/ir_sum_case.log; echo "the undamaged IR case does not pass"; exit 1; }
	rm -rf $(CHECK_BAD)/ir_drop $(CHECK_BAD)/ir_feed
	cp -r $(IR_CASE) $(CHECK_BAD)/ir_drop
	sed -i -f tests/cases/ir_sum_large_drop.sed $(CHECK_BAD)/ir_drop/top/VDD.voltage.csv
	cp -r $(IR_CASE) $(CHECK_BAD)/ir_feed
	sed -i -f tests/cases/ir_sum_fed_over_pins.sed $(CHECK_BAD)/ir_feed/partition_report.json
	@if $(call ir_sum_case,$(CHECK_BAD)/ir_drop) > $(CHECK_BAD)/ir_drop.log 2>&1; then \
	  echo "the IR sum passed a large drop"; exit 1; \
	fi
	@if $(call ir_sum_case,$(CHECK_BAD)/ir_feed) > $(CHECK_BAD)/ir_feed.log 2>&1; then \
	  echo "the IR sum passed a partition run fed over its pins"; exit 1; \
	fi
	@grep "^FAIL" $(CHECK_BAD)/ir_drop.log $(CHECK_BAD)/ir_feed.log
	@grep -q "^FAIL ir sum g_part\[5\].u_part VDD" $(CHECK_BAD)/ir_drop.log && \
	  grep -q "^FAIL ir sum: .* VDD was fed" $(CHECK_BAD)/ir_feed.log || \
	  { echo "the IR sum failed for another reason"; exit 1; }
	@echo "the IR sum failed both damaged cases, as it must"

# FLAT TIMING
# One sta session for each mode and corner.
FLAT_BUILD := $(CHECKS_BUILD)/flat
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF
FLAT_SESSION_TARGETS := $(addprefix flat-session-,$(FLAT_SESSIONS))
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

# $(call flat_session,session,partition spef,output folder)
define flat_session
	@mkdir -p $(3)
	@echo "== flat timing $(1)"
	@MODE=$(call flat_mode,$(1)) CORNER=$(call flat_corner,$(1)) CLOCKS=$(FLAT_CLOCKS) OUT=$(3)/$(1) \
	  TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST) \
	  TOP_SPEF=$(TOP_SPEF_$(call flat_corner,$(1))) PARTITION_SPEF=$(2) \
	  $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(3)/$(1).log 2>&1 || \
	  { grep "^FAIL" $(3)/$(1).log || tail -n 20 $(3)/$(1).log; exit 1; }
endef

.PHONY: $(FLAT_SESSION_TARGETS)
$(FLAT_SESSION_TARGETS): flat-session-%:
	$(call flat_session,$*,$(PARTITION_SPEF_$(call flat_corner,$*)),$(FLAT_BUILD))

flat-timing: $(FLAT_SESSION_TARGETS)
	$(PYTHON) scripts/flat_timing_report.py timing $(FLAT_BUILD) $(FLAT_SESSIONS)

check-port-budgets: flat-session-func-SS
	$(PYTHON) scripts/flat_timing_report.py budgets $(FLAT_BUILD)/func-SS

# The partition's wire from its ing_sel pin to the first register gets 3,000
# times its resistance, which costs several nanoseconds in all eight copies.
FLAT_BAD := $(CHECK_BAD)/flat

flat-bad-session:
	@mkdir -p $(FLAT_BAD)
	awk -v net=ing_sel -v factor=3000 -f tests/cases/spef_slow_net.awk $(PARTITION_SPEF_SS) \
	  > $(FLAT_BAD)/wcb_partition_SS.spef
	$(call flat_session,func-SS,$(FLAT_BAD)/wcb_partition_SS.spef,$(FLAT_BAD))

flat-timing-bad: flat-bad-session
	@if $(PYTHON) scripts/flat_timing_report.py timing $(FLAT_BAD) func-SS > $(FLAT_BAD)/timing.log; then \
	  echo "flat timing passed a slow ing_sel wire"; exit 1; \
	fi
	@grep "^FAIL boundary .* through [^ ]*/ing_sel " $(FLAT_BAD)/timing.log || true
	@test "$$(grep -c '^FAIL boundary func SS [^ ]* into setup .* through [^ ]*/ing_sel ' $(FLAT_BAD)/timing.log)" = 8 || \
	  { echo "flat timing did not name ing_sel as the worst input path of all eight placements"; exit 1; }
	@echo "flat timing failed the slow ing_sel wire in all eight placements, as it must"

check-port-budgets-bad: flat-bad-session
	@if $(PYTHON) scripts/flat_timing_report.py budgets $(FLAT_BAD)/func-SS > $(FLAT_BAD)/budgets.log; then \
	  echo "the port budget check passed a slow ing_sel wire"; exit 1; \
	fi
	@grep "^FAIL budget [^ ]*/ing_sel:" $(FLAT_BAD)/budgets.log || true
	@test "$$(grep -c '^FAIL budget [^ ]*/ing_sel:' $(FLAT_BAD)/budgets.log)" = 8 || \
	  { echo "the port budget check did not fail ing_sel in all eight placements"; exit 1; }
	@echo "the port budget check failed the slow ing_sel wire in all eight placements, as it must"

# METAL GAPS
GAPS_BUILD ?= build/gaps
GAPS_BAD := $(GAPS_BUILD)/bad
PARTITION_GDS ?= build/wcb_partition/9_final.gds
PARTITION_GDS_CELL ?= wcb_partition
PARTITION_GDS_LAYERS ?= M1,M2,M3,M4,M5
TOP_GDS ?= build/beckum_wcb/9_final.gds
TOP_GDS_CELL ?= beckum_wcb
TOP_GDS_LAYERS ?= M1,M2,M3,M4,M5,M6,M7
PENDING_LIST ?= signoff/pending
METAL_GAPS = $(KLAYOUT_PYTHON) scripts/check_metal_gaps.py --threads $(CHECK_THREADS)

.PHONY: partition-gaps top-gaps metal-gaps-bad kit-gaps

# $(call metal_gaps,target,gds,top cell,routing layers,pending row)
# The script exits 1 on measured gaps and 2 when it could not measure, which
# includes a routing layer without shapes. Gaps pass only while the pending
# list keeps the level's row, and a run that could not measure never passes.
define metal_gaps
	@mkdir -p $(GAPS_BUILD)
	@status=0; \
	$(METAL_GAPS) --gds $(2) --top $(3) --require $(4) --report $(GAPS_BUILD)/$(3).txt \
	  --markers $(GAPS_BUILD)/$(3).lyrdb > $(GAPS_BUILD)/$(3).log 2>&1 || status=$$?; \
	if [ $$status = 0 ] && grep -qx "metal gaps: PASS" $(GAPS_BUILD)/$(3).txt; then \
	  grep "^metal gaps:" $(GAPS_BUILD)/$(3).txt; exit 0; \
	fi; \
	if [ $$status != 1 ] || ! grep -q "^metal gaps: FAIL [0-9]* gaps under the floor$$" $(GAPS_BUILD)/$(3).txt; then \
	  tail -n 20 $(GAPS_BUILD)/$(3).log; \
	  echo "$(1) FAIL: the metal gap check did not measure $(2), log in $(GAPS_BUILD)/$(3).log"; exit 1; \
	fi; \
	sed -n '/^layer/,/^M9/p' $(GAPS_BUILD)/$(3).txt; \
	counts=$$(sed -n 's/^metal gaps: \(M[1-9] .*\)/\1/p' $(GAPS_BUILD)/$(3).txt); \
	if ! grep -q '^$(5)[[:space:]]' $(PENDING_LIST); then \
	  echo "$(1) FAIL: metal gaps ($$counts) and $(PENDING_LIST) has no $(5) row, places in $(GAPS_BUILD)/$(3).txt"; \
	  exit 1; \
	fi; \
	echo "$(1): metal gaps FAILED ($$counts); accepted as the listed miss $(5) of $(PENDING_LIST)"
endef

partition-gaps:
	$(call metal_gaps,partition-gaps,$(PARTITION_GDS),$(PARTITION_GDS_CELL),$(PARTITION_GDS_LAYERS),partition_metal_gaps)

top-gaps:
	$(call metal_gaps,top-gaps,$(TOP_GDS),$(TOP_GDS_CELL),$(TOP_GDS_LAYERS),top_metal_gaps)

# The kit's cells, each measured on its own
kit-gaps:
	@mkdir -p $(GAPS_BUILD)/kit
	@for gds in $(ASAP7_RVT_GDS) $(ASAP7_LVT_GDS) $(ASAP7_SLVT_GDS); do \
	  stem=$(GAPS_BUILD)/kit/$$(basename $$gds .gds); \
	  $(METAL_GAPS) --library --gds $$gds --report $$stem.txt --markers $$stem.lyrdb > $$stem.log 2>&1 || \
	    { tail -n 20 $$stem.log; echo "kit-gaps FAIL: $$gds"; exit 1; }; \
	  echo "$$(basename $$gds): $$(tail -n 1 $$stem.txt)"; \
	done

# $(call gaps_case,gds,top cell,report stem[,options])
gaps_case = $(METAL_GAPS) --gds $(1) --top $(2) $(4) --report $(GAPS_BAD)/$(3).txt --markers $(GAPS_BAD)/$(3).lyrdb \
	> $(GAPS_BAD)/$(3).log 2>&1

# The check must stop on a missing file, a missing top cell and a routing
# layer without shapes, pass the pairs at the floor, and fail the bad GDS on
# its two places and no other. partition-gaps must then refuse those gaps
# without the pending row, take them with it, and refuse a missing GDS with
# the row.
GAPS_LISTED := PARTITION_GDS_CELL=metal_gaps_case PARTITION_GDS_LAYERS=M2,M3 GAPS_BUILD=$(GAPS_BAD)/listed

metal-gaps-bad:
	@mkdir -p $(GAPS_BAD)
	$(KLAYOUT_PYTHON) tests/cases/metal_gaps_bad.py $(GAPS_BAD)
	@status=0; $(call gaps_case,$(GAPS_BAD)/missing.gds,metal_gaps_case,missing) || status=$$?; \
	if [ $$status != 2 ] || ! grep -q "^metal gaps: FAIL cannot run: cannot read" $(GAPS_BAD)/missing.txt; then \
	  echo "the metal gap check did not stop on a missing GDS"; exit 1; \
	fi
	@grep "^metal gaps:" $(GAPS_BAD)/missing.txt
	@status=0; $(call gaps_case,$(GAPS_BAD)/clean.gds,no_such_cell,no_cell) || status=$$?; \
	if [ $$status != 2 ] || ! grep -q "^metal gaps: FAIL cannot run: .* has no cell no_such_cell$$" $(GAPS_BAD)/no_cell.txt; then \
	  echo "the metal gap check did not stop on a missing top cell"; exit 1; \
	fi
	@grep "^metal gaps:" $(GAPS_BAD)/no_cell.txt
	@status=0; $(call gaps_case,$(GAPS_BAD)/clean.gds,metal_gaps_case,no_m1,--require M1) || status=$$?; \
	if [ $$status != 2 ] || ! grep -q "^metal gaps: FAIL cannot run: metal_gaps_case has no shapes on M1," $(GAPS_BAD)/no_m1.txt; then \
	  echo "the metal gap check did not stop on a GDS without M1"; exit 1; \
	fi
	@grep "^metal gaps:" $(GAPS_BAD)/no_m1.txt
	@$(call gaps_case,$(GAPS_BAD)/clean.gds,metal_gaps_case,clean) && grep -qx "metal gaps: PASS" $(GAPS_BAD)/clean.txt || \
	  { tail -n 20 $(GAPS_BAD)/clean.log; echo "the metal gap check did not pass the pairs at the floor"; exit 1; }
	@grep "^metal gaps:" $(GAPS_BAD)/clean.txt
	@status=0; $(call gaps_case,$(GAPS_BAD)/bad.gds,metal_gaps_case,bad) || status=$$?; \
	if [ $$status != 1 ]; then \
	  tail -n 20 $(GAPS_BAD)/bad.log; echo "the metal gap check did not fail the bad GDS on its gaps (exit $$status)"; exit 1; \
	fi
	@sed -n '/^M[1-9] gaps under/,$$p' $(GAPS_BAD)/bad.txt
	@grep -qx "metal gaps: M2 1, M3 1, total 2" $(GAPS_BAD)/bad.txt || \
	  { echo "the metal gap check did not count one M2 and one M3 gap"; exit 1; }
	@awk '/^M[1-9] gaps under/ { layer = $$1; next } /^$$/ { layer = "" } \
	  layer != "" && $$1 ~ /^[0-9.]+$$/ { a = $$4; b = $$5; if (a + 0 > b + 0) { t = a; a = b; b = t } print layer, $$1, $$2, $$3, a, b }' \
	  $(GAPS_BAD)/bad.txt > $(GAPS_BAD)/bad_places.txt
	@diff $(GAPS_BAD)/expected_places.txt $(GAPS_BAD)/bad_places.txt || \
	  { echo "the metal gap check did not name exactly the two bad places"; exit 1; }
	@grep -v '^partition_metal_gaps[[:space:]]' $(PENDING_LIST) > $(GAPS_BAD)/pending_without_row
	@{ cat $(GAPS_BAD)/pending_without_row; \
	  echo "partition_metal_gaps        the metal gap check's bad case"; } > $(GAPS_BAD)/pending_with_row
	@if $(MAKE) --no-print-directory partition-gaps $(GAPS_LISTED) PARTITION_GDS=$(GAPS_BAD)/bad.gds \
	    PENDING_LIST=$(GAPS_BAD)/pending_without_row > $(GAPS_BAD)/without_row.out 2>&1; then \
	  echo "partition-gaps passed gaps without the pending row"; exit 1; \
	fi
	@grep "^partition-gaps FAIL" $(GAPS_BAD)/without_row.out
	@$(MAKE) --no-print-directory partition-gaps $(GAPS_LISTED) PARTITION_GDS=$(GAPS_BAD)/bad.gds \
	    PENDING_LIST=$(GAPS_BAD)/pending_with_row > $(GAPS_BAD)/with_row.out 2>&1 || \
	  { tail -n 5 $(GAPS_BAD)/with_row.out; echo "partition-gaps refused listed gaps"; exit 1; }
	@tail -n 1 $(GAPS_BAD)/with_row.out
	@if $(MAKE) --no-print-directory partition-gaps $(GAPS_LISTED) PARTITION_GDS=$(GAPS_BAD)/missing.gds \
	    PENDING_LIST=$(GAPS_BAD)/pending_with_row > $(GAPS_BAD)/missing_listed.out 2>&1; then \
	  echo "partition-gaps passed a missing GDS"; exit 1; \
	fi
	@grep "^partition-gaps FAIL" $(GAPS_BAD)/missing_listed.out
	@echo "the metal gap check failed the bad GDS on exactly its two gaps and stopped on missing inputs, as it must"

# ROUTER MARKER GATE
# The final stages' gate (flow/lib/markers.tcl) must pass a report without
# markers and stop on a report with one marker and on a missing report.
MARKERS_BAD := build/verify/router_markers
MARKER_GATE = $(OPENROAD) -no_init -threads 1 -exit tests/cases/router_markers_gate.tcl

.PHONY: router-markers-bad
router-markers-bad:
	@mkdir -p $(MARKERS_BAD)
	@: > $(MARKERS_BAD)/clean.rpt
	@MARKER_REPORT=$(MARKERS_BAD)/clean.rpt $(MARKER_GATE) > $(MARKERS_BAD)/clean.log 2>&1 && \
	  grep -q "FLW-0910" $(MARKERS_BAD)/clean.log || \
	  { cat $(MARKERS_BAD)/clean.log; echo "the router marker gate stopped on a report without markers"; exit 1; }
	@if MARKER_REPORT=tests/cases/router_markers_bad.rpt $(MARKER_GATE) > $(MARKERS_BAD)/bad.log 2>&1; then \
	  echo "the router marker gate passed a report with a marker"; exit 1; \
	fi
	@grep -q "FLW-0908.* left 1 router markers" $(MARKERS_BAD)/bad.log || \
	  { cat $(MARKERS_BAD)/bad.log; echo "the router marker gate stopped for another reason"; exit 1; }
	@if MARKER_REPORT=$(MARKERS_BAD)/missing.rpt $(MARKER_GATE) > $(MARKERS_BAD)/missing.log 2>&1; then \
	  echo "the router marker gate passed a missing report"; exit 1; \
	fi
	@grep -q "FLW-0909" $(MARKERS_BAD)/missing.log || \
	  { cat $(MARKERS_BAD)/missing.log; echo "the missing report stopped the gate for another reason"; exit 1; }
	@echo "the router marker gate passed the clean report and stopped on a marker and a missing report, as it must"
