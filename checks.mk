# Layout checks of the final BBMUX layout and their bad-input cases, included by the Makefile

CHECKS_DIR = $(BBMUX_BUILD)/checks
CASES_DIR  = $(BBMUX_BUILD)/check-cases
FINAL      = $(BBMUX_BUILD)/final/$(TOP)
LAYOUT_RUN = $(PNR) $(PNR_OPTIONS)
ACTIVITY   = $(CHECKS_DIR)/workload.saif

CHECKS = scan_shift xcheck clock_tree utilization cell_breakdown spares spare_picture fill_check tm2_spacing pad_list activity ir_report \
         bist_netlist resets_random_rtl resets_random_netlist

.PHONY: checks check-cases check-view-cases $(addprefix check-,$(CHECKS)) bist-netlist resets-random

# Each check takes up to all of THREADS, so they run one at a time under make -j too
.NOTPARALLEL: checks resets-random

# One check with its log, exit status and run time in $(CHECKS_DIR). The recipe itself never
# fails, so that every check runs; the summary gives the verdict.
#   $(call run_check,NAME,COMMAND)
define run_check
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); \
	( $(2) ) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(CHECKS_DIR)/$(1).status; \
	echo "$(1): exit $$status in $$seconds s, log in $(CHECKS_DIR)/$(1).log"
endef

checks: $(addprefix check-,$(CHECKS))
	@for check in $(CHECKS); do \
		if [ ! -f $(CHECKS_DIR)/$$check.status ]; then \
			echo "FAIL $$check: not run"; \
			continue; \
		fi; \
		read status seconds < $(CHECKS_DIR)/$$check.status; \
		results=$$(grep -E '^(PASS|FAIL|INFO) ' $(CHECKS_DIR)/$$check.log | sed -E "s/^(PASS|FAIL|INFO) $$check: /\1 $$check: /;t;s/^(PASS|FAIL|INFO) /\1 $$check /"); \
		if [ -n "$$results" ]; then echo "$$results"; fi; \
		if [ "$$status" -ne 0 ] && ! grep -q '^FAIL ' $(CHECKS_DIR)/$$check.log; then \
			echo "FAIL $$check: exit $$status without a result, see $$check.log"; \
		elif ! echo "$$results" | grep -qE '^(PASS|FAIL) '; then \
			echo "FAIL $$check: no result in $$check.log"; \
		fi; \
	done > $(CHECKS_DIR)/summary.txt
	@{ echo; echo "check                  exit  seconds"; \
	for check in $(CHECKS); do \
		if [ -f $(CHECKS_DIR)/$$check.status ]; then read status seconds < $(CHECKS_DIR)/$$check.status; else status=-; seconds=-; fi; \
		printf "%-22s %4s %8s\n" $$check $$status $$seconds; \
	done; } >> $(CHECKS_DIR)/summary.txt
	@cat $(CHECKS_DIR)/summary.txt
	@failed=$$(grep -c '^FAIL ' $(CHECKS_DIR)/summary.txt); \
	if [ $$failed -gt 0 ]; then \
		echo "checks: $$failed results failed, summary in $(CHECKS_DIR)/summary.txt"; exit 1; \
	fi; \
	echo "checks: all passed, summary in $(CHECKS_DIR)/summary.txt"

# scan shift through every chain of the final netlist, and the four-state run of the RTL
check-scan_shift:
	$(call run_check,scan_shift,BBMUX_SIM="$(SCAN_SIM)" scripts/scan_shift.sh $(FINAL).v)

check-xcheck:
	$(call run_check,xcheck,\
		if $(MAKE) --no-print-directory xcheck; then \
			sed -n 's/^XCHECK PASS: /PASS xcheck: /p' $(BBMUX_BUILD)/xcheck/xcheck.log; \
		else \
			echo "FAIL xcheck: $$(grep -m1 -o 'XCHECK FAIL.*' $(BBMUX_BUILD)/xcheck/xcheck.log || echo 'no result in xcheck.log')"; exit 1; \
		fi)

