PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
BUILD := build
export NUM_THREADS := 8

lib_dir := $(PLATFORM_DIR)/lib/NLDM
lef_dir := $(PLATFORM_DIR)/lef
MACROS := fakeram_256x64 fakeram7_256x32

# slow corner; lvt first (it sets the units), slvt, rvt for the clock gate, macros last
LIB_FILES := $(foreach vt,LVT SLVT, \
    $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(lib_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(lib_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(lib_dir)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(MACROS:%=$(lib_dir)/%.lib)
LEF_FILES := $(lef_dir)/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(lef_dir)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(MACROS:%=$(lef_dir)/%.lef)
export PLATFORM_DIR LIB_FILES LEF_FILES MACROS

include tools/tools.mk

# the IR hot-spot stage stands between the routed layout and final for a level set to 1 here,
# and final and flat timing then read its layout
IR_FIX_BANK ?= 0
IR_FIX_TOP ?= 0
bank_routed = $(if $(filter 1,$(IR_FIX_BANK)),8_ir,8_eco)
top_routed = $(if $(filter 1,$(IR_FIX_TOP)),8_ir,8_eco)

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

# a stage's stamp is rewritten only when the content of its inputs or its command changes,
# so a stage reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(subst ','\'',$(strip $(2)))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a step with its log and wall time
define step
	@mkdir -p $(RESULTS_DIR)/logs
	@echo "$(DESIGN_NAME): $(1)"
	@start=$$(date +%s); status=0; $(2) > $(RESULTS_DIR)/logs/$(1).log 2>&1 || status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(RESULTS_DIR)/logs/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(RESULTS_DIR)/logs/$(1).log; exit $$status; fi
endef

# IR maps of both rails, red at the level's budget
ir_flow = flow/ir_analysis.tcl flow/ir_map.tcl flow/$(DESIGN_NAME)/ir_settings.tcl
define ir_maps
	@python3 scripts/heat_map.py ir $(1)/VDD.voltage.csv --net VDD $(2) --out $(1)/VDD.png > $(1)/maps.txt
	@python3 scripts/heat_map.py ir $(1)/VSS.voltage.csv --net VSS $(2) --out $(1)/VSS.png >> $(1)/maps.txt
	@cat $(1)/maps.txt
endef

# bank partition
bank := $(BUILD)/dmem_bank
BANK_RTL := rtl/dmem_pkg.sv rtl/dmem_bank.sv $(wildcard rtl/dmem_bank_*.sv) rtl/dmem_bist_compare.sv \
  rtl/dmem_clock_gate.sv rtl/dmem_secded_encode.sv rtl/dmem_secded_decode.sv \
  rtl/dmem_sram_data.sv rtl/dmem_sram_check.sv
BANK_SDC := $(wildcard constraints/dmem_bank_*.sdc)
BANK_FLOW := flow/load.tcl $(LAYOUT_HOOK) flow/dmem_bank/settings.tcl $(BANK_SDC)

$(bank)/%: export DESIGN_NAME := dmem_bank
$(bank)/%: export RESULTS_DIR := $(bank)
$(bank)/%: export SDC_FILE := constraints/dmem_bank_func.sdc
$(bank)/%: export RTL_FILES := $(BANK_RTL)

.PHONY: synth-bank floorplan-bank pdn-bank gp-bank place-bank timing-bank picture-bank \
  equiv-bank equiv-bank-placed check-floorplan check-floorplan-bad clean-bank ci

synth-bank: $(bank)/synth/dmem_bank.v
floorplan-bank: $(bank)/1_floorplan.odb
pdn-bank: $(bank)/2_pdn.odb
gp-bank: $(bank)/4_global_place.odb
place-bank: $(bank)/6_detail_place.odb timing-bank picture-bank
timing-bank: $(bank)/reports/timing_func.txt $(bank)/reports/timing_bist.txt $(bank)/reports/timing_shift.txt
picture-bank: $(bank)/placed.png

$(bank)/stamps/synth: FORCE
	$(call stamp,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl,$(synth_cmd) $(LIB_FILES))
$(bank)/synth/dmem_bank.v: $(bank)/stamps/synth
	$(call step,synth,$(synth_cmd))

$(bank)/stamps/floorplan: $(bank)/synth/dmem_bank.v FORCE
	$(call stamp,$< $(BANK_FLOW) flow/dmem_bank/floorplan.tcl,$(call pnr_cmd,) $(LEF_FILES) $(LIB_FILES))
$(bank)/1_floorplan.odb: $(bank)/stamps/floorplan
	$(call step,1_floorplan,$(call pnr_cmd,flow/dmem_bank/floorplan.tcl))

$(bank)/stamps/pdn: $(bank)/1_floorplan.odb FORCE
	$(call stamp,$< $(BANK_FLOW) flow/dmem_bank/pdn.tcl,$(call pnr_cmd,))
$(bank)/2_pdn.odb: $(bank)/stamps/pdn
	$(call step,2_pdn,$(call pnr_cmd,flow/dmem_bank/pdn.tcl))

$(bank)/stamps/scan_swap: $(bank)/2_pdn.odb FORCE
	$(call stamp,$< $(BANK_FLOW) flow/scan_swap.tcl,$(call pnr_cmd,))
$(bank)/3_scan_swap.odb: $(bank)/stamps/scan_swap
	$(call step,3_scan_swap,$(call pnr_cmd,flow/scan_swap.tcl))

$(bank)/stamps/global_place: $(bank)/3_scan_swap.odb FORCE
	$(call stamp,$< $(BANK_FLOW) flow/global_place.tcl,$(call pnr_cmd,))
$(bank)/4_global_place.odb: $(bank)/stamps/global_place
	$(call step,4_global_place,$(call pnr_cmd,flow/global_place.tcl))

$(bank)/stamps/scan_stitch: $(bank)/4_global_place.odb FORCE
	$(call stamp,$< $(BANK_FLOW) flow/scan_stitch.tcl,$(call pnr_cmd,))
$(bank)/5_scan_stitch.odb: $(bank)/stamps/scan_stitch
	$(call step,5_scan_stitch,$(call pnr_cmd,flow/scan_stitch.tcl))

$(bank)/stamps/detail_place: $(bank)/5_scan_stitch.odb FORCE
	$(call stamp,$< $(BANK_FLOW) flow/detail_place.tcl,$(call pnr_cmd,))
$(bank)/6_detail_place.odb: $(bank)/stamps/detail_place
	$(call step,6_detail_place,$(call pnr_cmd,flow/detail_place.tcl))

# placed timing in each mode, at the slow corner
$(bank)/stamps/timing_%: $(bank)/6_detail_place.odb FORCE
	$(call stamp,$< $(BANK_FLOW) flow/report_timing.tcl,$(call pnr_cmd,))
$(bank)/reports/timing_%.txt: export SDC_FILE = constraints/dmem_bank_$*.sdc
$(bank)/reports/timing_%.txt: export TIMING_MODE = $*
$(bank)/reports/timing_%.txt: $(bank)/stamps/timing_%
	@mkdir -p $(@D)
	$(call step,timing_$*,$(call pnr_cmd,flow/report_timing.tcl))
	@cp $(bank)/logs/timing_$*.log $@

# picture of the placed bank
$(bank)/placed.png: $(bank)/6_detail_place.odb flow/picture.tcl
	@echo "dmem_bank: picture"
	@PICTURE_DEF=$(bank)/6_detail_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(bank)/logs/picture.log 2>&1
	@test -s $@

# the project's own floorplan and scan check, on the placed bank
check_floorplan = python3 scripts/check_floorplan.py --settings flow/dmem_bank/settings.tcl \
  $(addprefix --lef ,$(LEF_FILES)) --limits signoff/dmem_bank.limits.toml
check-floorplan: $(bank)/6_detail_place.odb
	$(check_floorplan) $(bank)/6_detail_place.def

# the same check must fail on a copy with a macro turned
check-floorplan-bad: $(bank)/6_detail_place.odb
	@sed '0,/fakeram7_256x32 + \(FIRM\|FIXED\|PLACED\) ( \([0-9]*\) \([0-9]*\) ) N/s//fakeram7_256x32 + \1 ( \2 \3 ) S/' \
	  $(bank)/6_detail_place.def > $(bank)/turned_macro.def
	@if $(check_floorplan) $(bank)/turned_macro.def; then \
	  echo "check-floorplan-bad: the check passed a turned macro"; exit 1; \
	else echo "check-floorplan-bad: the check failed on the turned macro, as it must"; fi
	@sed 's/\(- u_check\.u_ram fakeram7_256x32 + [A-Z]* ( \)[0-9]* /\1 30000 /' \
	  $(bank)/6_detail_place.def > $(bank)/overlapped_macro.def
	@if cmp -s $(bank)/6_detail_place.def $(bank)/overlapped_macro.def; then echo "check-floorplan-bad: no macro moved"; exit 1; fi
	@if $(check_floorplan) $(bank)/overlapped_macro.def | grep "macro_overlaps .* MISS" > /dev/null; then \
	  echo "check-floorplan-bad: the check failed on the overlapping macro, as it must"; \
	else echo "check-floorplan-bad: the check passed an overlapping macro"; exit 1; fi

# every constraint of every mode matched an object in the placed bank
.PHONY: check-constraints-bank check-constraints-bad
check-constraints-bank: timing-bank
	@if $(call unmatched_constraints,$(bank)/logs/1_floorplan.log $(bank)/logs/6_detail_place.log $(bank)/logs/timing_*.log); then \
	  echo "check-constraints-bank: a constraint matched nothing"; exit 1; \
	else echo "check-constraints-bank: every constraint matched"; fi

# the same check must fail on constraints that name a port the bank lacks
check-constraints-bad: $(bank)/6_detail_place.odb
	@mkdir -p $(bank)/bad
	@sed 's/get_ports bist_en/get_ports bist_enable/' constraints/dmem_bank_func.sdc > $(bank)/bad/func.sdc
	@SDC_FILE=$(bank)/bad/func.sdc TIMING_MODE=func DESIGN_NAME=dmem_bank RESULTS_DIR=$(bank) \
	  $(call pnr_cmd,flow/report_timing.tcl) > $(bank)/bad/timing.log 2>&1 || true
	@if $(call unmatched_constraints,$(bank)/bad/timing.log) > /dev/null; then \
	  echo "check-constraints-bad: the check found the unmatched port, as it must"; \
	else echo "check-constraints-bad: the check missed an unmatched port"; exit 1; fi

# equivalence of the synthesized netlist, and of the placed one with its scan chains
eq_synth := $(abspath $(bank))/eq_synth
$(bank)/eq_synth.pass: $(bank)/synth/dmem_bank.v
	@rm -rf $(eq_synth) && mkdir -p $(eq_synth)/in
	@cp $(bank)/synth/dmem_bank.v $(eq_synth)/in/net.v
	@cp -r $(bank)/synth/stages $(eq_synth)/in/stages
	$(call step,eq_synth_ref,$(call eq_ref_cmd,$(eq_synth)/in/ref.v))
	@$(call eq_job,$(eq_synth),)
	$(call step,eq_synth,$(call equiv_cmd,$(eq_synth)))
	@$(call equiv_verdict,$(bank)/logs/eq_synth.log) | tee $@

eq_placed := $(abspath $(bank))/eq_placed
$(bank)/eq_placed.pass: $(bank)/6_detail_place.odb
	@rm -rf $(eq_placed) && mkdir -p $(eq_placed)/in
	@python3 -c "import re,sys; text=open(sys.argv[1]).read(); \
	  text=re.sub(r',\n\s*scan_out\)', ')', re.sub(r'\n\s*scan_out,', '', text, count=1), count=1); \
	  text=re.sub(r'output (\[3:0\] )?scan_out;', r'wire \1scan_out;', text); \
	  open(sys.argv[2],'w').write(text)" $(bank)/6_detail_place.v $(eq_placed)/in/net.v
	@cp -r $(bank)/synth/stages $(eq_placed)/in/stages
	$(call step,eq_placed_ref,$(call eq_ref_cmd,$(eq_placed)/in/ref.v,scan_out))
	@$(call eq_job,$(eq_placed),$(eq_scan_job_lines))
	$(call step,eq_placed,$(call equiv_cmd,$(eq_placed)))
	@$(call equiv_verdict,$(bank)/logs/eq_placed.log) | tee $@

equiv-bank: $(bank)/eq_synth.pass
equiv-bank-placed: $(bank)/eq_placed.pass

# the bank as the top and the chip read it: LEF abstract, GDS, netlist, the constraints of each mode,
# and the extracted wires and Liberty view of each corner, in a session of its own
VIEW_CORNERS := SS FF TT
VIEW_MODES := func bist shift
slow_libs := $(LIB_FILES)
corner_libs = $(subst _SS_,_$(1)_,$(slow_libs))
view_cmd = SDC_FILE=constraints/dmem_bank_view.sdc VIEW_CORNER=$(1) LIB_FILES="$(call corner_libs,$(1))" \
  $(call pnr_cmd,$(2))
mode_sdc_cmd = SDC_FILE=constraints/dmem_bank_$(1).sdc TIMING_MODE=$(1) $(call corners_pnr_cmd,flow/mode_sdc.tcl)
bank_views := $(bank)/views
.PHONY: views-bank
views-bank: $(addprefix $(bank_views)/dmem_bank,.lef .gds .v $(VIEW_MODES:%=_%.sdc) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_CORNERS:%=_%.lib))

$(bank)/stamps/abstract: $(bank)/9_final.odb FORCE
	$(call stamp,$< $(BANK_FLOW) flow/abstract.tcl,$(call pnr_cmd,))
$(bank_views)/dmem_bank.lef: $(bank)/stamps/abstract
	$(call step,abstract,$(call pnr_cmd,flow/abstract.tcl))

$(bank)/stamps/spef_%: $(bank)/9_final.odb FORCE
	$(call stamp,$< $(BANK_FLOW) flow/extract.tcl,$(call view_cmd,$*,flow/extract.tcl))
$(bank_views)/dmem_bank_%.spef: $(bank)/stamps/spef_%
	$(call step,spef_$*,$(call view_cmd,$*,flow/extract.tcl))

$(bank)/stamps/view_%: $(bank)/9_final.odb $(bank_views)/dmem_bank_%.spef FORCE
	$(call stamp,$< $(bank_views)/dmem_bank_$*.spef $(BANK_FLOW) flow/timing_view.tcl,$(call view_cmd,$*,flow/timing_view.tcl))
$(bank_views)/dmem_bank_%.lib: $(bank)/stamps/view_%
	$(call step,view_$*,$(call view_cmd,$*,flow/timing_view.tcl))

$(bank)/stamps/sdc_%: $(bank)/9_final.odb FORCE
	$(call stamp,$< $(BANK_CORNERS_FLOW) flow/mode_sdc.tcl,$(call mode_sdc_cmd,$*))
$(bank_views)/dmem_bank_%.sdc: $(bank)/stamps/sdc_%
	$(call step,sdc_$*,$(call mode_sdc_cmd,$*))

$(bank_views)/dmem_bank.gds: $(bank)/9_final.gds
	cp $< $@
$(bank_views)/dmem_bank.v: $(bank)/9_final.odb
	cp $(bank)/9_final.v $@

# bank: clock tree, routing and the final layout with its GDS
.PHONY: cts-bank route-bank gds-bank
cts-bank: $(bank)/7_cts.odb $(bank)/reports/7_cts_SS.txt $(bank)/reports/7_cts_FF.txt
route-bank: $(bank)/8_eco.odb $(bank)/reports/8_route_SS.txt $(bank)/reports/8_route_FF.txt \
  $(bank)/reports/8_eco_SS.txt $(bank)/reports/8_eco_FF.txt
gds-bank: $(bank)/9_final.gds

# these stages load the slow and the fast corner together
corners_pnr_cmd = FAST_LIB_FILES="$(call corner_libs,FF)" $(call pnr_cmd,$(1))
BANK_CORNERS_FLOW := flow/load_corners.tcl $(LAYOUT_HOOK) flow/port_buffers.tcl flow/dmem_bank/settings.tcl $(BANK_SDC)

$(bank)/stamps/cts: $(bank)/6_detail_place.odb FORCE
	$(call stamp,$< $(BANK_CORNERS_FLOW) flow/cts.tcl,$(call corners_pnr_cmd,))
$(bank)/7_cts.odb: $(bank)/stamps/cts
	$(call step,7_cts,$(call corners_pnr_cmd,flow/cts.tcl))

$(bank)/stamps/route: $(bank)/7_cts.odb FORCE
	$(call stamp,$< $(BANK_CORNERS_FLOW) flow/route.tcl,$(call corners_pnr_cmd,))
$(bank)/8_route_kept.txt: $(bank)/stamps/route
	$(call step,8_route_calls,$(call corners_pnr_cmd,flow/route.tcl))
$(bank)/stamps/route_finish: $(bank)/8_route_kept.txt FORCE
	$(call stamp,$< $(bank)/$$(cat $<).odb $(BANK_CORNERS_FLOW) flow/route_finish.tcl,$(call corners_pnr_cmd,))
$(bank)/8_route.odb: $(bank)/stamps/route_finish
	$(call step,8_route,$(call corners_pnr_cmd,flow/route_finish.tcl))

# repair on the route's own extraction, and the changed nets routed again
$(bank)/stamps/eco: $(bank)/8_route.odb FORCE
	$(call stamp,$< $(BANK_CORNERS_FLOW) flow/eco.tcl,$(call corners_pnr_cmd,))
$(bank)/8_eco.odb: $(bank)/stamps/eco
	$(call step,8_eco,$(call corners_pnr_cmd,flow/eco.tcl))

$(bank)/stamps/final: $(bank)/$(bank_routed).odb FORCE
	$(call stamp,$< $(BANK_CORNERS_FLOW) flow/finish.tcl,ROUTED=$(bank_routed) $(call corners_pnr_cmd,))
$(bank)/9_final.odb: $(bank)/stamps/final
	$(call step,9_final,ROUTED=$(bank_routed) $(call corners_pnr_cmd,flow/finish.tcl))

# static IR of a routed stage at 1.25 times the virus power, with its maps, and the hot-spot
# stage, which adds stripes and vias and spreads clock buffers where the drop is high
ir_map_bank = --supply 0.63 --width 69.174 --height 174.42 --scale 4.725 --pixel 1
.PHONY: ir-map-bank ir-bank
ir-map-bank: $(bank)/ir/8_eco/VDD.png
ir-bank: $(bank)/8_ir.odb $(bank)/reports/8_ir_SS.txt $(bank)/reports/8_ir_FF.txt \
  $(bank)/ir/8_eco/VDD.png $(bank)/ir/8_ir/VDD.png

$(bank)/stamps/ir_map_%: $(bank)/%.odb FORCE
	$(call stamp,$< $(wildcard $(bank)/$*.spef) $(BANK_FLOW) $(ir_flow),$(call pnr_cmd,))
$(bank)/ir/%/summary.txt: $(bank)/stamps/ir_map_%
	$(call step,ir_map_$*,CHECKPOINT=$* $(call pnr_cmd,flow/ir_map.tcl))
$(bank)/ir/%/VDD.png $(bank)/ir/%/VSS.png: $(bank)/ir/%/summary.txt scripts/heat_map.py
	$(call ir_maps,$(@D),$(ir_map_bank))

$(bank)/stamps/ir_fix: $(bank)/8_eco.odb FORCE
	$(call stamp,$< $(wildcard $(bank)/8_eco.spef) $(BANK_CORNERS_FLOW) $(ir_flow) flow/ir_fix.tcl,$(call corners_pnr_cmd,))
$(bank)/8_ir.odb: $(bank)/stamps/ir_fix
	$(call step,8_ir,CHECKPOINT=8_eco $(call corners_pnr_cmd,flow/ir_fix.tcl))

# timing of a stage at one corner, in a session of its own, as sign-off reads it
corner_report_cmd = CHECKPOINT=$(1) TIMING_MODE=func VIEW_CORNER=$(2) LIB_FILES="$(call corner_libs,$(2))" \
  $(call pnr_cmd,flow/report_corner.tcl)
$(bank)/reports/%_SS.txt: $(bank)/%.odb flow/report_corner.tcl
	@mkdir -p $(@D)
	$(call step,$*_SS,$(call corner_report_cmd,$*,SS))
	@cp $(bank)/logs/$*_SS.log $@
$(bank)/reports/%_FF.txt: $(bank)/%.odb flow/report_corner.tcl
	@mkdir -p $(@D)
	$(call step,$*_FF,$(call corner_report_cmd,$*,FF))
	@cp $(bank)/logs/$*_FF.log $@

# cells and macros from their own GDS, placed as the final DEF says
bank_gds_files := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(bank)/9_final.gds: $(bank)/9_final.odb flow/merge_gds.py
	$(call step,9_gds,python3 flow/merge_gds.py --def $(bank)/9_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(bank_gds_files)) --allow-empty 'fakeram*' --out $@)

clean-bank:
	rm -rf $(bank)

# top: synthesis so far, with the banks as black boxes
top := $(BUILD)/dmem
TOP_RTL := rtl/dmem_pkg.sv $(filter-out rtl/dmem_pkg.sv,$(wildcard rtl/dmem*.sv))
# the view constraints are read by the views alone, so they stay out of the layout stages' inputs
TOP_SDC := $(filter-out $(BANK_SDC) constraints/dmem_view.sdc,$(wildcard constraints/dmem_*.sdc))

$(top)/%: export DESIGN_NAME := dmem
$(top)/%: export RESULTS_DIR := $(top)
$(top)/%: export SDC_FILE := constraints/dmem_func.sdc
$(top)/%: export RTL_FILES := $(TOP_RTL)
$(top)/%: export SYNTH_BLACKBOXES := dmem_bank

.PHONY: synth-top clean-top
synth-top: $(top)/synth/dmem.v

$(top)/stamps/synth: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(synth_cmd) $(LIB_FILES) $(SYNTH_BLACKBOXES))
$(top)/synth/dmem.v: $(top)/stamps/synth
	$(call step,synth,$(synth_cmd))

