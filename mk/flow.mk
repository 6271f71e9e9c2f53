FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6

# the platform's list is replaced on the command line, because it overwrites any other setting. DFFHQx4 has no scan
# twin, so flops are mapped to DFFHQN and swapped for SDFH at placement.
flow_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(flow_dont_use)'

# content stamps
# a stage runs again only when the sha256 of its inputs differs from the one kept beside its output, because the
# checkout is laid anew in every session and file dates mean nothing

# $(call flow_stage,LEVEL,OUTPUT,INPUTS,COMMAND,LOG,SETTINGS)
define flow_stage
	@mkdir -p build/$(1)/logs
	@stamp=$$({ sha256sum $(3); echo '$(6)'; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(2) ] && [ "$$stamp" = "$$(cat $(2).sha256 2>/dev/null)" ]; then \
	  echo "$(2) is current"; \
	else \
	  rm -f $(2).sha256; \
	  echo "$(2): log in $(5)"; \
	  start=$$(date +%s); \
	  ( $(4) ) > $(5) 2>&1 || { tail -n 30 $(5); exit 1; }; \
	  echo "$(2): $$(( $$(date +%s) - start )) s"; \
	  echo $$stamp > $(2).sha256; \
	fi
endef

# ha_slice
slice_build = build/ha_slice
slice_orfs = $(flow_orfs) DESIGN_CONFIG=flow/ha_slice/config.mk WORK_HOME=$(slice_build)/orfs
slice_tcl = $(slice_orfs) run RUN_SCRIPT=
slice_constraints = constraints/ha_slice.func.sdc

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-image slice-check slice-check-cases slice-abstract
.PHONY: slice-abstract-place
.PHONY: slice-cts slice-groute slice-route slice-eco slice-slew slice-fill slice-final slice-routed-image

slice-synth:
	$(call flow_stage,ha_slice,$(slice_build)/synth.v,$$(python3 scripts/rtl_files.py ha_slice) flow/ha_slice/config.mk $(slice_constraints),$(slice_orfs) do-yosys-canonicalize do-yosys && cp $(slice_build)/orfs/results/asap7/ha_slice/base/1_2_yosys.v $(slice_build)/synth.v,$(slice_build)/logs/1_synth.log,$(flow_dont_use))

slice-floorplan: slice-synth
	$(call flow_stage,ha_slice,$(slice_build)/2_floorplan.odb,$(slice_build)/synth.v flow/ha_slice/floorplan.tcl flow/ha_slice/config.mk $(slice_constraints),$(slice_tcl)flow/ha_slice/floorplan.tcl,$(slice_build)/logs/2_floorplan.log)

slice-pdn: slice-floorplan
	$(call flow_stage,ha_slice,$(slice_build)/3_pdn.odb,$(slice_build)/2_floorplan.odb flow/ha_slice/pdn.tcl,$(slice_tcl)flow/ha_slice/pdn.tcl,$(slice_build)/logs/3_pdn.log)

slice-place: slice-pdn
	$(call flow_stage,ha_slice,$(slice_build)/4_place.odb,$(slice_build)/3_pdn.odb flow/ha_slice/place.tcl flow/common/scan.tcl flow/ha_slice/config.mk $(slice_constraints),$(slice_tcl)flow/ha_slice/place.tcl,$(slice_build)/logs/4_place.log)

slice_image_command = IMAGE_DATABASE=$(slice_build)/$(1) IMAGE_FILE=$(slice_build)/$(2) IMAGE_SCALE=$(3) \
  QT_QPA_PLATFORM=offscreen $(slice_tcl)flow/ha_slice/image.tcl

slice-image: slice-place
	$(call flow_stage,ha_slice,$(slice_build)/placed.png,$(slice_build)/4_place.odb flow/ha_slice/image.tcl,$(call slice_image_command,4_place.odb,placed.png,160),$(slice_build)/logs/image.log)

slice_stage_scripts = flow/common/stage.tcl flow/ha_slice/load.tcl flow/ha_slice/config.mk $(slice_constraints)

slice-cts: slice-place
	$(call flow_stage,ha_slice,$(slice_build)/5_cts.odb,$(slice_build)/4_place.odb flow/ha_slice/cts.tcl $(slice_stage_scripts),$(slice_tcl)flow/ha_slice/cts.tcl,$(slice_build)/logs/5_cts.log,$(flow_dont_use))

slice-groute: slice-cts
	$(call flow_stage,ha_slice,$(slice_build)/6_groute.odb,$(slice_build)/5_cts.odb flow/ha_slice/groute.tcl $(slice_stage_scripts),$(slice_tcl)flow/ha_slice/groute.tcl,$(slice_build)/logs/6_groute.log,$(flow_dont_use))

slice-route: slice-groute
	$(call flow_stage,ha_slice,$(slice_build)/7_route.odb,$(slice_build)/6_groute.odb flow/ha_slice/route.tcl $(slice_stage_scripts),$(slice_tcl)flow/ha_slice/route.tcl,$(slice_build)/logs/7_route.log)

# timing, transition and supply repairs on the routed slice, which is then routed again on its guides
slice-eco: slice-route
	$(call flow_stage,ha_slice,$(slice_build)/7_eco.odb,$(slice_build)/7_route.odb flow/ha_slice/eco.tcl $(slice_stage_scripts),$(slice_tcl)flow/ha_slice/eco.tcl,$(slice_build)/logs/7_eco.log,$(flow_dont_use))

# threshold swaps for the transitions that the ECO's routed wires leave, with no wire changed
slice-slew: slice-eco
	$(call flow_stage,ha_slice,$(slice_build)/7_slew.odb,$(slice_build)/7_eco.odb $(slice_build)/7_eco.spef flow/ha_slice/slew.tcl $(slice_stage_scripts),$(slice_tcl)flow/ha_slice/slew.tcl,$(slice_build)/logs/7_slew.log,$(flow_dont_use))

slice-fill: slice-slew
	$(call flow_stage,ha_slice,$(slice_build)/8_fill.odb,$(slice_build)/7_slew.odb flow/ha_slice/fill.tcl $(slice_stage_scripts),$(slice_tcl)flow/ha_slice/fill.tcl,$(slice_build)/logs/8_fill.log)

# final database, netlist and GDS
# the GDS is streamed in the same stage as the database, so that the two always agree
slice_gds = $(slice_orfs) do-klayout_tech do-klayout do-gds-merged && cp $(slice_build)/orfs/results/asap7/ha_slice/base/6_1_merged.gds $(slice_build)/final.gds

slice-final: slice-fill
	$(call flow_stage,ha_slice,$(slice_build)/final.gds,$(slice_build)/8_fill.odb flow/ha_slice/final.tcl $(slice_stage_scripts),$(slice_tcl)flow/ha_slice/final.tcl && $(slice_gds),$(slice_build)/logs/9_final.log)

slice-routed-image: slice-final
	$(call flow_stage,ha_slice,$(slice_build)/routed.png,$(slice_build)/final.odb flow/ha_slice/image.tcl,$(call slice_image_command,final.odb,routed.png,320),$(slice_build)/logs/routed_image.log)

# floorplan and scan targets
# openroad's Python prints a line for every odb rectangle it frees, which is left out of the report
flow_check = openroad -exit -no_init -no_splash -python scripts/check_floorplan.py

slice-check: slice-place
	@$(flow_check) > $(slice_build)/logs/check_floorplan.log 2>&1; status=$$?; \
	grep -v "swig/python detected" $(slice_build)/logs/check_floorplan.log | grep -v "^\[INFO"; exit $$status

# the bad case must fail on each of these targets
slice_check_misses = utilization orientation keep-out "pin edge" "pin layers" "supply pins" "routing layers" "scan chains"

slice-check-cases:
	@mkdir -p $(slice_build)/logs
	@case=tests/cases/ha_slice_bad_floorplan.def; \
	if $(flow_check) --placed $$case --floorplan $$case --config tests/cases/ha_slice_bad_config.mk \
	  > $(slice_build)/logs/check_floorplan_cases.log 2>&1; then \
	  echo "check_floorplan.py passed $$case"; exit 1; \
	fi; \
	for miss in $(slice_check_misses); do \
	  grep -q "^FAIL $$miss:" $(slice_build)/logs/check_floorplan_cases.log || { echo "check_floorplan.py missed $$miss in $$case"; exit 1; }; \
	done; \
	echo "check_floorplan.py fails $$case on: $(slice_check_misses)"

# hand-off views of the routed slice: abstract, netlist, and Liberty and SPEF for each corner
slice_view_inputs = $(slice_build)/final.odb flow/ha_slice/abstract.tcl constraints/ha_slice.views.sdc $(slice_constraints)

slice-abstract: slice-final
	$(call flow_stage,ha_slice,$(slice_build)/views/ha_slice.lef,$(slice_view_inputs),for corner in ss tt ff; do VIEW_CORNER=$$corner $(slice_tcl)flow/ha_slice/abstract.tcl || exit 1; done && cp $(slice_build)/final.v $(slice_build)/views/ha_slice.v,$(slice_build)/logs/abstract.log)

# early views of the placed slice, for top floorplans and placements made before the slice is routed
# (make top-place SLICE_VIEW_STAGE=place). Both targets write the same files, and the stamps tell them apart.
slice_place_view_inputs = $(slice_build)/4_place.odb flow/ha_slice/abstract.tcl constraints/ha_slice.views.sdc $(slice_constraints)

slice-abstract-place: slice-place
	$(call flow_stage,ha_slice,$(slice_build)/views/ha_slice.lef,$(slice_place_view_inputs),for corner in ss tt ff; do VIEW_STAGE=place VIEW_CORNER=$$corner $(slice_tcl)flow/ha_slice/abstract.tcl || exit 1; done,$(slice_build)/logs/abstract.log)

# djembe_ha
top_build = build/djembe_ha
top_orfs = $(flow_orfs) DESIGN_CONFIG=flow/djembe_ha/config.mk WORK_HOME=$(top_build)/orfs
top_constraints = constraints/djembe_ha.func.sdc

.PHONY: top-synth

top-synth:
	$(call flow_stage,djembe_ha,$(top_build)/synth.v,$$(python3 scripts/rtl_files.py djembe_ha) flow/djembe_ha/config.mk flow/djembe_ha/canonicalize.tcl $(top_constraints),$(top_orfs) do-yosys-canonicalize do-yosys && cp $(top_build)/orfs/results/asap7/djembe_ha/base/1_2_yosys.v $(top_build)/synth.v,$(top_build)/logs/1_synth.log,$(flow_dont_use))

# clock transitions of the final slice in each mode and at each corner, against the constraints' 70 ps clock limit
# (make slice-clock-slews, or CLOCK_SLEW_BUILD=build/ha_slice_revb for rev B). A report, outside the chain.
CLOCK_SLEW_BUILD ?= build/ha_slice
.PHONY: slice-clock-slews

slice-clock-slews:
	@mkdir -p $(CLOCK_SLEW_BUILD)/reports
	@for mode in func shift; do for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_BUILD=$(CLOCK_SLEW_BUILD) \
	    $(slice_orfs) WORK_HOME=$(CLOCK_SLEW_BUILD)/orfs_clock_slews run RUN_SCRIPT=flow/ha_slice/clock_slews.tcl \
	    > $(CLOCK_SLEW_BUILD)/reports/clock_slews_$${mode}_$$corner.log 2>&1 || exit 1; \
	  grep -h "FLW-0241" $(CLOCK_SLEW_BUILD)/reports/clock_slews_$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /" || exit 1; \
	done; done
