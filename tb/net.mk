# ----------------------------------------------------------------------------
# net.mk  Unit testbench and timing of the network unit
# ----------------------------------------------------------------------------

BUILD ?= build
NET_BUILD := $(BUILD)/net

NET_RTL   := rtl/dcfifo.sv rtl/quasi_static.sv rtl/crc32.sv rtl/rgmii_rx.sv rtl/net_rx.sv \
             rtl/net_tx.sv rtl/net_readout.sv rtl/net_response.sv rtl/mdio_master.sv rtl/network.sv
NET_CELLS := tb/ecp5/IDDRX1F.sv tb/ecp5/ODDRX1F.sv tb/ecp5/TRELLIS_IO.sv
NET_TB    := tb/net/tb_network.sv

NET_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: net-unit net-unit-verilator net-unit-icarus net-broken net-ooc

net-unit: net-unit-verilator net-unit-icarus

# ---- testbench --------------------------------------------------------------------
net-unit-verilator:
	mkdir -p $(NET_BUILD)
	$(NET_VERILATOR) --top-module tb_network -Mdir $(NET_BUILD)/verilator -o tb_network \
	  $(NET_CELLS) $(NET_RTL) $(NET_TB) > $(NET_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(NET_BUILD)/verilator_build.log; exit 1; }
	timeout 600 $(NET_BUILD)/verilator/tb_network > $(NET_BUILD)/verilator.log 2>&1 \
	  || { tail -n 30 $(NET_BUILD)/verilator.log; exit 1; }
	grep '^PASS tb_network' $(NET_BUILD)/verilator.log

# Icarus 13 cannot elaborate the testbench, whose frame builders return
# queues, so it only elaborates the unit for the four-state run of the board.
net-unit-icarus:
	mkdir -p $(NET_BUILD)
	iverilog -g2012 -s network -o $(NET_BUILD)/network.vvp $(NET_CELLS) $(NET_RTL) \
	  > $(NET_BUILD)/icarus_build.log 2>&1 || { tail -n 30 $(NET_BUILD)/icarus_build.log; exit 1; }
	! grep -E 'error|warning' $(NET_BUILD)/icarus_build.log

# ---- planted RTL faults --------------------------------------------------------
# Each fault is one text replacement in a copy of one RTL file. A fault target
# fails if the text is missing or if the testbench passes the broken copy.
NET_FAULTS := checksum padding sequence fcs

NET_FILE_checksum := rtl/net_tx.sv
NET_OLD_checksum  := sum_fold    <= {1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]};
NET_NEW_checksum  := sum_fold    <= {1'b0, sum_total[15:0]};
NET_FILE_padding  := rtl/net_tx.sv
NET_OLD_padding   := ? 6'(11'd60 - 11'(header_count) - frame_length)
NET_NEW_padding   := ? 6'(11'd59 - 11'(header_count) - frame_length)
NET_FILE_sequence := rtl/net_readout.sv
NET_OLD_sequence  := else if (at_word[2]) write_data = {sequence_number, word[15:0]};
NET_NEW_sequence  := else if (at_word[2]) write_data = {16'd0, word[15:0]};
NET_FILE_fcs      := rtl/rgmii_rx.sv
NET_OLD_fcs       := && crc == CRC_RESIDUE && accepted)
NET_NEW_fcs       := && accepted)

NET_REPLACE := python3 -c 'import sys; text = open(sys.argv[1]).read(); \
  sys.exit("replacement text not found in " + sys.argv[1]) if sys.argv[2] not in text else None; \
  open(sys.argv[3], "w").write(text.replace(sys.argv[2], sys.argv[4], 1))'

define net_fault
net-broken-$(1):
	mkdir -p $(NET_BUILD)/broken/$(1)
	$(NET_REPLACE) $(NET_FILE_$(1)) "$(NET_OLD_$(1))" $(NET_BUILD)/broken/$(1)/$(notdir $(NET_FILE_$(1))) \
	  "$(NET_NEW_$(1))"
	$(NET_VERILATOR) --top-module tb_network -Mdir $(NET_BUILD)/broken/$(1)/obj -o tb $(NET_CELLS) \
	  $(filter-out $(NET_FILE_$(1)),$(NET_RTL)) $(NET_BUILD)/broken/$(1)/$(notdir $(NET_FILE_$(1))) \
	  $(NET_TB) > $(NET_BUILD)/broken/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(NET_BUILD)/broken/$(1)/build.log; exit 1; }
	if timeout 600 $(NET_BUILD)/broken/$(1)/obj/tb > $(NET_BUILD)/broken/$(1)/run.log 2>&1; then \
	  echo "FAIL: tb_network passed the $(1) fault"; exit 1; fi
	@echo "caught $(1): $$$$(grep -m 1 -E '^ERROR|FAIL' $(NET_BUILD)/broken/$(1)/run.log)"
endef

$(foreach fault,$(NET_FAULTS),$(eval $(call net_fault,$(fault))))

.PHONY: $(addprefix net-broken-,$(NET_FAULTS))
net-broken: $(addprefix net-broken-,$(NET_FAULTS))

# ---- timing out of context -------------------------------------------------------
# The pins are not I/O cells out of context, so fabric stand-ins take the place
# of the DDR cells and the MDIO pad, and the tristate is turned into logic. The
# MDIO flops lose their I/O register attribute, because nextpnr-ecp5 stops on
# an I/O register that has no pad to go to.
NET_OOC := $(NET_BUILD)/ooc

NET_OOC_SCRIPT := read_slang -I rtl --top network tb/net/ooc_cells.sv $(NET_RTL); \
  hierarchy -top network; proc; flatten; tribuf -formal; setattr -unset syn_useioff w:*; \
  synth_ecp5 -top network -json $(NET_OOC)/network.json; tee -q -o $(NET_OOC)/stat.txt stat

net-ooc:
	rm -rf $(NET_OOC) && mkdir -p $(NET_OOC)
	yosys -q -l $(NET_OOC)/yosys.log -p '$(NET_OOC_SCRIPT)'
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(NET_OOC)/network.json \
	  --pre-pack tb/net/ooc_clocks.py --placer static --seed 1 --report $(NET_OOC)/report.json \
	  --log $(NET_OOC)/nextpnr.log > /dev/null
	grep -E 'Max frequency for clock|TRELLIS_COMB|TRELLIS_FF|DP16KD' $(NET_OOC)/nextpnr.log
