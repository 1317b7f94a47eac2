# Yakushima-SA: physical build of each hardened level with OpenROAD-flow-scripts

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the ORFS flow directory)
endif

NUM_CORES := 8

# The platform's list plus DFFHQx4, which has no scan twin. The platform sets DONT_USE_CELLS
# itself, so only a value from the command line wins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
RTL_DIR ?= rtl
FLOW_VARIANT ?= base

results = build/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
       WORK_HOME=build/$(1) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
report = mkdir -p build/$(1)/reports/$(FLOW_VARIANT) && $(call orfs,$(1)) run RUN_SCRIPT=flow/common/report.tcl \
         REPORT_STAGE=$(2) RUN_LOG_NAME_STEM=report_$(2)

# A stage runs only when the content of its inputs differs from its stamp.
fresh = python3 flow/common/stamp.py check build/$(1)/stamps/$(FLOW_VARIANT)/$(2) --settings '$(filter-out STAGE=%,$(MAKEOVERRIDES))' $(3)
commit = python3 flow/common/stamp.py commit build/$(1)/stamps/$(FLOW_VARIANT)/$(2)

# Stage inputs, for any level
# Every stage reads the SDC (the flow passes a copy from stage to stage, and the hooks read it
# again), and the stages that end in a report run report.tcl.
synth_inputs = $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/cells/*.sv) flow/common/clock_gate_asap7.v \
               flow/$(1)/config.mk constraints/$(1)/func.sdc
floorplan_inputs = $(call results,$(1))/1_synth.odb flow/common/floorplan.py flow/common/scan_swap.tcl \
                   flow/$(1)/pdn.tcl flow/$(1)/fastroute.tcl flow/$(1)/outline.mk flow/$(1)/config.mk \
                   constraints/$(1)/func.sdc
place_inputs = $(call results,$(1))/2_floorplan.odb flow/$(1)/pins.tcl flow/common/scan_stitch.tcl \
               flow/common/supply_connect.tcl flow/common/report.tcl flow/$(1)/config.mk \
               constraints/$(1)/func.sdc
cts_inputs = $(call results,$(1))/3_place.odb flow/common/post_cts.tcl flow/common/clock_leaves.tcl \
             flow/common/report.tcl constraints/$(1)/func.sdc flow/$(1)/config.mk
route_inputs = $(call results,$(1))/4_cts.odb flow/$(1)/route_layers.tcl flow/common/supply_connect.tcl \
               flow/$(1)/config.mk constraints/$(1)/func.sdc
final_inputs = $(call results,$(1))/5_route.odb flow/common/vt_recover.tcl flow/common/report.tcl \
               flow/$(1)/config.mk constraints/$(1)/func.sdc
abstract_inputs = $(call results,$(1))/6_final.odb flow/common/abstract.tcl constraints/$(1)/func.sdc

.PHONY: synth floorplan place cts route final abstract check-floorplan report image

# PE partition
synth floorplan place cts route final abstract: %: pe_partition-%
check-floorplan report image: %: pe_partition-%
pe_partition_IMAGE_GROUPS = g_pe[0] g_pe[1] g_pe[2] g_pe[3] g_pe[4] u_final_adder
pe_partition_IMAGE_SIZE = 2400 400
yakushima_sa_IMAGE_GROUPS = u_act_network u_weight_staging u_block_sequencer u_ahb_regs
yakushima_sa_IMAGE_SIZE = 1600 1000

# Stages of a level (LEVEL-STAGE)
%-synth:
	@$(call fresh,$*,synth,$(call synth_inputs,$*)) || { \
	  $(call orfs,$*) do-yosys-canonicalize do-yosys do-1_synth && $(call commit,$*,synth); }

%-floorplan: %-synth
	@$(call fresh,$*,floorplan,$(call floorplan_inputs,$*)) || { \
	  $(call orfs,$*) run RUN_SCRIPT=flow/common/floorplan.py RUN_LOG_NAME_STEM=2_0_outline && \
	  $(call orfs,$*) do-floorplan && $(call commit,$*,floorplan); }

%-place: %-floorplan
	@$(call fresh,$*,place,$(call place_inputs,$*)) || { \
	  $(call orfs,$*) do-place && $(call report,$*,3_place) && $(call commit,$*,place); }

%-cts: %-place
	@$(call fresh,$*,cts,$(call cts_inputs,$*)) || { \
	  $(call orfs,$*) do-cts && $(call report,$*,4_cts) && $(call commit,$*,cts); }

%-route: %-cts
	@$(call fresh,$*,route,$(call route_inputs,$*)) || { \
	  $(call orfs,$*) do-route && $(call commit,$*,route); }

%-final: %-route
	@$(call fresh,$*,final,$(call final_inputs,$*)) || { \
	  $(call orfs,$*) do-finish do-gds && $(call report,$*,6_final) && $(call commit,$*,final); }

# Views for the level above, one session a corner
%-abstract: %-final
	@$(call fresh,$*,abstract,$(call abstract_inputs,$*)) || { \
	  $(call orfs,$*) run RUN_SCRIPT=flow/common/abstract.tcl CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow && \
	  $(call orfs,$*) run RUN_SCRIPT=flow/common/abstract.tcl CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast && \
	  $(call orfs,$*) run RUN_SCRIPT=flow/common/abstract.tcl CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
	    RUN_LOG_NAME_STEM=abstract_typ && \
	  $(call commit,$*,abstract); }

# Report and layout picture of a stage (placement unless STAGE names another), and the floorplan
# and scan targets of a placed level
STAGE ?= 3_place

%-report: %-place
	$(call report,$*,$(STAGE))

%-image: %-place
	$(call orfs,$*) run RUN_SCRIPT=flow/common/layout_shapes.py RUN_LOG_NAME_STEM=image_$(STAGE) \
	  IMAGE_ODB=$(call results,$*)/$(STAGE).odb IMAGE_SHAPES=build/$*/reports/$(FLOW_VARIANT)/$(STAGE).shapes \
	  IMAGE_GROUPS='$($*_IMAGE_GROUPS)'
	klayout -zz -r flow/common/layout_image.py -rd shapes=build/$*/reports/$(FLOW_VARIANT)/$(STAGE).shapes \
	  -rd out=build/$*/reports/$(FLOW_VARIANT)/$(STAGE).png \
	  -rd width=$(word 1,$($*_IMAGE_SIZE)) -rd height=$(word 2,$($*_IMAGE_SIZE))

