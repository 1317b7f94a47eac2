# Yakushima-SA top: stages on the partition's final views

top_results = $(call results,yakushima_sa)
top_views = $(call results,pe_partition)

# Eight threads, and the views of the partition run that this make builds
top_orfs = $(call orfs,yakushima_sa) NUM_CORES=8 PARTITION_VIEWS=$(top_views)
top_report = mkdir -p build/yakushima_sa/reports/$(FLOW_VARIANT) && $(top_orfs) run \
             RUN_SCRIPT=flow/yakushima_sa/report.tcl REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=report_$(1)

# Stage inputs
# Every flow stage loads the partition's slow and fast Liberty views (the flow's load_design reads
# both corners' libraries), and the synthesis stage's database link also reads the partition's LEF,
# so each stage lists the views that it reads; the final stage merges the partition's GDS and the
# abstract reads the typical view as well.
top_view_libs = $(top_views)/pe_partition_slow.lib $(top_views)/pe_partition_fast.lib
top_synth_inputs = $(call synth_inputs,yakushima_sa) flow/yakushima_sa/synth_canonicalize.tcl \
                   $(top_views)/pe_partition.lef $(top_view_libs)
top_floorplan_inputs = $(top_results)/1_synth.odb $(top_views)/pe_partition.lef $(top_view_libs) flow/common/scan_swap.tcl \
                       flow/yakushima_sa/outline.mk flow/yakushima_sa/floorplan.py \
                       flow/yakushima_sa/macro_place.tcl flow/yakushima_sa/pdn.tcl doc/pin_order.txt \
                       flow/yakushima_sa/bump_sources.py signoff/yakushima_sa.bumps.toml \
                       constraints/yakushima_sa/func.sdc flow/yakushima_sa/config.mk
top_place_inputs = $(top_results)/2_floorplan.odb $(top_view_libs) \
                   flow/yakushima_sa/post_global_place.tcl flow/yakushima_sa/scan_stitch.tcl \
                   flow/yakushima_sa/palette_tree.tcl \
                   flow/yakushima_sa/port_buffers.tcl flow/yakushima_sa/report.tcl \
                   constraints/yakushima_sa/func.sdc flow/yakushima_sa/config.mk
top_cts_inputs = $(top_results)/3_place.odb $(top_view_libs) \
                 flow/yakushima_sa/pre_cts.tcl flow/yakushima_sa/clock_trunk.tcl flow/yakushima_sa/post_cts.tcl flow/yakushima_sa/balance_clock.tcl flow/common/clock_balance.tcl \
                 flow/common/clock_leaves.tcl flow/yakushima_sa/port_clock.tcl flow/yakushima_sa/split_leaves.tcl \
                 flow/yakushima_sa/report.tcl constraints/yakushima_sa/func.sdc flow/yakushima_sa/config.mk
top_route_inputs = $(top_results)/4_cts.odb $(top_view_libs) flow/yakushima_sa/route_layers.tcl flow/yakushima_sa/palette_guides.tcl \
                   flow/yakushima_sa/report.tcl constraints/yakushima_sa/func.sdc flow/yakushima_sa/config.mk
top_final_inputs = $(top_results)/5_route.odb $(top_view_libs) $(top_views)/6_final.gds flow/yakushima_sa/final.tcl \
                   flow/common/eco_timing.tcl flow/common/supply_connect.tcl flow/yakushima_sa/vt_eco_corner.tcl \
                   flow/yakushima_sa/leaf_repeaters.tcl \
                   flow/yakushima_sa/report.tcl constraints/yakushima_sa/func.sdc flow/yakushima_sa/config.mk

.PHONY: yakushima_sa-synth yakushima_sa-floorplan yakushima_sa-place yakushima_sa-cts yakushima_sa-route \
        yakushima_sa-final yakushima_sa-abstract yakushima_sa-check-pin-order yakushima_sa-clock-image

# Synthesis links the netlist against the partition's LEF and Liberty views (Yosys itself takes the
# partition as a black box), so it is the first stage that needs the partition's views.
yakushima_sa-synth: pe_partition-abstract
	@$(call fresh,yakushima_sa,synth,$(top_synth_inputs)) || { \
	  $(top_orfs) do-yosys-canonicalize do-yosys do-1_synth && $(call commit,yakushima_sa,synth); }

