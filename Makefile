TOP := punelo_top
NUM_THREADS ?= 8
ROUTE_THREADS ?= 12
FFE_TAPS ?= 4
PERIOD_PS := 8333

ifeq ($(FFE_TAPS),4)
BUILD ?= build/punelo
else
BUILD ?= build/punelo-taps$(FFE_TAPS)
endif

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODES := func shift capture mbist
SDC_FILES := $(addprefix constraints/,$(addsuffix .sdc,$(MODES)) test.sdc board.sdc)

export TMPDIR := /tmp
OPENROAD := openroad -no_splash -exit
FLOW_ENV := TOP=$(TOP) OUT_DIR=$(BUILD) NUM_THREADS=$(NUM_THREADS)

.PHONY: ci synth floorplan place cts route final gds signoff drc-extra project-checks drc-own-bad handoff handoff-checks handoff-bad-cases pinout scan-description handoff-docs ci-flow check-floorplan check-floorplan-bad clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place.png $(BUILD)/timing.rpt
cts: $(BUILD)/4_hold.odb
route: $(BUILD)/5_6_notch.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# CONTENT HASHES
# A stage's hash file is rewritten only when the content of its inputs changes, so a stage reruns on
# new content and never on a new date alone. Paths inside the build folder are left out, so that a copy
# of a build folder keeps its stages.
define inputs_hash
	@mkdir -p $(BUILD)
	@{ echo "$(2)"; sha256sum $(1) | sed 's| $(BUILD)/| |'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@start=$$(date +%s); $(2); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/runtime.rpt; exit $$status
endef

# SYNTHESIS
$(BUILD)/1_synth.hash: FORCE
	$(call inputs_hash,$(RTL_FILES) flow/setup.tcl flow/synth.tcl flow/abc.script,FFE_TAPS=$(FFE_TAPS) PERIOD_PS=$(PERIOD_PS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	$(call timed,synth,$(FLOW_ENV) FFE_TAPS=$(FFE_TAPS) PERIOD_PS=$(PERIOD_PS) RTL_FILES="$(RTL_FILES)" \
		yosys -c flow/synth.tcl -q -l $(BUILD)/1_synth.log)
	@cat $(BUILD)/synth_cells.rpt

# FLOORPLAN, PADS, SCAN CELLS AND POWER GRID
$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call inputs_hash,$(BUILD)/1_synth.v flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/pads.tcl \
		flow/macros.tcl flow/pdn.tcl constraints/func.sdc constraints/board.sdc,)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(call timed,floorplan,$(FLOW_ENV) SDC=constraints/func.sdc $(OPENROAD) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 \
		|| { tail -20 $(BUILD)/2_floorplan.log; exit 1; })
	@cat $(BUILD)/floorplan.rpt
	@cmp -s $(BUILD)/power_sources.toml signoff/power_sources.toml \
		|| { echo "signoff/power_sources.toml is not the floorplan's ($(BUILD)/power_sources.toml)"; exit 1; }

# GLOBAL PLACEMENT, SCAN STITCHING AND REPAIR
$(BUILD)/3_place.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call inputs_hash,$(BUILD)/2_floorplan.odb flow/setup.tcl flow/scan.tcl flow/rc.tcl flow/place.tcl flow/legalize.tcl \
		constraints/func.sdc constraints/board.sdc,)

$(BUILD)/3_place.odb: $(BUILD)/3_place.hash
	$(call timed,place,$(FLOW_ENV) SDC=constraints/func.sdc $(OPENROAD) flow/place.tcl > $(BUILD)/3_place.log 2>&1 \
		|| { tail -20 $(BUILD)/3_place.log; exit 1; })

# CLOCK TREES, SETUP AND FUNCTIONAL HOLD REPAIR
$(BUILD)/4_cts.hash: $(BUILD)/3_place.odb FORCE
	$(call inputs_hash,$(BUILD)/3_place.odb flow/setup.tcl flow/scan.tcl flow/rc.tcl flow/legalize.tcl flow/cts.tcl \
		flow/forward.tcl constraints/func.sdc constraints/capture.sdc constraints/board.sdc,)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.hash
	$(call timed,cts,$(FLOW_ENV) $(OPENROAD) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 \
		|| { tail -20 $(BUILD)/4_cts.log; exit 1; })
	@cat $(BUILD)/sram_clock.rpt

# TEST-MODE HOLD REPAIR
# One session a mode, each on the database of the one before.
$(BUILD)/4_hold.hash: $(BUILD)/4_cts.odb FORCE
	$(call inputs_hash,$(BUILD)/4_cts.odb flow/setup.tcl flow/rc.tcl flow/legalize.tcl flow/hold.tcl \
		$(SDC_FILES),)

$(BUILD)/4_hold.odb: $(BUILD)/4_hold.hash
	$(call timed,hold,cp $(BUILD)/4_cts.odb $(BUILD)/4_hold_func.odb && previous=func && \
		for mode in shift capture mbist; do \
			MODE=$$mode DB_IN=$(BUILD)/4_hold_$$previous.odb DB_OUT=$(BUILD)/4_hold_$$mode.odb $(FLOW_ENV) \
				$(OPENROAD) flow/hold.tcl > $(BUILD)/4_hold_$$mode.log 2>&1 || { tail -20 $(BUILD)/4_hold_$$mode.log; exit 1; }; \
			previous=$$mode; \
		done && cp $(BUILD)/4_hold_mbist.odb $@)

# ROUTING
# Global routing, antenna repair and fillers, then detailed routing, each with its own database.
$(BUILD)/5_1_global_route.hash: $(BUILD)/4_hold.odb FORCE
	$(call inputs_hash,$(BUILD)/4_hold.odb flow/setup.tcl flow/rc.tcl flow/legalize.tcl flow/eco.tcl flow/route.tcl \
		constraints/func.sdc constraints/board.sdc,ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.hash
	$(call timed,global_route,$(FLOW_ENV) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl > $(BUILD)/5_1_global_route.log 2>&1 \
		|| { tail -20 $(BUILD)/5_1_global_route.log; exit 1; })
	@cat $(BUILD)/5_global_route.rpt

$(BUILD)/5_route.hash: $(BUILD)/5_1_global_route.odb FORCE
	$(call inputs_hash,$(BUILD)/5_1_global_route.odb flow/setup.tcl flow/legalize.tcl flow/detail_route.tcl,ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD)/5_route.odb: $(BUILD)/5_route.hash
	$(call timed,detail_route,$(FLOW_ENV) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/detail_route.tcl > $(BUILD)/5_route.log 2>&1 \
		|| { tail -20 $(BUILD)/5_route.log; exit 1; })

# REPAIR ON THE ROUTED WIRES
# Extraction, then slew, capacitance, setup and hold repair in rounds, with the changed nets routed again.
$(BUILD)/5_2_post_route.hash: $(BUILD)/5_route.odb FORCE
	$(call inputs_hash,$(BUILD)/5_route.odb flow/setup.tcl flow/rc.tcl flow/legalize.tcl flow/eco.tcl flow/spef.tcl flow/post_route.tcl \
		constraints/func.sdc constraints/board.sdc,ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD)/5_2_post_route.odb: $(BUILD)/5_2_post_route.hash
	$(call timed,post_route,$(FLOW_ENV) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/post_route.tcl > $(BUILD)/5_2_post_route.log 2>&1 \
		|| { tail -20 $(BUILD)/5_2_post_route.log; exit 1; })
	@touch $@
	@cat $(BUILD)/5_2_post_route.rpt

# CLOCK SPREAD ON THE ROUTED WIRES
$(BUILD)/5_3_clock_skew.hash: $(BUILD)/5_2_post_route.odb FORCE
	$(call inputs_hash,$(BUILD)/5_2_post_route.odb flow/setup.tcl flow/legalize.tcl flow/eco.tcl flow/spef.tcl flow/clock_spread.tcl flow/clock_skew.tcl \
		constraints/func.sdc constraints/board.sdc,ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD)/5_3_clock_skew.odb: $(BUILD)/5_3_clock_skew.hash
	$(call timed,clock_skew,$(FLOW_ENV) NUM_THREADS=$(ROUTE_THREADS) DB_IN=$(BUILD)/5_2_post_route.odb $(OPENROAD) flow/clock_skew.tcl \
		> $(BUILD)/5_3_clock_skew.log 2>&1 || { tail -20 $(BUILD)/5_3_clock_skew.log; exit 1; })
	@cat $(BUILD)/5_3_clock_skew.rpt

# SETUP ECO ON THE ROUTED WIRES
# Takes out the rebuffer cells on paths that still miss setup, repairs setup and hold in func and routes
# the changes; a database without a setup miss passes unchanged.
$(BUILD)/5_3_setup_eco.hash: $(BUILD)/5_3_clock_skew.odb FORCE
	$(call inputs_hash,$(BUILD)/5_3_clock_skew.odb flow/setup.tcl flow/legalize.tcl flow/eco.tcl flow/spef.tcl flow/rc.tcl \
		flow/setup_eco.tcl constraints/func.sdc constraints/board.sdc,ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD)/5_3_setup_eco.odb: $(BUILD)/5_3_setup_eco.hash
	$(call timed,setup_eco,$(FLOW_ENV) NUM_THREADS=$(ROUTE_THREADS) DB_IN=$(BUILD)/5_3_clock_skew.odb $(OPENROAD) flow/setup_eco.tcl \
		> $(BUILD)/5_3_setup_eco.log 2>&1 || { tail -20 $(BUILD)/5_3_setup_eco.log; exit 1; })
	@touch $@
	@cat $(BUILD)/5_3_setup_eco.rpt

# HOLD IN EVERY MODE AND SLEW ON THE ROUTED WIRES
$(BUILD)/5_4_test_modes.hash: $(BUILD)/5_3_setup_eco.odb FORCE
	$(call inputs_hash,$(BUILD)/5_3_setup_eco.odb flow/setup.tcl flow/legalize.tcl flow/eco.tcl flow/resize.tcl flow/spef.tcl flow/test_modes.tcl \
		$(SDC_FILES),ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD)/5_4_test_modes.odb: $(BUILD)/5_4_test_modes.hash
	$(call timed,test_modes,$(FLOW_ENV) NUM_THREADS=$(ROUTE_THREADS) DB_IN=$(BUILD)/5_3_setup_eco.odb $(OPENROAD) flow/test_modes.tcl \
		> $(BUILD)/5_4_test_modes.log 2>&1 || { tail -20 $(BUILD)/5_4_test_modes.log; exit 1; })
	@cat $(BUILD)/5_4_test_modes.rpt

# LAST FIXES ON THE ROUTED WIRES: SLEW, SPLIT NETS, OVERLAPS OF CELLS SIZED IN PLACE, ANTENNAS
$(BUILD)/5_5_route_eco.hash: $(BUILD)/5_4_test_modes.odb FORCE
	$(call inputs_hash,$(BUILD)/5_4_test_modes.odb flow/setup.tcl flow/legalize.tcl flow/eco.tcl flow/resize.tcl flow/spef.tcl flow/route_eco.tcl constraints/func.sdc,ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD)/5_5_route_eco.odb: $(BUILD)/5_5_route_eco.hash
	$(call timed,route_eco,$(FLOW_ENV) NUM_THREADS=$(ROUTE_THREADS) DB_IN=$(BUILD)/5_4_test_modes.odb $(OPENROAD) flow/route_eco.tcl \
		> $(BUILD)/5_5_route_eco.log 2>&1 || { tail -20 $(BUILD)/5_5_route_eco.log; exit 1; })
	@touch $@
	@cat $(BUILD)/5_5_route_eco.rpt

# NOTCHES OF ONE NET, PATCHED AFTER THE LAST ROUTING
$(BUILD)/5_6_notch.hash: $(BUILD)/5_5_route_eco.odb FORCE
	$(call inputs_hash,$(BUILD)/5_5_route_eco.odb flow/setup.tcl flow/notch.tcl flow/notch.py,)

$(BUILD)/5_6_notch.odb: $(BUILD)/5_6_notch.hash
	$(call timed,notch,$(FLOW_ENV) DB_IN=$(BUILD)/5_5_route_eco.odb $(OPENROAD) flow/notch.tcl > $(BUILD)/5_6_notch.log 2>&1 \
		|| { tail -20 $(BUILD)/5_6_notch.log; exit 1; })
	@cat $(BUILD)/5_6_notch.rpt

# FINAL DATABASE, DEF AND NETLIST
$(BUILD)/6_final.hash: $(BUILD)/5_6_notch.odb FORCE
	$(call inputs_hash,$(BUILD)/5_6_notch.odb flow/setup.tcl flow/final.tcl,)

$(BUILD)/6_final.odb: $(BUILD)/6_final.hash
	$(call timed,final,$(FLOW_ENV) DB_IN=$(BUILD)/5_6_notch.odb $(OPENROAD) flow/final.tcl > $(BUILD)/6_final.log 2>&1 \
		|| { tail -20 $(BUILD)/6_final.log; exit 1; })

# GDS
# Cell layouts merged into the routed DEF with a bond pad on every pad, then the kit's seal ring, then
# the project's own fill on every fill layer. The bond pads are the kit's PCell, so gds.py runs with the
# kit's KLayout setup. The die is square.
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py flow/fill.py
	$(call timed,gds,$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r flow/gds.py \
		-rd def_file=$(BUILD)/6_final.def -rd output=$(BUILD)/6_merged.gds \
		> $(BUILD)/6_gds.log 2>&1 \
		&& die=$$(awk '/^DIEAREA/ {print $$7 / 1000.0}' $(BUILD)/6_final.def) \
		&& $(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
			-rd input=$(BUILD)/6_merged.gds -rd output=$(BUILD)/6_sealed.gds >> $(BUILD)/6_gds.log 2>&1 \
		&& klayout -zz -r flow/fill.py -rd input_file=$(BUILD)/6_sealed.gds -rd def_file=$(BUILD)/6_final.def \
			-rd output=$@ -rd threads=$(NUM_THREADS) >> $(BUILD)/6_gds.log 2>&1 \
		|| { tail -20 $(BUILD)/6_gds.log; exit 1; })

# SIGN-OFF
# The whole sign-off run on the final database and GDS, then the project's own checks on the final
# netlist and database. Every step runs even after a failure; the summary lists each with its verdict.
SIGNOFF_OUT := build/signoff/punelo
PROJECT_CHECKS := scan_shift reset_xcheck bist gated_share power_ratio idle_activity final_floorplan clocks split_nets notch

SIGNOFF_FLAGS ?=

# The project's checks run beside the sign-off run, in a make of their own with its own log. Both run
# to their end; the target succeeds only on SIGNOFF PASS with every project check passing.
signoff: $(BUILD)/6_final.gds
	@$(MAKE) --no-print-directory project-checks > $(BUILD)/project_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/punelo.toml -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff.log; \
	wait $$checks; checks_status=$$?; \
	cat $(BUILD)/project_checks.log; tail -n 1 $(BUILD)/signoff.log; \
	python3 scripts/signoff_verdict.py $(SIGNOFF_OUT)/report.json PASS && test $$checks_status -eq 0

# The kit's extra rules (its maximal deck), which the sign-off run leaves out as a release does above
# 10,000 cells (signoff/drc_release.toml); its run takes about three hours on the whole die.
drc-extra: $(BUILD)/6_final.gds
	signoff run signoff/punelo.toml -D build=$(BUILD) -D drc_rules=extra --only drc --out $(SIGNOFF_OUT)-drc-extra \
		2>&1 | tee $(BUILD)/signoff_drc_extra.log; \
	python3 scripts/signoff_verdict.py $(SIGNOFF_OUT)-drc-extra/report.json PASS,PARTIAL drc

# The project's own drc deck (signoff/rules), which the sign-off run adds to the kit's, on a drawn case
# with one TM2.bR fault among three near misses. It must report exactly that one.
# KLayout takes a relative report path from the input's folder, and exits with 0 when it cannot write
# the report, so the paths are absolute and the report must exist.
OWN_DECK_CASE := $(abspath $(BUILD)/own_deck_case)

drc-own-bad:
	@mkdir -p $(OWN_DECK_CASE)
	klayout -zz -r tests/cases/topmetal2_wide_space.py -rd output=$(OWN_DECK_CASE)/case.gds
	klayout -b -r signoff/rules/topmetal2_wide_space.drc -rd input=$(OWN_DECK_CASE)/case.gds -rd top_cell=tm2_cases \
		-rd report=$(OWN_DECK_CASE)/case.lyrdb > $(OWN_DECK_CASE)/case.log 2>&1 || { cat $(OWN_DECK_CASE)/case.log; exit 1; }
	@test -s $(OWN_DECK_CASE)/case.lyrdb || { cat $(OWN_DECK_CASE)/case.log; echo "no report from the own deck"; exit 1; }
	@count=$$(grep -c "<category>'TM2.bR'</category>" $(OWN_DECK_CASE)/case.lyrdb); \
	items=$$(grep -c "<item>" $(OWN_DECK_CASE)/case.lyrdb); \
	echo "TM2.bR markers $$count of $$items, 1 expected"; test $$count -eq 1 && test $$items -eq 1

# The notch check of flow/notch.py on a drawn case: a jog 45 nm below a Via2 pad, and beside it a near
# miss 46 nm below. It must fail with exactly one notch.
NOTCH_CASE := $(abspath $(BUILD)/notch_case)

notch-bad:
	@mkdir -p $(NOTCH_CASE)
	@klayout -zz -r flow/notch.py -rd def_file=tests/cases/notch/jog_below_via.def -rd report_file=$(NOTCH_CASE)/notch.rpt \
		> $(NOTCH_CASE)/notch.log 2>&1; status=$$?; grep -v '^Warning' $(NOTCH_CASE)/notch.log; \
	test $$status -eq 1 && grep -q "^notches: 1$$" $(NOTCH_CASE)/notch.rpt

# The project's own checks alone, on the final netlist and database.
project-checks: $(BUILD)/6_final.gds
	@rm -f $(BUILD)/project_checks.rpt
	@for check in $(PROJECT_CHECKS); do \
		case $$check in \
			scan_shift|reset_xcheck|bist) command="bash tests/gate/$$check.sh $(BUILD)/6_final.v" ;; \
			gated_share) command="bash tests/power/gated_share.sh $(BUILD)/6_final.v" ;; \
			power_ratio) command="bash tests/power/power_ratio.sh $(BUILD)/6_final.v --extract $(BUILD)/6_final.odb" ;; \
			idle_activity) command="bash tests/power/idle_activity.sh $(BUILD)/6_final.v build/power/idle/activity.vcd" ;; \
			final_floorplan) command="env DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl" ;; \
			clocks) command="env DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_clocks.tcl" ;; \
			split_nets) command="env DB=$(BUILD)/6_final.odb DEF=$(BUILD)/6_final.def REPORT=$(BUILD)/5_5_route_eco.rpt $(OPENROAD) scripts/net_connectivity.tcl" ;; \
			notch) command="klayout -zz -r flow/notch.py -rd def_file=$(BUILD)/6_final.def -rd report_file=$(abspath $(BUILD))/check_notch.rpt" ;; \
		esac; \
		SCAN_CHAINS=$(BUILD)/scan_chains.rpt $$command > $(BUILD)/check_$$check.log 2>&1; status=$$?; \
		echo "$$check $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ): $$(tail -n 1 $(BUILD)/check_$$check.log)" \
			>> $(BUILD)/project_checks.rpt; \
	done
	@cat $(BUILD)/project_checks.rpt
	@test $$(grep -c '^[a-z_]* PASS: ' $(BUILD)/project_checks.rpt) -eq $(words $(PROJECT_CHECKS))