# top layout: the banks are macros, read from their placed abstract and slow-corner view
bank_lef := $(bank_views)/dmem_bank.lef
bank_slow_lib := $(bank_views)/dmem_bank_SS.lib
TOP_FLOW := flow/load.tcl $(LAYOUT_HOOK) flow/dmem/settings.tcl $(TOP_SDC) $(bank_lef) $(bank_slow_lib)
top_pnr_cmd = LEF_FILES="$(LEF_FILES) $(bank_lef)" LIB_FILES="$(LIB_FILES) $(bank_slow_lib)" $(call pnr_cmd,$(1))

.PHONY: floorplan-top pdn-top gp-top place-top timing-top picture-top check-floorplan-top check-floorplan-top-bad
floorplan-top: $(top)/1_floorplan.odb
pdn-top: $(top)/2_pdn.odb
gp-top: $(top)/4_global_place.odb
place-top: $(top)/6_detail_place.odb timing-top picture-top
timing-top: $(top)/reports/timing_func.txt $(top)/reports/timing_bist.txt
picture-top: $(top)/placed.png

$(top)/stamps/floorplan: $(top)/synth/dmem.v $(bank_lef) $(bank_slow_lib) FORCE
	$(call stamp,$< $(TOP_FLOW) flow/dmem/floorplan.tcl,$(call top_pnr_cmd,) $(LEF_FILES) $(LIB_FILES))