# layout
check-clock_tree:
	$(call run_check,clock_tree,BBMUX_CHECK_LAYOUT=$(FINAL).odb BBMUX_PARASITICS=$(SIGNOFF_OUT)/parasitics $(LAYOUT_RUN) scripts/clock_tree.tcl)

check-utilization:
	$(call run_check,utilization,BBMUX_CHECK_LAYOUT=$(FINAL).odb $(LAYOUT_RUN) scripts/utilization.tcl)

check-cell_breakdown:
	$(call run_check,cell_breakdown,BBMUX_CHECK_LAYOUT=$(FINAL).odb $(LAYOUT_RUN) scripts/cell_breakdown.tcl)

check-spares:
	$(call run_check,spares,BBMUX_CHECK_LAYOUT=$(FINAL).odb BBMUX_CHECK_DIR=$(CHECKS_DIR) $(LAYOUT_RUN) scripts/spares.tcl)

check-spare_picture: check-spares
	$(call run_check,spare_picture,\
		$(PYTHON_EXE) scripts/spare_picture.py $(CHECKS_DIR)/spare_map.csv $(CHECKS_DIR)/spare_outline.csv $(CHECKS_DIR)/spare_map.png \
		&& echo "PASS spare_picture: $(CHECKS_DIR)/spare_map.png" || { echo "FAIL spare_picture: no picture of the spare map"; exit 1; })

# placement picture with the standard cells coloured by unit, for the run records
UNIT_PICTURE_TITLE ?= final layout

.PHONY: unit-picture
unit-picture:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/unit_picture.py --title "$(UNIT_PICTURE_TITLE)" $(FINAL).def $(CHECKS_DIR)/unit_placement.png

check-fill_check:
	$(call run_check,fill_check,BBMUX_CHECK_LAYOUT=$(FINAL).odb $(LAYOUT_RUN) scripts/fill_check.tcl)

check-tm2_spacing:
	$(call run_check,tm2_spacing,$(PYTHON_EXE) scripts/tm2_spacing.py $(FINAL).gds)

check-pad_list:
	$(call run_check,pad_list,BBMUX_CHECK_LAYOUT=$(FINAL).odb BBMUX_CHECK_DIR=$(CHECKS_DIR) $(LAYOUT_RUN) scripts/pad_list.tcl)

# IR drop, with the activity of the workload test on the final netlist
check-activity:
	$(call run_check,activity,\
		rm -f $(ACTIVITY); \
		$(call WORKLOAD_SIM,$(ACTIVITY)) $(FINAL).v model/bbmux_ref_pkg.sv tb/bbmux_tb.sv; \
		if grep -q '^BENCH PASS' $(CHECKS_DIR)/activity.log && [ -s $(ACTIVITY) ]; then \
			echo "PASS activity: $$(grep -m1 '^test workload' $(CHECKS_DIR)/activity.log) and nets written to $(ACTIVITY)"; \
		else \
			echo "FAIL activity: the workload test did not pass on the final netlist"; exit 1; \
		fi)

check-ir_report: check-activity
	$(call run_check,ir_report,\
		BBMUX_CHECK_LAYOUT=$(FINAL).odb BBMUX_CHECK_DIR=$(CHECKS_DIR) BBMUX_ACTIVITY=$(ACTIVITY) BBMUX_ACTIVITY_SCOPE=bbmux_tb/dut \
		$(LAYOUT_RUN) scripts/ir_report.tcl)

# memory BIST on the final netlist, with a result for each SRAM
check-bist_netlist:
	$(call run_check,bist_netlist,BBMUX_SIM="$(BENCH_NETLIST_SIM)" scripts/bist_netlist.sh $(FINAL).v tests/bist/bbmux_march_check.sv)

# the resets test with every flop of the chip starting from a random value
START_SEED = 7

check-resets_random_rtl:
	$(call run_check,resets_random_rtl,\
		echo "INFO resets_random_rtl: every flop of bbmux_chip starts from a random value drawn with seed $(START_SEED)"; \
		BBMUX_SIM="$(BENCH_RTL_SIM) $(call RANDOM_START,$(START_SEED))" scripts/bench_test.sh resets_random_rtl resets $(RTL))

