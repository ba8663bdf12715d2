PARTITION := build/wcb_partition
PARTITION_FLOW := flow/wcb_partition
PARTITION_RTL := $(call design_files,designs/wcb_partition.json)
PARTITION_COMMON := $(PARTITION_FLOW)/setup.tcl flow/lib/platform.tcl flow/lib/design.tcl \
	flow/lib/report.tcl constraints/wcb_partition.sdc
PARTITION_DB ?= $(PARTITION)/5_dpl.odb
PARTITION_MACRO_LEFS := $(addprefix $(ASAP7_LEF_DIR)/,fakeram_256x128.lef fakeram7_256x32.lef fakeregfile_32x46.lef)

.PHONY: partition-synth partition-floorplan partition-pdn partition-gpl partition-place \
	partition-cts partition-grt partition-route partition-eco partition-final partition-gds \
	partition-check partition-check-bad partition-early ci-partition partition-clean

partition-synth: $(PARTITION)/1_synth.v
partition-floorplan: $(PARTITION)/2_floorplan.odb
partition-pdn: $(PARTITION)/3_pdn.odb
partition-gpl: $(PARTITION)/4_gpl.odb
partition-place: $(PARTITION)/5_dpl.odb
partition-cts: $(PARTITION)/6_cts.odb
partition-grt: $(PARTITION)/7_grt.odb
partition-route: $(PARTITION)/8_drt.odb
partition-eco: $(PARTITION)/8_vt.odb
partition-final: $(PARTITION)/9_final.odb
partition-gds: $(PARTITION)/9_final.gds

# SYNTHESIS
$(PARTITION)/stamps/1_synth: designs/wcb_partition.json $(PARTITION_RTL) flow/synth/synth.tcl \
		$(PARTITION_FLOW)/synth.tcl $(PARTITION_FLOW)/setup.tcl flow/lib/platform.tcl FORCE
	$(content_stamp)

$(PARTITION)/1_synth.v: $(PARTITION)/stamps/1_synth
	@mkdir -p $(@D)/logs
	@rm -f $@
	@echo "== 1_synth"
	@start=$$(date +%s); \
	if ! FLOW_SETUP=$(PARTITION_FLOW)/setup.tcl RTL_FILES="$(PARTITION_RTL)" \
	    $(YOSYS) -c $(PARTITION_FLOW)/synth.tcl > $(@D)/logs/1_synth.log 2>&1; then \
	  tail -n 40 $(@D)/logs/1_synth.log; echo "1_synth failed, log in $(@D)/logs/1_synth.log"; exit 1; \
	fi; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt
	@cat $(@D)/reports/synth_cells.txt

# PHYSICAL STAGES
$(PARTITION)/stamps/2_floorplan: $(PARTITION)/1_synth.v $(PARTITION_COMMON) \
		$(PARTITION_FLOW)/floorplan.tcl flow/scan/insert.tcl FORCE
	$(content_stamp)

$(PARTITION)/2_floorplan.odb: $(PARTITION)/stamps/2_floorplan
	$(call openroad_stage,$(PARTITION_FLOW)/floorplan.tcl,2_floorplan)

$(PARTITION)/stamps/3_pdn: $(PARTITION)/2_floorplan.odb $(PARTITION_COMMON) $(PARTITION_FLOW)/pdn.tcl FORCE
	$(content_stamp)

$(PARTITION)/3_pdn.odb: $(PARTITION)/stamps/3_pdn
	$(call openroad_stage,$(PARTITION_FLOW)/pdn.tcl,3_pdn)

$(PARTITION)/stamps/4_gpl: $(PARTITION)/3_pdn.odb $(PARTITION_COMMON) \
		$(PARTITION_FLOW)/global_place.tcl $(PARTITION_FLOW)/channels.tcl $(PARTITION_FLOW)/spread.tcl \
		flow/scan/stitch.tcl FORCE
	$(content_stamp)

