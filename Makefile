# BBMUX build: synthesis, layout stages, equivalence and sign-off

include tools/tools.mk
include tools/trials.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LANES   ?= 8
TOP     := bbmux_chip
THREADS ?= 4
PYTHON_EXE ?= python3

export BBMUX_BUILD   ?= build/bbmux
export BBMUX_NETLIST := $(BBMUX_BUILD)/synth/$(TOP).v
export BBMUX_SDC     := constraints/bbmux_func.sdc
export BBMUX_THREADS := $(THREADS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(sort $(wildcard constraints/*.sdc))
FLOW_CONFIG := $(wildcard flow/config.tcl)

SYNTH_DIR := $(BBMUX_BUILD)/synth

.PHONY: all synth floorplan place cts route eco finish gds views equiv bench long-runs revisions bist-order bist-order-case proofs early check-floorplan xcheck test signoff clean

all: place

# A stage runs again only when the content of its inputs or its settings changes. The hash of
# both is kept beside the stage's output and compared before the run.
#   $(call stage,NAME,INPUT FILES,SETTINGS,OUTPUT FILE,COMMAND)
define stage
	@mkdir -p $(BBMUX_BUILD)/$(1)
	@hash=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(BBMUX_BUILD)/$(1)/inputs.sha256 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, $(4) kept"; \
	else \
		echo "$(1): running, log in $(BBMUX_BUILD)/$(1)/$(1).log"; \
		rm -f $(BBMUX_BUILD)/$(1)/inputs.sha256; \
		if ! $(5) > $(BBMUX_BUILD)/$(1)/$(1).log 2>&1; then \
			tail -n 30 $(BBMUX_BUILD)/$(1)/$(1).log; \
			echo "$(1): failed"; \
			exit 1; \
		fi; \
		echo "$$hash" > $(BBMUX_BUILD)/$(1)/inputs.sha256; \
	fi
endef

# synthesis
synth:
	$(call stage,synth,$(RTL) $(SDC) $(SYNTH_SCRIPT) design.json,$(SYNTH_VERSION) LANES=$(LANES) THREADS=$(SYNTH_THREADS)$(if $(BBMUX_DEFINES), DEFINES=$(BBMUX_DEFINES)),$(BBMUX_NETLIST),\
		BBMUX_TOP=$(TOP) BBMUX_SYNTH_DIR=$(SYNTH_DIR) BBMUX_LANES=$(LANES) BBMUX_RTL="$(RTL)" BBMUX_THREADS=$(SYNTH_THREADS) BBMUX_DEFINES="$(BBMUX_DEFINES)" $(SYNTH) $(SYNTH_SCRIPT))
	@cat $(SYNTH_DIR)/summary.txt

# layout stages, each from the one before
floorplan: synth
	$(call stage,floorplan,$(BBMUX_NETLIST) $(SDC) $(FLOW_CONFIG) flow/bondpad_bbmux.lef flow/floorplan.tcl,$(PNR_VERSION),$(BBMUX_BUILD)/floorplan/floorplan.odb,\
		$(PNR) $(PNR_OPTIONS) flow/floorplan.tcl)
	$(call stage,scan,$(BBMUX_BUILD)/floorplan/floorplan.odb $(FLOW_CONFIG) flow/scan_swap.tcl,$(PNR_VERSION),$(BBMUX_BUILD)/scan/scan.odb,\
		$(PNR) $(PNR_OPTIONS) flow/scan_swap.tcl)
	$(call stage,pdn,$(BBMUX_BUILD)/scan/scan.odb $(SDC) $(FLOW_CONFIG) flow/pdn.tcl,$(PNR_VERSION),$(BBMUX_BUILD)/pdn/pdn.odb,\
		$(PNR) $(PNR_OPTIONS) flow/pdn.tcl)

place: floorplan
	$(call stage,place,$(BBMUX_BUILD)/pdn/pdn.odb $(SDC) $(FLOW_CONFIG) flow/place.tcl,$(PNR_VERSION),$(BBMUX_BUILD)/place/place.odb,\
		$(PNR) $(PNR_OPTIONS) flow/place.tcl)

cts: place
	$(call stage,cts,$(BBMUX_BUILD)/place/place.odb $(SDC) $(FLOW_CONFIG) flow/cts.tcl,$(PNR_VERSION) $(PNR_HOLD_OPTIONS),$(BBMUX_BUILD)/cts/cts.odb,\
		$(PNR) $(PNR_OPTIONS) flow/cts.tcl)

route: cts
	$(call stage,route,$(BBMUX_BUILD)/cts/cts.odb $(SDC) $(FLOW_CONFIG) flow/route_common.tcl flow/route.tcl,$(PNR_VERSION) $(PNR_HOLD_OPTIONS),$(BBMUX_BUILD)/route/route.odb,\
		$(PNR) $(PNR_OPTIONS) flow/route.tcl)

# the scripted ECO round on the routed database
eco: route
	$(call stage,eco,$(BBMUX_BUILD)/route/route.odb $(SDC) $(FLOW_CONFIG) flow/route_common.tcl flow/eco.tcl,$(PNR_VERSION) $(PNR_HOLD_OPTIONS),$(BBMUX_BUILD)/eco/eco.odb,\
		$(PNR) $(PNR_OPTIONS) flow/eco.tcl)

# final database with fillers and supplies, then the merged GDS with seal ring and fill
finish: eco
	$(call stage,final,$(BBMUX_BUILD)/eco/eco.odb $(FLOW_CONFIG) flow/finish.tcl,$(PNR_VERSION),$(BBMUX_BUILD)/final/bbmux_chip.def,\
		$(PNR) $(PNR_OPTIONS) flow/finish.tcl)

gds: finish
	$(call stage,gds,$(BBMUX_BUILD)/final/bbmux_chip.def flow/gds.py flow/bondpad.py flow/bondpad_bbmux.lef,gds,$(BBMUX_BUILD)/final/bbmux_chip.gds,\
		$(PYTHON_EXE) flow/gds.py $(BBMUX_BUILD)/final/bbmux_chip.def $(BBMUX_BUILD)/final/bbmux_chip.gds --work $(BBMUX_BUILD)/gds)

# hand-off views of the final database: GDS, LEF, Liberty, netlists, SPEF and SDC
# The target reads the final outputs as they are and builds no stage, so that views can be made
# from a database built elsewhere. Modes and corners are those of the sign-off configuration.
SIGNOFF_CONFIG := signoff/bbmux_common.toml
export BBMUX_MODES ?= signoff/bbmux_modes.toml
SIGNOFF_OUT ?= build/signoff/bbmux
VIEWS_DIR = $(BBMUX_BUILD)/views
VIEW_MODES = $(shell python3 -c 'import tomllib; config = tomllib.load(open("$(BBMUX_MODES)", "rb")); print(" ".join(m["name"] + "=" + ":".join(m["sdc"]) for m in config["mode"]))')
VIEW_CORNERS = $(shell python3 -c 'import tomllib; config = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); print(" ".join(c["name"] + "=" + c["role"] for c in config["corner"]))')
VIEW_SCRIPTS := scripts/views.sh scripts/views.tcl scripts/views_liberty.tcl scripts/check_views.tcl scripts/check_views.py scripts/layout.tcl

views:
	@for file in $(FINAL).odb $(FINAL).def $(FINAL).gds; do \
		[ -f $$file ] || { echo "views: $$file does not exist, so the final database must be built first (make gds)"; exit 1; }; \
	done
	$(call stage,views,$(FINAL).odb $(FINAL).def $(FINAL).gds $(VIEW_SCRIPTS) $(wildcard $(SIGNOFF_OUT)/parasitics/*.spef) $(SDC) $(FLOW_CONFIG) flow/bondpad_bbmux.lef $(SIGNOFF_CONFIG) $(BBMUX_MODES),$(PNR_VERSION) $(VIEW_MODES) $(VIEW_CORNERS),$(VIEWS_DIR)/summary.txt,\
		BBMUX_PARASITICS=$(SIGNOFF_OUT)/parasitics BBMUX_PNR="$(PNR) $(PNR_OPTIONS)" BBMUX_VIEW_MODES="$(VIEW_MODES)" BBMUX_VIEW_CORNERS="$(VIEW_CORNERS)" scripts/views.sh)
	@cat $(VIEWS_DIR)/summary.txt

# equivalence of the last netlist of the flow with the RTL
LAST_LAYOUT := $(lastword $(wildcard $(BBMUX_BUILD)/floorplan/floorplan.odb $(BBMUX_BUILD)/pdn/pdn.odb $(BBMUX_BUILD)/place/place.odb $(BBMUX_BUILD)/cts/cts.odb $(BBMUX_BUILD)/route/route.odb $(BBMUX_BUILD)/eco/eco.odb))
EQ_DIR := $(BBMUX_BUILD)/equiv

equiv: synth
ifeq ($(LAST_LAYOUT),)
	$(call stage,equiv,$(BBMUX_NETLIST) $(RTL) $(EQUIV_SCRIPT),$(EQUIV_VERSION),$(EQ_DIR)/report.json,\
		BBMUX_TOP=$(TOP) BBMUX_RTL="$(RTL)" $(EQUIV) $(BBMUX_NETLIST) $(SYNTH_DIR) $(EQ_DIR))
else
	@mkdir -p $(EQ_DIR)
	BBMUX_LAYOUT=$(LAST_LAYOUT) BBMUX_LAYOUT_NETLIST=$(EQ_DIR)/layout.v $(PNR) $(PNR_OPTIONS) tools/layout_netlist.tcl > $(EQ_DIR)/layout_netlist.log 2>&1
	$(call stage,equiv,$(EQ_DIR)/layout.v $(RTL) $(EQUIV_SCRIPT),$(EQUIV_VERSION),$(EQ_DIR)/report.json,\
		BBMUX_TOP=$(TOP) BBMUX_RTL="$(RTL)" $(EQUIV) $(EQ_DIR)/layout.v $(SYNTH_DIR) $(EQ_DIR))
endif

# sign-off runs
bench:
	$(SIGNOFF) run signoff/bbmux.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci

# testbench runs too long for the sign-off's time budget, on the RTL
LONG_RUNS := drop_count
LONG_DIR  := $(BBMUX_BUILD)/long-runs

long-runs:
	@mkdir -p $(LONG_DIR)
	@for run in $(LONG_RUNS); do \
		if BBMUX_SIM="$(BENCH_RTL_SIM)" scripts/bench_test.sh $$run $$run $(RTL) > $(LONG_DIR)/$$run.log 2>&1; then \
			grep '^PASS ' $(LONG_DIR)/$$run.log; \
		else \
			grep '^FAIL ' $(LONG_DIR)/$$run.log || echo "FAIL $$run: no result, see $(LONG_DIR)/$$run.log"; \
			exit 1; \
		fi; \
	done

# proofs that surviving mutants change nothing at the core's ports, with the one on a
# caught mutant that must fail; one proof engine a job
PROOF_JOBS ?= 2

proofs:
	python3 tests/proofs/mutant_proofs.py --jobs $(PROOF_JOBS) --work $(BBMUX_BUILD)/proofs

early: place
	$(SIGNOFF) run signoff/bbmux.toml --early $(BBMUX_BUILD)/place/place.def --out build/signoff-early

# the placed design against the floorplan and scan targets, and the same check on a layout
# with one macro mirrored, which must fail
check-floorplan: place
	$(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl
	@mkdir -p $(BBMUX_BUILD)/check
	tclsh tests/cases/flipped_macro.tcl $(BBMUX_BUILD)/place/place.def $(BBMUX_BUILD)/check/flipped_macro.def
	@if BBMUX_CHECK_LAYOUT=$(BBMUX_BUILD)/check/flipped_macro.def $(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl > $(BBMUX_BUILD)/check/flipped_macro.log 2>&1; then \
		echo "check-floorplan: the mirrored macro was not caught"; exit 1; \
	else \
		grep FAIL $(BBMUX_BUILD)/check/flipped_macro.log; echo "check-floorplan: the mirrored macro was caught, as it must be"; \
	fi

# the resets run of each revision's RTL with its own expectations, and with the other's, which must fail
REVISION_DIR := $(BBMUX_BUILD)/revisions

revisions:
	@mkdir -p $(REVISION_DIR)
	@BBMUX_SIM="$(BENCH_RTL_SIM) +define+BBMUX_REVISION=1" scripts/bench_test.sh a1_rtl resets $(RTL) > $(REVISION_DIR)/a1_rtl.log 2>&1 \
		|| { grep '^FAIL ' $(REVISION_DIR)/a1_rtl.log; exit 1; }
	@grep '^PASS ' $(REVISION_DIR)/a1_rtl.log
	@for case in "a1_expected_on_a0_rtl +define+BBMUX_TB_REVISION=1 0xbb3d0001" "a0_expected_on_a1_rtl +define+BBMUX_REVISION=1+BBMUX_TB_REVISION=0 0xbb3d0002"; do \
		set -- $$case; \
		if BBMUX_SIM="$(BENCH_RTL_SIM) $$2" scripts/bench_test.sh $$1 resets $(RTL) > $(REVISION_DIR)/$$1.log 2>&1; then \
			echo "FAIL case $$1: the other revision's expectations passed"; exit 1; \
		elif grep -q "^FAIL $$1: .*ID reads $$3" $(REVISION_DIR)/$$1.log; then \
			echo "PASS case $$1: $$(grep -m1 '^FAIL ' $(REVISION_DIR)/$$1.log)"; \
		else \
			echo "FAIL case $$1: no ID failure in $(REVISION_DIR)/$$1.log"; exit 1; \
		fi; \
	done

# The bist run with the March C- checker bound to the ten SRAMs, on A0's RTL and the grade's.
# The checker reaches inside the design, which sign-off's bench may not, so it runs here. Each
# run must end with a pass line for every macro.
MARCH_CHECK    := tests/bist/bbmux_march_check.sv
BIST_ORDER_DIR := $(BBMUX_BUILD)/bist-order
BIST_ORDER_RUNS = "a0" "grade $(addprefix +define+,$(G120_DEFINES)) +period_ns=8.333"

bist-order:
	@mkdir -p $(BIST_ORDER_DIR)
	@for run in $(BIST_ORDER_RUNS); do \
		set -- $$run; name=$$1; shift; \
		if ! BBMUX_SIM="$(BENCH_RTL_SIM) $$*" scripts/bench_test.sh bist_order_$$name bist $(RTL) $(MARCH_CHECK) > $(BIST_ORDER_DIR)/$$name.log 2>&1; then \
			grep -m1 '^FAIL ' $(BIST_ORDER_DIR)/$$name.log || echo "FAIL bist_order_$$name: no result, see $(BIST_ORDER_DIR)/$$name.log"; exit 1; \
		fi; \
		passes=$$(grep -c '^March C- .*: pass, ' $(BIST_ORDER_DIR)/$$name.log); \
		if [ "$$passes" -ne 10 ]; then \
			echo "FAIL bist_order_$$name: $$passes of 10 macros reported March C- order, see $(BIST_ORDER_DIR)/$$name.log"; exit 1; \
		fi; \
		echo "PASS bist_order_$$name: March C- order at all 10 SRAMs, $$(grep -m1 '^test bist:' $(BIST_ORDER_DIR)/$$name.log)"; \
	done

# The same run on a copy of the RTL in which every reader of the BIST address sees bit 5
# inverted. The rows are then walked in another order that a healthy SRAM cannot show, so
# only the checker can fail the run.
BIST_ORDER_CASE := $(BBMUX_BUILD)/bist-order-case

bist-order-case:
	@rm -rf $(BIST_ORDER_CASE)
	@mkdir -p $(BIST_ORDER_CASE)/rtl
	@cp $(RTL) $(BIST_ORDER_CASE)/rtl/
	@sed -i -e "0,/^);$$/s//);\n\n    logic [9:0] bist_addr_q;\n    assign bist_addr = bist_addr_q ^ 10'h020;/" \
		-e 's/\<bist_addr <= /bist_addr_q <= /' $(BIST_ORDER_CASE)/rtl/bbmux_bist.sv
	@if [ "$$(grep -c "^    assign bist_addr = bist_addr_q ^ 10'h020;$$" $(BIST_ORDER_CASE)/rtl/bbmux_bist.sv)" != 1 ] \
		|| ! grep -q 'bist_addr_q <= ' $(BIST_ORDER_CASE)/rtl/bbmux_bist.sv || grep -q '\<bist_addr <= ' $(BIST_ORDER_CASE)/rtl/bbmux_bist.sv; then \
		echo "FAIL case bist_order: the patch did not apply to the copy of rtl/bbmux_bist.sv"; exit 1; \
	fi
	@if BBMUX_SIM="$(BENCH_RTL_SIM)" scripts/bench_test.sh bist_order bist $(addprefix $(BIST_ORDER_CASE)/,$(RTL)) $(MARCH_CHECK) > $(BIST_ORDER_CASE)/bist_order.log 2>&1; then \
		echo "FAIL case bist_order: the bist run passed with bit 5 of the BIST address inverted"; exit 1; \
	elif grep -q '^ERROR \[.*\] March C- ' $(BIST_ORDER_CASE)/bist_order.log; then \
		echo "PASS case bist_order: $$(grep -m1 '^ERROR \[.*\] March C- ' $(BIST_ORDER_CASE)/bist_order.log)"; \
	else \
		echo "FAIL case bist_order: $$(grep -m1 '^FAIL ' $(BIST_ORDER_CASE)/bist_order.log || echo "no result"), and no March C- failure in $(BIST_ORDER_CASE)/bist_order.log"; exit 1; \
	fi

# four-state run of the RTL: no control output unknown after reset
xcheck:
	@mkdir -p $(BBMUX_BUILD)/xcheck
	$(XCHECK_SIM) $(RTL) tests/xcheck/bbmux_xcheck_tb.sv > $(BBMUX_BUILD)/xcheck/xcheck.log 2>&1 || { tail -20 $(BBMUX_BUILD)/xcheck/xcheck.log; exit 1; }
	@grep "XCHECK PASS" $(BBMUX_BUILD)/xcheck/xcheck.log

# what CI runs; each step in its own make so that equiv finds the placed database
test:
	$(MAKE) bench
	$(MAKE) long-runs
	$(MAKE) revisions
	$(MAKE) bist-order
	$(MAKE) bist-order-case
	$(MAKE) port-trace
	$(MAKE) xcheck
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

# the whole sign-off, then the project's own layout checks and the hand-off views, which run
# whatever sign-off found; SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff: gds
	@status=0; $(SIGNOFF) run signoff/bbmux.toml $(SIGNOFF_FLAGS) || status=$$?; $(MAKE) checks || status=1; $(MAKE) views || status=1; exit $$status

# Revision A1, a metal-only change on A0's final database (doc/integration.rst, "Revisions").
# Synthesis of A1's RTL is compared with A0's netlist cone by cone, the patch rewires spare
# cells on Metal1 to Metal3 alone, and the GDS takes A0's fill on every other layer.
A1_BUILD   := build/bbmux_a1
A1_DEFINES := BBMUX_REVISION=1
A1_METALS  := Metal1 Metal2 Metal3
A1_VIAS    := Via1 Via2
A1_SIGNOFF := build/signoff/bbmux-a1
A0_BUILD   ?= build/bbmux
KIT_TYPICAL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco-a1 a1-stages signoff-a1 checks-a1 views-a1 xor-a1 eco-paths-a1 a1-cases

eco-a1: gds
	$(MAKE) a1-stages BBMUX_BUILD=$(A1_BUILD) A0_BUILD=$(BBMUX_BUILD) BBMUX_DEFINES="$(A1_DEFINES)"

a1-stages: synth
	$(call stage,cones,$(A0_BUILD)/synth/$(TOP).v $(BBMUX_NETLIST) tools/eco_cones.sh,$(EQUIV_VERSION),$(BBMUX_BUILD)/cones/points.txt,\
		tools/eco_cones.sh $(A0_BUILD)/synth/$(TOP).v $(BBMUX_NETLIST) $(BBMUX_BUILD)/cones)
	$(call stage,decode,$(A0_BUILD)/final/$(TOP).v scripts/eco_decode.py,ID decode,$(BBMUX_BUILD)/decode/decode.txt,\
		$(PYTHON_EXE) scripts/eco_decode.py $(A0_BUILD)/final/$(TOP).v $(KIT_TYPICAL_LIB) --register u_core.u_spi.req_addr --width 7 --value 0 --out $(BBMUX_BUILD)/decode/decode.json)
	$(call stage,eco,$(A0_BUILD)/final/$(TOP).odb $(BBMUX_BUILD)/cones/points.txt $(BBMUX_BUILD)/decode/decode.txt flow/eco_a1.tcl $(FLOW_CONFIG),$(PNR_VERSION) $(A1_METALS),$(BBMUX_BUILD)/final/$(TOP).def,\
		BBMUX_A0_FINAL=$(A0_BUILD)/final BBMUX_ECO_METALS="$(A1_METALS)" $(PNR) $(PNR_OPTIONS) flow/eco_a1.tcl)
	$(call stage,layout-check,$(A0_BUILD)/final/$(TOP).def $(BBMUX_BUILD)/final/$(TOP).def $(BBMUX_BUILD)/eco/patch.rpt scripts/eco_layout_check.py,$(A1_METALS) $(A1_VIAS),$(BBMUX_BUILD)/layout-check/layout-check.log,\
		python3 scripts/eco_layout_check.py $(A0_BUILD)/final/$(TOP).def $(BBMUX_BUILD)/final/$(TOP).def $(BBMUX_BUILD)/eco/patch.rpt --allowed $(A1_METALS) $(A1_VIAS))
	@grep -E '^(PASS|FAIL) ' $(BBMUX_BUILD)/layout-check/layout-check.log
	$(call stage,equiv,$(BBMUX_BUILD)/final/$(TOP).v $(RTL) $(EQUIV_SCRIPT),$(EQUIV_VERSION) $(BBMUX_DEFINES),$(BBMUX_BUILD)/equiv/report.json,\
		BBMUX_DEFINES="$(BBMUX_DEFINES)" BBMUX_TOP=$(TOP) BBMUX_RTL="$(RTL)" $(EQUIV) $(BBMUX_BUILD)/final/$(TOP).v $(SYNTH_DIR) $(BBMUX_BUILD)/equiv)
	$(call stage,gds,$(BBMUX_BUILD)/final/$(TOP).def $(A0_BUILD)/final/$(TOP).gds flow/gds.py flow/bondpad.py flow/bondpad_bbmux.lef,gds $(A1_METALS),$(BBMUX_BUILD)/final/$(TOP).gds,\
		$(PYTHON_EXE) flow/gds.py $(BBMUX_BUILD)/final/$(TOP).def $(BBMUX_BUILD)/final/$(TOP).gds --work $(BBMUX_BUILD)/gds --base $(A0_BUILD)/final/$(TOP).gds --refill $(A1_METALS))
	@cat $(BBMUX_BUILD)/eco/patch.rpt

# the mask layers in which A1's GDS differs from A0's, and a picture of the patch's area
# (the cells on the rerouted nets with a margin, from the patch report)
A1_PATCH_AREA := 1200 840 1570 1110

xor-a1:
	@mkdir -p $(A1_BUILD)/xor
	$(PYTHON_EXE) scripts/gds_xor.py $(BBMUX_BUILD)/final/$(TOP).gds $(A1_BUILD)/final/$(TOP).gds --allowed $(A1_METALS) $(A1_VIAS) --out $(A1_BUILD)/xor/layers.txt
	$(PYTHON_EXE) scripts/xor_picture.py $(BBMUX_BUILD)/final/$(TOP).gds $(A1_BUILD)/final/$(TOP).gds --box $(A1_PATCH_AREA) --out $(A1_BUILD)/xor/patch.png

# setup and hold through every net that the patch rerouted, each mode and corner on A1's sign-off parasitics
eco-paths-a1:
	@mkdir -p $(A1_BUILD)/eco/paths
	@status=0; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		name=$${mode%%=*}_$${corner%%=*}; \
		BBMUX_BUILD=$(A1_BUILD) BBMUX_ECO_CORNER=$${corner%%=*} BBMUX_ECO_MODE=$${mode%%=*} BBMUX_ECO_SDC=$${mode#*=} \
			BBMUX_PARASITICS=$(A1_SIGNOFF)/parasitics BBMUX_ECO_PATCH=$(A1_BUILD)/eco/patch.rpt BBMUX_ECO_REPORT=$(A1_BUILD)/eco/paths/$$name.rpt \
			$(PNR) $(PNR_OPTIONS) scripts/eco_paths.tcl > $(A1_BUILD)/eco/paths/$$name.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL) ' $(A1_BUILD)/eco/paths/$$name.log || { echo "FAIL eco_paths: $$name gave no result"; status=1; }; \
	done; done; exit $$status

# Bad inputs for the checks of the A1 patch, each of which must fail with the result named
A1_CASES := $(A1_BUILD)/check-cases

a1-cases: CASES_DIR = $(A1_CASES)
a1-cases:
	@rm -rf $(A1_CASES)
	@mkdir -p $(A1_CASES)/points/cones $(A1_CASES)/points/decode
	$(call run_case,xor_metal3_kept,$(PYTHON_EXE) scripts/gds_xor.py $(BBMUX_BUILD)/final/$(TOP).gds $(A1_BUILD)/final/$(TOP).gds --allowed Metal1 Metal2 Via1 Via2 --out $(A1_CASES)/xor.txt,gds_xor: Metal3)
	$(call run_case,paths_tight_clock,BBMUX_BUILD=$(A1_BUILD) BBMUX_ECO_CORNER=slow_1p08V_125C BBMUX_ECO_MODE=func BBMUX_ECO_SDC=tests/cases/eco_tight_clock.sdc \
		BBMUX_PARASITICS=$(A1_SIGNOFF)/parasitics BBMUX_ECO_PATCH=$(A1_BUILD)/eco/patch.rpt BBMUX_ECO_REPORT=$(A1_CASES)/paths.rpt \
		$(PNR) $(PNR_OPTIONS) scripts/eco_paths.tcl,eco_paths: func slow)
	$(call run_case,layout_metal3_kept,python3 scripts/eco_layout_check.py $(BBMUX_BUILD)/final/$(TOP).def $(A1_BUILD)/final/$(TOP).def $(A1_BUILD)/eco/patch.rpt --allowed Metal1 Metal2 Via1 Via2,eco_layout: wires changed on Metal3)
	$(call run_case,equiv_a0_netlist,BBMUX_DEFINES="$(A1_DEFINES)" BBMUX_TOP=$(TOP) BBMUX_RTL="$(RTL)" $(EQUIV) $(BBMUX_BUILD)/final/$(TOP).v $(A1_BUILD)/synth $(A1_CASES)/equiv \
		|| { echo "FAIL equiv: $$(grep -m1 -o 'Verdict: [A-Z-]*' $(A1_CASES)/equiv/proof.log $(A1_CASES)/equiv/*.log 2>/dev/null | head -1)"; exit 1; },equiv: .*NOT-EQUIVALENT)
	$(call run_case,a1_expected_on_a0,BBMUX_SIM="$(BENCH_NETLIST_SIM) +define+BBMUX_TB_REVISION=1" scripts/bench_test.sh a1_expected_on_a0 resets $(BBMUX_BUILD)/final/$(TOP).v,a1_expected_on_a0: .*ID reads 0xbb3d0001)
	$(call run_case,a0_expected_on_a1,BBMUX_SIM="$(BENCH_NETLIST_SIM) +define+BBMUX_TB_REVISION=0" scripts/bench_test.sh a0_expected_on_a1 resets $(A1_BUILD)/final/$(TOP).v,a0_expected_on_a1: .*ID reads 0xbb3d0002)
	$(call run_case,cones_unchanged,tools/eco_cones.sh $(BBMUX_NETLIST) $(BBMUX_NETLIST) $(A1_CASES)/cones,eco_cones: the equivalence check ended with 0)
	cp $(A1_BUILD)/decode/decode.txt $(A1_CASES)/points/decode/
	{ cat $(A1_BUILD)/cones/points.txt; echo u_core.u_regs.cfg_in_reset; } > $(A1_CASES)/points/cones/points.txt
	$(call run_case,eco_other_cones,BBMUX_BUILD=$(A1_CASES)/points BBMUX_A0_FINAL=$(BBMUX_BUILD)/final $(PNR) $(PNR_OPTIONS) flow/eco_a1.tcl,eco: the cones that differ are)
	@if [ -f $(A1_CASES)/missed ]; then echo "a1-cases: not caught: $$(sort -u $(A1_CASES)/missed | tr '\n' ' ')"; exit 1; fi
	@echo "a1-cases: every case was caught"


# A1's cells are A0's, so the breakdown by origin reads A0's synthesized netlist
checks-a1:
	$(MAKE) checks BBMUX_BUILD=$(A1_BUILD) BBMUX_NETLIST=$(BBMUX_NETLIST) SIGNOFF_OUT=$(A1_SIGNOFF) SIM_DEFINES=+define+BBMUX_REVISION=1

views-a1:
	$(MAKE) views BBMUX_BUILD=$(A1_BUILD) SIGNOFF_OUT=$(A1_SIGNOFF)

# A1's whole sign-off, with [frozen] against A0's final layout, then its own checks, views, XOR and bad-input cases
signoff-a1: eco-a1
	@status=0; $(SIGNOFF) run signoff/bbmux_a1.toml $(SIGNOFF_FLAGS) || status=$$?; $(MAKE) eco-paths-a1 || status=1; $(MAKE) checks-a1 || status=1; $(MAKE) views-a1 || status=1; $(MAKE) xor-a1 || status=1; $(MAKE) a1-cases || status=1; exit $$status

clean:
	rm -rf $(BBMUX_BUILD) $(A1_BUILD) build/signoff-ci build/signoff-early

include checks.mk

# Speed grade BBMUX-120: revision A1's function at a 120 MHz core clock on the same die, pad ring
# and pinout, a full-mask build of its own (doc/spec.rst, "Speed grade BBMUX-120"). The grade's
# define selects the RTL changes that its paths need; its constraints set the 8.333 ns period,
# and BBMUX_GRADE selects its layout settings in flow/config.tcl.
G120_BUILD   := build/bbmux120
G120_DEFINES := BBMUX_REVISION=1 BBMUX_GRADE=120
G120_SDC     := constraints/bbmux120_func.sdc
G120_SIGNOFF := build/signoff/bbmux120
G120_VARS    := BBMUX_BUILD=$(G120_BUILD) BBMUX_DEFINES="$(G120_DEFINES)" BBMUX_SDC=$(G120_SDC) BBMUX_GRADE=120 \
                BBMUX_MODES=signoff/bbmux120_modes.toml SIGNOFF_OUT=$(G120_SIGNOFF) \
                SIM_DEFINES=+define+BBMUX_REVISION=1+BBMUX_GRADE=120 SIM_PLUSARGS=+period_ns=8.333

.PHONY: synth-120 floorplan-120 place-120 cts-120 route-120 eco-120 finish-120 gds-120 equiv-120 checks-120 check-cases-120 views-120 grade-paths-120 signoff-120 groups-120

synth-120 floorplan-120 place-120 cts-120 route-120 eco-120 finish-120 gds-120 equiv-120 checks-120 check-cases-120 views-120 grade-paths-120:
	$(MAKE) $(@:-120=) $(G120_VARS)

# The SRAM read, the SRAM inputs, the output words and out_req, each mode and corner on sign-off's
# parasitics: setup at the slow corner, hold at every corner (doc/design_review.rst, G1, G3, G5)
PATHS_DIR = $(BBMUX_BUILD)/grade-paths

.PHONY: grade-paths
grade-paths:
	@mkdir -p $(PATHS_DIR)
	@status=0; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		name=$${mode%%=*}_$${corner%%=*}; \
		BBMUX_PATHS_CORNER=$${corner%%=*} BBMUX_PATHS_MODE=$${mode%%=*} BBMUX_PATHS_SDC=$${mode#*=} \
			BBMUX_PARASITICS=$(SIGNOFF_OUT)/parasitics BBMUX_PATHS_REPORT=$(PATHS_DIR)/$$name.rpt \
			$(PNR) $(PNR_OPTIONS) scripts/grade_paths.tcl > $(PATHS_DIR)/$$name.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL) ' $(PATHS_DIR)/$$name.log || { echo "FAIL grade_paths: $$name gave no result"; status=1; }; \
	done; done; exit $$status

# failing setup ends of a stage grouped by register bank: make groups-120 STAGE=cts
STAGE ?= cts
groups-120:
	@mkdir -p $(G120_BUILD)/groups
	BBMUX_BUILD=$(G120_BUILD) BBMUX_SDC=$(G120_SDC) BBMUX_GROUPS_STAGE=$(STAGE) BBMUX_GROUPS_REPORT=$(G120_BUILD)/groups/$(STAGE).txt \
		$(PNR) $(PNR_OPTIONS) scripts/path_groups.tcl
	@cat $(G120_BUILD)/groups/$(STAGE).txt

# the grade's whole sign-off, then its path report, the port traces against A1, its own checks and views
signoff-120: gds-120
	@status=0; $(SIGNOFF) run signoff/bbmux120.toml $(SIGNOFF_FLAGS) || status=$$?; $(MAKE) grade-paths-120 || status=1; $(MAKE) port-trace || status=1; $(MAKE) port-trace-case || status=1; $(MAKE) checks-120 || status=1; $(MAKE) views-120 || status=1; exit $$status

# Port traces of the grade's RTL against A1's, both at the grade's 8.333 ns core clock, for every
# run of the bench: the chip's ports must be the same in every cycle. The case runs a copy of the
# grade's RTL with one more cycle on out_req, which the comparison must catch. Most of the
# bench's requests stay high over two core edges, so a request one cycle late still meets the
# same aligned edge; resets and sched are the runs in which it does not. The test_mode run
# ends with a request in test mode, which the grade takes a cycle later by design, so that run
# is compared up to that request and the test-mode cycles after it are listed.
PORT_TRACE_DIR       = $(G120_BUILD)/port-trace
PORT_TRACE_CASE_RUNS = resets sched
PORT_TRACE           = python3 tests/trace/port_trace.py --sim "$(TRACE_RTL_SIM)" --jobs 3 \
                       --reference "$(addprefix +define+,$(A1_DEFINES))" --candidate "$(addprefix +define+,$(G120_DEFINES))"

.PHONY: port-trace port-trace-case

port-trace port-trace-case: override THREADS = 4
port-trace port-trace-case: override SIM_DEFINES =
port-trace port-trace-case: override SIM_PLUSARGS = +period_ns=8.333

port-trace:
	@$(PORT_TRACE) --work $(PORT_TRACE_DIR) $(RTL)

port-trace-case:
	@$(PORT_TRACE) --case --names A1 late_out_req --runs $(PORT_TRACE_CASE_RUNS) --work $(PORT_TRACE_DIR)/case $(RTL)
