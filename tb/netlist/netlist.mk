# Netlist simulation: scan shift through every chain, four-state reset

VAULT_NETLIST ?= build/vault/3_place.v
TOP_NETLIST ?= build/honeybee/3_place.v
NETLIST_SEED ?= 1
NETLIST_BUILD := build/netlist
NETLIST_TOOL := python3 tb/netlist/netlist.py
BROKEN_CHAIN ?= 3

-include tools/simulate.mk

.PHONY: scan-shift scan-shift-vault scan-shift-honeybee scan-shift-broken
.PHONY: four-state four-state-vault four-state-honeybee four-state-bad

# Cell models
# Every cell the netlists use is written from the kit's Liberty files, except
# the clock gate and the SRAM macros, whose models the project keeps.
NETLIST_LIBERTY = $(foreach group,SIMPLE AO OA INVBUF SEQ,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
NETLIST_GIVEN := $(sort $(wildcard tb/cells/ICGx*_ASAP7_75t_R.sv)) $(sort $(wildcard rtl/macros/*.sv))

# Netlists are copied first, so tracing and simulation see the same text
# while the layout flow writes new ones. A copy is renewed whenever its
# content differs, also when the netlist named is older than the copy.
.PHONY: netlist-copies
netlist-copies:

define copy_netlist
	@mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@
endef

$(NETLIST_BUILD)/vault/netlist.v: $(VAULT_NETLIST) netlist-copies
	$(copy_netlist)

$(NETLIST_BUILD)/honeybee/netlist.v: $(TOP_NETLIST) netlist-copies
	$(copy_netlist)

$(NETLIST_BUILD)/honeybee/vault.v: $(VAULT_NETLIST) netlist-copies
	$(copy_netlist)

$(NETLIST_BUILD)/vault/cells.v: $(NETLIST_BUILD)/vault/netlist.v tb/netlist/netlist.py
	$(NETLIST_TOOL) models --liberty $(NETLIST_LIBERTY) --provided $(NETLIST_GIVEN) --out $@ $<

$(NETLIST_BUILD)/honeybee/cells.v: $(NETLIST_BUILD)/honeybee/netlist.v $(NETLIST_BUILD)/honeybee/vault.v tb/netlist/netlist.py
	$(NETLIST_TOOL) models --liberty $(NETLIST_LIBERTY) --provided $(NETLIST_GIVEN) --out $@ $(filter %.v,$^)

# Chains traced from scan_in[k] to scan_out[k]
$(NETLIST_BUILD)/vault/chains.svh: $(NETLIST_BUILD)/vault/netlist.v tb/netlist/netlist.py
	$(NETLIST_TOOL) chains --top vault --header $@ --report $(@D)/chains.txt $<

$(NETLIST_BUILD)/honeybee/chains.svh: $(NETLIST_BUILD)/honeybee/netlist.v $(NETLIST_BUILD)/honeybee/vault.v tb/netlist/netlist.py
	$(NETLIST_TOOL) chains --top honeybee --header $@ --report $(@D)/chains.txt $(filter %.v,$^)

# File lists: $(call bench_files,DIR,NETLISTS,BENCH FILES)
bench_files = { echo +incdir+$(CURDIR)/$(1); \
  for file in $(1)/cells.v $(NETLIST_GIVEN) $(2) $(3); do echo $(CURDIR)/$$file; done; }

# Scan shift
scan-shift: scan-shift-vault scan-shift-honeybee

scan-shift-vault: $(NETLIST_BUILD)/vault/chains.svh $(NETLIST_BUILD)/vault/cells.v
	$(call bench_files,$(NETLIST_BUILD)/vault,$(NETLIST_BUILD)/vault/netlist.v,\
	  tb/netlist/scan_shift_check.sv tb/netlist/vault_scan_tb.sv) > $(NETLIST_BUILD)/vault/scan.f
	start=$$SECONDS; $(call simulate,$(NETLIST_BUILD)/vault/scan.f,$(NETLIST_SEED),$(NETLIST_BUILD)/vault/scan.log); \
	  status=$$?; echo "vault scan shift: $$((SECONDS - start)) s"; \
	  grep -E '^scan chain [0-9]+: [0-9]+ flops' $(NETLIST_BUILD)/vault/scan.log; \
	  test $$status -eq 0 && grep 'scan shift passed' $(NETLIST_BUILD)/vault/scan.log

scan-shift-honeybee: $(NETLIST_BUILD)/honeybee/chains.svh $(NETLIST_BUILD)/honeybee/cells.v
	$(call bench_files,$(NETLIST_BUILD)/honeybee,$(NETLIST_BUILD)/honeybee/vault.v $(NETLIST_BUILD)/honeybee/netlist.v,\
	  tb/netlist/scan_shift_check.sv tb/netlist/honeybee_scan_tb.sv) > $(NETLIST_BUILD)/honeybee/scan.f
	start=$$SECONDS; $(call simulate,$(NETLIST_BUILD)/honeybee/scan.f,$(NETLIST_SEED),$(NETLIST_BUILD)/honeybee/scan.log); \
	  status=$$?; echo "top scan shift: $$((SECONDS - start)) s"; \
	  grep -E '^scan chain [0-9]+: [0-9]+ flops' $(NETLIST_BUILD)/honeybee/scan.log; \
	  test $$status -eq 0 && grep 'scan shift passed' $(NETLIST_BUILD)/honeybee/scan.log

# A vault copy with one flop's scan enable tied low must fail on that chain
# alone. The copy first gives every clock gate whose test enable is tied off
# the test_mode port, so the other chains shift whatever the layout left.
$(NETLIST_BUILD)/broken/netlist.v: $(NETLIST_BUILD)/vault/netlist.v tb/netlist/netlist.py
	@mkdir -p $(dir $@)
	$(NETLIST_TOOL) break-chain --top vault --chain $(BROKEN_CHAIN) --open-gates --out $@ $<

$(NETLIST_BUILD)/broken/chains.svh: $(NETLIST_BUILD)/broken/netlist.v
	$(NETLIST_TOOL) chains --top vault --header $@ --report $(@D)/chains.txt $<

scan-shift-broken: $(NETLIST_BUILD)/broken/chains.svh $(NETLIST_BUILD)/vault/cells.v
	cp $(NETLIST_BUILD)/vault/cells.v $(NETLIST_BUILD)/broken/cells.v
	$(call bench_files,$(NETLIST_BUILD)/broken,$(NETLIST_BUILD)/broken/netlist.v,\
	  tb/netlist/scan_shift_check.sv tb/netlist/vault_scan_tb.sv) > $(NETLIST_BUILD)/broken/scan.f
	if $(call simulate,$(NETLIST_BUILD)/broken/scan.f,$(NETLIST_SEED),$(NETLIST_BUILD)/broken/scan.log); then \
	  echo "the broken chain was not caught"; exit 1; fi
	grep -E '^scan chain [0-9]+: [0-9]+ flops' $(NETLIST_BUILD)/broken/scan.log
	grep -m 1 -E 'scan chain $(BROKEN_CHAIN): wrong bit at cycle [0-9]+' $(NETLIST_BUILD)/broken/scan.log
	test $$(grep -c -E '^scan chain [0-9]+: .*, 0 wrong$$' $(NETLIST_BUILD)/broken/scan.log) -eq 7

# Four-state reset
# The netlist starts from a random state drawn from the seed.
four-state: four-state-vault four-state-honeybee

four-state-vault: $(NETLIST_BUILD)/vault/cells.v
	$(call bench_files,$(NETLIST_BUILD)/vault,$(NETLIST_BUILD)/vault/netlist.v,tb/netlist/tsv_judge.sv tb/netlist/vault_reset_tb.sv) \
	  > $(NETLIST_BUILD)/vault/reset.f
	start=$$SECONDS; $(call simulate_from_random,$(NETLIST_BUILD)/vault/reset.f,$(NETLIST_SEED),$(NETLIST_BUILD)/vault/reset.log,vault); \
	  status=$$?; echo "vault four-state: $$((SECONDS - start)) s"; \
	  sed -n '/TSV port from the first release/,/four-state check/p' $(NETLIST_BUILD)/vault/reset.log; \
	  test $$status -eq 0 && grep 'four-state check passed' $(NETLIST_BUILD)/vault/reset.log

four-state-honeybee: $(NETLIST_BUILD)/honeybee/cells.v
	$(call bench_files,$(NETLIST_BUILD)/honeybee,$(NETLIST_BUILD)/honeybee/vault.v $(NETLIST_BUILD)/honeybee/netlist.v,\
	  tb/netlist/tsv_judge.sv tb/netlist/honeybee_reset_tb.sv) > $(NETLIST_BUILD)/honeybee/reset.f
	start=$$SECONDS; $(call simulate_from_random,$(NETLIST_BUILD)/honeybee/reset.f,$(NETLIST_SEED),$(NETLIST_BUILD)/honeybee/reset.log,honeybee); \
	  status=$$?; echo "top four-state: $$((SECONDS - start)) s"; \
	  sed -n '/TSV ports from the first release/,/four-state check/p' $(NETLIST_BUILD)/honeybee/reset.log; \
	  test $$status -eq 0 && grep 'four-state check passed' $(NETLIST_BUILD)/honeybee/reset.log

# A vault copy whose rst_core_n reaches no cell must fail at its TSV port: it
# shows its start state there, or, where the start state happens to run the
# vault's own reset sequence, its divided clocks do not run after a release.
$(NETLIST_BUILD)/bad/netlist.v: $(NETLIST_BUILD)/vault/netlist.v tb/netlist/netlist.py
	@mkdir -p $(dir $@)
	$(NETLIST_TOOL) cut-net --net rst_core_n --value "1'b1" --out $@ $<

four-state-bad: $(NETLIST_BUILD)/bad/netlist.v $(NETLIST_BUILD)/vault/cells.v
	cp $(NETLIST_BUILD)/vault/cells.v $(NETLIST_BUILD)/bad/cells.v
	$(call bench_files,$(NETLIST_BUILD)/bad,$(NETLIST_BUILD)/bad/netlist.v,tb/netlist/tsv_judge.sv tb/netlist/vault_reset_tb.sv) \
	  > $(NETLIST_BUILD)/bad/reset.f
	if $(call simulate_from_random,$(NETLIST_BUILD)/bad/reset.f,$(NETLIST_SEED),$(NETLIST_BUILD)/bad/reset.log,vault); then \
	  echo "the cut reset was not caught"; exit 1; fi
	grep -m 1 -E 'tsv_(cmd slot [0-3] is [0-9a-f]+ at clk_d4|wr_valid is [01] at a clk_d2) edge.* after the first release|tsv_clk_d2 rose 0 times' \
	  $(NETLIST_BUILD)/bad/reset.log