check-resets_random_netlist:
	$(call run_check,resets_random_netlist,\
		echo "INFO resets_random_netlist: every flop of bbmux_chip starts from a random value drawn with seed $(START_SEED)"; \
		BBMUX_SIM="$(BENCH_NETLIST_SIM) $(call RANDOM_START,$(START_SEED))" scripts/bench_test.sh resets_random_netlist resets $(FINAL).v)

# These checks alone, failing where the summary of checks would
#   $(call check_verdict,NAME)
define check_verdict
	@grep -E '^(PASS|FAIL|INFO) ' $(CHECKS_DIR)/$(1).log || true
	@read status seconds < $(CHECKS_DIR)/$(1).status; \
	if [ "$$status" -ne 0 ] || grep -q '^FAIL ' $(CHECKS_DIR)/$(1).log || ! grep -q '^PASS ' $(CHECKS_DIR)/$(1).log; then \
		echo "$(1): failed, log in $(CHECKS_DIR)/$(1).log"; exit 1; \
	fi
endef

bist-netlist: check-bist_netlist
	$(call check_verdict,bist_netlist)

resets-random: check-resets_random_rtl check-resets_random_netlist
	$(call check_verdict,resets_random_rtl)
	$(call check_verdict,resets_random_netlist)

# timing windows at the pins, from sign-off's timing of the functional mode; PIN_WINDOWS_RUN
# names the run in the table titles

.PHONY: pin-windows
pin-windows:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/pin_windows.py $(SIGNOFF_OUT) $(if $(PIN_WINDOWS_RUN),--run $(PIN_WINDOWS_RUN)) \
		--work $(CHECKS_DIR)/pin_windows --out $(CHECKS_DIR)/pin_windows.rst

# spi_miso pad trials on the final netlist with sign-off's parasitics, at each corner: the pad
# as built, the kit's other three-state and bidirectional pads, two pads on one net, and a
# board load that ends the net at the last table point
PAD_TRIAL_DIR     = $(BBMUX_BUILD)/pad-trials
PAD_TRIAL_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PAD_TRIAL_CELLS   := sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut30mA sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA

# 10 pF less the largest pad-pin capacitance of sg13g2_IOPadTriOut16mA at the corner
PAD_TRIAL_BOARD_slow_1p08V_125C := 9.7495
PAD_TRIAL_BOARD_typ_1p20V_25C   := 9.75701
PAD_TRIAL_BOARD_fast_1p32V_m40C := 9.763127

#   $(call pad_trial,CORNER,NAME,SETTINGS)
define pad_trial
	@SPI_CORNER=$(1) BBMUX_NETLIST=$(BBMUX_BUILD)/final/$(TOP).v BBMUX_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef $(3) \
		$(PAD_TRIAL) scripts/spi_miso_pad.tcl > $(PAD_TRIAL_DIR)/$(1).$(2).log 2>&1 \
		|| { tail -n 20 $(PAD_TRIAL_DIR)/$(1).$(2).log; echo "spi-miso-trials: $(1) $(2) failed"; exit 1; }
	@grep '^spi_miso ' $(PAD_TRIAL_DIR)/$(1).$(2).log | sed 's/^/$(2): /' | tee -a $(PAD_TRIAL_DIR)/slacks.txt

endef

.PHONY: spi-miso-trials

spi-miso-trials:
	@mkdir -p $(PAD_TRIAL_DIR)
	@rm -f $(PAD_TRIAL_DIR)/slacks.txt
	$(foreach corner,$(PAD_TRIAL_CORNERS),\
		$(call pad_trial,$(corner),built,)\
		$(foreach cell,$(PAD_TRIAL_CELLS),$(call pad_trial,$(corner),$(cell),SPI_PAD_CELL=$(cell)))\
		$(call pad_trial,$(corner),twin,SPI_TWIN=1)\
		$(call pad_trial,$(corner),twin_4mA,SPI_TWIN=1 SPI_PAD_CELL=sg13g2_IOPadTriOut4mA)\
		$(call pad_trial,$(corner),board,SPI_BOARD_PF=$(PAD_TRIAL_BOARD_$(corner))))