%-check-floorplan: %-place
	$(call orfs,$*) run RUN_SCRIPT=flow/common/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

# CI gate on the placed level: constrained endpoints, constraints that match, supplies, macros.
# The SDC is read again in the gate's own log, so a warning that an object was not found fails it.
%-ci-gate: %-place
	CI_GATE_STAGE=3_place $(call orfs,$*) run RUN_SCRIPT=flow/common/ci_gate.tcl RUN_LOG_NAME_STEM=ci_gate
	@! grep -E "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" build/$*/logs/asap7/$*/$(FLOW_VARIANT)/ci_gate.log

# Tests
.PHONY: test-model test-unit test-bench test-xcheck ci ci-signoff ci-flow

test-model:
	python3 -m pytest -q tests/model

test-unit:
	bash tests/unit/run.sh

test-bench:
	bash tests/bench/run.sh

test-xcheck:
	bash tests/bench/xcheck.sh

# Sign-off groups that need only the sources, both levels side by side
ci-signoff:
	signoff run signoff/pe_partition.toml --only lock,design,bench,coverage,mutants --out build/ci/pe_partition > build/ci/pe_partition.log 2>&1 & \
	signoff run signoff/yakushima_sa.toml --only lock,design,bench,coverage,mutants --out build/ci/yakushima_sa > build/ci/yakushima_sa.log 2>&1; \
	top=$$?; wait $$!; partition=$$?; cat build/ci/pe_partition.log build/ci/yakushima_sa.log; \
	test $$top -eq 0 -a $$partition -eq 0

# The partition through placement, its gates, and the early checks of both levels
# The top's Yosys netlist, with the partition as a black box, needs no partition views.
.PHONY: yakushima_sa-netlist
yakushima_sa-netlist:
	$(call orfs,yakushima_sa) NUM_CORES=4 do-yosys-canonicalize do-yosys

ci-flow: pe_partition-ci-gate pe_partition-check-floorplan yakushima_sa-netlist
	signoff run signoff/pe_partition.toml --early $(call results,pe_partition)/3_place.odb --out build/ci/pe_partition.early
	signoff run signoff/yakushima_sa.toml -D views=rtl --early $(call results,yakushima_sa)/1_2_yosys.v --out build/ci/yakushima_sa.early

ci: test-model test-unit test-xcheck
	mkdir -p build/ci
	$(MAKE) ci-signoff
	$(MAKE) ci-flow

# Scan shift simulation of every chain on the final databases
.PHONY: test-scan
test-scan: pe_partition-final yakushima_sa-final
	python3 tests/scan/shift_sim.py --level pe_partition --odb $(call results,pe_partition)/6_final.odb
	python3 tests/scan/shift_sim.py --level yakushima_sa --odb $(call results,yakushima_sa)/6_final.odb \
	  --block pe_partition=$(call results,pe_partition)/6_final.odb

# Top level
include flow/yakushima_sa/level.mk
include flow/yakushima_sa/views.mk

