# Stitchbird-SSM implementation flow

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := build/flow
FLOW_THREADS ?= 4

# RTL of each level, as its design file lists it
flow_design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/designs/$(1).json'))['files']))")
FLOW_RTL_ssm_part := $(call flow_design_files,ssm_part)
FLOW_RTL_ssm_top := $(call flow_design_files,ssm_top)
FLOW_PERIOD_PS := 1066.66

FLOW_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_KIT_STAMP := $(FLOW_BUILD)/kit/.unpacked

flow_dir_ssm_part := part
flow_dir_ssm_top := top

FLOW_OPENROAD = cd $(FLOW_ROOT) && mkdir -p $(FLOW_BUILD)/$*/logs && LEVEL=$* openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_LOG = 2>&1 | tee $(FLOW_BUILD)/$*/logs/$(basename $(notdir $@)).log; exit $${PIPESTATUS[0]}

SHELL := /bin/bash
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

# Rebuild a stage when the content of its inputs changes, not their dates:
# each stage depends on a stamp that holds a checksum of its sources, and
# the stamp is rewritten only when that checksum changes.
flow_src_synth = $(FLOW_RTL_$*) flow/synth.tcl flow/settings.tcl
flow_src_floorplan = flow/$(flow_dir_$*)/floorplan.tcl flow/settings.tcl
flow_src_pdn = flow/$(flow_dir_$*)/pdn.tcl
flow_src_scan = flow/scan_replace.tcl
flow_src_global = flow/global_place.tcl constraints/$*/func.sdc constraints/$*/interface.sdc
flow_src_place = flow/place.tcl
flow_src_stitch = flow/scan_stitch.tcl
flow_src_cts = flow/cts.tcl flow/port_buffers.tcl flow/clock_trunks.tcl flow/clock_insertion.tcl $(sort $(wildcard $(FLOW_ROOT)/constraints/$*/*.sdc))
flow_src_groute = flow/global_route.tcl
flow_src_route = flow/detail_route.tcl
# flow/port_reference.tcl and flow/input_hold.tcl run at the top only
flow_src_top_only = $(if $(filter ssm_top,$*),flow/port_reference.tcl flow/input_hold.tcl)
flow_src_eco = $(flow_src_top_only) flow/eco.tcl flow/trunk_realign.tcl flow/useful_skew.tcl flow/port_buffers.tcl flow/clock_trunks.tcl flow/clock_insertion.tcl $(sort $(wildcard $(FLOW_ROOT)/constraints/$*/*.sdc))
flow_src_eco_route = flow/eco_route.tcl
flow_src_finish = $(flow_src_top_only) flow/finish.tcl flow/vt_swap.tcl flow/trunk_trim.tcl flow/trunk_realign.tcl flow/clock_insertion.tcl flow/gds.py
flow_src_report = flow/report.tcl flow/picture.py $(sort $(wildcard $(FLOW_ROOT)/constraints/$*/*.sdc))
flow_src_views = flow/abstract.tcl flow/clock_insertion.tcl constraints/$*/func.sdc constraints/$*/interface.sdc
flow_src_slew = flow/clock_slew.tcl flow/clock_insertion.tcl constraints/$*/func.sdc constraints/$*/interface.sdc
FLOW_STAGES := synth floorplan pdn scan global place stitch cts groute route eco eco_route finish report views slew

define flow_stamp_rule
$$(FLOW_ROOT)/$$(FLOW_BUILD)/%/stamps/$(1): FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; sum=$$$$(cd $$(FLOW_ROOT) && cat $$(flow_src_$(1)) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ "$$$$sum" != "$$$$(cat $$@ 2>/dev/null)" ]; then echo "$$$$sum" > $$@; echo "inputs of $(1) changed for $$*"; fi
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stamp_rule,$(stage))))

.PHONY: FORCE
FORCE:

# unpack the kit's Liberty once
$(FLOW_ROOT)/$(FLOW_KIT_STAMP):
	mkdir -p $(FLOW_ROOT)/$(FLOW_BUILD)/kit
	for lib in $(FLOW_KIT_LIB)/asap7sc7p5t_*_[LR]VT_*_nldm_*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  if [ "$${lib%.gz}" != "$$lib" ]; then gunzip -c $$lib > $(FLOW_ROOT)/$(FLOW_BUILD)/kit/$$name; else cp $$lib $(FLOW_ROOT)/$(FLOW_BUILD)/kit/$$name; fi; \
	done
	cp $(FLOW_KIT_LIB)/fakeram_256x128.lib $(FLOW_KIT_LIB)/fakeram7_64x256.lib $(FLOW_KIT_LIB)/fakeram7_256x32.lib $(FLOW_KIT_LIB)/fakeregfile_64x64.lib $(FLOW_ROOT)/$(FLOW_BUILD)/kit/
	touch $@

# synthesis
$(FLOW_ROOT)/$(FLOW_BUILD)/%/1_synth.v: $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/synth $(FLOW_ROOT)/$(FLOW_KIT_STAMP)
	cd $(FLOW_ROOT) && mkdir -p $(FLOW_BUILD)/$*/logs && LEVEL=$* RTL_FILES="$(FLOW_RTL_$*)" PERIOD_PS=$(FLOW_PERIOD_PS) \
	  yosys -c flow/synth.tcl -q -l $(FLOW_BUILD)/$*/logs/1_synth.log > /dev/null

# floorplan, power grid, scan flops
$(FLOW_ROOT)/$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/1_synth.v $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/floorplan
	$(FLOW_OPENROAD) flow/$(flow_dir_$*)/floorplan.tcl $(FLOW_LOG)

$(FLOW_ROOT)/$(FLOW_BUILD)/%/3_pdn.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/2_floorplan.odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/pdn
	$(FLOW_OPENROAD) flow/$(flow_dir_$*)/pdn.tcl $(FLOW_LOG)

$(FLOW_ROOT)/$(FLOW_BUILD)/%/4_scan.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/3_pdn.odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/scan
	$(FLOW_OPENROAD) flow/scan_replace.tcl $(FLOW_LOG)

# placement
$(FLOW_ROOT)/$(FLOW_BUILD)/%/5_1_global.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/4_scan.odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/global
	$(FLOW_OPENROAD) flow/global_place.tcl $(FLOW_LOG)

$(FLOW_ROOT)/$(FLOW_BUILD)/%/5_2_place.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/5_1_global.odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/place
	$(FLOW_OPENROAD) flow/place.tcl $(FLOW_LOG)

# scan chains, clock tree, routing and the final database
$(FLOW_ROOT)/$(FLOW_BUILD)/%/5_3_scan.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/5_2_place.odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/stitch
	$(FLOW_OPENROAD) flow/scan_stitch.tcl $(FLOW_LOG)

$(FLOW_ROOT)/$(FLOW_BUILD)/%/5_3_scan.v $(FLOW_ROOT)/$(FLOW_BUILD)/%/reports/scan_chains.rpt: $(FLOW_ROOT)/$(FLOW_BUILD)/%/5_3_scan.odb
	test -f $@

$(FLOW_ROOT)/$(FLOW_BUILD)/%/6_cts.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/5_3_scan.odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/cts
	$(FLOW_OPENROAD) flow/cts.tcl $(FLOW_LOG)

$(FLOW_ROOT)/$(FLOW_BUILD)/%/7_groute.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/6_cts.odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/groute
	$(FLOW_OPENROAD) flow/global_route.tcl $(FLOW_LOG)

$(FLOW_ROOT)/$(FLOW_BUILD)/%/8_route.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/7_groute.odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/route
	$(FLOW_OPENROAD) flow/detail_route.tcl $(FLOW_LOG)

# The ECO's repairs write the legalized cells and new guides without
# signal wires, and its route stage routes them; each stage copies the
# routed database when nothing needs repair, and the copy keeps the routed
# database's date, which is older than the stage's stamp: touch it, or
# every later make runs the stage again.
$(FLOW_ROOT)/$(FLOW_BUILD)/%/8_eco_placed.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/8_route.odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/eco
	$(FLOW_OPENROAD) flow/eco.tcl $(FLOW_LOG)
	touch $@

$(FLOW_ROOT)/$(FLOW_BUILD)/%/8_eco.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/8_eco_placed.odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/eco_route
	$(FLOW_OPENROAD) flow/eco_route.tcl $(FLOW_LOG)
	touch $@