# Bad-input cases, each made from the final layout or the RTL, whose check must fail on the result named.
# The good layout may fail spare reach already, so the spare case must also leave more points
# out of reach than the good layout. The late SRAM clock is timed with the final layout's
# parasitics, so the nets of its delay cells fail annotation as well.
#   $(call run_case,NAME,COMMAND,RESULT)
define run_case
	@mkdir -p $(CASES_DIR)
	@if ( $(2) ) > $(CASES_DIR)/$(1).log 2>&1; then \
		echo "FAIL case $(1): its check passed"; echo "$(1)" >> $(CASES_DIR)/missed; \
	elif grep -qE '^FAIL $(3)' $(CASES_DIR)/$(1).log; then \
		echo "PASS case $(1): $$(grep -m1 -E '^FAIL $(3)' $(CASES_DIR)/$(1).log)"; \
	else \
		echo "FAIL case $(1): no 'FAIL $(3)' in $(CASES_DIR)/$(1).log"; echo "$(1)" >> $(CASES_DIR)/missed; \
	fi
endef

check-cases:
	@rm -rf $(CASES_DIR)
	@mkdir -p $(CASES_DIR)
	tclsh tests/cases/broken_scan_chain.tcl $(FINAL).v $(CASES_DIR)/broken_scan_chain.v
	$(call run_case,broken_scan_chain,BBMUX_SIM="$(SCAN_SIM)" scripts/scan_shift.sh $(CASES_DIR)/broken_scan_chain.v,chain)
	BBMUX_CASE_IN=$(FINAL).odb BBMUX_CASE_OUT=$(CASES_DIR)/late_sram_clock.odb $(PNR) $(PNR_OPTIONS) tests/cases/late_sram_clock.tcl > $(CASES_DIR)/late_sram_clock.make.log 2>&1
	$(call run_case,late_sram_clock,BBMUX_CHECK_LAYOUT=$(CASES_DIR)/late_sram_clock.odb BBMUX_PARASITICS=$(SIGNOFF_OUT)/parasitics $(LAYOUT_RUN) scripts/clock_tree.tcl,(insertion|skew))
	BBMUX_CASE_IN=$(FINAL).odb BBMUX_CASE_OUT=$(CASES_DIR)/missing_macro.odb $(PNR) $(PNR_OPTIONS) tests/cases/missing_macro.tcl > $(CASES_DIR)/missing_macro.make.log 2>&1
	$(call run_case,missing_macro,BBMUX_CHECK_LAYOUT=$(CASES_DIR)/missing_macro.odb $(LAYOUT_RUN) scripts/utilization.tcl,utilization)
	BBMUX_CASE_IN=$(FINAL).odb BBMUX_CASE_OUT=$(CASES_DIR)/stray_cell.odb $(PNR) $(PNR_OPTIONS) tests/cases/stray_cell.tcl > $(CASES_DIR)/stray_cell.make.log 2>&1
	$(call run_case,stray_cell,BBMUX_CHECK_LAYOUT=$(CASES_DIR)/stray_cell.odb $(LAYOUT_RUN) scripts/cell_breakdown.tcl,categories)
	tclsh tests/cases/missing_spare_group.tcl $(FINAL).def $(CASES_DIR)/missing_spare_group.def
	$(call run_case,missing_spare_group,BBMUX_CHECK_LAYOUT=$(CASES_DIR)/missing_spare_group.def BBMUX_CHECK_DIR=$(CASES_DIR)/spares $(LAYOUT_RUN) scripts/spares.tcl,reach)
	@BBMUX_CHECK_LAYOUT=$(FINAL).odb BBMUX_CHECK_DIR=$(CASES_DIR)/spares_good $(LAYOUT_RUN) scripts/spares.tcl > $(CASES_DIR)/spares_good.log 2>&1 || true
	@good=$$(sed -n 's/^\(PASS\|FAIL\) reach: .*, \([0-9]*\) of [0-9]* sampled points beyond/\2/p' $(CASES_DIR)/spares_good.log); \
	bad=$$(sed -n 's/^\(PASS\|FAIL\) reach: .*, \([0-9]*\) of [0-9]* sampled points beyond/\2/p' $(CASES_DIR)/missing_spare_group.log); \
	if [ -n "$$good" ] && [ -n "$$bad" ] && [ "$$bad" -gt "$$good" ]; then \
		echo "PASS case missing_spare_group: $$bad sampled points beyond reach against $$good on the good layout"; \
	else \
		echo "FAIL case missing_spare_group: points beyond reach '$$bad', on the good layout '$$good'"; echo missing_spare_group >> $(CASES_DIR)/missed; \
	fi
	tclsh tests/cases/missing_decap.tcl $(FINAL).def $(CASES_DIR)/missing_decap.def
	$(call run_case,missing_decap,BBMUX_CHECK_LAYOUT=$(CASES_DIR)/missing_decap.def $(LAYOUT_RUN) scripts/fill_check.tcl,empty_sites)
	tclsh tests/cases/swapped_pads.tcl $(FINAL).def $(CASES_DIR)/swapped_pads.def
	$(call run_case,swapped_pads,BBMUX_CHECK_LAYOUT=$(CASES_DIR)/swapped_pads.def BBMUX_CHECK_DIR=$(CASES_DIR)/pads $(LAYOUT_RUN) scripts/pad_list.tcl,west side)
	$(PYTHON_EXE) tests/cases/tm2_close_lines.py $(CASES_DIR)/tm2_close_lines.gds
	$(call run_case,tm2_close_lines,$(PYTHON_EXE) scripts/tm2_spacing.py $(CASES_DIR)/tm2_close_lines.gds,tm2_spacing: .* 1 places )
	BBMUX_CASE_IN=$(FINAL).odb BBMUX_CASE_OUT=$(CASES_DIR)/one_supply_pad.odb $(PNR) $(PNR_OPTIONS) tests/cases/one_supply_pad.tcl > $(CASES_DIR)/one_supply_pad.make.log 2>&1
	@if [ ! -s $(ACTIVITY) ]; then \
		mkdir -p $(CHECKS_DIR); \
		$(call WORKLOAD_SIM,$(ACTIVITY)) $(FINAL).v model/bbmux_ref_pkg.sv tb/bbmux_tb.sv > $(CASES_DIR)/activity.log 2>&1 || true; \
	fi
	$(call run_case,one_supply_pad,BBMUX_CHECK_LAYOUT=$(CASES_DIR)/one_supply_pad.odb BBMUX_CHECK_DIR=$(CASES_DIR)/ir BBMUX_ACTIVITY=$(ACTIVITY) $(LAYOUT_RUN) scripts/ir_report.tcl,sources VDD)
	python3 tests/cases/no_sram_access.py $(FINAL).v $(ACTIVITY) $(CASES_DIR)/no_sram_access.saif
	$(call run_case,no_sram_access,BBMUX_CHECK_DIR=$(CASES_DIR)/ir_no_sram BBMUX_ACTIVITY=$(CASES_DIR)/no_sram_access.saif $(LAYOUT_RUN) scripts/ir_report.tcl,sram access)
	$(call run_case,bist_stuck_bit,\
		BBMUX_SIM="$(BENCH_NETLIST_SIM) $(call SECOND_TOP,bbmux_sram_fault) +fault_macro=5" \
		scripts/bist_netlist.sh $(FINAL).v tests/bist/bbmux_sram_fault.sv,bist_netlist: 9 of 10 SRAMs passed .* and u_core.u_buffer.g_macro.5..u_sram.u_macro failed)
	$(call run_case,stuck_core_reset,\
		BBMUX_SIM="$(BENCH_RTL_SIM) $(call RANDOM_START,$(START_SEED)) $(call SECOND_TOP,bbmux_stuck_core_reset)" \
		scripts/bench_test.sh resets_random_rtl resets $(RTL) tests/resets/bbmux_stuck_core_reset.sv,resets_random_rtl: test resets ended with status [0-9]+ and .BENCH FAIL.)
	$(call run_case,lost_register_reset,\
		BBMUX_SIM="$(BENCH_NETLIST_SIM) $(call RANDOM_START,$(START_SEED)) $(call SECOND_TOP,bbmux_lost_reset)" \
		scripts/bench_test.sh resets_random_netlist resets $(FINAL).v tests/resets/bbmux_lost_reset.sv,resets_random_netlist: .*register 0x02 reads)
	@mkdir -p $(CASES_DIR)/no_hold_report
	cp -rs $(abspath $(SIGNOFF_OUT))/timing $(CASES_DIR)/no_hold_report/
	rm $(CASES_DIR)/no_hold_report/timing/func/fast_1p32V_m40C/hold.rpt
	$(call run_case,no_hold_report,python3 scripts/pin_windows.py $(CASES_DIR)/no_hold_report,pin_windows: .*has no hold.rpt)
	$(call run_case,grade_paths_tight_clock,BBMUX_PATHS_CORNER=slow_1p08V_125C BBMUX_PATHS_MODE=func BBMUX_PATHS_SDC=tests/cases/eco_tight_clock.sdc \
		BBMUX_PARASITICS=$(SIGNOFF_OUT)/parasitics BBMUX_PATHS_REPORT=$(CASES_DIR)/grade_paths.rpt $(LAYOUT_RUN) scripts/grade_paths.tcl,grade_paths: func slow_1p08V_125C sram_read: setup -)
	@if [ -f $(CASES_DIR)/missed ]; then \
		echo "check-cases: $$(sort -u $(CASES_DIR)/missed | wc -l) cases not caught: $$(sort -u $(CASES_DIR)/missed | tr '\n' ' ')"; exit 1; \
	fi
	@echo "check-cases: every case was caught"