$(top)/1_floorplan.odb: $(top)/stamps/floorplan
	$(call step,1_floorplan,$(call top_pnr_cmd,flow/dmem/floorplan.tcl))

$(top)/stamps/pdn: $(top)/1_floorplan.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/dmem/pdn.tcl,$(call top_pnr_cmd,))
$(top)/2_pdn.odb: $(top)/stamps/pdn
	$(call step,2_pdn,$(call top_pnr_cmd,flow/dmem/pdn.tcl))

$(top)/stamps/scan_swap: $(top)/2_pdn.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/scan_swap.tcl,$(call top_pnr_cmd,))
$(top)/3_scan_swap.odb: $(top)/stamps/scan_swap
	$(call step,3_scan_swap,$(call top_pnr_cmd,flow/scan_swap.tcl))

$(top)/stamps/global_place: $(top)/3_scan_swap.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/dmem/global_place.tcl flow/dmem/slices.tcl,$(call top_pnr_cmd,))
$(top)/4_global_place.odb: $(top)/stamps/global_place
	$(call step,4_global_place,$(call top_pnr_cmd,flow/dmem/global_place.tcl))

$(top)/stamps/scan_stitch: $(top)/4_global_place.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/dmem/scan_stitch.tcl,$(call top_pnr_cmd,))
$(top)/5_scan_stitch.odb: $(top)/stamps/scan_stitch
	$(call step,5_scan_stitch,$(call top_pnr_cmd,flow/dmem/scan_stitch.tcl))

