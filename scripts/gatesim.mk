# Gate-level simulation checks

GATE_NETLIST ?= build/flow/final.v
PYTHON ?= python3
GATESIM_BUILD ?= build/gatesim
GATESIM_SPOILED = $(GATESIM_BUILD)/spoiled

.PHONY: scan_shift scan_shift_negative four_state four_state_negative

# Shift every chain of the netlist
scan_shift:
	PYTHON=$(PYTHON) scripts/scan_shift.sh $(GATE_NETLIST) $(GATESIM_BUILD)/scan_shift

# Reset the netlist with unknown flops and read ID and STATUS
four_state:
	scripts/four_state.sh $(GATE_NETLIST) $(GATESIM_BUILD)/four_state

# Run a check on a spoiled copy
# The target passes only if the check fails, and for the expected reason.
# $(1) check, $(2) kind of spoil, $(3) line the check must print
define gatesim_reject
	@mkdir -p $(GATESIM_SPOILED)
	$(PYTHON) scripts/spoil_gate_netlist.py $(2) $(GATE_NETLIST) $(GATESIM_SPOILED)/$(2).v
	@echo "$(1): running on the $(2) spoil, log in $(GATESIM_SPOILED)/$(1)_$(2).log"
	@if PYTHON=$(PYTHON) scripts/$(1).sh $(GATESIM_SPOILED)/$(2).v $(GATESIM_SPOILED)/$(1)_$(2) > $(GATESIM_SPOILED)/$(1)_$(2).log 2>&1; then \
	  cat $(GATESIM_SPOILED)/$(1)_$(2).log; echo "$(1) accepted the $(2) spoil"; exit 1; \
	elif ! grep -q -E "$(3)" $(GATESIM_SPOILED)/$(1)_$(2).log; then \
	  cat $(GATESIM_SPOILED)/$(1)_$(2).log; echo "$(1) failed on the $(2) spoil, but not for the expected reason"; exit 1; \
	else \
	  grep -E "$(3)" $(GATESIM_SPOILED)/$(1)_$(2).log | head -n 4; \
	  echo "$(1) rejected the $(2) spoil, as it must"; \
	fi
endef

# Tie one flop's scan data low (the trace breaks), and one flop's scan enable low (the shift fails)
scan_shift_negative:
	$(call gatesim_reject,scan_shift,scan_data,^FAIL  trace_scan_chains: chain 3 )
	$(call gatesim_reject,scan_shift,scan_enable,^scan_shift: chain 3 on .* FAIL$$)

# Make a reset synchroniser's input unknown, and leave s_axi_arready undriven
four_state_negative:
	$(call gatesim_reject,four_state,reset,^four_state: .*: s_axi_[a-z]+ is x)
	$(call gatesim_reject,four_state,driver,^four_state: .*: s_axi_arready is z)
