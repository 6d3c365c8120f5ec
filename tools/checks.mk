BUILD ?= build
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_THREADS ?= 3
CHECK_SEEDS ?= 1 2 3
CHECKS_DIR ?= $(BUILD)/checks

cell_models := $(PLATFORM_DIR)/verilog/stdcell
rvt_models := $(wildcard $(cell_models)/asap7sc7p5t_*_RVT_TT_*.v)
sram_models := tb/fakeram_256x64.sv tb/fakeram7_256x32.sv

sim_cmd = poppy sim -nospecify --threads $(CHECK_THREADS) --seed $(2) -f $(1)

# one simulation: $(1) file list, $(2) seed, $(3) log, $(4) line that a pass prints, $(5) log lines shown
run_sim = (start=$$(date +%s); status=0; $(call sim_cmd,$(1),$(2)) > $(3) 2>&1 || status=$$?; \
  grep -E "^(RESET_X|SCAN_SHIFT|MISMATCH|UNKNOWN|ERROR|chain| +[0-9]+ +[0-9]+ )" $(3) | head -$(or $(5),20); \
  echo "$(3): exit $$status after $$(( $$(date +%s) - start )) s"; \
  if [ $$status -ne 0 ] || ! grep -q "$(4)" $(3); then echo "FAIL (log in $(3))"; exit 1; fi)

.PHONY: check-reset-x check-reset-x-bad check-scan-bank check-scan-bank-bad check-scan-top check-scan-top-bad