# Bad views, each with the result that must fail on it. The views must have been made first.
VIEW_CASES = gds lef_pins lef_pad_ports lef_read liberty_typ_1p20V_25C_arcs liberty_fast_1p32V_m40C_conditions \
             liberty_order spef_slow_1p08V_125C_nets spef_corners netlist_functional sdc_read_shift
VIEW_CASES_DIR = $(CASES_DIR)/views

check-view-cases:
	@rm -rf $(VIEW_CASES_DIR)
	python3 tests/cases/broken_views.py $(VIEWS_DIR) $(VIEW_CASES_DIR)/bbmux $(BBMUX_BUILD)/final
	@status=0; \
	BBMUX_BUILD=$(VIEW_CASES_DIR)/bbmux BBMUX_VIEW_MODES="$(VIEW_MODES)" BBMUX_VIEW_CORNERS="$(VIEW_CORNERS)" \
		$(LAYOUT_RUN) scripts/check_views.tcl > $(VIEW_CASES_DIR)/check.log 2>&1 && status=1; \
	python3 scripts/check_views.py $(VIEW_CASES_DIR)/bbmux/views $(VIEW_CASES_DIR)/bbmux/final/$(TOP).def \
		--corners $(VIEW_CORNERS) --modes $(VIEW_MODES) >> $(VIEW_CASES_DIR)/check.log 2>&1 && status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL case views: a check passed the bad views"; fi; \
	for result in $(VIEW_CASES); do \
		if grep -q "^FAIL $$result:" $(VIEW_CASES_DIR)/check.log; then \
			echo "PASS case views: $$(grep -m1 "^FAIL $$result:" $(VIEW_CASES_DIR)/check.log)"; \
		else \
			echo "FAIL case views: no 'FAIL $$result' in $(VIEW_CASES_DIR)/check.log"; status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-view-cases: not every bad view was caught"; exit 1; fi; \
	echo "check-view-cases: every bad view was caught"
