# ----------------------------------------------------------------------------
# regs.mk  Unit testbench of register access and control registers
# ----------------------------------------------------------------------------

BUILD ?= build
REGS_BUILD := $(BUILD)/regs

REGS_RTL := rtl/smt_pkg.sv rtl/reg_access.sv rtl/reg_bridge.sv rtl/control_regs.sv \
            rtl/counter_cdc.sv rtl/quasi_static.sv rtl/reset_copy.sv
REGS_TB  := tb/regs/tb_regs.sv

# The testbench drives its stimulus with nonblocking assignments from
# initial blocks, and its encoders widen 16-bit address literals.
REGS_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Irtl \
                  -Wno-INITIALDLY -Wno-WIDTHEXPAND

.PHONY: regs-unit regs-broken

regs-unit:
	mkdir -p $(REGS_BUILD)
	$(REGS_VERILATOR) --top-module tb_regs -Mdir $(REGS_BUILD)/verilator -o tb_regs \
	  $(REGS_RTL) $(REGS_TB) > $(REGS_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(REGS_BUILD)/verilator_build.log; exit 1; }
	$(REGS_BUILD)/verilator/tb_regs > $(REGS_BUILD)/verilator.log 2>&1 \
	  || { tail -n 30 $(REGS_BUILD)/verilator.log; exit 1; }
	grep '^PASS tb_regs' $(REGS_BUILD)/verilator.log

# ---- planted RTL faults --------------------------------------------------------
# Each fault is one text replacement in a copy of one RTL file. A fault target
# fails if the text is missing or if the testbench passes the broken copy.
REGS_FAULTS := stall replay lease lru drain clear_sweep

REGS_FILE_stall       := rtl/reg_access.sv
REGS_OLD_stall        := !ex_valid && !interlock_r && !flush
REGS_NEW_stall        := !ex_valid && !flush
REGS_FILE_replay      := rtl/reg_access.sv
REGS_OLD_replay       := if (id_same_r) begin
REGS_NEW_replay       := if (1'b0) begin
REGS_FILE_lease       := rtl/reg_access.sv
REGS_OLD_lease        := !entry_held[e] && entry_age[e] == 2'd3
REGS_NEW_lease        := !entry_held[e]
REGS_FILE_lru         := rtl/reg_access.sv
REGS_OLD_lru          := f != e && entry_rank[f] < entry_rank[e]
REGS_NEW_lru          := f != e && entry_rank[f] > entry_rank[e]
REGS_FILE_drain       := rtl/reg_access.sv
REGS_OLD_drain        := drain_count <= 13'(DRAIN_CYCLES);
REGS_NEW_drain        := drain_count <= 13'd2;
REGS_FILE_clear_sweep := rtl/control_regs.sv
REGS_OLD_clear_sweep  := <= sweep && read_slot >= scan_index
REGS_NEW_clear_sweep  := <= 1'b0 && read_slot >= scan_index

REGS_REPLACE := python3 -c 'import sys; text = open(sys.argv[1]).read(); \
  sys.exit("replacement text not found in " + sys.argv[1]) if sys.argv[2] not in text else None; \
  open(sys.argv[3], "w").write(text.replace(sys.argv[2], sys.argv[4], 1))'

define regs_fault
regs-broken-$(1):
	mkdir -p $(REGS_BUILD)/broken/$(1)
	$(REGS_REPLACE) $(REGS_FILE_$(1)) "$(REGS_OLD_$(1))" $(REGS_BUILD)/broken/$(1)/$(notdir $(REGS_FILE_$(1))) \
	  "$(REGS_NEW_$(1))"
	$(REGS_VERILATOR) --top-module tb_regs -Mdir $(REGS_BUILD)/broken/$(1)/obj -o tb \
	  $(filter-out $(REGS_FILE_$(1)),$(REGS_RTL)) $(REGS_BUILD)/broken/$(1)/$(notdir $(REGS_FILE_$(1))) \
	  $(REGS_TB) > $(REGS_BUILD)/broken/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(REGS_BUILD)/broken/$(1)/build.log; exit 1; }
	if $(REGS_BUILD)/broken/$(1)/obj/tb > $(REGS_BUILD)/broken/$(1)/run.log 2>&1 \
	  && grep -q '^PASS tb_regs' $(REGS_BUILD)/broken/$(1)/run.log; then \
	  echo "FAIL: tb_regs passed the $(1) fault"; exit 1; fi
	@echo "caught $(1): $$$$(grep -m 1 -E '^ERROR|FAIL' $(REGS_BUILD)/broken/$(1)/run.log)"
endef

$(foreach fault,$(REGS_FAULTS),$(eval $(call regs_fault,$(fault))))

.PHONY: $(addprefix regs-broken-,$(REGS_FAULTS))
regs-broken: $(addprefix regs-broken-,$(REGS_FAULTS))
