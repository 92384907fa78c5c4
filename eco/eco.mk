# Agent-enable ECO of B0
# The frozen sources stay as they are. The ECO's RTL and bench change is a set of
# patches that is applied to a copy under build/eco/src, which the ECO's synthesis,
# its design description and its sign-off read.
SDIR_ECO := $(SDIR_ROOT)/build/eco
SDIR_ECO_SOURCE := $(SDIR_ECO)/src
SDIR_ECO_PATCHES := $(sort $(wildcard $(SDIR_ROOT)/eco/*.patch))
SDIR_ECO_INPUTS := $(sort $(wildcard $(SDIR_ROOT)/rtl/*.sv $(SDIR_ROOT)/tb/*.sv $(SDIR_ROOT)/tb/models/*.sv))

.PHONY: eco-source eco-bench
eco-source: $(SDIR_ECO_SOURCE)/patched

$(SDIR_ECO_SOURCE)/patched.hash: sdir-force
	$(call sdir_input_hash,$(SDIR_ECO_INPUTS) $(SDIR_ECO_PATCHES),$(notdir $(SDIR_ECO_INPUTS) $(SDIR_ECO_PATCHES)))

$(SDIR_ECO_SOURCE)/patched: $(SDIR_ECO_SOURCE)/patched.hash
	rm -rf $(SDIR_ECO_SOURCE)/rtl $(SDIR_ECO_SOURCE)/tb
	cp -r $(SDIR_ROOT)/rtl $(SDIR_ROOT)/tb $(SDIR_ECO_SOURCE)/
	for patch in $(SDIR_ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -s -d $(SDIR_ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# the ECO's testbench on the patched copy
eco-bench: eco-source
	cd $(SDIR_ROOT) && signoff run signoff/sdir_b0_eco.toml --only lock,design,bench --out build/signoff/eco_bench -j $(SIGNOFF_THREADS)

# synthesis of the patched copy, with the frozen flow's settings
SDIR_ECO_SYNTH := $(SDIR_ECO)/synth
SDIR_ECO_NETLIST := $(SDIR_ECO_SYNTH)/results/asap7/sdir/base/1_2_yosys.v
SDIR_ECO_RTL := $(addprefix $(SDIR_ECO_SOURCE)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SDIR_ROOT)/design.json))

.PHONY: eco-synth
eco-synth: $(SDIR_ECO_NETLIST)

$(SDIR_ECO_SYNTH)/synth.hash: $(SDIR_ECO_SOURCE)/patched sdir-force
	$(call sdir_input_hash,$(SDIR_ECO_RTL) $(SDIR_ROOT)/flow/config.mk $(SDIR_ROOT)/flow/synth.tcl,$(SDIR_DONT_USE) $(SDIR_PERIOD))

$(SDIR_ECO_NETLIST): $(SDIR_ECO_SYNTH)/synth.hash
	$(SDIR_ORFS) WORK_HOME=$(SDIR_ECO_SYNTH) VERILOG_FILES="$(SDIR_ECO_RTL)" clean_synth
	mkdir -p $(SDIR_ECO_SYNTH)/logs
	$(SDIR_ORFS) WORK_HOME=$(SDIR_ECO_SYNTH) VERILOG_FILES="$(SDIR_ECO_RTL)" synth > $(SDIR_ECO_SYNTH)/logs/synth.log 2>&1 \
		|| (tail -20 $(SDIR_ECO_SYNTH)/logs/synth.log; exit 1)
	test -s $@

# equivalence's reference: an incremental synthesis of the patched copy
# The released and the patched design are taken through the frozen synthesis script
# up to ABC and compared there, point by point. Each point whose logic the patch
# keeps gets the released netlist's gates, and every other point the patched
# synthesis's. The released netlist is A0's synthesis, which B0 implements.
SDIR_ECO_PREMAP := $(SDIR_ECO)/premap
SDIR_ECO_REUSE := $(SDIR_ECO_SYNTH)/sdir_reuse.v
SDIR_RELEASED_SYNTH := $(SDIR_A0_BUILD)/results/asap7/sdir/base
SDIR_ECO_SYNTH_RESULTS := $(SDIR_ECO_SYNTH)/results/asap7/sdir/base
SDIR_ECO_LOGIC_LEFS = $(filter-out %asap7_tech_1x_201209.lef,$(SDIR_LEFS))
# $(1): released or patched, $(2): its canonical RTLIL, $(3): its synthesis database
define sdir_eco_premap
	rm -rf $(SDIR_ECO_PREMAP)/$(1) && mkdir -p $(SDIR_ECO_PREMAP)/$(1)/results/asap7/sdir/base
	cp $(2) $(SDIR_ECO_PREMAP)/$(1)/results/asap7/sdir/base/
	$(SDIR_ORFS) WORK_HOME=$(SDIR_ECO_PREMAP)/$(1) SYNTH_SCRIPT=$(SDIR_ROOT)/eco/synth_premap.tcl \
		SDIR_PREMAP_JSON=$(SDIR_ECO_PREMAP)/$(1).json do-yosys > $(SDIR_ECO_PREMAP)/$(1).log 2>&1 \
		|| (tail -20 $(SDIR_ECO_PREMAP)/$(1).log; exit 1)
	test -s $(SDIR_ECO_PREMAP)/$(1).json
	printf 'read_db %s\nwrite_verilog %s\n' $(3) $(SDIR_ECO_PREMAP)/$(1).v | openroad -no_init -no_splash -exit \
		> $(SDIR_ECO_PREMAP)/$(1)_netlist.log 2>&1
	if grep "ERROR" $(SDIR_ECO_PREMAP)/$(1)_netlist.log; then exit 1; fi
	test -s $(SDIR_ECO_PREMAP)/$(1).v
endef

.PHONY: eco-synth-reuse eco-premap-bad
eco-synth-reuse: $(SDIR_ECO_REUSE)

$(SDIR_ECO_PREMAP)/premap.hash: $(SDIR_NETLIST) $(SDIR_ECO_NETLIST) sdir-force
	$(call sdir_input_hash,$(SDIR_RELEASED_SYNTH)/1_1_yosys_canonicalize.rtlil $(SDIR_RELEASED_SYNTH)/1_2_yosys.v \
		$(SDIR_ECO_SYNTH_RESULTS)/1_1_yosys_canonicalize.rtlil $(SDIR_ECO_NETLIST) $(SDIR_ROOT)/eco/synth_premap.tcl \
		$(SDIR_ROOT)/flow/synth.tcl $(SDIR_ROOT)/flow/config.mk,$(SDIR_DONT_USE) $(SDIR_PERIOD))

$(SDIR_ECO_PREMAP)/premap.done: $(SDIR_ECO_PREMAP)/premap.hash
	rm -f $@
	$(call sdir_eco_premap,released,$(SDIR_RELEASED_SYNTH)/1_1_yosys_canonicalize.rtlil,$(SDIR_RELEASED_SYNTH)/1_synth.odb)
	$(call sdir_eco_premap,patched,$(SDIR_ECO_SYNTH_RESULTS)/1_1_yosys_canonicalize.rtlil,$(SDIR_ECO_SYNTH_RESULTS)/1_synth.odb)
	touch $@

$(SDIR_ECO_PREMAP)/reuse.hash: $(SDIR_ECO_PREMAP)/premap.done sdir-force
	$(call sdir_input_hash,$(addprefix $(SDIR_ECO_PREMAP)/,released.json patched.json released.v patched.v) \
		$(SDIR_ROOT)/scripts/eco_premap_compare.py $(SDIR_ROOT)/scripts/eco_reuse_netlist.py \
		$(SDIR_ROOT)/scripts/eco_cone_check.py)

$(SDIR_ECO_REUSE): $(SDIR_ECO_PREMAP)/reuse.hash
	rm -f $@
	$(SDIR_ROOT)/scripts/eco_premap_compare.py --released $(SDIR_ECO_PREMAP)/released.json \
		--patched $(SDIR_ECO_PREMAP)/patched.json --same $(SDIR_ECO_PREMAP)/same.txt \
		--same-nets $(SDIR_ECO_PREMAP)/same_nets.txt --pairs $(SDIR_ECO_PREMAP)/pairs.txt \
		--work $(SDIR_ECO_PREMAP)/miter --report $(SDIR_ECO_PREMAP)/premap.rpt
	$(SDIR_ROOT)/scripts/eco_reuse_netlist.py --released $(SDIR_ECO_PREMAP)/released.v --patched $(SDIR_ECO_PREMAP)/patched.v \
		--points $(SDIR_ECO_PREMAP)/same.txt --nets $(SDIR_ECO_PREMAP)/same_nets.txt --pairs $(SDIR_ECO_PREMAP)/pairs.txt \
		--lef $(SDIR_ECO_LOGIC_LEFS) --out $@.new | tee $(SDIR_ECO_PREMAP)/reuse.rpt
	mv $@.new $@

# the comparison must find a changed gate: in a copy of the patched design whose XOR
# gate driving bank 0's check bit 57 is an XNOR, neither that macro input nor the
# gate's named net may keep the released gates
SDIR_ECO_BAD_POINT := core.bank[0].pipeline.way[0].macro.macro/wd_in[57]
SDIR_ECO_BAD_NET := core.bank[0].pipeline.sram_write_word[57]
eco-premap-bad: $(SDIR_ECO_REUSE)
	$(SDIR_ROOT)/tests/cases/eco_premap_changed_gate.py $(SDIR_ECO_PREMAP)/patched.json $(SDIR_ECO_PREMAP)/changed_gate.json \
		'$(SDIR_ECO_BAD_POINT)'
	$(SDIR_ROOT)/scripts/eco_premap_compare.py --released $(SDIR_ECO_PREMAP)/released.json \
		--patched $(SDIR_ECO_PREMAP)/changed_gate.json --same $(SDIR_ECO_PREMAP)/changed_gate_same.txt \
		--same-nets $(SDIR_ECO_PREMAP)/changed_gate_nets.txt --work $(SDIR_ECO_PREMAP)/changed_gate_miter
	grep -qxF '$(SDIR_ECO_BAD_POINT)' $(SDIR_ECO_PREMAP)/same.txt
	grep -qxF '$(SDIR_ECO_BAD_NET)' $(SDIR_ECO_PREMAP)/same_nets.txt
	if grep -qxF '$(SDIR_ECO_BAD_POINT)' $(SDIR_ECO_PREMAP)/changed_gate_same.txt \
		|| grep -qxF '$(SDIR_ECO_BAD_NET)' $(SDIR_ECO_PREMAP)/changed_gate_nets.txt; then \
		echo "eco-premap-bad: the changed gate's point or net kept the released gates"; exit 1; fi
	echo "eco-premap-bad: the changed gate's point and net take the patched synthesis's gates, as they must"

# the ECO on B0's routed database, as make rebuilds it
# The edit writes eco.odb in the ECO's own build folder, and the frozen flow's ECO
# route and final stages take it from there unchanged.
SDIR_ECO_BUILD ?= $(SDIR_ROOT)/build/flow_b0_eco
SDIR_B0_BUILD := $(SDIR_ROOT)/build/flow_b0
SDIR_ECO_RUN = SDIR_BUILD=$(SDIR_ECO_BUILD) SDIR_REVISION=B0 /usr/bin/time -f "$(1) %e s" -o $(SDIR_ECO_BUILD)/logs/$(1).time \
	$(SDIR_OPENROAD) $(2) > $(SDIR_ECO_BUILD)/logs/$(1).log 2>&1 || (tail -20 $(SDIR_ECO_BUILD)/logs/$(1).log; exit 1)

.PHONY: eco eco-slack eco-slack-after eco-b0
eco: $(SDIR_ECO_BUILD)/final.gds

# B0 up to its routed database, in its own make
eco-b0:
	$(MAKE) SDIR_REVISION=B0 SDIR_BUILD=$(SDIR_B0_BUILD) $(SDIR_B0_BUILD)/final.odb

# r_targets slack at SS on B0's extracted database, before the edit
eco-slack: $(SDIR_ECO_BUILD)/reports/targets_slack_b0.rpt

$(SDIR_ECO_BUILD)/reports/targets_slack_b0.rpt: $(SDIR_B0_BUILD)/final.odb $(SDIR_ROOT)/eco/agent_enable_slack.tcl
	mkdir -p $(SDIR_ECO_BUILD)/logs $(SDIR_ECO_BUILD)/reports
	SDIR_SLACK_DB=$(SDIR_B0_BUILD)/final.odb SDIR_SLACK_SPEF=$(SDIR_B0_BUILD)/final.spef SDIR_SLACK_REPORT=$@ \
		$(SDIR_OPENROAD) $(SDIR_ROOT)/eco/agent_enable_slack.tcl > $(SDIR_ECO_BUILD)/logs/targets_slack_b0.log 2>&1 \
		|| (tail -20 $(SDIR_ECO_BUILD)/logs/targets_slack_b0.log; exit 1)
	cat $@

# the same table on the ECO's routed database, with the worst paths through the new logic
eco-slack-after: $(SDIR_ECO_BUILD)/reports/targets_slack_eco.rpt

$(SDIR_ECO_BUILD)/reports/targets_slack_eco.rpt: $(SDIR_ECO_BUILD)/final.odb $(SDIR_ROOT)/eco/agent_enable_slack.tcl
	SDIR_SLACK_DB=$(SDIR_ECO_BUILD)/final.odb SDIR_SLACK_SPEF=$(SDIR_ECO_BUILD)/final.spef SDIR_SLACK_REPORT=$@ \
		$(SDIR_OPENROAD) $(SDIR_ROOT)/eco/agent_enable_slack.tcl > $(SDIR_ECO_BUILD)/logs/targets_slack_eco.log 2>&1 \
		|| (tail -20 $(SDIR_ECO_BUILD)/logs/targets_slack_eco.log; exit 1)
	cat $@

$(SDIR_ECO_BUILD)/eco.hash: $(SDIR_ECO_NETLIST) sdir-force
	$(call sdir_input_hash,$(SDIR_B0_BUILD)/final.odb $(SDIR_B0_BUILD)/final.spef $(SDIR_ECO_NETLIST) \
		$(SDIR_ROOT)/eco/agent_enable_edit.tcl $(SDIR_ROOT)/flow/wire_length.tcl $(SDIR_SETTINGS))

$(SDIR_ECO_BUILD)/eco.odb: $(SDIR_ECO_BUILD)/eco.hash
	mkdir -p $(SDIR_ECO_BUILD)/logs $(SDIR_ECO_BUILD)/reports
	rm -f $@
	SDIR_ECO_START=$(SDIR_B0_BUILD)/final.odb SDIR_ECO_SPEF=$(SDIR_B0_BUILD)/final.spef SDIR_ECO_NETLIST=$(SDIR_ECO_NETLIST) \
		$(call SDIR_ECO_RUN,eco,$(SDIR_ROOT)/eco/agent_enable_edit.tcl)
	test -s $@

$(SDIR_ECO_BUILD)/eco_route.hash: $(SDIR_ECO_BUILD)/eco.odb sdir-force
	$(call sdir_input_hash,$(SDIR_ECO_BUILD)/eco.odb $(SDIR_ROOT)/flow/eco_route.tcl $(SDIR_SETTINGS))

$(SDIR_ECO_BUILD)/eco_route.odb: $(SDIR_ECO_BUILD)/eco_route.hash
	rm -f $@
	$(call SDIR_ECO_RUN,eco_route,$(SDIR_ROOT)/flow/eco_route.tcl)
	test -s $@

# The flow's clock slew stage and second timing round are left out here: the second
# round resized and so flipped 11 of B0's cells, which the frozen check does not allow
# (run 41). The final stage takes the ECO's routed database under the name that the
# flow gives the second round's.
$(SDIR_ECO_BUILD)/eco_2_route.hash: $(SDIR_ECO_BUILD)/eco_route.odb sdir-force
	$(call sdir_input_hash,$(SDIR_ECO_BUILD)/eco_route.odb,copy)

$(SDIR_ECO_BUILD)/eco_2_route.odb: $(SDIR_ECO_BUILD)/eco_2_route.hash
	cp $(SDIR_ECO_BUILD)/eco_route.odb $@

$(SDIR_ECO_BUILD)/final.hash: $(SDIR_ECO_BUILD)/eco_2_route.odb sdir-force
	$(call sdir_input_hash,$(SDIR_ECO_BUILD)/eco_2_route.odb $(SDIR_ROOT)/flow/final.tcl $(SDIR_SETTINGS))

$(SDIR_ECO_BUILD)/final.odb: $(SDIR_ECO_BUILD)/final.hash
	rm -f $@
	$(call SDIR_ECO_RUN,final,$(SDIR_ROOT)/flow/final.tcl)
	test -s $@

$(SDIR_ECO_BUILD)/final.gds: $(SDIR_ECO_BUILD)/final.odb
	mkdir -p $(SDIR_ECO_BUILD)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(SDIR_ECO_BUILD)/objects/klayout.lyt --lef-files $(SDIR_LEFS) \
		--reference-dir $(SDIR_ECO_BUILD) --map-files $(wildcard $(PLATFORM_DIR)/*map) \
		> $(SDIR_ECO_BUILD)/logs/gds.log 2>&1
	rm -f $@
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sdir -rd in_def=$(SDIR_ECO_BUILD)/final.def -rd in_files="$(SDIR_CELL_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(SDIR_ECO_BUILD)/objects/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py >> $(SDIR_ECO_BUILD)/logs/gds.log 2>&1 || (tail -20 $(SDIR_ECO_BUILD)/logs/gds.log; exit 1)
	test -s $@

# the project's own checks on the ECO's routed database
# They call the scripts directly: the frozen flow's targets would take this build
# folder for a flow of their own and rebuild it from synthesis.
SDIR_ECO_DFT := $(SDIR_ROOT)/build/dft/flow_b0_eco

.PHONY: eco-checks
eco-checks: $(SDIR_ECO_BUILD)/final.odb
	SDIR_REVISION=B0 SDIR_CHECK_ODB=$< $(SDIR_CHECK)
	mkdir -p $(SDIR_ECO_DFT)
	rm -f $(SDIR_ECO_DFT)/final.v
	printf 'source $$::env(SDIR_ROOT)/flow/read_libraries.tcl\nread_db %s\nwrite_verilog %s\n' $< $(SDIR_ECO_DFT)/final.v \
		| openroad -no_init -no_splash -exit > $(SDIR_ECO_DFT)/netlist.log 2>&1
	if grep "ERROR" $(SDIR_ECO_DFT)/netlist.log; then exit 1; fi
	test -s $(SDIR_ECO_DFT)/final.v
	scripts/scan_shift.py $(SDIR_ECO_DFT)/final.v --work $(SDIR_ECO_DFT)/scan_shift
	scripts/reset_xsim.sh $(SDIR_ECO_DFT)/final.v $(SDIR_ECO_DFT)/reset_xsim
	SDIR_PINS_A0=$(SDIR_ROOT)/build/flow/floorplan.odb SDIR_PINS_B0=$< $(SDIR_PIN_CHECK)
	SDIR_SKEW_DB=$< SDIR_SKEW_SPEF=$(SDIR_ECO_BUILD)/final.spef SDIR_SKEW_LIMIT=30 \
		$(SDIR_OPENROAD) $(SDIR_ROOT)/scripts/port_skew.tcl > $(SDIR_ECO_BUILD)/reports/port_skew.rpt 2>&1
	grep -E "registers" $(SDIR_ECO_BUILD)/reports/port_skew.rpt
	SDIR_CLOCK_DB=$< SDIR_CLOCK_SPEF=$(SDIR_ECO_BUILD)/final.spef \
		$(SDIR_OPENROAD) $(SDIR_ROOT)/scripts/clock_tree_report.tcl > $(SDIR_ECO_BUILD)/reports/clock_tree.rpt 2>&1
	grep -A3 "insertion delay" $(SDIR_ECO_BUILD)/reports/clock_tree.rpt
	$(MAKE) eco-cones eco-cones-bad eco-premap-bad

# fan-in cones that the ECO left as B0 has them, and among them the ECC points
# The ECC syndrome, correction and error registers and the SRAMs' check-bit inputs
# must keep B0's gates: sign-off's equivalence leaves them undecided against the new
# synthesis, and this shows that their logic is B0's signed-off logic, gate for gate.
SDIR_ECO_CONES = $(SDIR_ROOT)/scripts/eco_cone_check.py --reference $(SDIR_B0_BUILD)/final.v \
	--lef $(filter-out %asap7_tech_1x_201209.lef,$(SDIR_LEFS)) \
	--points 'core\.bank\[\d\]\.pipeline\.(wb_data|r_ecc_word|r_ecc_way|ecc_way|r_ce|r_ue)\[?\d*\]?\S*/D' \
	'core\.bank\[\d\]\.pipeline\.way\[\d\]\.macro\.macro/wd_in\[(5[7-9]|6[0-3])\]'

.PHONY: eco-cones eco-cones-bad
eco-cones: $(SDIR_ECO_BUILD)/final.odb
	$(SDIR_ECO_CONES) --eco $(SDIR_ECO_BUILD)/final.v --report $(SDIR_ECO_BUILD)/reports/eco_cones.rpt

# the same check on a copy whose check-bit driver reads a data bit must fail
eco-cones-bad: $(SDIR_ECO_BUILD)/final.odb
	mkdir -p $(SDIR_ECO_DFT)
	$(SDIR_ROOT)/tests/cases/eco_cone_check_rewired_xor.py $(SDIR_ECO_BUILD)/final.v $(SDIR_ECO_DFT)/rewired_xor.v
	if $(SDIR_ECO_CONES) --eco $(SDIR_ECO_DFT)/rewired_xor.v; then \
		echo "eco-cones-bad: the rewired check bit passed"; exit 1; fi
	echo "eco-cones-bad: the rewired check bit failed, as it must"

# hand-off views of the ECO level, by the frozen flow's view script
SDIR_ECO_HANDOFF := $(SDIR_ROOT)/build/handoff/B0_ECO
SDIR_ECO_VIEW = SDIR_BUILD=$(SDIR_ECO_BUILD) SDIR_HANDOFF=$(SDIR_ECO_HANDOFF) $(1) $(SDIR_OPENROAD) $(SDIR_ROOT)/flow/handoff.tcl

.PHONY: eco-handoff
eco-handoff: $(SDIR_ECO_BUILD)/final.gds
	rm -rf $(SDIR_ECO_HANDOFF)
	mkdir -p $(SDIR_ECO_HANDOFF)/logs
	cp $(SDIR_ECO_BUILD)/final.odb $(SDIR_ECO_HANDOFF)/sdir.odb
	cp $(SDIR_ECO_BUILD)/final.gds $(SDIR_ECO_HANDOFF)/sdir.gds
	$(call SDIR_ECO_VIEW,) > $(SDIR_ECO_HANDOFF)/logs/views.log 2>&1
	for corner in slow fast; do \
		$(call SDIR_ECO_VIEW,SDIR_HANDOFF_CORNER=$$corner) > $(SDIR_ECO_HANDOFF)/logs/model_$$corner.log 2>&1 || exit 1; \
		cp $(SDIR_ECO_BUILD)/final.spef $(SDIR_ECO_HANDOFF)/sdir_$$corner.spef; \
	done
	for mode in func shift; do \
		$(call SDIR_ECO_VIEW,SDIR_HANDOFF_MODE=$$mode) > $(SDIR_ECO_HANDOFF)/logs/sdc_$$mode.log 2>&1 || exit 1; \
	done
	cd $(SDIR_ECO_HANDOFF) && for view in sdir.odb sdir.gds sdir.lef sdir.v sdir_physical.v sdir_logical.v \
		sdir_slow.lib sdir_fast.lib sdir_slow.spef sdir_fast.spef sdir_func.sdc sdir_shift.sdc; do \
		test -s $$view || { echo "hand-off view $$view of the ECO is missing"; exit 1; }; \
	done
	if grep -l "^\[ERROR" $(SDIR_ECO_HANDOFF)/logs/*.log; then exit 1; fi
	ls -l $(SDIR_ECO_HANDOFF)
