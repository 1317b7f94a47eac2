# Hand-off views read back: pin sides and order in the top's LEF, arcs at every port of its Liberty at SS
# and FF, and the SDC files of both levels

views_results = $(call results,yakushima_sa)
views_check = build/views_check
views_timing = VIEWS_NETLIST=$(views_results)/6_final.v VIEWS_SLOW=$(views_results)/yakushima_sa_slow.lib

.PHONY: yakushima_sa-check-lef-pins yakushima_sa-check-lef-pins-fault yakushima_sa-check-views \
        yakushima_sa-check-views-fault

yakushima_sa-check-lef-pins: yakushima_sa-abstract
	python3 flow/yakushima_sa/check_lef_pins.py $(views_results)/yakushima_sa.lef doc/pin_order.txt

# The check must fail on a copy with two south pins swapped, and on that difference
yakushima_sa-check-lef-pins-fault: yakushima_sa-abstract
	mkdir -p $(views_check)
	python3 tests/faults/swap_lef_pins.py $(views_results)/yakushima_sa.lef $(views_check)/swapped.lef
	! python3 flow/yakushima_sa/check_lef_pins.py $(views_check)/swapped.lef doc/pin_order.txt \
	  > $(views_check)/swapped.log 2>&1
	cat $(views_check)/swapped.log
	grep -qx '  first difference at position 0: written act_data\[0\], LEF act_data\[1\]' $(views_check)/swapped.log

# The verdict is the last line of the log, so a session that stops early fails
yakushima_sa-check-views: yakushima_sa-abstract
	mkdir -p $(views_check)
	@$(views_timing) VIEWS_FAST=$(views_results)/yakushima_sa_fast.lib \
	  sta -no_splash -exit flow/yakushima_sa/check_views.tcl > $(views_check)/views.log 2>&1; \
	status=$$?; cat $(views_check)/views.log; \
	test $$status -eq 0 && test "$$(tail -1 $(views_check)/views.log)" = "check_views: PASS"

# The check must fail on an FF copy in which out_valid has no timing group, and name that pin at FF
yakushima_sa-check-views-fault: yakushima_sa-abstract
	mkdir -p $(views_check)
	python3 tests/faults/strip_liberty_timing.py $(views_results)/yakushima_sa_fast.lib \
	  $(views_check)/stripped_fast.lib out_valid
	@$(views_timing) VIEWS_FAST=$(views_check)/stripped_fast.lib \
	  sta -no_splash -exit flow/yakushima_sa/check_views.tcl > $(views_check)/stripped.log 2>&1; \
	status=$$?; cat $(views_check)/stripped.log; \
	test $$status -ne 0 && test "$$(tail -1 $(views_check)/stripped.log)" = "check_views: FAIL" && \
	sed -n '/^fast:/,$$p' $(views_check)/stripped.log | grep -qE 'no arc or check \([0-9]+\):.* out_valid( |$$)'

# Hand-off SDC of both levels and modes: the flow's constraints with the reference pins that the
# mean-arrival helper picks on the finished layout written out, since no reader of the hand-off has
# the signoff command beside which the flow's constraints find that helper. HANDOFF_SOURCE in the
# environment names a stage other than 6_final, to try the files on a level that is not yet routed.
sdc_levels = pe_partition yakushima_sa
sdc_modes = func shift
sdc_stage = $(or $(HANDOFF_SOURCE),6_final)
sdc_check = $(views_check)/sdc
sdc_orfs = $(if $(filter yakushima_sa,$(1)),$(top_orfs),$(call orfs,$(1)))
sdc_helper = $(dir $(realpath $(shell command -v signoff)))../sdc.tcl
sdc_inputs = $(call results,$(1))/$(sdc_stage).odb $(call results,$(1))/$(sdc_stage).spef \
             $(foreach mode,$(sdc_modes),constraints/$(1)/$(mode).sdc) flow/common/handoff_sdc.tcl $(sdc_helper) \
             $(if $(filter yakushima_sa,$(1)),$(top_view_libs))

.PHONY: pe_partition-handoff-sdc yakushima_sa-handoff-sdc yakushima_sa-check-sdc yakushima_sa-check-sdc-fault