# HAND-OFF VIEWS
# Views of the final database and GDS found in BUILD. The rule does not call the stage rules, so that a
# copied database of record is handed off as it is and never rebuilt.
VIEWS := $(BUILD)/views

handoff:
	@for file in 6_final.odb 6_final.def 6_final.gds; do \
		test -s $(BUILD)/$$file || { echo "$(BUILD)/$$file not found, run make gds first"; exit 1; }; \
	done
	@mkdir -p $(VIEWS)
	VIEWS=$(VIEWS) $(FLOW_ENV) $(OPENROAD) flow/handoff.tcl > $(VIEWS)/handoff_abstract.log 2>&1 \
		|| { tail -20 $(VIEWS)/handoff_abstract.log; exit 1; }
	python3 scripts/lef_keepout.py $(VIEWS)/punelo_top_blocked.lef $(BUILD)/6_final.def $(VIEWS)/punelo_top.lef
	rm $(VIEWS)/punelo_top_blocked.lef
	for corner in slow typ fast; do \
		CORNER=$$corner VIEWS=$(VIEWS) $(FLOW_ENV) $(OPENROAD) flow/handoff.tcl > $(VIEWS)/handoff_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/6_final.gds $(VIEWS)/punelo_top.gds
	cp $(SDC_FILES) $(VIEWS)/
	@$(MAKE) --no-print-directory handoff-checks

