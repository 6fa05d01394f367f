# Cutter-WDU build

NUM_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_WORK ?= build/flow
FLOW_HOME ?= /opt/orfs/flow

# RTL, in the order that design.json gives, else the package first
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
else
RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))"

# Run an OpenROAD script in the flow's environment. pipefail keeps its exit
# status, which the flow's own recipe loses in a pipe to tee.
ORFS_SCRIPT = $(ORFS) SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c" run

STAGE_DIR = $(FLOW_WORK)/results/ihp-sg13g2/cutter_wdu/$(FLOW_VARIANT)
SYNTH_DB = $(STAGE_DIR)/1_synth.odb
FLOORPLAN_DB = $(STAGE_DIR)/2_floorplan.odb
PLACE_DB = $(STAGE_DIR)/3_3_place_gp.odb

SDC_FILES = $(wildcard constraints/*.sdc)

# what the checks read; the defaults are the placed database and every mode
CHECK_DB ?= $(abspath $(PLACE_DB))
MODE_SDCS ?= constraints/cutter_wdu.sdc constraints/func.sdc constraints/shift.sdc

.PHONY: all synth floorplan place detail-place cts grt route final ci-flow check-constraints check-macros check-supply check-floorplan place-timing place-png clean-flow

all: place

# Each stage depends on a stamp that holds the hash of its own inputs. The
# stamp is rewritten only when that hash changes, so a stage is redone when
# the content of its inputs changes, not their dates.
STAMPS = $(FLOW_WORK)/stamps
COMMON_INPUTS = flow/config.mk

define stage_stamp
$(STAMPS)/$(1).stamp: FORCE
	@mkdir -p $(STAMPS)
	@cat $(COMMON_INPUTS) $(2) | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call stage_stamp,synth,$(RTL_FILES) $(SDC_FILES) flow/settings/synth.mk flow/synth_keep.tcl))
$(eval $(call stage_stamp,floorplan,flow/settings/floorplan.mk flow/outline.tcl flow/floorplan.tcl flow/macro_place.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl))
$(eval $(call stage_stamp,place,flow/settings/place.mk flow/layer_rc.tcl flow/pins.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/connect_supplies.tcl))
$(eval $(call stage_stamp,cts,flow/settings/cts.mk flow/post_cts.tcl flow/reset_arcs.tcl flow/reset_repair.tcl))
$(eval $(call stage_stamp,route,flow/settings/route.mk flow/global_route.tcl flow/sram_diodes.tcl flow/connect_supplies.tcl))
$(eval $(call stage_stamp,route_repair,flow/settings/route.mk flow/extract.tcl flow/route_repair.tcl flow/sram_diodes.tcl flow/route_detail.tcl))

# synthesis
synth: $(SYNTH_DB)

$(SYNTH_DB): $(STAMPS)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth

# floorplan: notch, scan flops, SRAMs and power grid
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_DB) $(STAMPS)/floorplan.stamp
	$(ORFS) do-floorplan

# placement: pins, global placement and scan stitching
place: $(PLACE_DB)

$(PLACE_DB): $(FLOORPLAN_DB) $(STAMPS)/place.stamp
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# detailed placement: resizing and legalization
DETAIL_PLACE_DB = $(STAGE_DIR)/3_place.odb

detail-place: $(DETAIL_PLACE_DB)

$(DETAIL_PLACE_DB): $(PLACE_DB)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree, then the constraints again and timing repair
CTS_DB = $(STAGE_DIR)/4_cts.odb

cts: $(CTS_DB)

$(CTS_DB): $(DETAIL_PLACE_DB) $(STAMPS)/cts.stamp
	$(ORFS) do-cts
	$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/reset_repair.tcl RUN_LOG_NAME_STEM=4_2_reset_repair

# global route with repair
GRT_DB = $(STAGE_DIR)/5_1_grt.odb

grt: $(GRT_DB)

$(GRT_DB): $(CTS_DB) $(STAMPS)/route.stamp
	$(ORFS) do-5_1_grt

# detailed route
DRT_DB = $(STAGE_DIR)/5_2_drt.odb

$(DRT_DB): $(GRT_DB)
	$(ORFS) do-5_2_route
	mv $(STAGE_DIR)/5_2_route.odb $@

# Repair on the routed layout with sign-off parasitics: extraction, repair
# and the incremental route each in a session of their own
REPAIR_IN_DB ?= $(DRT_DB)
REPAIR_OUT_DB ?= $(STAGE_DIR)/5_2_route.odb
REPAIR_DIR ?= $(STAGE_DIR)/route_repair

ROUTE_EXTRACT = $(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl

.PHONY: route-repair
route-repair:
	$(ROUTE_EXTRACT) RUN_LOG_NAME_STEM=5_2_extract_before \
		EXTRACT_DB=$(abspath $(REPAIR_IN_DB)) EXTRACT_DIR=$(abspath $(REPAIR_DIR))/before
	$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair \
		REPAIR_IN_DB=$(abspath $(REPAIR_IN_DB)) REPAIR_OUT_DB=$(abspath $(REPAIR_DIR))/repaired.odb \
		EXTRACT_DIR=$(abspath $(REPAIR_DIR))/before
	cp $(REPAIR_DIR)/repaired.odb $(STAGE_DIR)/5_2_repaired.odb
	$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/route_detail.tcl RUN_LOG_NAME_STEM=5_2_reroute \
		ROUTE_IN_DB=$(abspath $(STAGE_DIR))/5_2_repaired.odb ROUTE_OUT_DB=$(abspath $(REPAIR_OUT_DB))

$(REPAIR_OUT_DB): $(DRT_DB) $(STAMPS)/route_repair.stamp
	$(MAKE) --no-print-directory route-repair

# fill cells
ROUTE_DB = $(STAGE_DIR)/5_route.odb

route: $(ROUTE_DB)

$(ROUTE_DB): $(REPAIR_OUT_DB)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, report and GDS
FINAL_DB = $(STAGE_DIR)/6_final.odb

final: $(FINAL_DB)

$(FINAL_DB): $(ROUTE_DB)
	$(ORFS) do-finish do-gds
	$(MAKE) --no-print-directory routed-timing

# The flow's last figures, from an extraction with sign-off's rules at each
# corner
ROUTED_DIR = $(STAGE_DIR)/signoff_rc

.PHONY: routed-timing
routed-timing:
	$(ROUTE_EXTRACT) RUN_LOG_NAME_STEM=6_extract \
		EXTRACT_DB=$(abspath $(FINAL_DB)) EXTRACT_DIR=$(abspath $(ROUTED_DIR))
	@for sdc in constraints/func.sdc constraints/shift.sdc; do \
		for corner in slow fast; do \
			$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl CORNERS=$$corner \
				RUN_LOG_NAME_STEM=6_routed_timing_$$(basename $$sdc .sdc)_$$corner \
				TIMING_DB=$(abspath $(FINAL_DB)) TIMING_SDC=$(CURDIR)/$$sdc TIMING_CORNER=$$corner \
				EXTRACT_DIR=$(abspath $(ROUTED_DIR)) || exit 1; \
		done; \
	done
	@grep -h "^routed_timing:" $(FLOW_WORK)/logs/ihp-sg13g2/cutter_wdu/$(FLOW_VARIANT)/6_routed_timing_*.log

# Density fill on the final GDS of a revision (stage folder, variant, mode
# SDC). The fill lies in the GDS only: the database and sign-off's
# parasitics have none. It keeps clear of the nets whose pins come within
# FILL_SLEW_MARGIN of the transition limit without fill.
$(eval $(call stage_stamp,fill,flow/fill.py flow/fill_nets.tcl flow/extract.tcl flow/outline.tcl))
FILL_NOTCH = $(shell echo 'source flow/outline.tcl; puts "$$outline::notch_x $$outline::notch_y"' | tclsh)
# The margin is flow/fill_nets.tcl's own (0.30) unless given here.
FILL_SLEW_MARGIN ?=

define fill_gds
$(1)/6_filled.gds: $(1)/6_final.odb $(STAMPS)/fill.stamp
	mkdir -p $(1)/fill
	$(ORFS_SCRIPT) FLOW_VARIANT=$(2) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=6_fill_nets_extract \
		EXTRACT_DB=$(abspath $(1))/6_final.odb EXTRACT_DIR=$(abspath $(1))/fill/rc
	$(ORFS_SCRIPT) FLOW_VARIANT=$(2) RUN_SCRIPT=$(CURDIR)/flow/fill_nets.tcl RUN_LOG_NAME_STEM=6_fill_nets CORNERS=slow \
		TIMING_DB=$(abspath $(1))/6_final.odb TIMING_SDC=$(CURDIR)/$(3) EXTRACT_DIR=$(abspath $(1))/fill/rc \
		FILL_SLEW_MARGIN=$(FILL_SLEW_MARGIN) FILL_NETS=$(abspath $(1))/fill/nets.txt
	klayout -zz -r flow/fill.py -rd input=$(1)/6_final.gds -rd output=$(1)/fill/filled.gds \
		-rd notch="$$(FILL_NOTCH)" -rd report=$(1)/fill/density.txt -rd shapes=$(1)/fill/metal_fill.txt \
		-rd nets=$(1)/fill/nets.txt -rd def=$(1)/6_final.def
	mv $(1)/fill/filled.gds $$@
endef

FILLED_GDS = $(STAGE_DIR)/6_filled.gds
$(eval $(call fill_gds,$(STAGE_DIR),$(FLOW_VARIANT),constraints/func.sdc))

.PHONY: fill fill-timing
fill: $(FILLED_GDS)

# Timing with the metal fill extracted as grounded wires, an upper bound on
# its coupling, beside the timing without fill
FILL_RC_DIR = $(STAGE_DIR)/fill_rc

fill-timing: $(FILLED_GDS)
	$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/fill_parasitics.tcl RUN_LOG_NAME_STEM=6_fill_extract \
		EXTRACT_DB=$(abspath $(FINAL_DB)) FILL_SHAPES=$(abspath $(STAGE_DIR))/fill/metal_fill.txt \
		EXTRACT_DIR=$(abspath $(FILL_RC_DIR))
	@for sdc in constraints/func.sdc constraints/shift.sdc; do \
		for corner in slow fast; do \
			$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl CORNERS=$$corner \
				RUN_LOG_NAME_STEM=6_fill_timing_$$(basename $$sdc .sdc)_$$corner \
				TIMING_DB=$(abspath $(FINAL_DB)) TIMING_SDC=$(CURDIR)/$$sdc TIMING_CORNER=$$corner \
				EXTRACT_DIR=$(abspath $(FILL_RC_DIR)) || exit 1; \
		done; \
	done
	scripts/fill_timing.sh $(FLOW_WORK)/logs/ihp-sg13g2/cutter_wdu/$(FLOW_VARIANT)

# checks on the placed database
check-constraints:
	@for sdc in $(MODE_SDCS); do \
		echo "check-constraints: $$sdc"; \
		$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl \
			RUN_LOG_NAME_STEM=check_constraints_$$(basename $$sdc .sdc) \
			CHECK_DB=$(CHECK_DB) CHECK_SDC=$$sdc || exit 1; \
	done

check-macros:
	$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/scripts/check_macros.tcl \
		RUN_LOG_NAME_STEM=check_macros CHECK_DB=$(CHECK_DB)

check-supply:
	$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/scripts/check_supply.tcl \
		RUN_LOG_NAME_STEM=check_supply CHECK_DB=$(CHECK_DB)

check-floorplan:
	$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(CHECK_DB)

check-final-floorplan: $(FINAL_DB)
	$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_final_floorplan CHECK_DB=$(abspath $(FINAL_DB)) CHECK_ROUTED=1

# placed timing of one mode (PLACE_SDC), for the run records
PLACE_SDC ?= constraints/func.sdc

place-timing:
	$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl \
		RUN_LOG_NAME_STEM=place_timing_$(basename $(notdir $(PLACE_SDC))) \
		CHECK_DB=$(CHECK_DB) CHECK_SDC=$(PLACE_SDC)

# picture of the placed layout
PLACE_PNG ?= $(STAGE_DIR)/3_3_place_gp.png
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

LAYOUT_NOTCH = $(shell echo 'source flow/outline.tcl; puts "$$outline::notch_x $$outline::notch_y"' | tclsh)

place-png:
	CHECK_DB=$(CHECK_DB) DEF_FILE=$(PLACE_PNG:.png=.def) openroad -no_init -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_png.py -rd def=$(PLACE_PNG:.png=.def) -rd lefs="$(KIT_LEFS)" \
		-rd notch="$(LAYOUT_NOTCH)" -rd title="cutter_wdu placed" -rd png=$(PLACE_PNG)

# picture of the final layout of one revision (LAYOUT_REVISION=base or eco)
# for the README: SRAMs, cells by kind and signal wires, without the supply
LAYOUT_REVISION ?= base
LAYOUT_DEF = $(FLOW_WORK)/results/ihp-sg13g2/cutter_wdu/$(LAYOUT_REVISION)/6_final.def
LAYOUT_PNG ?= build/layout/cutter_wdu_$(LAYOUT_REVISION).png

.PHONY: layout-png
layout-png:
	test -f $(LAYOUT_DEF)
	mkdir -p $(dir $(LAYOUT_PNG))
	klayout -zz -r scripts/layout_png.py -rd def=$(LAYOUT_DEF) -rd lefs="$(KIT_LEFS)" \
		-rd notch="$(LAYOUT_NOTCH)" -rd title="cutter_wdu $(LAYOUT_REVISION)" -rd png=$(LAYOUT_PNG)

# CI: synthesis, floorplan, global placement and legalization, then the
# checks on the legal placement
ci-flow: detail-place
	$(MAKE) --no-print-directory check-constraints check-macros check-supply check-floorplan \
		CHECK_DB=$(abspath $(DETAIL_PLACE_DB))

clean-flow:
	rm -rf $(FLOW_WORK)

# project checks
include model/model.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk

SIGNOFF_CONFIG = signoff/cutter_wdu.toml

.PHONY: ci signoff-function signoff-early

# RTL, testbench, mutants and coverage (from RTL freeze on)
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

signoff-early: $(DETAIL_PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(DETAIL_PLACE_DB)

ci: model-test xcheck antenna-check-test signoff-function ci-flow signoff-early

# Run flow steps by name on the current databases, without remaking earlier
# stages (for example ORFS_TARGETS="do-cts do-5_1_grt").
.PHONY: orfs
orfs:
	$(ORFS) $(ORFS_TARGETS)

# hold and transition ECO on the routed base
include eco/eco.mk

# sign-off: the command on the final layout, then the project's own checks
FINAL_GDS = $(STAGE_DIR)/6_final.gds
FINAL_NETLIST = $(STAGE_DIR)/6_final.v

.PHONY: signoff signoff-command check-final-layout eco-check-final-layout hold-buffers clock-report

check-final-layout: $(FILLED_GDS)
	klayout -zz -r scripts/check_final_layout.py -rd gds=$(FILLED_GDS)

eco-check-final-layout: $(ECO_FILLED_GDS)
	klayout -zz -r scripts/check_final_layout.py -rd gds=$(ECO_FILLED_GDS)

# Antenna ratios on a filled GDS with the SRAMs' own gates and metal, by the
# kit's antenna deck with each diode counted only from the metal that joins
# it (scripts/check_antennas.py). A run takes half an hour or more.
ANTENNA_THREADS ?= 4
ANTENNA_CHECK = klayout -zz -r scripts/check_antennas.py -rd threads=$(ANTENNA_THREADS)

.PHONY: check-antennas eco-check-antennas antenna-check-test
check-antennas: $(FILLED_GDS)
	$(ANTENNA_CHECK) -rd gds=$(FILLED_GDS) -rd def=$(STAGE_DIR)/6_final.def -rd out=build/antenna/base

eco-check-antennas: $(ECO_FILLED_GDS)
	$(ANTENNA_CHECK) -rd gds=$(ECO_FILLED_GDS) -rd def=$(ECO_DIR)/6_final.def -rd out=build/antenna/eco

# the antenna check on small bad cases
antenna-check-test:
	tests/flow/bad_antennas.sh

hold-buffers: $(FINAL_DB)
	CHECK_DB=$(abspath $(FINAL_DB)) openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

clock-report: $(FINAL_DB)
	@for sdc in constraints/func.sdc constraints/shift.sdc; do \
		$(ORFS_SCRIPT) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
			RUN_LOG_NAME_STEM=clock_report_$$(basename $$sdc .sdc) \
			CHECK_DB=$(abspath $(FINAL_DB)) CHECK_SDC=$$sdc \
			CHECK_SPEF_SLOW=$(abspath $(ROUTED_DIR))/slow.spef CHECK_SPEF_FAST=$(abspath $(ROUTED_DIR))/fast.spef || exit 1; \
	done

# Reset assertion through the flops' clear arcs on a final layout (database,
# parasitics folder, variant, mode SDCs), each mode and corner in a session
# of its own. Every session runs, then any failure fails.
CLEAR_ARC_CORNERS ?= slow fast
CLEAR_ARC_SDCS ?= constraints/func.sdc constraints/shift.sdc

define clear_arc_timing
	@status=0; \
	for sdc in $(4); do \
		for corner in $(CLEAR_ARC_CORNERS); do \
			log_stem=clear_arc_timing_$$(basename $$sdc .sdc)_$$corner; \
			$(ORFS_SCRIPT) FLOW_VARIANT=$(3) RUN_SCRIPT=$(CURDIR)/scripts/clear_arc_timing.tcl CORNERS=$$corner \
				RUN_LOG_NAME_STEM=$$log_stem CHECK_DB=$(abspath $(1)) CHECK_SDC=$(CURDIR)/$$sdc \
				CHECK_CORNER=$$corner CHECK_SPEF=$(abspath $(2))/$$corner.spef >/dev/null || status=1; \
			grep -h "^clear_arc_timing:" $(FLOW_WORK)/logs/ihp-sg13g2/cutter_wdu/$(3)/$$log_stem.log \
				|| { echo "clear_arc_timing: FAIL, no report for $$sdc at $$corner"; status=1; }; \
		done; \
	done; \
	exit $$status
endef

.PHONY: clear-arc-timing
clear-arc-timing: $(FINAL_DB)
	$(call clear_arc_timing,$(FINAL_DB),$(ROUTED_DIR),$(FLOW_VARIANT),$(CLEAR_ARC_SDCS))

# Spare cells of a final database against the placement that created them
SPARES_CHECK = CHECK_REF_DB=$(abspath $(PLACE_DB)) openroad -no_init -no_splash -exit scripts/check_spares.tcl

.PHONY: check-spares
check-spares: $(FINAL_DB)
	CHECK_DB=$(abspath $(FINAL_DB)) $(SPARES_CHECK)

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=

signoff-command: $(FINAL_DB) $(FILLED_GDS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# the ECO revision: the command with its own configuration, and its count
# of added, resized and moved cells
SIGNOFF_ECO_CONFIG = signoff/cutter_wdu_eco.toml

.PHONY: signoff-eco-command
signoff-eco-command: $(ECO_FINAL_DB) $(ECO_FILLED_GDS)
	signoff run $(SIGNOFF_ECO_CONFIG) --out build/signoff/cutter_wdu_eco $(SIGNOFF_ARGS)

# Run every check even when one fails, then fail if any did. The ECO
# revision is built by its own checks, so that a failure there leaves the
# base's checks to run. Each revision's antenna check runs beside the other
# checks once its filled GDS is there, by the command itself rather than
# make, so that no two makes share the stamps; its output is in
# build/antenna/REVISION.log.
signoff: $(FINAL_DB)
	@status=0; base_antennas=; eco_antennas=; mkdir -p build/antenna; \
	for check in signoff-command check-final-floorplan check-final-layout antennas check-spares fill-timing \
		clear-arc-timing hold-buffers clock-report scan-shift xcheck eco signoff-eco-command eco-check-final-layout \
		eco-antennas eco-check-final-floorplan eco-check-spares eco-fill-timing eco-clear-arc-timing scan-shift-eco; do \
		echo "signoff: $$check"; \
		case $$check in \
		antennas) test -f $(FILLED_GDS) && { $(ANTENNA_CHECK) -rd gds=$(FILLED_GDS) -rd def=$(STAGE_DIR)/6_final.def \
			-rd out=build/antenna/base > build/antenna/base.log 2>&1 & base_antennas=$$!; } ;; \
		eco-antennas) test -f $(ECO_FILLED_GDS) && { $(ANTENNA_CHECK) -rd gds=$(ECO_FILLED_GDS) -rd def=$(ECO_DIR)/6_final.def \
			-rd out=build/antenna/eco > build/antenna/eco.log 2>&1 & eco_antennas=$$!; } ;; \
		*) $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; } ;; \
		esac; \
	done; \
	for revision in base eco; do \
		case $$revision in base) pid=$$base_antennas ;; eco) pid=$$eco_antennas ;; esac; \
		if [ -n "$$pid" ] && wait $$pid; then echo "signoff: $$revision antennas passed"; \
		else echo "signoff: $$revision antennas FAILED"; status=1; fi; \
		tail -n 3 build/antenna/$$revision.log 2>/dev/null; \
	done; \
	exit $$status

# hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF of each
# corner and the SDC of each mode, each timing view from a session of its
# own with that corner's parasitics. VIEW_REVISION=eco gives the ECO's.
VIEW_REVISION ?= base
VIEW_DIR = build/views/$(VIEW_REVISION)
VIEW_STAGE = $(FLOW_WORK)/results/ihp-sg13g2/cutter_wdu/$(VIEW_REVISION)
VIEW_SDC_DIR = $(if $(filter eco,$(VIEW_REVISION)),eco,constraints)
KIT_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_VIEW_LIBS = $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
FAST_VIEW_LIBS = $(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)
VIEW_RUN = VIEW_DB=$(abspath $(VIEW_STAGE))/6_final.odb VIEW_DIR=$(VIEW_DIR) \
	openroad -no_init -no_splash -exit scripts/write_views.tcl

.PHONY: views
views:
	test -f $(VIEW_STAGE)/6_final.odb -a -f $(VIEW_STAGE)/6_filled.gds -a -f $(VIEW_STAGE)/signoff_rc/slow.spef -a -f $(VIEW_STAGE)/signoff_rc/fast.spef
	mkdir -p $(VIEW_DIR)
	VIEW_LIBS="$(SLOW_VIEW_LIBS)" VIEW_CORNER=slow VIEW_SPEF=$(VIEW_STAGE)/signoff_rc/slow.spef \
		VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc VIEW_LEF=1 $(VIEW_RUN)
	VIEW_LIBS="$(FAST_VIEW_LIBS)" VIEW_CORNER=fast VIEW_SPEF=$(VIEW_STAGE)/signoff_rc/fast.spef \
		VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc $(VIEW_RUN)
	VIEW_LIBS="$(SLOW_VIEW_LIBS)" VIEW_CORNER=slow VIEW_SPEF=$(VIEW_STAGE)/signoff_rc/slow.spef \
		VIEW_SDC=$(VIEW_SDC_DIR)/shift.sdc $(VIEW_RUN)
	cp $(VIEW_STAGE)/6_filled.gds $(VIEW_DIR)/cutter_wdu.gds
	cp $(VIEW_STAGE)/6_final.v $(VIEW_DIR)/cutter_wdu.v
	cp $(VIEW_STAGE)/signoff_rc/slow.spef $(VIEW_DIR)/cutter_wdu_slow.spef
	cp $(VIEW_STAGE)/signoff_rc/fast.spef $(VIEW_DIR)/cutter_wdu_fast.spef
	@ls -l $(VIEW_DIR)
