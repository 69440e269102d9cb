# ----------------------------------------------------------------------------
# tables.mk  Unit testbench of the table port and its planted faults
# ----------------------------------------------------------------------------

BUILD ?= build
TABLES_BUILD := $(BUILD)/tables

TABLES_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Irtl

TABLES_RTL := rtl/smt_pkg.sv rtl/raster_bank.sv rtl/rasterizer.sv rtl/hit_calib.sv rtl/peak_refit.sv \
              rtl/tube_occupancy.sv rtl/station_engine.sv rtl/seed_geometry.sv rtl/combination.sv \
              rtl/table_port.sv
TABLES_TB  := tb/tables/tb_tables.sv

.PHONY: tables-unit tables-broken

# The tables are loaded with $readmemh relative to the checkout, so the
# testbench runs from it.
tables-unit: $(TABLES_RTL) $(TABLES_TB)
	mkdir -p $(TABLES_BUILD)
	$(TABLES_VERILATOR) --top-module tb_tables -Mdir $(TABLES_BUILD)/obj -o tb_tables \
	  $(TABLES_RTL) $(TABLES_TB) > $(TABLES_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(TABLES_BUILD)/build.log; exit 1; }
	$(TABLES_BUILD)/obj/tb_tables > $(TABLES_BUILD)/run.log 2>&1 || { tail -n 30 $(TABLES_BUILD)/run.log; exit 1; }
	grep -B 1 '^PASS tb_tables' $(TABLES_BUILD)/run.log

# ---- planted RTL faults --------------------------------------------------------
# Each fault is one text replacement in a copy of one RTL file. A fault target
# fails if the text is missing or if the testbench passes the broken copy.
TABLES_FAULTS := staging forwarding gating

TABLES_FILE_staging    := rtl/table_port.sv
TABLES_OLD_staging     := WORD_POSITION: last_word = local_address[0];
TABLES_NEW_staging     := WORD_POSITION: last_word = 1'b1;
TABLES_FILE_forwarding := rtl/hit_calib.sv
TABLES_OLD_forwarding  := m4_pos    <= pos_collision ? written : pos_value;
TABLES_NEW_forwarding  := m4_pos    <= pos_value;
TABLES_FILE_gating     := rtl/seed_geometry.sv
TABLES_OLD_gating      := && step[2:0] == '0;
TABLES_NEW_gating      := ;

TABLES_REPLACE := python3 -c 'import sys; text = open(sys.argv[1]).read(); \
  sys.exit("replacement text not found in " + sys.argv[1]) if sys.argv[2] not in text else None; \
  open(sys.argv[3], "w").write(text.replace(sys.argv[2], sys.argv[4], 1))'

define tables_fault
tables-broken-$(1):
	rm -rf $(TABLES_BUILD)/broken/$(1) && mkdir -p $(TABLES_BUILD)/broken/$(1)
	$(TABLES_REPLACE) $(TABLES_FILE_$(1)) "$(TABLES_OLD_$(1))" \
	  $(TABLES_BUILD)/broken/$(1)/$(notdir $(TABLES_FILE_$(1))) "$(TABLES_NEW_$(1))"
	$(TABLES_VERILATOR) --top-module tb_tables -Mdir $(TABLES_BUILD)/broken/$(1)/obj -o tb_tables \
	  $(filter-out $(TABLES_FILE_$(1)),$(TABLES_RTL)) $(TABLES_BUILD)/broken/$(1)/$(notdir $(TABLES_FILE_$(1))) \
	  $(TABLES_TB) > $(TABLES_BUILD)/broken/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(TABLES_BUILD)/broken/$(1)/build.log; exit 1; }
	if $(TABLES_BUILD)/broken/$(1)/obj/tb_tables > $(TABLES_BUILD)/broken/$(1)/run.log 2>&1; then \
	  echo "FAIL: tb_tables passed the $(1) fault"; exit 1; fi
	@echo "caught $(1): $$$$(grep -m 1 '^ERROR' $(TABLES_BUILD)/broken/$(1)/run.log)"
endef

$(foreach fault,$(TABLES_FAULTS),$(eval $(call tables_fault,$(fault))))

.PHONY: $(addprefix tables-broken-,$(TABLES_FAULTS))
tables-broken: $(addprefix tables-broken-,$(TABLES_FAULTS))