$(top)/stamps/detail_place: $(top)/5_scan_stitch.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/dmem/detail_place.tcl,$(call top_pnr_cmd,))
$(top)/6_detail_place.odb: $(top)/stamps/detail_place
	$(call step,6_detail_place,$(call top_pnr_cmd,flow/dmem/detail_place.tcl))

# placed timing in the functional and bist modes, at the slow corner with the bank's slow view
$(top)/stamps/timing_%: $(top)/6_detail_place.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/report_timing.tcl,$(call top_pnr_cmd,))
$(top)/reports/timing_%.txt: $(top)/stamps/timing_%
	@mkdir -p $(@D)
	$(call step,timing_$*,SDC_FILE=constraints/dmem_$*.sdc TIMING_MODE=$* $(call top_pnr_cmd,flow/report_timing.tcl))
	@cp $(top)/logs/timing_$*.log $@

$(top)/placed.png: $(top)/6_detail_place.odb flow/dmem/picture.tcl
	@echo "dmem: picture"
	@PICTURE_DEF=$(top)/6_detail_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES) $(bank_lef)" \
	  openroad -no_splash -exit flow/dmem/picture.tcl > $(top)/logs/picture.log 2>&1
	@test -s $@

# the bumps as the top's supply sources for sign-off, written by the grid stage and kept with the configuration
.PHONY: bumps-top
bumps-top: signoff/dmem_bumps.toml
signoff/dmem_bumps.toml: $(top)/2_pdn.odb
	cp $(top)/bumps.toml $@

# top: clock tree, routing and the final layout, both corners loaded, the banks from their views
bank_fast_lib := $(bank_views)/dmem_bank_FF.lib
TOP_CORNERS_FLOW := flow/load_corners.tcl $(LAYOUT_HOOK) flow/port_buffers.tcl flow/dmem/settings.tcl $(TOP_SDC) \
  $(bank_lef) $(bank_slow_lib) $(bank_fast_lib)
top_corners_cmd = LEF_FILES="$(LEF_FILES) $(bank_lef)" LIB_FILES="$(LIB_FILES) $(bank_slow_lib)" \
  FAST_LIB_FILES="$(call corner_libs,FF) $(bank_fast_lib)" $(call pnr_cmd,$(1))

.PHONY: cts-top route-top gds-top
cts-top: $(top)/7_cts.odb $(top)/reports/7_cts_SS.txt $(top)/reports/7_cts_FF.txt
route-top: $(top)/8_eco.odb $(top)/reports/8_route_SS.txt $(top)/reports/8_route_FF.txt \
  $(top)/reports/8_eco_SS.txt $(top)/reports/8_eco_FF.txt
gds-top: $(top)/final/dmem.gds

$(top)/stamps/cts: $(top)/6_detail_place.odb FORCE
	$(call stamp,$< $(TOP_CORNERS_FLOW) flow/cts.tcl flow/scan_reorder.tcl,$(call top_corners_cmd,))
$(top)/7_cts.odb: $(top)/stamps/cts
	$(call step,7_cts,$(call top_corners_cmd,flow/cts.tcl))

# a trial judged on its global routes after repair, outside the stamps: build/dmem/8_global_route.odb
.PHONY: global-route-top
global-route-top: $(top)/8_global_route.odb
$(top)/8_global_route.odb: $(top)/7_cts.odb FORCE
	$(call step,8_global_route,GLOBAL_ROUTE_ONLY=1 $(call top_corners_cmd,flow/route.tcl))
	@grep "^global route only" $(top)/logs/8_global_route.log