pe_partition-handoff-sdc yakushima_sa-handoff-sdc: %-handoff-sdc: %-final
	@$(call fresh,$*,handoff_sdc,$(call sdc_inputs,$*)) || { \
	  for mode in $(sdc_modes); do \
	    $(call sdc_orfs,$*) run RUN_SCRIPT=flow/common/handoff_sdc.tcl HANDOFF_MODE=$$mode \
	      RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	  done; $(call commit,$*,handoff_sdc); }

# A plain OpenSTA session for each file, on the level's netlist, parasitics and libraries at SS and
# FF as the flow reads them, with every folder that holds a signoff command taken off PATH. Each
# writes the constraints back, and they must equal the flow's own read with the helper, which the
# generator wrote on the same layout.
sdc_libs = $(filter %.lib %.lib.gz,$(shell $(call sdc_orfs,$(1)) print-$(2)_LIB_FILES))
sdc_plain_path = sta=$$(command -v sta); \
  path=$$(printf '%s\n' "$$PATH" | tr : '\n' | while read -r folder; do \
    test -n "$$folder" && ! test -x "$$folder/signoff" && printf '%s:' "$$folder"; done); path=$${path%:}
sdc_read = env -u FLOW_SCAN_EN_FREE PATH="$$path" SDC_CHECK_FILE=$(2) \
  SDC_CHECK_FLOW=$(call results,$(1))/$(1)_$(3)_read.sdc SDC_CHECK_OUT=$(sdc_check)/$(4).sdc \
  SDC_CHECK_DESIGN=$(1) SDC_CHECK_NETLIST=$(call results,$(1))/$(sdc_stage).v \
  SDC_CHECK_SPEF=$(call results,$(1))/$(sdc_stage).spef \
  SDC_CHECK_SLOW='$(call sdc_libs,$(1),SLOW)' SDC_CHECK_FAST='$(call sdc_libs,$(1),FAST)' \
  "$$sta" -no_splash -exit flow/yakushima_sa/check_sdc.tcl > $(sdc_check)/$(4).log 2>&1 &
sdc_files = $(foreach level,$(sdc_levels),$(foreach mode,$(sdc_modes),$(level)_$(mode)))

# The verdict is the last line of each log, so a session that stops early fails
yakushima_sa-check-sdc: pe_partition-handoff-sdc yakushima_sa-handoff-sdc
	mkdir -p $(sdc_check)
	@$(sdc_plain_path); \
	$(foreach level,$(sdc_levels),$(foreach mode,$(sdc_modes),\
	  $(call sdc_read,$(level),$(call results,$(level))/$(level)_$(mode).sdc,$(mode),$(level)_$(mode)))) \
	wait; status=0; \
	for file in $(sdc_files); do \
	  echo "== $$file"; cat $(sdc_check)/$$file.log; \
	  test "$$(tail -1 $(sdc_check)/$$file.log)" = "check_sdc: PASS" || status=1; \
	done; exit $$status

# The check must fail on the flow's constraints as they are, which find the helper beside the signoff
# command, and name the line that sources it
yakushima_sa-check-sdc-fault: pe_partition-handoff-sdc yakushima_sa-handoff-sdc
	mkdir -p $(sdc_check)/copied
	$(foreach level,$(sdc_levels),$(foreach mode,$(sdc_modes),\
	  cp constraints/$(level)/$(mode).sdc $(sdc_check)/copied/$(level)_$(mode).sdc;))
	@$(sdc_plain_path); \
	$(foreach level,$(sdc_levels),$(foreach mode,$(sdc_modes),\
	  $(call sdc_read,$(level),$(sdc_check)/copied/$(level)_$(mode).sdc,$(mode),copied_$(level)_$(mode)))) \
	wait; status=0; \
	for level in $(sdc_levels); do for mode in $(sdc_modes); do \
	  log=$(sdc_check)/copied_$${level}_$$mode.log; \
	  line=$$(grep -n 'sdc\.tcl\]$$' constraints/$$level/$$mode.sdc | cut -d: -f1); \
	  echo "== copied $${level}_$$mode"; cat $$log; \
	  test "$$(tail -1 $$log)" = "check_sdc: FAIL" || status=1; \
	  grep -qx "  Error: $${level}_$$mode.sdc, $$line child process exited abnormally" $$log || status=1; \
	done; done; exit $$status