# The ECO stage runs by level (FLOW_ECO_LEVEL=1), because its repairs
# mean routing the block again. The partition's routed layout misses hold
# and slew by a little and reroutes in minutes. The top's misses setup and
# slew by a little too (run top-r9), and rerouting it takes an hour.
FLOW_ECO_ssm_part ?= 1
FLOW_ECO_ssm_top ?= 1
flow_final_start = $(if $(filter 1,$(FLOW_ECO_$(1))),8_eco,8_route)

$(FLOW_ROOT)/$(FLOW_BUILD)/%/9_final.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/$$(call flow_final_start,$$*).odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/finish
	cd $(FLOW_ROOT) && mkdir -p $(FLOW_BUILD)/$*/logs && LEVEL=$* FLOW_START=$(call flow_final_start,$*) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/vt_swap.tcl \
	  2>&1 | tee $(FLOW_BUILD)/$*/logs/9_vt_swap.log; exit $${PIPESTATUS[0]}
	cd $(FLOW_ROOT) && mkdir -p $(FLOW_BUILD)/$*/logs && LEVEL=$* FLOW_START=$(call flow_final_start,$*) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/finish.tcl $(FLOW_LOG)

$(FLOW_ROOT)/$(FLOW_BUILD)/%/9_final.gds $(FLOW_ROOT)/$(FLOW_BUILD)/%/9_final.v: $(FLOW_ROOT)/$(FLOW_BUILD)/%/9_final.odb
	test -f $@

FLOW_MODES := func shift mbist
FLOW_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
flow_lefs_ssm_part := $(FLOW_KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_KIT_LEF)/fakeram_256x128.lef
flow_lefs_ssm_top := $(flow_lefs_ssm_part) $(FLOW_KIT_LEF)/fakeram7_64x256.lef $(FLOW_KIT_LEF)/fakeram7_256x32.lef $(FLOW_KIT_LEF)/fakeregfile_64x64.lef \
  $(FLOW_BUILD)/ssm_part/final/ssm_part.lef

$(FLOW_ROOT)/$(FLOW_BUILD)/%/reports/place.rpt: $(FLOW_ROOT)/$(FLOW_BUILD)/%/5_2_place.odb $(FLOW_ROOT)/$(FLOW_BUILD)/%/stamps/report
	cd $(FLOW_ROOT) && for mode in $(FLOW_MODES); do \
	  echo "reporting $* in $$mode mode"; \
	  LEVEL=$* MODE=$$mode openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/report.tcl > $(FLOW_BUILD)/$*/logs/report_$$mode.log 2>&1 || exit 1; \
	done
	cd $(FLOW_ROOT) && klayout -zz -r flow/picture.py -rd design=$(FLOW_BUILD)/$*/5_2_place.def -rd image=$(FLOW_BUILD)/$*/reports/$*.png \
	  -rd width=1600 -rd aspect=$(if $(filter ssm_top,$*),0.2,0.72) -rd lefs="$(flow_lefs_$*)" > $(FLOW_BUILD)/$*/logs/picture.log 2>&1
	cat $(foreach mode,$(FLOW_MODES),$(FLOW_ROOT)/$(FLOW_BUILD)/$*/reports/summary_$(mode).rpt) > $@
	cat $@

# partition views for the top, one session a corner
$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/ssm_part_%.lib: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/5_3_scan.odb $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/stamps/views
	cd $(FLOW_ROOT) && LEVEL=ssm_part CORNER=$* openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/abstract.tcl \
	  2>&1 | tee $(FLOW_BUILD)/ssm_part/logs/abstract_$*.log; exit $${PIPESTATUS[0]}

$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/ssm_part.lef: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/ssm_part_SS.lib

FLOW_PART_VIEWS := $(addprefix $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/,ssm_part.lef ssm_part_SS.lib ssm_part_TT.lib ssm_part_FF.lib)

