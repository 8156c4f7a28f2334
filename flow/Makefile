# Stitchbird-SSM implementation flow

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := build/flow
FLOW_THREADS ?= 4

FLOW_RTL ?= rtl/ssm_pkg.sv $(addprefix rtl/,$(filter-out ssm_pkg.sv,$(sort $(notdir $(wildcard $(FLOW_ROOT)/rtl/*.sv)))))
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
$(FLOW_ROOT)/$(FLOW_BUILD)/%/1_synth.v: $(addprefix $(FLOW_ROOT)/,$(FLOW_RTL)) $(FLOW_ROOT)/flow/synth.tcl $(FLOW_ROOT)/flow/settings.tcl $(FLOW_ROOT)/$(FLOW_KIT_STAMP)
	cd $(FLOW_ROOT) && mkdir -p $(FLOW_BUILD)/$*/logs && LEVEL=$* RTL_FILES="$(FLOW_RTL)" PERIOD_PS=$(FLOW_PERIOD_PS) \
	  yosys -c flow/synth.tcl -q -l $(FLOW_BUILD)/$*/logs/1_synth.log > /dev/null

# floorplan, power grid, scan flops
$(FLOW_ROOT)/$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/1_synth.v $(FLOW_ROOT)/flow/$$(flow_dir_$$*)/floorplan.tcl $(FLOW_ROOT)/flow/settings.tcl
	$(FLOW_OPENROAD) flow/$(flow_dir_$*)/floorplan.tcl $(FLOW_LOG)

$(FLOW_ROOT)/$(FLOW_BUILD)/%/3_pdn.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/2_floorplan.odb $(FLOW_ROOT)/flow/$$(flow_dir_$$*)/pdn.tcl
	$(FLOW_OPENROAD) flow/$(flow_dir_$*)/pdn.tcl $(FLOW_LOG)

$(FLOW_ROOT)/$(FLOW_BUILD)/%/4_scan.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/3_pdn.odb $(FLOW_ROOT)/flow/scan_replace.tcl
	$(FLOW_OPENROAD) flow/scan_replace.tcl $(FLOW_LOG)

# placement
$(FLOW_ROOT)/$(FLOW_BUILD)/%/5_1_global.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/4_scan.odb $(FLOW_ROOT)/flow/global_place.tcl $(FLOW_ROOT)/constraints/%/func.sdc $(FLOW_ROOT)/constraints/%/interface.sdc
	$(FLOW_OPENROAD) flow/global_place.tcl $(FLOW_LOG)

$(FLOW_ROOT)/$(FLOW_BUILD)/%/5_2_place.odb: $(FLOW_ROOT)/$(FLOW_BUILD)/%/5_1_global.odb $(FLOW_ROOT)/flow/place.tcl
	$(FLOW_OPENROAD) flow/place.tcl $(FLOW_LOG)

FLOW_MODES := func shift mbist
FLOW_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
flow_lefs_ssm_part := $(FLOW_KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_KIT_LEF)/fakeram_256x128.lef
flow_lefs_ssm_top := $(flow_lefs_ssm_part) $(FLOW_KIT_LEF)/fakeram7_64x256.lef $(FLOW_KIT_LEF)/fakeram7_256x32.lef $(FLOW_KIT_LEF)/fakeregfile_64x64.lef \
  $(FLOW_BUILD)/ssm_part/ssm_part.lef

$(FLOW_ROOT)/$(FLOW_BUILD)/%/reports/place.rpt: $(FLOW_ROOT)/$(FLOW_BUILD)/%/5_2_place.odb $(FLOW_ROOT)/flow/report.tcl $(FLOW_ROOT)/flow/picture.py $$(wildcard $(FLOW_ROOT)/constraints/$$*/*.sdc)
	cd $(FLOW_ROOT) && for mode in $(FLOW_MODES); do \
	  echo "reporting $* in $$mode mode"; \
	  LEVEL=$* MODE=$$mode openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/report.tcl > $(FLOW_BUILD)/$*/logs/report_$$mode.log 2>&1 || exit 1; \
	done
	cd $(FLOW_ROOT) && klayout -zz -r flow/picture.py -rd design=$(FLOW_BUILD)/$*/5_2_place.def -rd image=$(FLOW_BUILD)/$*/reports/$*.png \
	  -rd width=1600 -rd aspect=$(if $(filter ssm_top,$*),0.2,0.72) -rd lefs="$(flow_lefs_$*)" > $(FLOW_BUILD)/$*/logs/picture.log 2>&1
	cat $(foreach mode,$(FLOW_MODES),$(FLOW_ROOT)/$(FLOW_BUILD)/$*/reports/summary_$(mode).rpt) > $@
	cat $@

# partition views for the top, one session a corner
$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/ssm_part_%.lib: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/5_2_place.odb $(FLOW_ROOT)/flow/abstract.tcl
	cd $(FLOW_ROOT) && LEVEL=ssm_part CORNER=$* openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/abstract.tcl \
	  2>&1 | tee $(FLOW_BUILD)/ssm_part/logs/abstract_$*.log; exit $${PIPESTATUS[0]}

$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/ssm_part.lef: $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/ssm_part_SS.lib

FLOW_PART_VIEWS := $(addprefix $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/,ssm_part.lef ssm_part_SS.lib ssm_part_TT.lib ssm_part_FF.lib)
$(FLOW_ROOT)/$(FLOW_BUILD)/ssm_top/2_floorplan.odb: $(FLOW_PART_VIEWS)

# level targets
.PHONY: ssm_part-synth ssm_top-synth ssm_part-place ssm_top-place ssm_part-views flow-place flow-ci flow-clean
ssm_part-synth ssm_top-synth: %-synth: $(FLOW_ROOT)/$(FLOW_BUILD)/%/1_synth.v

# placement and its reports, with the floorplan check
ssm_part-place ssm_top-place: %-place: $(FLOW_ROOT)/$(FLOW_BUILD)/%/reports/place.rpt
	cd $(FLOW_ROOT) && LEVEL=$* openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

ssm_part-views: $(FLOW_PART_VIEWS)

flow-place: ssm_part-place ssm_top-place

# Synthesize both levels and take the partition through global placement.
# The two branches are independent, so make -j2 runs them side by side.
flow-ci: ssm_top-synth $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part/5_1_global.odb
	cd $(FLOW_ROOT) && LEVEL=ssm_part STAGE=5_1_global openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_part $(FLOW_ROOT)/$(FLOW_BUILD)/ssm_top

ifeq ($(abspath $(CURDIR)),$(abspath $(FLOW_ROOT)/flow))
.PHONY: ci
ci: flow-ci
endif