$(PARTITION)/4_gpl.odb: $(PARTITION)/stamps/4_gpl
	$(call openroad_stage,$(PARTITION_FLOW)/global_place.tcl,4_gpl)

$(PARTITION)/stamps/5_dpl: $(PARTITION)/4_gpl.odb $(PARTITION_COMMON) $(PARTITION_FLOW)/detail_place.tcl \
		$(PARTITION_FLOW)/fanout_trees.tcl flow/lib/fanout_tree.tcl $(PARTITION_FLOW)/channels.tcl $(PARTITION_FLOW)/spread.tcl FORCE
	$(content_stamp)

$(PARTITION)/5_dpl.odb: $(PARTITION)/stamps/5_dpl
	$(call openroad_stage,$(PARTITION_FLOW)/detail_place.tcl,5_dpl)
	@cat $(@D)/reports/5_dpl.summary

$(PARTITION)/stamps/6_cts: $(PARTITION)/5_dpl.odb $(PARTITION_COMMON) $(PARTITION_FLOW)/cts.tcl $(PARTITION_FLOW)/channels.tcl $(PARTITION_FLOW)/spread.tcl FORCE
	$(content_stamp)

$(PARTITION)/6_cts.odb: $(PARTITION)/stamps/6_cts
	$(call openroad_stage,$(PARTITION_FLOW)/cts.tcl,6_cts)
	@cat $(@D)/reports/6_cts.summary

$(PARTITION)/stamps/7_grt: $(PARTITION)/6_cts.odb $(PARTITION_COMMON) $(PARTITION_FLOW)/global_route.tcl \
		$(PARTITION_FLOW)/channels.tcl $(PARTITION_FLOW)/spread.tcl FORCE
	$(content_stamp)

$(PARTITION)/7_grt.odb: $(PARTITION)/stamps/7_grt
	$(call openroad_stage,$(PARTITION_FLOW)/global_route.tcl,7_grt)
	@cat $(@D)/reports/7_grt.summary

$(PARTITION)/stamps/8_drt: $(PARTITION)/7_grt.odb $(PARTITION_COMMON) $(PARTITION_FLOW)/detail_route.tcl \
		flow/lib/extract.tcl FORCE
	$(content_stamp)

$(PARTITION)/8_drt.odb: $(PARTITION)/stamps/8_drt
	$(call openroad_stage,$(PARTITION_FLOW)/detail_route.tcl,8_drt)
	@cat $(@D)/reports/8_drt.summary

# POST-ROUTE ECO: new cells on the routed layout, their nets routed again.
$(PARTITION)/stamps/8_eco: $(PARTITION)/8_drt.odb $(PARTITION_COMMON) $(PARTITION_FLOW)/eco.tcl \
		flow/lib/extract.tcl flow/lib/eco.tcl FORCE
	$(content_stamp)

$(PARTITION)/8_eco.odb: $(PARTITION)/stamps/8_eco
	$(call openroad_stage,$(PARTITION_FLOW)/eco.tcl,8_eco)
	@cat $(@D)/reports/8_eco.summary

# SPLITS: buffers along the routed path of the ECO's long nets, and the
# design routed again.
$(PARTITION)/stamps/8_split: $(PARTITION)/8_eco.odb $(PARTITION_COMMON) $(PARTITION_FLOW)/split.tcl \
		flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/vt_swap.tcl flow/lib/route_split.tcl FORCE
	$(content_stamp)

$(PARTITION)/8_split.odb: $(PARTITION)/stamps/8_split
	$(call openroad_stage,$(PARTITION_FLOW)/split.tcl,8_split)
	@cat $(@D)/reports/8_split.summary

# THRESHOLD-VOLTAGE SWAPS: setup on the splits' extracted layout.
$(PARTITION)/stamps/8_vt: $(PARTITION)/8_split.odb $(PARTITION_COMMON) $(PARTITION_FLOW)/vt_swap.tcl \
		$(PARTITION_FLOW)/routed.tcl flow/lib/extract.tcl flow/lib/vt_swap.tcl FORCE
	$(content_stamp)

