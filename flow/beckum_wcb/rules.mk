TOP := build/beckum_wcb
TOP_FLOW := flow/beckum_wcb
TOP_RTL := $(call design_files,designs/beckum_wcb.json)
# The top's stages run at the make's THREADS, as the partition's do.
TOP_THREADS := $(THREADS)
PARTITION_VIEWS := build/wcb_partition/views
TOP_VIEWS := $(PARTITION_VIEWS)/wcb_partition.lef $(PARTITION_VIEWS)/wcb_partition_SS.lib \
	$(PARTITION_VIEWS)/wcb_partition_FF.lib $(PARTITION_VIEWS)/wcb_partition_TT.lib

# Every physical stage reads the partition's views, so their content is an
# input of each stage.
TOP_COMMON := $(TOP_FLOW)/setup.tcl flow/lib/platform.tcl flow/lib/design.tcl \
	flow/lib/report.tcl constraints/beckum_wcb.sdc $(TOP_VIEWS)
TOP_DB ?= $(TOP)/5_dpl.odb
TOP_VIEW_SOURCE ?= 9_final
TOP_HANDOFF := $(TOP)/views
TOP_HANDOFF_VIEWS := $(TOP_HANDOFF)/beckum_wcb.lef $(TOP_HANDOFF)/beckum_wcb_SS.lib \
	$(TOP_HANDOFF)/beckum_wcb_TT.lib $(TOP_HANDOFF)/beckum_wcb_FF.lib

# The partition's views come from its most advanced database that exists,
# or from the one named on the command line (PARTITION_VIEW_SOURCE=...).
# That database is hashed into the stamp but is no prerequisite, so building
# the partition is left to its own targets.
PARTITION_VIEW_SOURCE ?= $(firstword $(wildcard build/wcb_partition/9_final.odb build/wcb_partition/5_dpl.odb \
	build/wcb_partition/4_gpl.odb build/wcb_partition/3_pdn.odb build/wcb_partition/2_floorplan.odb))

.PHONY: top-synth top-views top-floorplan top-pdn top-gpl top-place top-tracks top-tracks-bad \
	top-cts top-grt top-route top-eco top-final top-gds top-handoff-views \
	top-early top-clean

top-synth: $(TOP)/1_synth.v
top-views: $(TOP_VIEWS)
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-gpl: $(TOP)/4_gpl.odb
top-place: $(TOP)/5_dpl.odb
top-cts: $(TOP)/6_cts.odb
top-grt: $(TOP)/7_grt.odb
top-route: $(TOP)/8_drt.odb
top-eco: $(TOP)/8_vt.odb
top-final: $(TOP)/9_final.odb
top-gds: $(TOP)/9_final.gds $(TOP_HANDOFF_VIEWS)
top-handoff-views: $(TOP_HANDOFF_VIEWS)

# STAGE MACROS
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(TOP_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call top_stage,script,log name)
define top_stage
	@mkdir -p $(TOP)/logs
	@rm -f $@
	@echo "== top $(2)"
	@start=$$(date +%s); \
	if ! FLOW_THREADS=$(TOP_THREADS) $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit $(1) > $(TOP)/logs/$(2).log 2>&1; then \
	  rm -f $@; tail -n 40 $(TOP)/logs/$(2).log; echo "$(2) failed, log in $(TOP)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TOP)/logs/times.txt
endef

# SYNTHESIS
# The partition is a black box here, so the netlist needs nothing from the
# partition's flow.
$(TOP)/stamps/1_synth: designs/beckum_wcb.json $(TOP_RTL) flow/synth/synth.tcl \
		$(TOP_FLOW)/synth.tcl $(TOP_FLOW)/setup.tcl flow/lib/platform.tcl FORCE
	$(top_stamp)