# Routed views of the partition, which the top uses from its clock tree on.
$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/ssm_part_%.lib: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/9_final.odb $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/stamps/views
	cd $(FLOW_ROOT) && LEVEL=ssm_part CORNER=$* VIEW_STAGE=final openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/abstract.tcl \
	  2>&1 | tee $(FLOW_BUILD)/ssm_part/logs/abstract_final_$*.log; exit $${PIPESTATUS[0]}

$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/ssm_part.lef $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/ssm_part_SS.clock: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/ssm_part_SS.lib
	test -f $@

# The .clock file gives the clock arrival at the port flip-flops, which the
# top's clock trunks are balanced against.
FLOW_PART_FINAL_VIEWS := $(addprefix $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/,ssm_part.lef ssm_part_SS.lib ssm_part_TT.lib ssm_part_FF.lib ssm_part_SS.clock)
$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_top/2_floorplan.odb: $(FLOW_PART_FINAL_VIEWS)

# The partition's port flip-flops' clock arrival against the slew at its
# clock pin, one session a corner, which the top's ECO realigns the
# partitions' clock trunks with.
$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/ssm_part_%.slew: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/9_final.odb $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/stamps/slew
	cd $(FLOW_ROOT) && mkdir -p $(FLOW_BUILD)/ssm_part/logs && LEVEL=ssm_part CORNER=$* openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/clock_slew.tcl \
	  2>&1 | tee $(FLOW_BUILD)/ssm_part/logs/clock_slew_$*.log; exit $${PIPESTATUS[0]}

$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/ssm_part_%.registers: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/ssm_part_%.slew
	test -f $@

$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_top/8_eco_placed.odb: $(addprefix $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/,ssm_part_SS.slew ssm_part_FF.slew \
  ssm_part_SS.registers ssm_part_FF.registers)

# The final stage's trunk trim reads the slew tables too, and the spread
# of the port flip-flops' arrival from the routed views' .clock files.
$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/ssm_part_FF.clock: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/ssm_part_FF.lib
	test -f $@

$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_top/9_final.odb: $(addprefix $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/,ssm_part_SS.slew ssm_part_FF.slew ssm_part_SS.clock ssm_part_FF.clock \
  ssm_part_SS.registers ssm_part_FF.registers)

# scan check and shift simulation of each level, and the chain map
.PHONY: ssm_part-scan ssm_top-scan scan-map
ssm_part-scan ssm_top-scan: %-scan: $(FLOW_ROOT)/$(FLOW_BUILD)/%/5_3_scan.v
	cd $(FLOW_ROOT) && $(PYTHON) scripts/check_scan.py $*
	cd $(FLOW_ROOT) && $(PYTHON) scripts/scan_shift_sim.py $* --jobs 3

ssm_top-scan: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/5_3_scan.v

scan-map: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/reports/scan_chains.rpt $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_top/reports/scan_chains.rpt
	cd $(FLOW_ROOT) && $(PYTHON) scripts/scan_chain_map.py

# flip-flops and cells per unit of the top, from a synthesis that keeps the
# hierarchy beside the flat one
.PHONY: inventory
$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_top/reports/inventory.json: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_top/1_synth.v flow/inventory.tcl
	cd $(FLOW_ROOT) && LEVEL=ssm_top RTL_FILES="$(FLOW_RTL_ssm_top)" PERIOD_PS=$(FLOW_PERIOD_PS) \
	  yosys -c flow/inventory.tcl -q -l $(FLOW_BUILD)/ssm_top/logs/inventory.log > /dev/null

inventory: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_top/reports/inventory.json
	cd $(FLOW_ROOT) && $(PYTHON) scripts/unit_inventory.py $(FLOW_BUILD)/ssm_top/reports/inventory.json \
	  $(FLOW_BUILD)/ssm_top/1_synth.v > $(FLOW_BUILD)/ssm_top/reports/inventory.rst
	@echo "inventory written to $(FLOW_BUILD)/ssm_top/reports/inventory.rst"

# pictures of the final placement, without wires or supply straps
.PHONY: pictures
pictures: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/9_final.odb $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_top/9_final.odb
	cd $(FLOW_ROOT) && for level in ssm_part ssm_top; do \
	  lefs="$(flow_lefs_ssm_top)"; \
	  [ $$level = ssm_part ] && lefs="$(flow_lefs_ssm_part)"; \
	  python3 flow/density_picture.py $(FLOW_BUILD)/$$level/9_final.def \
	    $(FLOW_BUILD)/$$level/reports/$${level}_final.png $$([ $$level = ssm_top ] && echo 2400 || echo 900) $$lefs || exit 1; \
	done