$(top)/stamps/route: $(top)/7_cts.odb FORCE
	$(call stamp,$< $(TOP_CORNERS_FLOW) flow/route.tcl,$(call top_corners_cmd,))
$(top)/8_route_kept.txt: $(top)/stamps/route
	$(call step,8_route_calls,$(call top_corners_cmd,flow/route.tcl))
$(top)/stamps/route_finish: $(top)/8_route_kept.txt FORCE
	$(call stamp,$< $(top)/$$(cat $<).odb $(TOP_CORNERS_FLOW) flow/route_finish.tcl,$(call top_corners_cmd,))
$(top)/8_route.odb: $(top)/stamps/route_finish
	$(call step,8_route,$(call top_corners_cmd,flow/route_finish.tcl))

# the ECO stage's rounds with both corners, then a pass at each corner and mode alone, whose port
# budgets follow that corner's extracted clock arrivals as the sign-off's do, and whose timing
# also reads what flat timing reads, from a probe of the rounds' netlist with the banks' gates
top_eco_probe_cmd = FLAT_PROBE_FILE=$(top)/flat_probe_$(1)_$(2).tcl TIMING_MODE=$(1) VIEW_CORNER=$(2) \
  LIB_FILES="$(call corner_libs,$(2))" FLAT_TOP_NETLIST=$(top)/8_eco_rounds.v FLAT_TOP_SPEF=$(top)/8_eco_rounds.spef \
  FLAT_BANK_NETLIST=$(bank)/9_final.v FLAT_BANK_SPEF=$(bank)/$(bank_routed).spef $(call pnr_cmd,flow/flat_probe.tcl)
top_eco_pass_cmd = ECO_FROM=$(1) ECO_TO=$(2) VIEW_CORNER=$(3) SDC_FILE=constraints/dmem_$(4).sdc TIMING_MODE=$(4) \
  FLAT_PROBE_FILE=$(top)/flat_probe_$(4)_$(3).tcl \
  LEF_FILES="$(LEF_FILES) $(bank_lef)" LIB_FILES="$(call corner_libs,$(3)) $(bank_views)/dmem_bank_$(3).lib" \
  $(call pnr_cmd,flow/eco_corner.tcl)
top_eco_passes = $(call top_eco_pass_cmd,8_eco_rounds,8_eco_slow,SS,func) \
  $(call top_eco_pass_cmd,8_eco_slow,8_eco_slow_bist,SS,bist) $(call top_eco_pass_cmd,8_eco_slow_bist,8_eco_fast,FF,func) \
  $(call top_eco_pass_cmd,8_eco_fast,8_eco,FF,bist)
top_eco_flat = flow/flat_netlist.tcl flow/flat_load.tcl flow/flat_probe.tcl flow/flat_view.tcl \
  $(bank)/9_final.v $(wildcard $(bank)/$(bank_routed).spef)
$(top)/stamps/eco: $(top)/8_route.odb $(bank)/9_final.v FORCE
	$(call stamp,$< $(TOP_CORNERS_FLOW) flow/eco.tcl flow/eco_corner.tcl $(ECO_HOOK) $(top_eco_flat),$(call top_corners_cmd,) \
	  $(call top_eco_probe_cmd,func,SS) $(call top_eco_probe_cmd,bist,SS) $(call top_eco_probe_cmd,func,FF) \
	  $(call top_eco_probe_cmd,bist,FF) $(top_eco_passes))
$(top)/8_eco.odb: $(top)/stamps/eco
	$(call step,8_eco,$(call top_corners_cmd,flow/eco.tcl))
	@for suffix in odb def spef; do if [ -f $(top)/8_eco.$$suffix ]; then mv $(top)/8_eco.$$suffix $(top)/8_eco_rounds.$$suffix; \
	  else rm -f $(top)/8_eco_rounds.$$suffix; fi; done
	$(call step,8_eco_netlist,CHECKPOINT=8_eco_rounds $(call pnr_cmd,flow/flat_netlist.tcl))
	$(call step,8_eco_probe_func_SS,$(call top_eco_probe_cmd,func,SS))
	$(call step,8_eco_probe_bist_SS,$(call top_eco_probe_cmd,bist,SS))
	$(call step,8_eco_probe_func_FF,$(call top_eco_probe_cmd,func,FF))
	$(call step,8_eco_probe_bist_FF,$(call top_eco_probe_cmd,bist,FF))
	$(call step,8_eco_pass_SS,$(call top_eco_pass_cmd,8_eco_rounds,8_eco_slow,SS,func))
	$(call step,8_eco_pass_SS_bist,$(call top_eco_pass_cmd,8_eco_slow,8_eco_slow_bist,SS,bist))
	$(call step,8_eco_pass_FF,$(call top_eco_pass_cmd,8_eco_slow_bist,8_eco_fast,FF,func))
	$(call step,8_eco_pass_FF_bist,$(call top_eco_pass_cmd,8_eco_fast,8_eco,FF,bist))

$(top)/stamps/final: $(top)/$(top_routed).odb FORCE
	$(call stamp,$< $(TOP_CORNERS_FLOW) flow/finish.tcl,ROUTED=$(top_routed) $(call top_corners_cmd,))
$(top)/9_final.odb: $(top)/stamps/final
	$(call step,9_final,ROUTED=$(top_routed) $(call top_corners_cmd,flow/finish.tcl))

# static IR of a routed stage at the virus power, each bank adding its own drop from its map of
# the stage that the top was built from, and the hot-spot stage
ir_map_top = --supply 0.63 --width 365.9 --height 363.42 --scale 11.34 --pixel 2
bank_ir_summary = $(bank)/ir/$(bank_routed)/summary.txt
.PHONY: ir-map-top ir-top ir-map-bad
ir-map-top: $(top)/ir/8_eco/VDD.png
ir-top: $(top)/8_ir.odb $(top)/reports/8_ir_SS.txt $(top)/reports/8_ir_FF.txt \
  $(top)/ir/8_eco/VDD.png $(top)/ir/8_ir/VDD.png

# The top's map runs in openroad on the stage's DEF, fed as the sign-off feeds the banks' pins.
top_ir_cmd = LEF_FILES="$(LEF_FILES) $(bank_lef)" LIB_FILES="$(LIB_FILES) $(bank_slow_lib)" IR_FROM_DEF=1 \
  openroad -no_splash -exit $(1)
$(top)/stamps/ir_map_%: $(top)/%.odb $(bank_ir_summary) FORCE
	$(call stamp,$< $(top)/$*.def $(top)/bumps.toml $(bank_ir_summary) $(TOP_FLOW) $(ir_flow),$(call top_ir_cmd,))
$(top)/ir/%/summary.txt: $(top)/stamps/ir_map_%
	$(call step,ir_map_$*,CHECKPOINT=$* IR_BLOCK_SUMMARY=$(bank_ir_summary) $(call top_ir_cmd,flow/ir_map.tcl))
$(top)/ir/%/VDD.png $(top)/ir/%/VSS.png: $(top)/ir/%/summary.txt scripts/heat_map.py
	$(call ir_maps,$(@D),$(ir_map_top))