# Each view read back as chip integration reads it, the SDC of every mode on the hand-off netlist
# included. The Liberty figures are compared with the sign-off
# timing facts of func mode in SIGNOFF_OUT, which must come from the same database.
PAD_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef
SIGNOFF_TIMING = $(SIGNOFF_OUT)/timing/func

handoff-checks:
	@rm -f $(VIEWS)/checks.rpt
	@python3 tests/handoff/check_lef.py $(VIEWS)/punelo_top.lef $(BUILD)/6_final.def $(PAD_LEF) \
		> $(VIEWS)/check_lef.log 2>&1; tail -n 1 $(VIEWS)/check_lef.log >> $(VIEWS)/checks.rpt
	@for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		python3 tests/handoff/check_liberty.py $(VIEWS)/punelo_top_$${corner%%:*}.lib --ports $(BUILD)/6_final.def \
			--signoff $(SIGNOFF_TIMING)/$${corner#*:}/sta.tsv > $(VIEWS)/check_liberty_$${corner%%:*}.log 2>&1; \
		echo "$${corner%%:*}: $$(tail -n 1 $(VIEWS)/check_liberty_$${corner%%:*}.log)" >> $(VIEWS)/checks.rpt; \
	done
	@bash tests/handoff/check_netlist.sh $(VIEWS)/punelo_top.v $(VIEWS)/netlist_check \
		> $(VIEWS)/check_netlist.log 2>&1; tail -n 1 $(VIEWS)/check_netlist.log >> $(VIEWS)/checks.rpt
	@bash tests/handoff/check_constraints.sh $(VIEWS) \
		> $(VIEWS)/check_constraints.log 2>&1; tail -n 1 $(VIEWS)/check_constraints.log >> $(VIEWS)/checks.rpt
	@cat $(VIEWS)/checks.rpt
	@! grep -q -v "PASS" $(VIEWS)/checks.rpt

handoff-bad-cases:
	bash tests/handoff/bad_cases.sh $(VIEWS) $(BUILD)/6_final.def $(SIGNOFF_TIMING)

# PINOUT AND SCAN DESCRIPTION
# Generated from the final DEF, GDS, netlist and chain report, and committed under doc/. RUN names the
# run that made the database.
RUN ?= $(notdir $(BUILD))

pinout:
	python3 scripts/pinout.py --def $(BUILD)/6_final.def --gds $(BUILD)/6_final.gds --run $(RUN) \
		--csv doc/pinout.csv --rst doc/pinout.rst

scan-description:
	@mkdir -p $(VIEWS)
	python3 scripts/scan_description.py --netlist $(BUILD)/6_final.v --chains $(BUILD)/scan_chains.rpt \
		--run $(RUN) --rst doc/scan.rst --order $(VIEWS)/scan_chains.txt

# Every generated table of the integration notes, from one run: its final database, its sign-off run in
# SIGNOFF_OUT and its power run in POWER_OUT (tests/power/power_ratio.sh).
POWER_OUT ?= build/power

handoff-docs: pinout scan-description
	python3 scripts/power_table.py --run $(RUN)=$(POWER_OUT) --output doc/power.inc
	python3 scripts/port_timing.py --timing $(SIGNOFF_TIMING) --run $(RUN) --output doc/port_timing.inc
	python3 scripts/signoff_tables.py --ir $(SIGNOFF_OUT)/report.json $(RUN) doc/ir_drop.inc \
		--clocks $(SIGNOFF_OUT)/report.json $(RUN) doc/clocks.inc

# REPORTS
# Slow-corner setup in every mode; the summary lists WNS, TNS and unconstrained endpoints.
$(BUILD)/timing.hash: $(BUILD)/3_place.odb FORCE
	$(call inputs_hash,$(BUILD)/3_place.odb flow/setup.tcl flow/rc.tcl flow/report.tcl $(SDC_FILES),)

$(BUILD)/timing.rpt: $(BUILD)/timing.hash
	$(call timed,reports,for mode in $(MODES); do \
		MODE=$$mode DB=$(BUILD)/3_place.odb $(FLOW_ENV) $(OPENROAD) flow/report.tcl > $(BUILD)/report_$$mode.log 2>&1 \
			|| { tail -20 $(BUILD)/report_$$mode.log; exit 1; }; \
	done)
	@cat $(foreach mode,$(MODES),$(BUILD)/timing_$(mode).rpt) > $@
	@cat $@

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl flow/picture.py
	DB=$(BUILD)/3_place.odb PICTURE=$@ $(FLOW_ENV) $(OPENROAD) flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/picture.log; exit 1; }