# level targets
.PHONY: ssm_part-synth ssm_top-synth ssm_part-place ssm_top-place ssm_part-views flow-place flow-ci flow-clean
ssm_part-synth ssm_top-synth: %-synth: $(FLOW_ROOT)/$(FLOW_BUILD)/%/1_synth.v

# placement and its reports, with the floorplan check
ssm_part-place ssm_top-place: %-place: $(FLOW_ROOT)/$(FLOW_BUILD)/%/reports/place.rpt
	cd $(FLOW_ROOT) && LEVEL=$* openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

ssm_part-views: $(FLOW_PART_VIEWS)

flow-place: ssm_part-place ssm_top-place

# both levels to GDS, with the partition's routed views
.PHONY: flow-final
flow-final: $(foreach level,ssm_part ssm_top,$(addprefix $(FLOW_ROOT)/$(FLOW_BUILD)/$(level)/,9_final.odb 9_final.gds 9_final.v 5_3_scan.v)) $(FLOW_PART_FINAL_VIEWS)

# Synthesize both levels, take the partition through placement and scan
# stitching, and check the floorplan, the chains and the broadcast stages.
# The two branches are independent, so make -j2 runs them side by side.
flow-ci: ssm_top-synth $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/5_3_scan.odb
	cd $(FLOW_ROOT) && LEVEL=ssm_part STAGE=5_3_scan openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl
	cd $(FLOW_ROOT) && python3 scripts/check_scan.py ssm_part
	cd $(FLOW_ROOT) && python3 scripts/check_broadcast.py --stage 1_synth

flow-clean:
	rm -rf $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_top

ifeq ($(abspath $(CURDIR)),$(abspath $(FLOW_ROOT)/flow))
.PHONY: ci
ci: flow-ci
endif

# Hand-off to chip integration
#
# The hand-off reads the final files as they stand and never restarts the
# flow, so that it holds exactly the layout that was signed off. A stamp of
# each level holds the checksum of those files and changes only with them;
# run make flow-final first.
HANDOFF_DIR := $(FLOW_ROOT)/build/handoff
HANDOFF_CORNERS := SS TT FF
handoff_finals_ssm_part := 9_final.odb 9_final.def 9_final.v 9_final.spef 9_final.gds \
  final/ssm_part.lef final/ssm_part_SS.lib final/ssm_part_TT.lib final/ssm_part_FF.lib
handoff_finals_ssm_top := 9_final.odb 9_final.def 9_final.v 9_final.spef 9_final.gds

# The partition's routed views are written after its final database, so
# views older than the database belong to an earlier run.
handoff_views_ssm_part := final/ssm_part.lef final/ssm_part_SS.lib final/ssm_part_TT.lib final/ssm_part_FF.lib

