# Hold and transition ECO on the routed base

ECO_VARIANT = eco
ECO_DIR = $(FLOW_WORK)/results/ihp-sg13g2/cutter_wdu/$(ECO_VARIANT)
ECO_BASE_DB = $(ECO_DIR)/5_2_base.odb
ECO_REPAIRED_DB = $(ECO_DIR)/5_2_eco.odb
ECO_FIRST_ROUTE_DB = $(ECO_DIR)/5_2_first_route.odb
ECO_ROUTE_DB = $(ECO_DIR)/5_2_route.odb
ECO_FINAL_DB = $(ECO_DIR)/6_final.odb
ECO_MODE_SDCS = eco/func.sdc eco/shift.sdc

# Repair margins. The hold margin comes on top of the 0.06 ns uncertainty.
# The new nets are estimated from placement, and at 10% three of them still
# routed to more than 0.75 ns in the first trial, so slew and load keep 20%.
ECO_SLEW_MARGIN ?= 20
ECO_CAP_MARGIN ?= 20
# Hold aims 0.05 ns above the new uncertainty, since the changed nets are
# timed on placement estimates and the base's routed repair lost up to
# 0.043 ns of hold margin at an SRAM address pin once they were routed.
ECO_HOLD_MARGIN ?= 0.05
ECO_SETUP_MARGIN ?= 0.02

# Each session runs in the ECO variant's own folders
ECO_SCRIPT = $(ORFS_SCRIPT) FLOW_VARIANT=$(ECO_VARIANT)

$(eval $(call stage_stamp,eco,$(SDC_FILES) eco/eco.mk eco/cutter_wdu.sdc eco/eco.tcl flow/sram_diodes.tcl flow/settings/route.mk flow/extract.tcl flow/route_detail.tcl))

# Cells added, resized and moved against the base, and the hold cells' area
ECO_COUNT = ECO_BASE_DB=$(abspath $(ECO_BASE_DB)) ECO_LIST=$(abspath $(ECO_DIR))/eco_cells.txt openroad -no_init -no_splash -exit scripts/eco_count.tcl

.PHONY: eco eco-route eco-final eco-timing eco-count

eco: eco-timing
	ECO_DB=$(abspath $(ECO_FINAL_DB)) $(ECO_COUNT)

# Copy the base's routed database and constraints, extract the base in a
# session of its own, repair, count, then route in a fresh session
eco-route: $(ECO_ROUTE_DB)

$(ECO_ROUTE_DB): $(REPAIR_OUT_DB) $(STAMPS)/eco.stamp
	mkdir -p $(ECO_DIR)
	cp $(REPAIR_OUT_DB) $(ECO_BASE_DB)
	cp $(STAGE_DIR)/5_1_grt.sdc $(ECO_DIR)/5_1_base.sdc
	$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract \
		EXTRACT_DB=$(abspath $(ECO_BASE_DB)) EXTRACT_DIR=$(abspath $(ECO_DIR))/base_rc
	$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
		ECO_IN_DB=$(abspath $(ECO_BASE_DB)) ECO_IN_SDC=5_1_base.sdc ECO_SDC=eco/cutter_wdu.sdc \
		EXTRACT_DIR=$(abspath $(ECO_DIR))/base_rc \
		ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_OUT_DB=$(abspath $(ECO_REPAIRED_DB)) ECO_OUT_SDC=$(abspath $(ECO_DIR))/5_1_grt.sdc
	ECO_DB=$(abspath $(ECO_REPAIRED_DB)) $(ECO_COUNT)
	$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/route_detail.tcl RUN_LOG_NAME_STEM=5_2_eco_route \
		ROUTE_IN_DB=$(abspath $(ECO_REPAIRED_DB)) ROUTE_OUT_DB=$(abspath $(ECO_FIRST_ROUTE_DB))
	$(MAKE) --no-print-directory eco-routed-round

# Rounds on the routed ECO, each with its own extracted parasitics. The
# first round times the nets that it changes on placement estimates, and in
# an earlier trial (run 18) two of its new nets at SRAM data pins lost
# 0.067 ns of hold once routed, more than its margin, and one net routed to
# 0.907 ns. A routed round repairs what the routed wires show with the same
# margins, and the nets that it changes are again timed on estimates until
# they are routed, so the next round checks them: in run 23 the second
# round's reroute left one net at 0.7725 ns against 0.75 ns. The rounds
# stop at the first that changes nothing, whose input routing is the ECO's,
# and after ECO_ROUTED_ROUNDS at most.
ECO_ROUTED_ROUNDS ?= 3

