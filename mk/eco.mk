ECO_BASE ?= build/flow
ECO_PATCH ?= eco/forced_switch.patch
ECO_BUILD := build/eco
ECO_FLOW := $(ECO_BUILD)/flow
ECO_THREADS ?= 4
ECO_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)
ECO_PREFIX ?= eco_forced
ECO_MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# the design's files and the bench in the patched copy, which the patch may change but not add to
ECO_DESIGN_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)
ECO_RTL := $(patsubst %,$(ECO_BUILD)/src/%,$(filter rtl/%,$(ECO_DESIGN_FILES)))
ECO_SOURCES := $(patsubst %,$(ECO_BUILD)/src/%,$(filter rtl/% tb/%,$(ECO_DESIGN_FILES)))

.PHONY: eco-source eco-synth eco-estimate eco-patch eco-route eco-check eco-clean

eco-source: $(ECO_BUILD)/design.json
eco-synth: $(ECO_FLOW)/1_synth.v

# A stage reruns only when the content of its inputs changes, as in the flow: the stamp holds their hashes
# and is rewritten only when they differ.
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One tool session with its log; its wall time and peak memory go to the log's .time file.
define eco_run
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@echo "eco: $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(ECO_FLOW)/logs/$(1).time env $(2) > $(ECO_FLOW)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(ECO_FLOW)/logs/$(1).log; exit 1; }
	@cat $(ECO_FLOW)/logs/$(1).time
endef