# the map must fail on bumps that give no VSS points
ir-map-bad: $(top)/8_eco.odb
	@mkdir -p $(top)/bad_ir
	@ln -sf $(abspath $(top)/8_eco.def) $(top)/bad_ir/8_eco.def
	@sed '/^sources.VSS/,$$d' $(top)/bumps.toml > $(top)/bad_ir/bumps.toml
	@if DESIGN_NAME=dmem RESULTS_DIR=$(top)/bad_ir SDC_FILE=constraints/dmem_func.sdc CHECKPOINT=8_eco \
	    $(call top_ir_cmd,flow/ir_map.tcl) > $(top)/bad_ir/map.log 2>&1; then \
	  echo "ir-map-bad: the map ran without VSS sources"; exit 1; fi
	@if grep -q "no VSS source points" $(top)/bad_ir/map.log; then \
	  echo "ir-map-bad: the map failed on bumps without VSS points, as it must"; \
	else echo "ir-map-bad: the map failed, but not on the missing points"; exit 1; fi

$(top)/stamps/ir_fix: $(top)/8_eco.odb FORCE
	$(call stamp,$< $(wildcard $(top)/8_eco.spef) $(top)/bumps.toml $(TOP_CORNERS_FLOW) $(ir_flow) flow/ir_fix.tcl,$(call top_corners_cmd,))
$(top)/8_ir.odb: $(top)/stamps/ir_fix
	$(call step,8_ir,CHECKPOINT=8_eco $(call top_corners_cmd,flow/ir_fix.tcl))

# one corner a session, the banks from that corner's view
top_report_cmd = CHECKPOINT=$(1) TIMING_MODE=func VIEW_CORNER=$(2) LEF_FILES="$(LEF_FILES) $(bank_lef)" \
  LIB_FILES="$(call corner_libs,$(2)) $(bank_views)/dmem_bank_$(2).lib" $(call pnr_cmd,flow/report_corner.tcl)
$(top)/reports/%_SS.txt: $(top)/%.odb flow/report_corner.tcl
	@mkdir -p $(@D)
	$(call step,$*_SS,$(call top_report_cmd,$*,SS))
	@cp $(top)/logs/$*_SS.log $@
$(top)/reports/%_FF.txt: $(top)/%.odb flow/report_corner.tcl
	@mkdir -p $(@D)
	$(call step,$*_FF,$(call top_report_cmd,$*,FF))
	@cp $(top)/logs/$*_FF.log $@

# the kit's cells, and each bank from its own GDS
$(top)/final/dmem.gds: $(top)/9_final.odb $(bank)/9_final.gds flow/merge_gds.py
	@mkdir -p $(@D)
	@cp $(top)/9_final.def $(top)/final/dmem.def
	$(call step,9_gds,python3 flow/merge_gds.py --def $(top)/final/dmem.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LEF_FILES) $(bank_lef)) $(addprefix --gds ,$(bank_gds_files)) \
	  --macro-gds dmem_bank=$(bank)/9_final.gds --allow-empty 'fakeram*' --out $@)

# top: the same views from its final layout, the banks from their own views at each corner
top_views := $(top)/views
top_view_cmd = SDC_FILE=constraints/dmem_view.sdc VIEW_CORNER=$(1) LEF_FILES="$(LEF_FILES) $(bank_lef)" \
  LIB_FILES="$(call corner_libs,$(1)) $(bank_views)/dmem_bank_$(1).lib" $(call pnr_cmd,$(2))
top_mode_sdc_cmd = SDC_FILE=constraints/dmem_$(1).sdc TIMING_MODE=$(1) $(call top_corners_cmd,flow/mode_sdc.tcl)
TOP_VIEW_FLOW := flow/load.tcl $(LAYOUT_HOOK) flow/dmem/settings.tcl constraints/dmem_view.sdc

.PHONY: views-top views
views-top: $(addprefix $(top_views)/dmem,.lef .gds .v $(VIEW_MODES:%=_%.sdc) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_CORNERS:%=_%.lib))
views: views-bank views-top

$(top)/stamps/abstract: $(top)/9_final.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/abstract.tcl,$(call top_pnr_cmd,))
$(top_views)/dmem.lef: $(top)/stamps/abstract
	$(call step,abstract,$(call top_pnr_cmd,flow/abstract.tcl))

# the router's violations stop the extraction, and with it every Liberty view of the top
$(top)/stamps/spef_%: $(top)/9_final.odb FORCE
	$(call stamp,$< $(TOP_VIEW_FLOW) flow/extract.tcl,$(call top_view_cmd,$*,flow/extract.tcl))
$(top_views)/dmem_%.spef: $(top)/stamps/spef_%
	$(call step,spef_$*,$(call top_view_cmd,$*,flow/extract.tcl))

$(top)/stamps/view_%: $(top)/9_final.odb $(top_views)/dmem_%.spef $(bank_views)/dmem_bank_%.lib FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP_VIEW_FLOW) flow/timing_view.tcl,$(call top_view_cmd,$*,flow/timing_view.tcl))
$(top_views)/dmem_%.lib: $(top)/stamps/view_%
	$(call step,view_$*,$(call top_view_cmd,$*,flow/timing_view.tcl))

$(top)/stamps/sdc_%: $(top)/9_final.odb FORCE
	$(call stamp,$< $(TOP_CORNERS_FLOW) flow/mode_sdc.tcl,$(call top_mode_sdc_cmd,$*))
$(top_views)/dmem_%.sdc: $(top)/stamps/sdc_%
	$(call step,sdc_$*,$(call top_mode_sdc_cmd,$*))

$(top_views)/dmem.gds: $(top)/final/dmem.gds
	cp $< $@
$(top_views)/dmem.v: $(top)/9_final.odb
	cp $(top)/9_final.v $@

# the project's floorplan and scan check, on the placed top
check_floorplan_top = python3 scripts/check_floorplan.py --top --settings flow/dmem/settings.tcl \
  $(addprefix --lef ,$(LEF_FILES) $(bank_lef)) --limits signoff/dmem.limits.toml --bumps $(top)/bumps.toml
check-floorplan-top: $(top)/6_detail_place.odb
	$(check_floorplan_top) $(top)/6_detail_place.def

# the same check must fail on a copy with a south bank turned to face the die edge
check-floorplan-top-bad: $(top)/6_detail_place.odb
	@sed 's/^\( *- u_bank1 dmem_bank + [A-Z]* ( [0-9]* [0-9]* )\) FS/\1 N/' $(top)/6_detail_place.def > $(top)/turned_bank.def
	@if cmp -s $(top)/6_detail_place.def $(top)/turned_bank.def; then echo "check-floorplan-top-bad: no bank turned"; exit 1; fi
	@if $(check_floorplan_top) $(top)/turned_bank.def; then \
	  echo "check-floorplan-top-bad: the check passed a turned bank"; exit 1; \
	else echo "check-floorplan-top-bad: the check failed on the turned bank, as it must"; fi

clean-top:
	rm -rf $(top)