# reset from X: the top RTL with the SRAM models and the kit's clock gate model
reset_dir := $(CHECKS_DIR)/reset_x
reset_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
reset_files = $(1) $(sram_models) $(cell_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/reset_x_tb.sv

check-reset-x:
	@mkdir -p $(reset_dir)
	@printf '%s\n' $(call reset_files,$(reset_rtl)) --top reset_x_tb > $(reset_dir)/files.f
	@for seed in $(CHECK_SEEDS); do \
	  $(call run_sim,$(reset_dir)/files.f,$$seed,$(reset_dir)/seed$$seed.log,RESET_X: PASS) || exit 1; \
	done

# the response buffer count without its reset must leave dma_rsp_valid unknown
reset_bad_dir := $(CHECKS_DIR)/reset_x_bad

check-reset-x-bad:
	@mkdir -p $(reset_bad_dir)
	@sed "/read_pointer <= '0;/{n;/count <= '0;/d}" rtl/dmem_return.sv > $(reset_bad_dir)/dmem_return.sv
	@if cmp -s rtl/dmem_return.sv $(reset_bad_dir)/dmem_return.sv; then echo "check-reset-x-bad: no reset removed"; exit 1; fi
	@printf '%s\n' $(call reset_files,$(subst rtl/dmem_return.sv,$(reset_bad_dir)/dmem_return.sv,$(reset_rtl))) \
	  --top reset_x_tb > $(reset_bad_dir)/files.f
	@status=0; $(call sim_cmd,$(reset_bad_dir)/files.f,1) > $(reset_bad_dir)/sim.log 2>&1 || status=$$?; \
	  grep -E "^RESET_X" $(reset_bad_dir)/sim.log; \
	  if [ $$status -ne 0 ] && grep -q "RESET_X: FAIL, a control output was unknown" $(reset_bad_dir)/sim.log; then \
	    echo "check-reset-x-bad: the check failed on the missing reset, as it must"; \
	  else echo "check-reset-x-bad: the check passed a missing reset (exit $$status)"; exit 1; fi

# scan shift: the placed bank with LVT and SLVT models renamed from the kit's RVT ones,
# since the kit ships behavioural models for RVT only
scan_dir := $(CHECKS_DIR)/scan_bank
scan_netlist := $(BUILD)/dmem_bank/9_final.v
scan_models := $(CHECKS_DIR)/models

define scan_models_cmd
	@mkdir -p $(scan_models)
	@test -n "$(rvt_models)" || { echo "no cell models in $(cell_models)"; exit 1; }
	@for model in $(rvt_models); do for vt in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(scan_models)/$$(basename $$model .v)_as_$$vt.v; \
	done; done
endef

# $(1) folder, $(2) netlist, $(3) folder of the chains' include
scan_files = printf '%s\n' $(rvt_models) $(scan_models)/*.v $(sram_models) $(2) tests/scan_shift_tb.sv \
  +incdir+$(3) --top scan_shift_tb > $(1)/files.f

check-scan-bank: $(BUILD)/dmem_bank/9_final.odb
	$(scan_models_cmd)
	@mkdir -p $(scan_dir)
	python3 tests/scan_chains.py $(scan_netlist) --include $(scan_dir)/scan_chains.svh
	@$(call scan_files,$(scan_dir),$(scan_netlist),$(scan_dir))
	@$(call run_sim,$(scan_dir)/files.f,1,$(scan_dir)/sim.log,SCAN_SHIFT: PASS)

# copies with two links of chain 0 swapped and one link of chain 1 cut: the trace must refuse
# each, and the simulation must miss the good netlist's chains in each
scan_bad_dir := $(CHECKS_DIR)/scan_bank_bad

check-scan-bank-bad: $(BUILD)/dmem_bank/9_final.odb
	$(scan_models_cmd)
	@mkdir -p $(scan_bad_dir)
	@python3 tests/scan_chains.py $(scan_netlist) --include $(scan_bad_dir)/scan_chains.svh > $(scan_bad_dir)/trace.log
	@for fault in swap cut; do \
	  rm -f $(scan_bad_dir)/$$fault.v; \
	  python3 tests/scan_chains.py $(scan_netlist) --include $(scan_bad_dir)/unused.svh \
	    --break $$fault --output $(scan_bad_dir)/$$fault.v > $(scan_bad_dir)/$$fault.break.log \
	    || { cat $(scan_bad_dir)/$$fault.break.log; exit 1; }; \
	  tail -1 $(scan_bad_dir)/$$fault.break.log; \
	  if cmp -s $(scan_netlist) $(scan_bad_dir)/$$fault.v; then echo "check-scan-bank-bad: no link changed"; exit 1; fi; \
	  if python3 tests/scan_chains.py $(scan_bad_dir)/$$fault.v --include $(scan_bad_dir)/$$fault.svh \
	    > $(scan_bad_dir)/$$fault.trace.log; then \
	    echo "check-scan-bank-bad: the trace passed the $$fault copy"; exit 1; fi; \
	  grep "SCAN_TRACE" $(scan_bad_dir)/$$fault.trace.log; \
	  $(call scan_files,$(scan_bad_dir),$(scan_bad_dir)/$$fault.v,$(scan_bad_dir)); \
	  status=0; $(call sim_cmd,$(scan_bad_dir)/files.f,1) > $(scan_bad_dir)/$$fault.sim.log 2>&1 || status=$$?; \
	  grep -E "SCAN_SHIFT|MISMATCH" $(scan_bad_dir)/$$fault.sim.log; \
	  if [ $$status -ne 0 ] && grep -q "SCAN_SHIFT: FAIL" $(scan_bad_dir)/$$fault.sim.log; then \
	    echo "check-scan-bank-bad: the simulation failed on the $$fault copy, as it must"; \
	  else echo "check-scan-bank-bad: the simulation passed the $$fault copy (exit $$status)"; exit 1; fi; \
	done

# scan shift through the top: the top netlist with every bank instance read from the bank netlist
SCAN_TOP_NETLIST ?= $(BUILD)/dmem/9_final.v
SCAN_BANK_NETLIST ?= $(BUILD)/dmem_bank/9_final.v
scan_top_dir := $(CHECKS_DIR)/scan_top
scan_top_sync = $(shell sed -n 's/^set sync_first_stages {\(.*\)}$$/\1/p' flow/dmem/settings.tcl)

# the netlists are copied first, so that the trace and the simulation read the same
# files while the layout is rebuilt
define scan_top_copy
	@for netlist in $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST); do \
	  test -s $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
	@test -n "$(scan_top_sync)" || { echo "no synchronizer first stages in flow/dmem/settings.tcl"; exit 1; }
	@mkdir -p $(1)
	@cp $(SCAN_TOP_NETLIST) $(1)/top.v
	@cp $(SCAN_BANK_NETLIST) $(1)/bank.v
endef

# $(1) top netlist, $(2) bank netlist, $(3) include
scan_top_trace = python3 tests/scan_chains.py $(1) --bank $(2) \
  $(foreach pattern,$(scan_top_sync),--sync-first-stage '$(pattern)') --include $(3)

# $(1) folder, $(2) top netlist, $(3) bank netlist
scan_top_files = printf '%s\n' $(rvt_models) $(scan_models)/*.v $(sram_models) $(2) $(3) \
  tests/scan_shift_top_tb.sv +incdir+$(1) --top scan_shift_top_tb > $(1)/files.f

check-scan-top:
	$(scan_models_cmd)
	$(call scan_top_copy,$(scan_top_dir))
	$(call scan_top_trace,$(scan_top_dir)/top.v,$(scan_top_dir)/bank.v,$(scan_top_dir)/scan_chains.svh)
	@$(call scan_top_files,$(scan_top_dir),$(scan_top_dir)/top.v,$(scan_top_dir)/bank.v)
	@$(call run_sim,$(scan_top_dir)/files.f,1,$(scan_top_dir)/sim.log,SCAN_SHIFT: PASS,60)

# a top copy with two links of the first long chain of top flops swapped and a bank
# copy with one link of bank chain 1 cut, each run with the other netlist good: the
# trace must refuse each, and the simulation must miss the good netlists' chains in each
scan_top_bad_dir := $(CHECKS_DIR)/scan_top_bad

check-scan-top-bad:
	$(scan_models_cmd)
	$(call scan_top_copy,$(scan_top_bad_dir))
	@$(call scan_top_trace,$(scan_top_bad_dir)/top.v,$(scan_top_bad_dir)/bank.v,$(scan_top_bad_dir)/scan_chains.svh) \
	  > $(scan_top_bad_dir)/trace.log || { cat $(scan_top_bad_dir)/trace.log; exit 1; }
	@for fault in swap cut; do \
	  if [ $$fault = swap ]; then top=$(scan_top_bad_dir)/swap.v; bank=$(scan_top_bad_dir)/bank.v; good=$(scan_top_bad_dir)/top.v; \
	  else top=$(scan_top_bad_dir)/top.v; bank=$(scan_top_bad_dir)/cut.v; good=$(scan_top_bad_dir)/bank.v; fi; \
	  rm -f $(scan_top_bad_dir)/$$fault.v; \
	  $(call scan_top_trace,$(scan_top_bad_dir)/top.v,$(scan_top_bad_dir)/bank.v,$(scan_top_bad_dir)/unused.svh) \
	    --break $$fault --output $(scan_top_bad_dir)/$$fault.v > $(scan_top_bad_dir)/$$fault.break.log \
	    || { cat $(scan_top_bad_dir)/$$fault.break.log; exit 1; }; \
	  tail -1 $(scan_top_bad_dir)/$$fault.break.log; \
	  if cmp -s $$good $(scan_top_bad_dir)/$$fault.v; then echo "check-scan-top-bad: no link changed"; exit 1; fi; \
	  status=0; $(call scan_top_trace,$$top,$$bank,$(scan_top_bad_dir)/$$fault.svh) \
	    > $(scan_top_bad_dir)/$$fault.trace.log || status=$$?; \
	  grep "SCAN_TRACE" $(scan_top_bad_dir)/$$fault.trace.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^SCAN_TRACE: FAIL" $(scan_top_bad_dir)/$$fault.trace.log; then \
	    echo "check-scan-top-bad: the trace did not refuse the $$fault copy (exit $$status)"; exit 1; fi; \
	  $(call scan_top_files,$(scan_top_bad_dir),$$top,$$bank); \
	  status=0; $(call sim_cmd,$(scan_top_bad_dir)/files.f,1) > $(scan_top_bad_dir)/$$fault.sim.log 2>&1 || status=$$?; \
	  grep -E "^MISMATCH" $(scan_top_bad_dir)/$$fault.sim.log | head -6; \
	  grep -E "SCAN_SHIFT" $(scan_top_bad_dir)/$$fault.sim.log; \
	  if [ $$status -ne 0 ] && grep -q "SCAN_SHIFT: FAIL" $(scan_top_bad_dir)/$$fault.sim.log; then \
	    echo "check-scan-top-bad: the simulation failed on the $$fault copy, as it must"; \
	  else echo "check-scan-top-bad: the simulation passed the $$fault copy (exit $$status)"; exit 1; fi; \
	done

.PHONY: check-bist-netlist check-bist-netlist-bad check-reset-x-netlist check-reset-x-netlist-bad

# bist and reset from X on the final netlists, with the cell models of the scan checks
BIST_TOP_NETLIST ?= $(BUILD)/dmem/9_final.v
BIST_BANK_NETLIST ?= $(BUILD)/dmem_bank/9_final.v
RESET_TOP_NETLIST ?= $(BUILD)/dmem/9_final.v
RESET_BANK_NETLIST ?= $(BUILD)/dmem_bank/9_final.v
liberty_files = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*)

# $(1) folder, $(2) top netlist, $(3) bank netlist; netlists.txt records what was copied
define netlist_copy
	@for netlist in $(2) $(3); do \
	  test -s $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
	@mkdir -p $(1)
	@cp $(2) $(1)/top.v
	@cp $(3) $(1)/bank.v
	@{ echo "netlist top $(2) sha256 $$(sha256sum < $(1)/top.v | cut -d' ' -f1)"; \
	  echo "netlist bank $(3) sha256 $$(sha256sum < $(1)/bank.v | cut -d' ' -f1)"; } > $(1)/netlists.txt
	@cat $(1)/netlists.txt
endef

# $(1) folder, $(2) top netlist, $(3) bank netlist, $(4) testbench, $(5) its module;
# the package is read for the testbench's imports only
netlist_files = printf '%s\n' $(rvt_models) $(scan_models)/*.v $(sram_models) rtl/dmem_pkg.sv $(2) $(3) $(4) \
  --top $(5) > $(1)/files.f

# $(1) folder, $(2) seed, $(3) log, $(4) line that a pass prints, $(5) log lines shown
netlist_sim = (start=$$(date +%s); status=0; \
  { cat $(1)/netlists.txt; $(call sim_cmd,$(1)/files.f,$(2)); } > $(3) 2>&1 || status=$$?; \
  grep -E "$(5)" $(3); \
  echo "$(3): exit $$status after $$(( $$(date +%s) - start )) s"; \
  if [ $$status -ne 0 ] || ! grep -q "$(4)" $(3); then echo "FAIL (log in $(3))"; exit 1; fi)

bist_dir := $(CHECKS_DIR)/bist_netlist

check-bist-netlist:
	$(scan_models_cmd)
	$(call netlist_copy,$(bist_dir),$(BIST_TOP_NETLIST),$(BIST_BANK_NETLIST))
	@$(call netlist_files,$(bist_dir),$(bist_dir)/top.v,$(bist_dir)/bank.v,tests/bist_netlist_tb.sv,bist_netlist_tb)
	@$(call netlist_sim,$(bist_dir),1,$(bist_dir)/sim.log,^BIST_NETLIST: PASS,^(BIST_|AHB|ID|ERROR))

# a bank copy whose fail flag never sets, on which a faulted run must read as a mismatch
bist_bad_dir := $(CHECKS_DIR)/bist_netlist_bad

check-bist-netlist-bad:
	$(scan_models_cmd)
	$(call netlist_copy,$(bist_bad_dir),$(BIST_TOP_NETLIST),$(BIST_BANK_NETLIST))
	@rm -f $(bist_bad_dir)/bank_stuck.v
	@python3 -B tests/netlist_edit.py $(bist_bad_dir)/bank.v --output $(bist_bad_dir)/bank_stuck.v \
	  tie --register 'u_bist_compare\.fail' --pin D --value 0
	@if cmp -s $(bist_bad_dir)/bank.v $(bist_bad_dir)/bank_stuck.v; then \
	  echo "check-bist-netlist-bad: no pin tied"; exit 1; fi
	@echo "netlist bank copy $(bist_bad_dir)/bank_stuck.v sha256 $$(sha256sum < $(bist_bad_dir)/bank_stuck.v | cut -d' ' -f1)" \
	  >> $(bist_bad_dir)/netlists.txt
	@$(call netlist_files,$(bist_bad_dir),$(bist_bad_dir)/top.v,$(bist_bad_dir)/bank_stuck.v,tests/bist_netlist_tb.sv,bist_netlist_tb)
	@status=0; { cat $(bist_bad_dir)/netlists.txt; $(call sim_cmd,$(bist_bad_dir)/files.f,1); } \
	  > $(bist_bad_dir)/sim.log 2>&1 || status=$$?; \
	  grep -E "^BIST_RUN|BIST_NETLIST" $(bist_bad_dir)/sim.log; \
	  if [ $$status -ne 0 ] && grep -q "BIST_NETLIST: FAIL" $(bist_bad_dir)/sim.log \
	    && grep -q '^BIST_RUN .*: mismatch$$' $(bist_bad_dir)/sim.log; then \
	    echo "check-bist-netlist-bad: the check failed on the stuck fail flag, as it must"; \
	  else echo "check-bist-netlist-bad: the check passed a stuck fail flag (exit $$status)"; exit 1; fi

reset_netlist_dir := $(CHECKS_DIR)/reset_x_netlist

check-reset-x-netlist:
	$(scan_models_cmd)
	$(call netlist_copy,$(reset_netlist_dir),$(RESET_TOP_NETLIST),$(RESET_BANK_NETLIST))
	@$(call netlist_files,$(reset_netlist_dir),$(reset_netlist_dir)/top.v,$(reset_netlist_dir)/bank.v,tests/reset_x_tb.sv,reset_x_tb)
	@for seed in $(CHECK_SEEDS); do \
	  $(call netlist_sim,$(reset_netlist_dir),$$seed,$(reset_netlist_dir)/seed$$seed.log,RESET_X: PASS,^(RESET_X|UNKNOWN|ERROR)) \
	  || exit 1; \
	done

# the response buffer count without its reset, cut at the gate where the reset enters
# each bit's D logic, must leave dma_rsp_valid unknown
reset_netlist_bad_dir := $(CHECKS_DIR)/reset_x_netlist_bad

check-reset-x-netlist-bad:
	$(scan_models_cmd)
	$(call netlist_copy,$(reset_netlist_bad_dir),$(RESET_TOP_NETLIST),$(RESET_BANK_NETLIST))
	@test -n "$(liberty_files)" || { echo "no Liberty files in $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@rm -f $(reset_netlist_bad_dir)/top_cut.v
	@python3 -B tests/netlist_edit.py $(reset_netlist_bad_dir)/top.v --output $(reset_netlist_bad_dir)/top_cut.v \
	  cut-reset --register 'u_return\.count\[[0-9]+\]' --hold test_mode=0 --liberty $(liberty_files)
	@if cmp -s $(reset_netlist_bad_dir)/top.v $(reset_netlist_bad_dir)/top_cut.v; then \
	  echo "check-reset-x-netlist-bad: no reset removed"; exit 1; fi
	@echo "netlist top copy $(reset_netlist_bad_dir)/top_cut.v sha256 $$(sha256sum < $(reset_netlist_bad_dir)/top_cut.v | cut -d' ' -f1)" \
	  >> $(reset_netlist_bad_dir)/netlists.txt
	@$(call netlist_files,$(reset_netlist_bad_dir),$(reset_netlist_bad_dir)/top_cut.v,$(reset_netlist_bad_dir)/bank.v,tests/reset_x_tb.sv,reset_x_tb)
	@status=0; { cat $(reset_netlist_bad_dir)/netlists.txt; $(call sim_cmd,$(reset_netlist_bad_dir)/files.f,1); } \
	  > $(reset_netlist_bad_dir)/sim.log 2>&1 || status=$$?; \
	  grep -E "^RESET_X" $(reset_netlist_bad_dir)/sim.log; \
	  if [ $$status -ne 0 ] && grep -q "RESET_X: FAIL, a control output was unknown" $(reset_netlist_bad_dir)/sim.log; then \
	    echo "check-reset-x-netlist-bad: the check failed on the missing reset, as it must"; \
	  else echo "check-reset-x-netlist-bad: the check passed a missing reset (exit $$status)"; exit 1; fi