$(HANDOFF_DIR)/work/%.finals: FORCE
	@mkdir -p $(@D)
	@cd $(FLOW_ROOT)/$(FLOW_BUILD)/$* && for file in $(handoff_finals_$*); do \
	  test -s $$file || { echo "handoff: $(FLOW_BUILD)/$*/$$file missing, run make flow-final first"; exit 1; }; \
	done
	@cd $(FLOW_ROOT)/$(FLOW_BUILD)/$* && for file in $(handoff_views_$*); do \
	  test $$file -nt 9_final.odb || { echo "handoff: $(FLOW_BUILD)/$*/$$file is older than 9_final.odb, run make flow-final first"; exit 1; }; \
	done
	@set -o pipefail; sums=$$(cd $(FLOW_ROOT)/$(FLOW_BUILD)/$* && sha256sum $(handoff_finals_$*)) || exit 1; \
	if [ "$$sums" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sums" > $@; echo "handoff: final files of $* changed"; fi

HANDOFF_LEVELS := ssm_part ssm_top
HANDOFF_RUN = cd $(FLOW_ROOT) && mkdir -p $(HANDOFF_DIR)/logs && env
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

# Copy what the flow already wrote from the final database. The
# partition's LEF and Liberty are the routed views that the top was built
# and signed off against. ASAP7 has one set of extraction rules, so the
# extracted wires are the same at every corner.
define handoff_level_rules
$$(HANDOFF_DIR)/$(1).gds $$(HANDOFF_DIR)/$(1).v: $$(HANDOFF_DIR)/$(1).%: $$(HANDOFF_DIR)/work/$(1).finals
	cp $$(FLOW_ROOT)/$$(FLOW_BUILD)/$(1)/9_final.$$* $$@

$$(HANDOFF_DIR)/$(1)_%.spef: $$(HANDOFF_DIR)/work/$(1).finals
	cp $$(FLOW_ROOT)/$$(FLOW_BUILD)/$(1)/9_final.spef $$@

$$(HANDOFF_DIR)/$(1).%.sdc: $$(HANDOFF_DIR)/work/$(1).finals flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl $$(wildcard $$(FLOW_ROOT)/constraints/$(1)/*.sdc)
	$$(HANDOFF_RUN) LEVEL=$(1) MODE=$$(word 1,$$(subst ., ,$$*)) CORNER=$$(word 2,$$(subst ., ,$$*)) \
	  $$(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $$(HANDOFF_DIR)/logs/$(1).$$*.log 2>&1 || { tail -5 $$(HANDOFF_DIR)/logs/$(1).$$*.log; exit 1; }
	$$(HANDOFF_RUN) LEVEL=$(1) MODE=$$(word 1,$$(subst ., ,$$*)) CORNER=$$(word 2,$$(subst ., ,$$*)) \
	  $$(HANDOFF_OPENROAD) flow/handoff_sdc_check.tcl > $$(HANDOFF_DIR)/logs/$(1).$$*.check.log 2>&1 || { tail -5 $$(HANDOFF_DIR)/logs/$(1).$$*.check.log; exit 1; }
	tail -1 $$(HANDOFF_DIR)/logs/$(1).$$*.check.log

HANDOFF_FILES_$(1) := $$(addprefix $$(HANDOFF_DIR)/$(1),.gds .v .lef $$(foreach corner,$$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef) \
  $$(foreach mode,$$(FLOW_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),.$$(mode).$$(corner).sdc)))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

$(HANDOFF_DIR)/ssm_part.lef: $(HANDOFF_DIR)/work/ssm_part.finals
	cp $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/ssm_part.lef $@

$(HANDOFF_DIR)/ssm_part_%.lib: $(HANDOFF_DIR)/work/ssm_part.finals
	cp $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/final/ssm_part_$*.lib $@

# top timing models, one session a corner, and its abstract from the slow one
$(HANDOFF_DIR)/ssm_top_%.lib: $(HANDOFF_DIR)/work/ssm_top.finals flow/handoff_views.tcl constraints/ssm_top/func.sdc constraints/ssm_top/interface.sdc
	$(HANDOFF_RUN) LEVEL=ssm_top CORNER=$* $(HANDOFF_OPENROAD) flow/handoff_views.tcl > $(HANDOFF_DIR)/logs/ssm_top_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/ssm_top_$*.log; exit 1; }

$(HANDOFF_DIR)/ssm_top.lef: $(HANDOFF_DIR)/ssm_top_SS.lib
	test -s $@

# Check the folder, then list every file with its source and checksum.
.PHONY: handoff handoff-ssm_part handoff-ssm_top
handoff-ssm_part handoff-ssm_top: handoff-%: $$(HANDOFF_FILES_$$*)
	cd $(FLOW_ROOT) && python3 scripts/check_handoff.py $*
	cd $(FLOW_ROOT) && python3 scripts/handoff_manifest.py $*

# The top's layout is compared with the partition's.
handoff-ssm_top: $(HANDOFF_DIR)/ssm_part.gds

handoff: $(HANDOFF_FILES_ssm_part) $(HANDOFF_FILES_ssm_top)
	cd $(FLOW_ROOT) && python3 scripts/check_handoff.py ssm_part ssm_top
	cd $(FLOW_ROOT) && python3 scripts/handoff_manifest.py ssm_part ssm_top