# flat timing: the top with the gates and wires of its eight banks, every mode at the slow and the
# fast corner, a session each
FLAT_TOP_NETLIST ?= $(BUILD)/dmem/9_final.v
FLAT_TOP_SPEF ?= $(BUILD)/dmem/$(top_routed).spef
FLAT_BANK_NETLIST ?= $(BUILD)/dmem_bank/9_final.v
FLAT_BANK_SPEF ?= $(BUILD)/dmem_bank/$(bank_routed).spef
FLAT_MODES := func bist shift
FLAT_CORNERS := SS FF
flat := $(BUILD)/flat
flat_reports := $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS:%=$(flat)/$(mode)_%.txt))

$(flat)/%: export DESIGN_NAME := dmem
$(flat)/%: export RESULTS_DIR := $(flat)

# a SPEF that is not there leaves its level without wires, as the first line of the report says
flat_inputs = $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(wildcard $(FLAT_TOP_SPEF) $(FLAT_BANK_SPEF))
flat_cmd = TIMING_MODE=$(word 1,$(subst _, ,$(1))) VIEW_CORNER=$(word 2,$(subst _, ,$(1))) \
  LIB_FILES="$(call corner_libs,$(word 2,$(subst _, ,$(1))))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) $(call pnr_cmd,flow/flat_timing.tcl)

.PHONY: flat-timing flat-summary-bad
flat-timing: $(flat)/summary.txt

$(flat)/stamps/%: $(flat_inputs) FORCE
	$(call stamp,$(flat_inputs) flow/flat_load.tcl flow/flat_timing.tcl $(TOP_SDC),$(call flat_cmd,$*))
$(flat)/%.txt: $(flat)/stamps/%
	$(call step,$*,$(call flat_cmd,$*))
	@{ cat $(flat)/logs/$*.log; \
	  echo "unmatched constraints: $$($(call unmatched_constraints,$(flat)/logs/$*.log) | wc -l)"; } > $@

# the table is kept beside the reports when it fails
$(flat)/summary.txt: $(flat_reports) scripts/flat_summary.py
	@status=0; python3 scripts/flat_summary.py $(flat_reports) > $(flat)/summary.new || status=$$?; \
	  cat $(flat)/summary.new; \
	  if [ $$status -eq 0 ]; then mv $(flat)/summary.new $@; else mv $(flat)/summary.new $(flat)/summary_failed.txt; exit $$status; fi

# the summary must fail on a missing report, and on a copy of a report with a negative setup slack
flat-summary-bad: $(flat_reports)
	@mkdir -p $(flat)/bad
	@if python3 scripts/flat_summary.py $(filter-out $(flat)/bist_FF.txt,$(flat_reports)) $(flat)/bad/bist_FF.txt \
	    > $(flat)/bad/missing.txt; then \
	  echo "flat-summary-bad: the summary passed without a report"; exit 1; fi
	@if grep -q "bad/bist_FF.txt: missing" $(flat)/bad/missing.txt; then \
	  echo "flat-summary-bad: the summary failed on the missing report, as it must"; \
	else echo "flat-summary-bad: the summary failed, but not on the missing report"; exit 1; fi
	@sed 's/^worst slack max .*/worst slack max -12.34/' $(flat)/func_SS.txt > $(flat)/bad/func_SS.txt
	@if python3 scripts/flat_summary.py $(flat)/bad/func_SS.txt $(filter-out $(flat)/func_SS.txt,$(flat_reports)) \
	    > $(flat)/bad/negative.txt; then \
	  echo "flat-summary-bad: the summary passed a negative setup slack"; exit 1; fi
	@if grep -q "bad/func_SS.txt: setup WNS -12.3 ps" $(flat)/bad/negative.txt; then \
	  echo "flat-summary-bad: the summary failed on the negative setup slack, as it must"; \
	else echo "flat-summary-bad: the summary failed, but not on the negative setup slack"; exit 1; fi

# the checks of every landing, which .ci/run calls
ci:
	scripts/ci.sh

include model/model.mk

# the project's own simulation checks: reset to known outputs, and scan shift
include tools/checks.mk

# scan inputs reach only SI pins and every SE pin follows scan_en, on the final netlists: the
# proof behind the setup false path from scan_in in the functional and bist constraints
SCAN_INPUTS_TOP_NETLIST ?= $(BUILD)/dmem/9_final.v
SCAN_INPUTS_BANK_NETLIST ?= $(BUILD)/dmem_bank/9_final.v
scan_inputs_dir = $(CHECKS_DIR)/scan_inputs
scan_inputs_cmd = python3 -B scripts/scan_input_paths.py $(1) --bank $(2)

.PHONY: check-scan-inputs check-scan-inputs-bad
check-scan-inputs:
	@mkdir -p $(scan_inputs_dir)
	@status=0; $(call scan_inputs_cmd,$(SCAN_INPUTS_TOP_NETLIST),$(SCAN_INPUTS_BANK_NETLIST)) > $(scan_inputs_dir)/check.log || status=$$?; \
	  cat $(scan_inputs_dir)/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^SCAN_INPUTS: PASS" $(scan_inputs_dir)/check.log; then \
	    echo "FAIL (log in $(scan_inputs_dir)/check.log)"; exit 1; fi

# top copies with a scan input's load moved from SI to D, with one SE pin driven from a
# functional net, and with a scan input reaching a D pin through an assign statement, and a
# bank copy with a scan input's load moved from SI to D: the check must refuse each, for the
# reason given
scan_inputs_bad_dir = $(CHECKS_DIR)/scan_inputs_bad
scan_inputs_bad_cmd = $(call scan_inputs_cmd,$(1),$(2))

check-scan-inputs-bad:
	@for netlist in $(SCAN_INPUTS_TOP_NETLIST) $(SCAN_INPUTS_BANK_NETLIST); do \
	  test -s $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
	@mkdir -p $(scan_inputs_bad_dir)
	@cp $(SCAN_INPUTS_TOP_NETLIST) $(scan_inputs_bad_dir)/top.v
	@cp $(SCAN_INPUTS_BANK_NETLIST) $(scan_inputs_bad_dir)/bank.v
	@for fault in load-to-d se-from-net assign bank-load-to-d; do \
	  rm -f $(scan_inputs_bad_dir)/$$fault.v; \
	  $(call scan_inputs_bad_cmd,$(scan_inputs_bad_dir)/top.v,$(scan_inputs_bad_dir)/bank.v) --break $$fault \
	    --output $(scan_inputs_bad_dir)/$$fault.v > $(scan_inputs_bad_dir)/$$fault.break.log \
	    || { cat $(scan_inputs_bad_dir)/$$fault.break.log; exit 1; }; \
	  tail -1 $(scan_inputs_bad_dir)/$$fault.break.log; \
	  case $$fault in \
	    load-to-d) level=top; reason='reaches .* pin D';; \
	    se-from-net) level=top; reason='SE of .* comes from .*, not scan_en';; \
	    assign) level=top; reason='not parsed: assign';; \
	    bank-load-to-d) level=bank; reason='reaches .* pin D';; \
	  esac; \
	  top=$(scan_inputs_bad_dir)/top.v; bank=$(scan_inputs_bad_dir)/bank.v; \
	  if [ $$level = top ]; then top=$(scan_inputs_bad_dir)/$$fault.v; else bank=$(scan_inputs_bad_dir)/$$fault.v; fi; \
	  if cmp -s $(scan_inputs_bad_dir)/$$level.v $(scan_inputs_bad_dir)/$$fault.v; then \
	    echo "check-scan-inputs-bad: no pin changed"; exit 1; fi; \
	  status=0; $(call scan_inputs_bad_cmd,$$top,$$bank) > $(scan_inputs_bad_dir)/$$fault.log || status=$$?; \
	  grep "^SCAN_INPUTS" $(scan_inputs_bad_dir)/$$fault.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^SCAN_INPUTS: FAIL" $(scan_inputs_bad_dir)/$$fault.log \
	    || ! grep -q "^SCAN_INPUTS: $$level: .*$$reason" $(scan_inputs_bad_dir)/$$fault.log; then \
	    echo "check-scan-inputs-bad: the check did not refuse the $$fault copy for its fault (exit $$status)"; exit 1; fi; \
	  echo "check-scan-inputs-bad: the check refused the $$fault copy, as it must"; \
	done