# The outline is frozen in outline.mk, and macro_place.tcl places the partitions and pins.
# The bump feed points for the drop analysis are generated from the floorplan and committed, so
# the stage fails when the committed ones no longer match the grid.
yakushima_sa-floorplan: yakushima_sa-synth pe_partition-abstract
	@$(call fresh,yakushima_sa,floorplan,$(top_floorplan_inputs)) || { \
	  $(top_orfs) do-floorplan && \
	  openroad -python -no_splash -exit flow/yakushima_sa/bump_sources.py $(top_results)/2_floorplan.odb \
	    $(top_results)/bumps.toml && \
	  diff -q signoff/yakushima_sa.bumps.toml $(top_results)/bumps.toml && \
	  $(call commit,yakushima_sa,floorplan); }

yakushima_sa-place: yakushima_sa-floorplan
	@$(call fresh,yakushima_sa,place,$(top_place_inputs)) || { \
	  $(top_orfs) do-place && $(call top_report,3_place) && $(call commit,yakushima_sa,place); }

yakushima_sa-cts: yakushima_sa-place
	@$(call fresh,yakushima_sa,cts,$(top_cts_inputs)) || { \
	  $(top_orfs) do-cts && $(call top_report,4_cts) && $(call commit,yakushima_sa,cts); }

# Repair at global routing. T5 ran without it, after its resizer put wire buffers of the palette
# nets over the partitions, where the legalizer found no site (DPL-0036), and 1,648 pins were then
# over the slew limit once routed. The palette bus now has its own tree, out of the resizer's reach.
yakushima_sa-route: yakushima_sa-cts
	@$(call fresh,yakushima_sa,route,$(top_route_inputs)) || { \
	  $(top_orfs) do-route && \
	  $(call top_report,5_route) && $(call commit,yakushima_sa,route); }

yakushima_sa-final: yakushima_sa-route
	@$(call fresh,yakushima_sa,final,$(top_final_inputs)) || { \
	  $(top_orfs) do-finish do-gds && $(call top_report,6_final) && $(call commit,yakushima_sa,final); }

# Views of the top for chip integration, one session a corner, each with the partition's view of its
# corner; written as the partition's are (flow/common/abstract.tcl)
top_abstract_inputs = $(top_results)/6_final.odb flow/common/abstract.tcl constraints/yakushima_sa/func.sdc \
                      $(top_view_libs) $(top_views)/pe_partition_typ.lib
yakushima_sa-abstract: yakushima_sa-final
	@$(call fresh,yakushima_sa,abstract,$(top_abstract_inputs)) || { \
	  $(top_orfs) run RUN_SCRIPT=flow/common/abstract.tcl CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow && \
	  $(top_orfs) run RUN_SCRIPT=flow/common/abstract.tcl CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast && \
	  $(top_orfs) run RUN_SCRIPT=flow/common/abstract.tcl CORNERS=typ \
	    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(top_views)/pe_partition_typ.lib' RUN_LOG_NAME_STEM=abstract_typ && \
	  $(call commit,yakushima_sa,abstract); }

# Pin order read back from the placed top
yakushima_sa-check-pin-order: yakushima_sa-place
	openroad -python -no_splash -exit flow/yakushima_sa/check_pin_order.py $(top_results)/3_place.odb doc/pin_order.txt

# Clock-tree picture of a built stage (the final one unless CLOCK_STAGE names another): the trunk of
# the clock plan, the tree builder's nets and the gates' outputs as flight lines. It builds nothing,
# since a setting on make's command line would make every stage's stamp stale.
CLOCK_STAGE ?= 6_final
yakushima_sa-clock-image:
	$(top_orfs) run RUN_SCRIPT=flow/yakushima_sa/clock_shapes.py RUN_LOG_NAME_STEM=clock_image_$(CLOCK_STAGE) \
	  IMAGE_ODB=$(top_results)/$(CLOCK_STAGE).odb IMAGE_SHAPES=build/yakushima_sa/reports/$(FLOW_VARIANT)/$(CLOCK_STAGE)_clock.shapes
	klayout -zz -r flow/common/layout_image.py -rd shapes=build/yakushima_sa/reports/$(FLOW_VARIANT)/$(CLOCK_STAGE)_clock.shapes \
	  -rd out=build/yakushima_sa/reports/$(FLOW_VARIANT)/$(CLOCK_STAGE)_clock.png -rd width=1600 -rd height=1000