# Flat timing of both levels on sign-off's netlists and parasitics, one corner a session
# A corner passes only on the verdict line of its own summary, so a script that stops early fails.
.PHONY: flat-timing
flat-timing:
	@for corner in slow fast; do \
	  rm -f build/flat_timing/$$corner/summary.txt; \
	  FLAT_CORNER=$$corner sta -no_splash -exit flow/yakushima_sa/flat_timing.tcl \
	    > build/flat_timing_$$corner.log 2>&1 & \
	done; wait; \
	status=0; for corner in slow fast; do \
	  grep -qx "flat_timing $$corner: PASS" build/flat_timing/$$corner/summary.txt 2>/dev/null || status=1; \
	  cat build/flat_timing/$$corner/summary.txt 2>/dev/null || tail -5 build/flat_timing_$$corner.log; \
	done; exit $$status

# SLVT share of both levels' final reports (requirement 7), which sign-off does not measure. The
# check must fail on a copy of the partition's report with one SLVT cell over the limit.
vt_reports = pe_partition=build/pe_partition/reports/$(FLOW_VARIANT)/6_final.txt \
             yakushima_sa=build/yakushima_sa/reports/$(FLOW_VARIANT)/6_final.txt
.PHONY: check-vt-share check-vt-share-fault
check-vt-share: pe_partition-final yakushima_sa-final
	python3 flow/common/check_vt_share.py $(vt_reports)

check-vt-share-fault: pe_partition-final
	mkdir -p build/vt_share
	python3 tests/faults/raise_slvt.py build/pe_partition/reports/$(FLOW_VARIANT)/6_final.txt build/vt_share/raised.txt
	! python3 flow/common/check_vt_share.py pe_partition=build/vt_share/raised.txt > build/vt_share/raised.log
	cat build/vt_share/raised.log
	grep -q '^vt_share pe_partition: FAIL, [0-9]* SLVT of' build/vt_share/raised.log

# Sign-off of every level from a clean build: the command, which writes its figures to runs/signoff.csv,
# then the project's own checks.
# Every step runs even when an earlier one fails, and the target fails if any did. With make -j2 the
# partition's sign-off runs while the top is built. Each flow call runs its stages one at a time
# (-j1 in orfs), since ORFS stages named together on one command line must not run side by side.
.PHONY: signoff signoff-partition handoff
signoff-partition: pe_partition-abstract
	@mkdir -p build/signoff; \
	signoff run signoff/pe_partition.toml --record --out build/signoff/pe_partition; \
	echo $$? > build/signoff/pe_partition.status

signoff: signoff-partition yakushima_sa-abstract
	@status=0; \
	test "$$(cat build/signoff/pe_partition.status)" = 0 || status=1; \
	signoff run signoff/yakushima_sa.toml --record --out build/signoff/yakushima_sa || status=1; \
	$(MAKE) test-scan || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) yakushima_sa-check-pin-order || status=1; \
	$(MAKE) yakushima_sa-check-lef-pins || status=1; \
	$(MAKE) yakushima_sa-check-lef-pins-fault || status=1; \
	$(MAKE) yakushima_sa-check-views || status=1; \
	$(MAKE) yakushima_sa-check-views-fault || status=1; \
	$(MAKE) yakushima_sa-check-sdc || status=1; \
	$(MAKE) yakushima_sa-check-sdc-fault || status=1; \
	$(MAKE) check-vt-share || status=1; \
	$(MAKE) check-vt-share-fault || status=1; \
	$(MAKE) test-xcheck || status=1; \
	exit $$status

# Views for chip integration: the top's layout, netlist, parasitics, constraints by mode, abstract
# and timing views at each corner, and the partition's, which the top's netlist instantiates
handoff: pe_partition-abstract yakushima_sa-abstract yakushima_sa-check-lef-pins yakushima_sa-check-views \
         yakushima_sa-check-sdc
	rm -rf build/handoff && mkdir -p build/handoff
	cp doc/pin_order.txt build/handoff/
	cp $(call results,yakushima_sa)/yakushima_sa.lef build/handoff/
	cp $(foreach corner,slow typ fast,$(call results,yakushima_sa)/yakushima_sa_$(corner).lib) build/handoff/
	cp $(call results,pe_partition)/6_final.gds build/handoff/pe_partition.gds
	cp $(call results,pe_partition)/pe_partition.lef build/handoff/
	cp $(foreach corner,slow typ fast,$(call results,pe_partition)/pe_partition_$(corner).lib) build/handoff/
	cp $(call results,pe_partition)/6_final.v build/handoff/pe_partition.v
	cp $(call results,yakushima_sa)/6_final.gds build/handoff/yakushima_sa.gds
	cp $(call results,yakushima_sa)/6_final.v build/handoff/yakushima_sa.v
	cp $(call results,pe_partition)/6_final.spef build/handoff/pe_partition.spef
	cp $(call results,yakushima_sa)/6_final.spef build/handoff/yakushima_sa.spef
	cp $(foreach level,$(sdc_levels),$(foreach mode,$(sdc_modes),$(call results,$(level))/$(level)_$(mode).sdc)) \
	  build/handoff/