$(TOP)/1_synth.v: $(TOP)/stamps/1_synth
	@mkdir -p $(@D)/logs
	@rm -f $@
	@echo "== top 1_synth"
	@start=$$(date +%s); \
	if ! FLOW_SETUP=$(TOP_FLOW)/setup.tcl RTL_FILES="$(TOP_RTL)" \
	    $(YOSYS) -c $(TOP_FLOW)/synth.tcl > $(@D)/logs/1_synth.log 2>&1; then \
	  tail -n 40 $(@D)/logs/1_synth.log; echo "1_synth failed, log in $(@D)/logs/1_synth.log"; exit 1; \
	fi; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt
	@cat $(@D)/reports/synth_cells.txt

# PARTITION VIEWS
# The source database is copied first, so that a partition run that rewrites
# it meanwhile cannot be read half written.
$(TOP)/stamps/views: $(TOP_FLOW)/partition_views.tcl flow/wcb_partition/setup.tcl flow/wcb_partition/routed.tcl flow/lib/platform.tcl \
		flow/lib/design.tcl flow/lib/views.tcl constraints/wcb_partition.sdc FORCE
	@if [ -z "$(PARTITION_VIEW_SOURCE)" ]; then echo "no partition database yet: run make partition-floorplan"; exit 1; fi
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(PARTITION_VIEW_SOURCE); echo "threads $(TOP_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PARTITION_VIEWS)/wcb_partition.lef: $(TOP)/stamps/views
	@mkdir -p $(TOP)/partition_snapshot $(TOP)/logs
	@if [ "$(abspath $(PARTITION_VIEW_SOURCE))" != "$(abspath $(TOP)/partition_snapshot/$(notdir $(PARTITION_VIEW_SOURCE)))" ]; then \
	  cp $(PARTITION_VIEW_SOURCE) $(TOP)/partition_snapshot/; fi
	@for view in lef ss ff tt; do \
	  echo "== partition view $$view from $(notdir $(PARTITION_VIEW_SOURCE))"; \
	  if ! PARTITION_VIEW=$$view PARTITION_VIEW_SOURCE=$(basename $(notdir $(PARTITION_VIEW_SOURCE))) \
	      PARTITION_SNAPSHOT=$(TOP)/partition_snapshot \
	      $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/partition_views.tcl \
	      > $(TOP)/logs/views_$$view.log 2>&1; then \
	    tail -n 20 $(TOP)/logs/views_$$view.log; exit 1; \
	  fi; \
	done
	@if [ "$(basename $(notdir $(PARTITION_VIEW_SOURCE)))" = 9_final ]; then \
	  cp build/wcb_partition/9_final.v $(PARTITION_VIEWS)/wcb_partition.v; \
	  cp constraints/wcb_partition.sdc $(PARTITION_VIEWS)/wcb_partition.sdc; \
	fi
	@touch $@

$(PARTITION_VIEWS)/wcb_partition_SS.lib $(PARTITION_VIEWS)/wcb_partition_FF.lib \
		$(PARTITION_VIEWS)/wcb_partition_TT.lib: $(PARTITION_VIEWS)/wcb_partition.lef
	@test -f $@

# PHYSICAL STAGES
$(TOP)/stamps/2_floorplan: $(TOP)/1_synth.v $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl \
		flow/scan/insert.tcl FORCE
	$(top_stamp)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/2_floorplan
	$(call top_stage,$(TOP_FLOW)/floorplan.tcl,2_floorplan)

$(TOP)/stamps/3_pdn: $(TOP)/2_floorplan.odb $(TOP_COMMON) $(TOP_FLOW)/pdn.tcl FORCE
	$(top_stamp)

$(TOP)/3_pdn.odb: $(TOP)/stamps/3_pdn
	$(call top_stage,$(TOP_FLOW)/pdn.tcl,3_pdn)

$(TOP)/stamps/4_gpl: $(TOP)/3_pdn.odb $(TOP_COMMON) $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/scan_stitch.tcl FORCE
	$(top_stamp)

$(TOP)/4_gpl.odb: $(TOP)/stamps/4_gpl
	$(call top_stage,$(TOP_FLOW)/global_place.tcl,4_gpl)
	@cat $(TOP)/reports/4_gpl.summary

$(TOP)/stamps/5_dpl: $(TOP)/4_gpl.odb $(TOP_COMMON) $(TOP_FLOW)/detail_place.tcl flow/scan/enable_tree.tcl FORCE
	$(top_stamp)

$(TOP)/5_dpl.odb: $(TOP)/stamps/5_dpl
	$(call top_stage,$(TOP_FLOW)/detail_place.tcl,5_dpl)
	@cat $(TOP)/reports/5_dpl.summary $(TOP)/reports/5_dpl_func.summary

$(TOP)/stamps/6_cts: $(TOP)/5_dpl.odb $(TOP_COMMON) $(TOP_FLOW)/cts.tcl FORCE
	$(top_stamp)

$(TOP)/6_cts.odb: $(TOP)/stamps/6_cts
	$(call top_stage,$(TOP_FLOW)/cts.tcl,6_cts)
	@cat $(TOP)/reports/6_cts.summary $(TOP)/reports/6_cts_func.summary

$(TOP)/stamps/7_grt: $(TOP)/6_cts.odb $(TOP_COMMON) $(TOP_FLOW)/global_route.tcl FORCE
	$(top_stamp)

$(TOP)/7_grt.odb: $(TOP)/stamps/7_grt
	$(call top_stage,$(TOP_FLOW)/global_route.tcl,7_grt)
	@cat $(TOP)/reports/7_grt.summary $(TOP)/reports/7_grt_func.summary

$(TOP)/stamps/8_drt: $(TOP)/7_grt.odb $(TOP_COMMON) $(TOP_FLOW)/detail_route.tcl flow/lib/extract.tcl FORCE
	$(top_stamp)

$(TOP)/8_drt.odb: $(TOP)/stamps/8_drt
	$(call top_stage,$(TOP_FLOW)/detail_route.tcl,8_drt)
	@cat $(TOP)/reports/8_drt.summary

# POST-ROUTE ECO: new cells on the routed layout, their nets routed again.
$(TOP)/stamps/8_eco: $(TOP)/8_drt.odb $(TOP_COMMON) $(TOP_FLOW)/eco.tcl flow/lib/extract.tcl \
		flow/lib/eco.tcl FORCE
	$(top_stamp)

$(TOP)/8_eco.odb: $(TOP)/stamps/8_eco
	$(call top_stage,$(TOP_FLOW)/eco.tcl,8_eco)
	@cat $(TOP)/reports/8_eco.summary $(TOP)/reports/8_eco_func.summary

# THRESHOLD-VOLTAGE SWAPS: setup on the ECO's extracted layout.
$(TOP)/stamps/8_vt: $(TOP)/8_eco.odb $(TOP_COMMON) $(TOP_FLOW)/vt_swap.tcl flow/lib/extract.tcl \
		flow/lib/vt_swap.tcl FORCE
	$(top_stamp)

$(TOP)/8_vt.odb: $(TOP)/stamps/8_vt
	$(call top_stage,$(TOP_FLOW)/vt_swap.tcl,8_vt)
	@cat $(TOP)/reports/8_vt.summary $(TOP)/reports/8_vt_func.summary

$(TOP)/stamps/9_final: $(TOP)/8_vt.odb $(TOP_COMMON) $(TOP_FLOW)/final.tcl flow/lib/extract.tcl flow/lib/markers.tcl FORCE
	$(top_stamp)

$(TOP)/9_final.odb: $(TOP)/stamps/9_final
	$(call top_stage,$(TOP_FLOW)/final.tcl,9_final)
	@cat $(TOP)/reports/9_final.summary

# GDS
# The partitions' layout comes from their own GDS.
$(TOP)/9_final.gds: $(TOP)/9_final.odb build/wcb_partition/9_final.gds flow/lib/stream_gds.py
	@rm -f $@
	$(KLAYOUT_PYTHON) flow/lib/stream_gds.py --tech $(ASAP7_KLAYOUT_TECH) --def $(TOP)/9_final.def \
	  --top beckum_wcb --lef $(ASAP7_TECH_LEF) $(ASAP7_RVT_LEF) $(ASAP7_LVT_LEF) $(ASAP7_SLVT_LEF) $(PARTITION_VIEWS)/wcb_partition.lef \
	  --gds $(ASAP7_RVT_GDS) $(ASAP7_LVT_GDS) $(ASAP7_SLVT_GDS) build/wcb_partition/9_final.gds --allow-empty 'fakeram.*|fakeregfile.*' \
	  --out $@ > $(TOP)/logs/9_gds.log 2>&1 || { tail -n 20 $(TOP)/logs/9_gds.log; exit 1; }
	@tail -n 1 $(TOP)/logs/9_gds.log

# HAND-OFF VIEWS
# The top's abstract and one Liberty view per corner, each corner in a
# session of its own, from the final database with the final stage's SPEF.
# TOP_VIEW_SOURCE names another stage, such as 5_dpl with placement
# estimates. From the final database the netlist, SPEF and SDC are copied
# beside them.
$(TOP)/stamps/handoff_views: $(TOP)/$(TOP_VIEW_SOURCE).odb $(TOP_FLOW)/views.tcl flow/lib/views.tcl \
		$(TOP_COMMON) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "source $(TOP_VIEW_SOURCE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_HANDOFF)/beckum_wcb.lef: $(TOP)/stamps/handoff_views
	@mkdir -p $(@D) $(TOP)/logs
	@rm -f $(TOP_HANDOFF_VIEWS)
	@for view in lef ss tt ff; do \
	  echo "== top view $$view from $(TOP_VIEW_SOURCE)"; \
	  start=$$(date +%s); \
	  if ! TOP_VIEW=$$view TOP_VIEW_SOURCE=$(TOP_VIEW_SOURCE) \
	      $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/views.tcl \
	      > $(TOP)/logs/handoff_$$view.log 2>&1; then \
	    tail -n 20 $(TOP)/logs/handoff_$$view.log; rm -f $(TOP_HANDOFF_VIEWS); exit 1; \
	  fi; \
	  echo "handoff_$$view $$(( $$(date +%s) - start )) s" >> $(TOP)/logs/times.txt; \
	done
	@if [ "$(TOP_VIEW_SOURCE)" = 9_final ]; then \
	  cp $(TOP)/9_final.v $(TOP)/9_final.spef $(@D)/; \
	  cp constraints/beckum_wcb.sdc $(@D)/; \
	fi
	@for corner in SS TT FF; do \
	  echo "beckum_wcb_$$corner.lib: $$(grep -c 'timing() {' $(TOP_HANDOFF)/beckum_wcb_$$corner.lib) timing groups"; \
	done
	@touch $@

$(TOP_HANDOFF)/beckum_wcb_SS.lib $(TOP_HANDOFF)/beckum_wcb_TT.lib $(TOP_HANDOFF)/beckum_wcb_FF.lib: \
		$(TOP_HANDOFF)/beckum_wcb.lef
	@test -f $@

# SPINE TRACKS
top-tracks: $(TOP)/3_pdn.odb
	SPINE_DB=$(TOP)/3_pdn.odb SPINE_REPORT=$(TOP)/reports/spine_tracks.rpt \
	  $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit scripts/count_spine_tracks.tcl

# With the spine held to the plan's 15 um band alone, its tracks cannot carry
# the buses, and the count must fail.
top-tracks-bad: $(TOP)/3_pdn.odb
	@mkdir -p $(TOP)/tests
	@if SPINE_DB=$(TOP)/3_pdn.odb SPINE_NORTH_BAND=0 SPINE_BAND_HEIGHT=15 SPINE_REPORT=$(TOP)/tests/spine_tracks_bad.rpt \
	    $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit scripts/count_spine_tracks.tcl \
	    > $(TOP)/tests/spine_tracks_bad.log 2>&1; then \
	  echo "the track count passed a 15 um spine without the partitions' north band"; exit 1; \
	fi
	@grep "^FAIL" $(TOP)/tests/spine_tracks_bad.log
	@echo "the track count failed the 15 um band-only spine, as it must"

# EARLY SIGN-OFF
top-early: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/beckum_wcb.toml --early $(TOP)/1_synth.v --out build/signoff/early_top

top-clean:
	rm -rf $(TOP) $(PARTITION_VIEWS)