# SLVT share of the logic cells of each level's final netlist, against the requirements' 25%
VT_TOP_NETLIST ?= $(BUILD)/dmem/9_final.v
VT_BANK_NETLIST ?= $(BUILD)/dmem_bank/9_final.v
vt_share_dir = $(CHECKS_DIR)/vt_share

.PHONY: check-vt-share check-vt-share-bad
check-vt-share:
	@mkdir -p $(vt_share_dir)
	@status=0; python3 scripts/vt_share.py dmem_bank=$(VT_BANK_NETLIST) dmem=$(VT_TOP_NETLIST) \
	  > $(vt_share_dir)/share.txt || status=$$?; cat $(vt_share_dir)/share.txt; exit $$status

# the check must refuse a copy of the bank's netlist with every LVT cell turned SLVT
check-vt-share-bad:
	@mkdir -p $(vt_share_dir)
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(VT_BANK_NETLIST) > $(vt_share_dir)/bank_slvt.v
	@if cmp -s $(VT_BANK_NETLIST) $(vt_share_dir)/bank_slvt.v; then echo "check-vt-share-bad: no cell changed"; exit 1; fi
	@if python3 scripts/vt_share.py dmem_bank=$(vt_share_dir)/bank_slvt.v > $(vt_share_dir)/bad.txt; then \
	  cat $(vt_share_dir)/bad.txt; echo "check-vt-share-bad: the check passed the turned copy"; exit 1; fi
	@cat $(vt_share_dir)/bad.txt
	@grep -q "limit 25%: FAIL" $(vt_share_dir)/bad.txt
	@echo "check-vt-share-bad: the check failed on the turned copy, as it must"

# No asynchronously asserted reset reaches synchronous logic other than a synchronizer's next
# stage, in functional mode: the top with the banks as blocks, and the bank (whose own reset
# input changes on clock edges, by its contract, so that only its asynchronous flip-flops count).
# The final netlists by default; CI names the synthesized ones.
RESET_EDGE_TOP_NETLIST ?= $(BUILD)/dmem/9_final.v
RESET_EDGE_BANK_NETLIST ?= $(BUILD)/dmem_bank/9_final.v
reset_edge_dir = $(CHECKS_DIR)/reset_edge
reset_edge_liberty = $(wildcard $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*)
reset_edge_cmd = python3 -B tests/reset_edge.py $(1) --liberty $(reset_edge_liberty) --hold test_mode=0 --hold scan_en=0
reset_edge_top = $(call reset_edge_cmd,$(1)) --ports rtl/dmem_bank.sv --reset rst_n --reset hresetn
reset_edge_bank = $(call reset_edge_cmd,$(1)) --ports $(sram_models)

.PHONY: check-reset-edge check-reset-edge-bad
check-reset-edge:
	@mkdir -p $(reset_edge_dir)
	@test -n "$(reset_edge_liberty)" || { echo "check-reset-edge: no Liberty files"; exit 1; }
	@status=0; $(call reset_edge_top,$(RESET_EDGE_TOP_NETLIST)) > $(reset_edge_dir)/top.txt || status=$$?; \
	  $(call reset_edge_bank,$(RESET_EDGE_BANK_NETLIST)) > $(reset_edge_dir)/bank.txt || status=$$?; \
	  echo "top: $(RESET_EDGE_TOP_NETLIST)"; cat $(reset_edge_dir)/top.txt; \
	  echo "bank: $(RESET_EDGE_BANK_NETLIST)"; cat $(reset_edge_dir)/bank.txt; exit $$status

# the check must refuse a copy of the synthesized top whose core reset's second stage is cleared
# asynchronously like the first (before scan insertion, where both stages are plain flip-flops),
# so that the core's logic takes the reset off the clock edge
RESET_EDGE_BAD_NETLIST ?= $(BUILD)/dmem/synth/dmem.v

check-reset-edge-bad:
	@mkdir -p $(reset_edge_dir)
	@rm -f $(reset_edge_dir)/top_cleared.v
	@python3 -B tests/netlist_edit.py $(RESET_EDGE_BAD_NETLIST) --output $(reset_edge_dir)/top_cleared.v \
	  async-clear --register 'u_core_reset\.sync' --like 'u_core_reset\.meta'
	@if $(call reset_edge_top,$(reset_edge_dir)/top_cleared.v) > $(reset_edge_dir)/bad.txt; then \
	  cat $(reset_edge_dir)/bad.txt; echo "check-reset-edge-bad: the check passed the cleared copy"; exit 1; fi
	@grep -E "^(source u_core_reset.sync|  violations|RESET_EDGE)" $(reset_edge_dir)/bad.txt
	@grep -q "^source u_core_reset.sync: [0-9]* violations" $(reset_edge_dir)/bad.txt
	@echo "check-reset-edge-bad: the check failed on the cleared copy, as it must"

# the top's units synthesized alone with the top's script, for the size of each in the specification
TOP_UNITS := dmem_arbiter dmem_return dmem_regs dmem_ahb dmem_bist
units := $(BUILD)/units
.PHONY: synth-units
synth-units: $(TOP_UNITS:%=$(units)/%/synth/%.v)
	@for unit in $(TOP_UNITS); do \
	  printf '%-14s %s\n' $$unit "$$(grep -m1 '^cells ' $(units)/$$unit/logs/synth.log)"; done

$(units)/%/synth/%.v: $(TOP_RTL) tools/synth.tcl
	@mkdir -p $(units)/$*/logs
	@{ echo "create_clock -name clk -period 1111 [get_ports -quiet clk]"; \
	  echo "create_clock -name hclk -period 3333 [get_ports -quiet hclk]"; } > $(units)/$*/clocks.sdc
	@echo "$*: synthesis"
	@DESIGN_NAME=$* RESULTS_DIR=$(units)/$* SDC_FILE=$(units)/$*/clocks.sdc RTL_FILES="$(TOP_RTL)" \
	  $(synth_cmd) > $(units)/$*/logs/synth.log 2>&1 || { tail -20 $(units)/$*/logs/synth.log; exit 1; }

# both levels rebuilt to GDS, the sign-off command on each and every own check, with a summary
# in build/signoff/summary.txt (phony: signoff/ is also the folder of the configurations)
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