# CI
# The test command: every CI step, ending with a count of passed and failed steps.
ci:
	bash scripts/ci.sh

# Fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro placement
# or an unconnected supply pin.
ci-flow: place
	@! grep -H "unconstrained endpoints [1-9]" $(BUILD)/timing.rpt
	@! grep -H -E "STA-[0-9]+.* not found" $(BUILD)/2_floorplan.log $(BUILD)/3_place.log $(BUILD)/report_*.log
	DB=$(BUILD)/3_place.odb $(FLOW_ENV) $(OPENROAD) flow/audit.tcl
	@cat $(BUILD)/runtime.rpt

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(BUILD)/3_place.odb
	DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The bad case moves an SRAM into a forbidden orientation, puts a cell in the keep-out and breaks a
# scan chain; the check must fail on each.
check-floorplan-bad: $(BUILD)/3_place.odb
	@DB=$(BUILD)/3_place.odb CASE=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
		> $(BUILD)/check_floorplan_bad.log 2>&1; status=$$?; cat $(BUILD)/check_floorplan_bad.log; \
	test $$status -ne 0 && grep -q "orientation" $(BUILD)/check_floorplan_bad.log \
		&& grep -q "keep-out" $(BUILD)/check_floorplan_bad.log && grep -q "chain" $(BUILD)/check_floorplan_bad.log

clean:
	rm -rf $(BUILD)

FORCE:
