SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# TOOLS
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
SIGNOFF ?= signoff
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
# The partition's layout stages, its ECO and split reroutes among them, run
# at THREADS (FLOW_THREADS in the stage's environment); a stage's stamp
# records the count, so another count lays the partition out again. CI's
# strand sets 6.
THREADS := 12

export FLOW_HOME

# KIT FILES
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LEF_DIR := $(ASAP7_DIR)/lef
ASAP7_TECH_LEF := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
ASAP7_RVT_LEF := $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
ASAP7_RVT_GDS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
ASAP7_LVT_LEF := $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
ASAP7_LVT_GDS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
ASAP7_SLVT_LEF := $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
ASAP7_SLVT_GDS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
ASAP7_KLAYOUT_TECH := $(ASAP7_DIR)/KLayout/asap7.lyt

.PHONY: help ci FORCE
FORCE:

help:
	@echo "partition-synth partition-floorplan partition-pdn partition-gpl partition-place"
	@echo "partition-check partition-check-bad partition-early ci-partition partition-clean"

# STAGE MACROS
# RTL file list of a design description
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# A stamp holds the checksums of a stage's inputs and the settings that make
# passes to it. It is rewritten only when they change, so a stage reruns when
# an input changes by content, not by date.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call openroad_stage,script,log name): run one stage, keep its log and time
define openroad_stage
	@mkdir -p $(@D)/logs
	@rm -f $@
	@echo "== $(2)"
	@start=$$(date +%s); \
	if ! FLOW_THREADS=$(THREADS) $(OPENROAD) -no_init -threads $(THREADS) -exit $(1) > $(@D)/logs/$(2).log 2>&1; then \
	  tail -n 40 $(@D)/logs/$(2).log; echo "$(2) failed, log in $(@D)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt
endef

# LEVELS
include $(sort $(wildcard flow/*/rules.mk)) $(wildcard model/rules.mk tests/rules.mk scripts/rules.mk)

# FUNCTION CHECKS
# Each signoff run gets its own folder, because a run empties its folder first.
.PHONY: bench-partition bench-top
bench-partition:
	$(SIGNOFF) run signoff/wcb_partition.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench_partition -j 4

bench-top:
	$(SIGNOFF) run signoff/beckum_wcb.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench_top -j 4

ci-strands: bench-partition bench-top

# The top's early run reads the partition's views, written from the placed
# partition that ci-partition has just built.
.PHONY: ci-top
ci-top: ci-partition
	$(MAKE) top-views
	$(MAKE) top-early

ci-strands: ci-top

# CI runs its three strands side by side: the partition's flow to detailed
# placement and the top's early run (6 threads), and each level's bench and
# mutants (4 jobs each), 14 of the machine's 15 cores. Each strand's output
# is printed whole when it ends.
.PHONY: ci-strands
ci:
	$(MAKE) -j 3 --output-sync=target THREADS=6 ci-strands

# FULL SIGN-OFF
# Both levels are rebuilt to GDS, the partition is signed off before the top
# reads its views, and the project's own checks follow. A failing level does
# not stop the rest, so every check gets its figure; the target fails at the
# end if anything failed. The top's GDS comes with its LEF and Liberty views.
.PHONY: signoff signoff-partition signoff-top signoff-checks signoff-scan
signoff-partition: $(PARTITION)/9_final.gds
	$(SIGNOFF) run signoff/wcb_partition.toml

signoff-top:
	$(MAKE) PARTITION_VIEW_SOURCE=build/wcb_partition/9_final.odb top-views
	$(MAKE) PARTITION_VIEW_SOURCE=build/wcb_partition/9_final.odb top-gds
	$(SIGNOFF) run signoff/beckum_wcb.toml

# The clock tree, ECO, split and swap stages change the scan nets after
# placement, so the shift simulations of both levels and the floorplan
# check, which traces the partition's chains, read the final databases here.
# CI checks only the placed partition.
FINAL_PARTITION_DB ?= $(PARTITION)/9_final.odb
FINAL_TOP_DB ?= $(TOP)/9_final.odb

signoff-scan:
	$(MAKE) -k SCAN_DB=$(FINAL_PARTITION_DB) PARTITION_SCAN_DB=$(FINAL_PARTITION_DB) TOP_SCAN_DB=$(FINAL_TOP_DB) \
	  PARTITION_DB=$(FINAL_PARTITION_DB) scan-sim scan-sim-top partition-check

signoff-checks: xcheck signoff-scan checks

signoff:
	$(MAKE) -k signoff-partition signoff-top signoff-checks