# patched copy of the RTL and the bench
$(ECO_BUILD)/source.inputs: $(ECO_PATCH) $(sort $(wildcard rtl/* tb/*)) design.json flow/scripts/eco_source.py FORCE
	$(eco_stamp)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.inputs
	@mkdir -p $(ECO_FLOW)/logs
	@python3 flow/scripts/eco_source.py --patch $(ECO_PATCH) --out $(ECO_BUILD) > $(ECO_FLOW)/logs/source.log 2>&1 \
	  || { cat $(ECO_FLOW)/logs/source.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_FLOW)/logs/source.log

$(ECO_SOURCES): $(ECO_BUILD)/design.json ;

# synthesis of the patched copy with the frozen settings; this netlist is the ECO's files.synth
$(ECO_FLOW)/synth.inputs: $(ECO_RTL) flow/scripts/synth.tcl flow/settings.tcl FORCE
	$(eco_stamp)

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/synth.inputs
	$(call eco_run,synth,FLOW_BUILD=$(ECO_FLOW) FLOW_RTL_FILES="$(ECO_RTL)" YOSYS_MAX_THREADS=1 yosys -q -c flow/scripts/synth.tcl)

# Changed registers and their cones, by structure and then by proof, and the edits that they make in a copy of
# the base database, counted there without writing it; the patch must then give the same figures.
eco-estimate: $(ECO_FLOW)/reports/eco_estimate.json

# files that the frozen flow writes beside its databases
$(ECO_BASE)/scan_chains.json: $(ECO_BASE)/4_place.odb ;
$(ECO_BASE)/6_final.def: $(ECO_BASE)/6_final.odb ;
$(ECO_FLOW)/scan_chains.json: $(ECO_FLOW)/eco_1_patch.odb ;

$(ECO_FLOW)/cones.inputs: $(ECO_BASE)/1_synth.v $(ECO_FLOW)/1_synth.v $(ECO_BASE)/scan_chains.json flow/scripts/eco_cones.py FORCE
	$(eco_stamp)

$(ECO_FLOW)/eco_plan.tcl: $(ECO_FLOW)/cones.inputs
	@rm -rf $@ $(ECO_FLOW)/cones
	@mkdir -p $(ECO_FLOW)/cones $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	$(call eco_run,cones,python3 flow/scripts/eco_cones.py --old $(ECO_BASE)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
	  --liberty $$(ls $(ECO_FLOW)/lib/*.lib) $(ECO_MACRO_LIB) --chains $(ECO_BASE)/scan_chains.json --prefix $(ECO_PREFIX) \
	  --plan $(ECO_FLOW)/eco_cones.json --tcl-plan $@.partial --report $(ECO_FLOW)/reports/eco_netlist.json \
	  --work $(ECO_FLOW)/cones)
	@mv $@.partial $@

$(ECO_FLOW)/estimate.inputs: $(ECO_FLOW)/eco_plan.tcl $(ECO_BASE)/6_final.odb flow/scripts/eco_patch.tcl flow/scripts/eco_estimate.py \
  flow/scripts/backend.tcl flow/settings.tcl FORCE
	$(eco_stamp)

$(ECO_FLOW)/reports/eco_estimate.json: $(ECO_FLOW)/estimate.inputs
	@rm -f $@
	$(call eco_run,estimate,ECO_BASE=$(ECO_BASE) ECO_FLOW=$(ECO_FLOW) ECO_MODE=estimate ECO_PLAN=$(ECO_FLOW)/eco_plan.tcl \
	  ECO_PREFIX=$(ECO_PREFIX) $(ECO_OPENROAD) flow/scripts/eco_patch.tcl)
	@python3 flow/scripts/eco_estimate.py merge --netlist $(ECO_FLOW)/reports/eco_netlist.json \
	  --database $(ECO_FLOW)/reports/eco_estimate_database.json --old $(ECO_BASE)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
	  --out $@ --text $(ECO_FLOW)/reports/eco_estimate.txt

# the edits on a copy of the base's final database, new cells legalized with every start cell locked
eco-patch: $(ECO_FLOW)/eco_1_patch.odb

$(ECO_FLOW)/patch.inputs: $(ECO_FLOW)/reports/eco_estimate.json $(ECO_FLOW)/eco_plan.tcl $(ECO_BASE)/6_final.odb \
  flow/scripts/eco_patch.tcl flow/scripts/eco_estimate.py flow/scripts/backend.tcl flow/settings.tcl FORCE
	$(eco_stamp)

$(ECO_FLOW)/eco_1_patch.odb: $(ECO_FLOW)/patch.inputs
	$(call eco_run,patch,ECO_BASE=$(ECO_BASE) ECO_FLOW=$(ECO_FLOW) ECO_MODE=patch ECO_PLAN=$(ECO_FLOW)/eco_plan.tcl \
	  ECO_PREFIX=$(ECO_PREFIX) $(ECO_OPENROAD) flow/scripts/eco_patch.tcl)
	@python3 flow/scripts/eco_estimate.py compare --estimate $(ECO_FLOW)/reports/eco_estimate.json \
	  --patch $(ECO_FLOW)/reports/eco_patch.json || { rm -f $@; exit 1; }

# the patched database against the base and the patched RTL's netlist: no start cell moved, every chain
# whole, and the cones that the patch touched proved equal to the netlist's
ECO_CHECK_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) $(ECO_MACRO_LIB)

eco-check: $(ECO_FLOW)/reports/eco_check.txt

$(ECO_FLOW)/reports/eco_check.txt: $(ECO_FLOW)/eco_1_patch.odb $(ECO_FLOW)/1_synth.v flow/scripts/eco_check.py flow/scripts/eco_cones.py
	@rm -rf $@ $(ECO_FLOW)/check
	$(call eco_run,check,python3 flow/scripts/eco_check.py --patched $(ECO_FLOW)/eco_1_patch.v --synth $(ECO_FLOW)/1_synth.v \
	  --plan $(ECO_FLOW)/eco_cones.json --nets $(ECO_FLOW)/reports/eco_patch_nets.txt \
	  --added $(ECO_FLOW)/reports/eco_patch_added.txt --chains $(ECO_FLOW)/scan_chains.json \
	  --base-def $(ECO_BASE)/6_final.def --patched-def $(ECO_FLOW)/eco_1_patch.def \
	  --liberty $(ECO_CHECK_LIBERTY) --work $(ECO_FLOW)/check)
	@grep "^eco check" $(ECO_FLOW)/logs/check.log | tee $@

# incremental routing of the changed nets, then the parasitics
eco-route: $(ECO_FLOW)/eco_2_route.odb

$(ECO_FLOW)/route.inputs: $(ECO_FLOW)/eco_1_patch.odb flow/scripts/eco_route.tcl flow/scripts/backend.tcl flow/settings.tcl FORCE
	$(eco_stamp)

# the check must pass on the patch before it is routed
$(ECO_FLOW)/eco_2_route.odb: $(ECO_FLOW)/route.inputs | $(ECO_FLOW)/reports/eco_check.txt
	$(call eco_run,route,ECO_FLOW=$(ECO_FLOW) $(ECO_OPENROAD) flow/scripts/eco_route.tcl)
	@grep "^eco route:" $(ECO_FLOW)/logs/route.log
	@python3 flow/scripts/eco_wires.py --base-def $(ECO_BASE)/6_final.def --routed-def $(ECO_FLOW)/eco_2_route.def \
	  --rerouted $(ECO_FLOW)/reports/eco_route_nets.txt --out $(ECO_FLOW)/reports/eco_route_wires.json

# Only this part's own outputs go: the later stages keep theirs in the same folder.
eco-clean:
	rm -rf $(ECO_BUILD)/src $(ECO_BUILD)/design.json $(ECO_BUILD)/source.inputs $(ECO_FLOW)/lib $(ECO_FLOW)/cones \
	  $(addprefix $(ECO_FLOW)/,1_synth.v abc.constr synth.inputs cones.inputs estimate.inputs patch.inputs route.inputs \
	    eco_cones.json eco_plan.tcl scan_chains.json eco_1_patch.odb eco_1_patch.v eco_1_patch.def \
	    eco_2_route.odb eco_2_route.def eco_2_route.spef check)
