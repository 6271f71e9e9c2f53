# ha_slice rev B
# the ECO runs on rev A's final slice, and a stage of threshold swaps on its extraction follows. They write their
# databases, netlist, GDS and views to a build folder of their own, with the platform's results there too, so that
# rev A's stay as they are. They run on four threads whatever FLOW_THREADS is.
revb_build = build/ha_slice_revb
revb_threads = 4
revb_orfs = $(flow_orfs) NUM_CORES=$(revb_threads) DESIGN_CONFIG=flow/ha_slice/config.mk WORK_HOME=$(revb_build)/orfs
revb_tcl = $(revb_orfs) run RUN_SCRIPT=
revb_constraints = constraints/ha_slice.revb.sdc

.PHONY: slice-revb slice-revb-abstract

revb_gds = $(revb_orfs) do-klayout_tech do-klayout do-gds-merged && \
  cp $(revb_build)/orfs/results/asap7/ha_slice/base/6_1_merged.gds $(revb_build)/final.gds

slice-revb: slice-final
	$(call flow_stage,ha_slice_revb,$(revb_build)/final.gds,$(slice_build)/final.odb $(slice_build)/final.spef flow/ha_slice/revb.tcl flow/ha_slice/revb_procs.tcl flow/ha_slice/revb_swap.tcl $(revb_constraints) $(slice_stage_scripts),$(revb_tcl)flow/ha_slice/revb.tcl && $(revb_tcl)flow/ha_slice/revb_swap.tcl && $(revb_gds),$(revb_build)/logs/revb.log,$(flow_dont_use))

# hand-off views of rev B, each corner in a session of its own
revb_view_inputs = $(revb_build)/final.odb flow/ha_slice/revb_abstract.tcl constraints/ha_slice.views.sdc $(revb_constraints) $(slice_constraints)

slice-revb-abstract: slice-revb
	$(call flow_stage,ha_slice_revb,$(revb_build)/views/ha_slice.lef,$(revb_view_inputs),for corner in ss tt ff; do VIEW_CORNER=$$corner $(revb_tcl)flow/ha_slice/revb_abstract.tcl || exit 1; done && cp $(revb_build)/final.v $(revb_build)/views/ha_slice.v,$(revb_build)/logs/abstract.log)