.PHONY: eco-routed-round
eco-routed-round:
	cp $(ECO_FIRST_ROUTE_DB) $(ECO_DIR)/5_2_round_in.odb
	@for round in $$(seq 1 $(ECO_ROUTED_ROUNDS)); do \
		suffix=$$( [ $$round -eq 1 ] || echo $$round ); \
		echo "eco: routed round $$round"; \
		$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_eco_routed$${suffix}_extract \
			EXTRACT_DB=$(abspath $(ECO_DIR))/5_2_round_in.odb EXTRACT_DIR=$(abspath $(ECO_DIR))/routed_rc || exit 1; \
		cp $(ECO_DIR)/5_1_grt.sdc $(ECO_DIR)/5_1_first.sdc; \
		$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_routed$$suffix \
			ECO_IN_DB=$(abspath $(ECO_DIR))/5_2_round_in.odb ECO_IN_SDC=5_1_first.sdc ECO_SDC=eco/cutter_wdu.sdc \
			EXTRACT_DIR=$(abspath $(ECO_DIR))/routed_rc ECO_PREFIX=eco_routed$${suffix}_ \
			ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
			ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
			ECO_OUT_DB=$(abspath $(ECO_DIR))/5_2_eco_routed.odb ECO_OUT_SDC=$(abspath $(ECO_DIR))/5_1_grt.sdc || exit 1; \
		if grep -q "^eco: 0 cells added, 0 resized, 0 of the base's cells moved" \
				$(FLOW_WORK)/logs/ihp-sg13g2/cutter_wdu/$(ECO_VARIANT)/5_2_eco_routed$$suffix.log; then \
			echo "eco: routed round $$round changed nothing, its input routing stands"; \
			cp $(ECO_DIR)/5_2_round_in.odb $(ECO_ROUTE_DB); \
			exit 0; \
		fi; \
		ECO_DB=$(abspath $(ECO_DIR))/5_2_eco_routed.odb $(ECO_COUNT) || exit 1; \
		$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/route_detail.tcl RUN_LOG_NAME_STEM=5_2_eco_routed$${suffix}_route \
			ROUTE_IN_DB=$(abspath $(ECO_DIR))/5_2_eco_routed.odb ROUTE_OUT_DB=$(abspath $(ECO_DIR))/5_2_round_in.odb || exit 1; \
	done; \
	echo "eco: routed round $(ECO_ROUTED_ROUNDS) still changed cells; its routing is the ECO's, unchecked by a further round"; \
	cp $(ECO_DIR)/5_2_round_in.odb $(ECO_ROUTE_DB)

# Fill, final database and GDS as the base's
eco-final: $(ECO_FINAL_DB)

$(ECO_FINAL_DB): $(ECO_ROUTE_DB)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Timing of the final layout in each ECO mode, one corner a session, with
# sign-off's parasitics
eco-timing: $(ECO_FINAL_DB)
	$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=6_extract \
		EXTRACT_DB=$(abspath $(ECO_FINAL_DB)) EXTRACT_DIR=$(abspath $(ECO_DIR))/signoff_rc
	@for sdc in $(ECO_MODE_SDCS); do \
		for corner in slow fast; do \
			$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl CORNERS=$$corner \
				RUN_LOG_NAME_STEM=6_routed_timing_$$(basename $$sdc .sdc)_$$corner \
				TIMING_DB=$(abspath $(ECO_FINAL_DB)) TIMING_SDC=$(CURDIR)/$$sdc TIMING_CORNER=$$corner \
				EXTRACT_DIR=$(abspath $(ECO_DIR))/signoff_rc || exit 1; \
		done; \
	done
	@grep -h "^routed_timing:" $(FLOW_WORK)/logs/ihp-sg13g2/cutter_wdu/$(ECO_VARIANT)/6_routed_timing_*.log

# Count on any ECO database, by default the routed one before fill
ECO_COUNT_DB ?= $(ECO_ROUTE_DB)

eco-count:
	ECO_DB=$(abspath $(ECO_COUNT_DB)) $(ECO_COUNT)

# Floorplan check on the final ECO database, as the base's
.PHONY: eco-check-final-floorplan
eco-check-final-floorplan: $(ECO_FINAL_DB)
	$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_final_floorplan CHECK_DB=$(abspath $(ECO_FINAL_DB)) CHECK_ROUTED=1

# Spare cells of the final ECO database against the base's placement
.PHONY: eco-check-spares
eco-check-spares: $(ECO_FINAL_DB)
	CHECK_DB=$(abspath $(ECO_FINAL_DB)) $(SPARES_CHECK)

# Density fill, and timing with the fill as grounded wires, as the base's
ECO_FILLED_GDS = $(ECO_DIR)/6_filled.gds
$(eval $(call fill_gds,$(ECO_DIR),$(ECO_VARIANT),eco/func.sdc))

.PHONY: eco-fill eco-fill-timing
eco-fill: $(ECO_FILLED_GDS)

eco-fill-timing: $(ECO_FILLED_GDS)
	$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/fill_parasitics.tcl RUN_LOG_NAME_STEM=6_fill_extract \
		EXTRACT_DB=$(abspath $(ECO_FINAL_DB)) FILL_SHAPES=$(abspath $(ECO_DIR))/fill/metal_fill.txt \
		EXTRACT_DIR=$(abspath $(ECO_DIR))/fill_rc
	@for sdc in $(ECO_MODE_SDCS); do \
		for corner in slow fast; do \
			$(ECO_SCRIPT) RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl CORNERS=$$corner \
				RUN_LOG_NAME_STEM=6_fill_timing_$$(basename $$sdc .sdc)_$$corner \
				TIMING_DB=$(abspath $(ECO_FINAL_DB)) TIMING_SDC=$(CURDIR)/$$sdc TIMING_CORNER=$$corner \
				EXTRACT_DIR=$(abspath $(ECO_DIR))/fill_rc || exit 1; \
		done; \
	done
	scripts/fill_timing.sh $(FLOW_WORK)/logs/ihp-sg13g2/cutter_wdu/$(ECO_VARIANT)

# Reset assertion through clear arcs, as the base's, in the ECO's modes
.PHONY: eco-clear-arc-timing
eco-clear-arc-timing: $(ECO_FINAL_DB)
	$(call clear_arc_timing,$(ECO_FINAL_DB),$(ECO_DIR)/signoff_rc,$(ECO_VARIANT),$(ECO_MODE_SDCS))