$(PARTITION)/8_vt.odb: $(PARTITION)/stamps/8_vt
	$(call openroad_stage,$(PARTITION_FLOW)/vt_swap.tcl,8_vt)
	@cat $(@D)/reports/8_vt.summary

$(PARTITION)/stamps/9_final: $(PARTITION)/8_vt.odb $(PARTITION_COMMON) $(PARTITION_FLOW)/final.tcl \
		$(PARTITION_FLOW)/routed.tcl flow/lib/extract.tcl flow/lib/markers.tcl FORCE
	$(content_stamp)

$(PARTITION)/9_final.odb: $(PARTITION)/stamps/9_final
	$(call openroad_stage,$(PARTITION_FLOW)/final.tcl,9_final)
	@cat $(@D)/reports/9_final.summary

# GDS
# The partition uses RVT cells and the LVT cells of the post-route ECO. The
# fakeram and fakeregfile macros have abstracts and no layout in the kit, so
# their cells stay empty.
$(PARTITION)/9_final.gds: $(PARTITION)/9_final.odb flow/lib/stream_gds.py
	@rm -f $@
	$(KLAYOUT_PYTHON) flow/lib/stream_gds.py --tech $(ASAP7_KLAYOUT_TECH) --def $(PARTITION)/9_final.def \
	  --top wcb_partition --lef $(ASAP7_TECH_LEF) $(ASAP7_RVT_LEF) $(ASAP7_LVT_LEF) $(ASAP7_SLVT_LEF) $(PARTITION_MACRO_LEFS) \
	  --gds $(ASAP7_RVT_GDS) $(ASAP7_LVT_GDS) $(ASAP7_SLVT_GDS) --allow-empty 'fakeram.*|fakeregfile.*' --out $@ > $(@D)/logs/9_gds.log 2>&1 || \
	  { tail -n 20 $(@D)/logs/9_gds.log; exit 1; }
	@tail -n 1 $(@D)/logs/9_gds.log

# CHECKS
# The floorplan check fails on every item that it misses. The target lets a
# run through only when utilization is its one failing item and the pending
# list keeps the partition_utilization row for that miss.
PENDING_LIST ?= signoff/pending
FLOORPLAN_LOG ?= $(PARTITION)/reports/floorplan_check_$(basename $(notdir $(PARTITION_DB))).log

partition-check: $(PARTITION_DB)
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	@if PARTITION_DB=$(PARTITION_DB) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_partition_floorplan.tcl \
	    2>&1 | tee $(FLOORPLAN_LOG); then \
	  exit 0; \
	fi; \
	failed=$$(sed -n 's/^failed items: //p' $(FLOORPLAN_LOG)); \
	if [ "$$failed" != utilization ]; then \
	  echo "partition-check FAIL: $${failed:-the floorplan check stopped before its end}"; exit 1; \
	fi; \
	if ! grep -q '^partition_utilization[[:space:]]' $(PENDING_LIST); then \
	  echo "partition-check FAIL: utilization is outside the band and $(PENDING_LIST) has no partition_utilization row"; \
	  exit 1; \
	fi; \
	echo "partition-check: utilization FAILED, the only failing item; accepted as the listed miss partition_utilization of $(PENDING_LIST)"

# The damaged copy must fail the floorplan check and the target. A crowded
# copy, whose only fault is its utilization, must fail the target when the
# pending list lacks the partition_utilization row, and pass it with the row.
FLOORPLAN_BAD := $(PARTITION)/tests

partition-check-bad: $(PARTITION)/5_dpl.odb
	@mkdir -p $(FLOORPLAN_BAD)
	PARTITION_DB=$(PARTITION)/5_dpl.odb BAD_DB=$(FLOORPLAN_BAD)/bad_floorplan.odb \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit tests/cases/partition_floorplan_bad.tcl \
	  > $(FLOORPLAN_BAD)/bad_floorplan_make.log 2>&1
	@if PARTITION_DB=$(FLOORPLAN_BAD)/bad_floorplan.odb $(OPENROAD) -no_init -threads $(THREADS) \
	    -exit scripts/check_partition_floorplan.tcl > $(FLOORPLAN_BAD)/bad_floorplan_check.log 2>&1; then \
	  echo "the floorplan check passed a damaged floorplan"; exit 1; \
	fi
	@grep "^FAIL" $(FLOORPLAN_BAD)/bad_floorplan_check.log
	@for item in macro_orientation keep_out pin_order scan_chains; do \
	  grep -q "^FAIL $$item" $(FLOORPLAN_BAD)/bad_floorplan_check.log || \
	    { echo "the floorplan check missed the damaged $$item"; exit 1; }; \
	done
	@if $(MAKE) --no-print-directory partition-check PARTITION_DB=$(FLOORPLAN_BAD)/bad_floorplan.odb \
	    FLOORPLAN_LOG=$(FLOORPLAN_BAD)/bad_floorplan_target.log > $(FLOORPLAN_BAD)/bad_floorplan_target.out 2>&1; then \
	  echo "partition-check passed a damaged floorplan"; exit 1; \
	fi
	@grep "^partition-check FAIL" $(FLOORPLAN_BAD)/bad_floorplan_target.out
	PARTITION_DB=$(PARTITION)/5_dpl.odb BAD_DB=$(FLOORPLAN_BAD)/crowded.odb \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit tests/cases/partition_floorplan_crowded.tcl \
	  > $(FLOORPLAN_BAD)/crowded_make.log 2>&1
	@grep "^added" $(FLOORPLAN_BAD)/crowded_make.log
	@grep -v '^partition_utilization[[:space:]]' $(PENDING_LIST) > $(FLOORPLAN_BAD)/pending_without_row
	@{ cat $(FLOORPLAN_BAD)/pending_without_row; \
	  echo "partition_utilization       the crowded copy of the floorplan check's damaged cases"; } > $(FLOORPLAN_BAD)/pending_with_row
	@if $(MAKE) --no-print-directory partition-check PARTITION_DB=$(FLOORPLAN_BAD)/crowded.odb \
	    PENDING_LIST=$(FLOORPLAN_BAD)/pending_without_row FLOORPLAN_LOG=$(FLOORPLAN_BAD)/crowded_check.log \
	    > $(FLOORPLAN_BAD)/crowded_without_row.out 2>&1; then \
	  echo "partition-check passed a utilization miss without its pending row"; exit 1; \
	fi
	@grep "^failed items: utilization$$" $(FLOORPLAN_BAD)/crowded_check.log || \
	  { echo "the crowded copy failed more than its utilization"; exit 1; }
	@grep "^partition-check FAIL" $(FLOORPLAN_BAD)/crowded_without_row.out
	@$(MAKE) --no-print-directory partition-check PARTITION_DB=$(FLOORPLAN_BAD)/crowded.odb \
	    PENDING_LIST=$(FLOORPLAN_BAD)/pending_with_row FLOORPLAN_LOG=$(FLOORPLAN_BAD)/crowded_check.log \
	    > $(FLOORPLAN_BAD)/crowded_with_row.out 2>&1 || \
	  { tail -n 3 $(FLOORPLAN_BAD)/crowded_with_row.out; echo "partition-check refused a listed utilization miss"; exit 1; }
	@tail -n 1 $(FLOORPLAN_BAD)/crowded_with_row.out
	@echo "the floorplan check and partition-check failed the damaged floorplan and the unlisted utilization miss, as they must"

partition-early: $(PARTITION_DB)
	$(SIGNOFF) run signoff/wcb_partition.toml --early $(PARTITION_DB) --out build/signoff/early_partition

ci-partition: partition-place partition-check partition-check-bad partition-early metal-gaps-bad router-markers-bad
ci-strands: ci-partition

partition-clean:
	rm -rf $(PARTITION)
