# ----------------------------------------------------------------------------
# unit.mk  Unit testbenches of the bank, lanes, bunch links, FIFO, clocks
# ----------------------------------------------------------------------------

BUILD ?= build
UNIT_BUILD := $(BUILD)/unit

UNIT_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps
UNIT_ICARUS    := iverilog -g2012

BANK_RTL     := rtl/smt_pkg.sv rtl/raster_bank.sv
BANK_TB      := tb/unit/tb_raster_bank.sv
BANK_INCLUDE := -I$(UNIT_BUILD) -I$(UNIT_BUILD)/gen
BANK_ARGS    := +column_const=rtl/gen/column_const.mem

LANE_RTL     := rtl/decoder_8b10b.sv rtl/lvds_rx_lane.sv
LANE_TB      := tb/ecp5/DELAYF.sv tb/ecp5/IDDRX2F.sv tb/unit/tb_lvds_rx_lane.sv
LANE_INCLUDE :=
LANE_ARGS    :=

SEARCH_TB    := tb/ecp5/DELAYF.sv tb/ecp5/IDDRX2F.sv tb/links/lane_search_tb.sv
EDGE_TB      := tb/ecp5/DELAYF.sv tb/ecp5/IDDRX2F.sv tb/links/lane_edge_tb.sv
LINE_INCLUDE := -Itb/links
LINE_SHARED  := tb/links/lane_line.svh
FIFO_RTL     := rtl/dcfifo.sv
FIFO_TB      := tb/unit/tb_dcfifo.sv
CODEC_RTL    := rtl/encoder_8b10b.sv rtl/decoder_8b10b.sv
CODEC_TB     := tb/links/codec_tb.sv

TIMING_RTL   := rtl/smt_pkg.sv rtl/crc16.sv rtl/encoder_8b10b.sv rtl/decoder_8b10b.sv rtl/dcfifo.sv \
                rtl/lvds_rx_lane.sv rtl/candidate_tx.sv rtl/bunch_timing.sv
TIMING_TB    := tb/ecp5/DELAYF.sv tb/ecp5/IDDRX2F.sv tb/ecp5/ODDRX2F.sv tb/unit/tb_timing_commands.sv

# The behavioural DELAYF and the lane transmitter use delays computed at run
# time, which Verilator reports as possibly zero.
LANE_VERILATOR_FLAGS := -Wno-ZERODLY

CLOCK_RTL := rtl/edge_start.sv rtl/bunch_holdover.sv rtl/reset_copy.sv rtl/clock_reset.sv
CLOCK_TB  := tb/ecp5/EHXPLLL.sv tb/ecp5/ECLKSYNCB.sv tb/ecp5/CLKDIVF.sv tb/top/edge_start_check.sv \
             tb/unit/tb_clock_reset.sv

# The PLL model compares string parameters of different lengths and times
# its VCO with a delay computed at run time.
CLOCK_VERILATOR_FLAGS := -Wno-WIDTHEXPAND -Wno-ZERODLY

.PHONY: unit unit-bank unit-raster unit-engine unit-lane unit-search unit-edge unit-fifo unit-clock unit-start unit-timing unit-codec unit-broken

# The engine and rasterizer benches take the longest and come last, so a
# serial run with a planted lane or clock fault stops before them.
unit: unit-bank unit-lane unit-search unit-edge unit-fifo unit-clock unit-start unit-timing unit-codec unit-raster unit-engine

# ---- one testbench under both simulators -------------------------------------
# $(1) top, $(2) sources, $(3) include flags, $(4) run arguments, $(5) folder,
# $(6) Verilator flags
define unit_run
	mkdir -p $(5)
	$(UNIT_VERILATOR) $(6) $(3) --top-module $(1) -Mdir $(5)/verilator -o $(1) $(2) \
	  > $(5)/verilator_build.log 2>&1 || { tail -n 30 $(5)/verilator_build.log; exit 1; }
	$(5)/verilator/$(1) $(4) > $(5)/verilator.log 2>&1 || { tail -n 30 $(5)/verilator.log; exit 1; }
	grep '^PASS $(1)' $(5)/verilator.log
	$(UNIT_ICARUS) $(3) -s $(1) -o $(5)/$(1).vvp $(2) \
	  > $(5)/icarus_build.log 2>&1 || { tail -n 30 $(5)/icarus_build.log; exit 1; }
	vvp -n $(5)/$(1).vvp $(4) > $(5)/icarus.log 2>&1 || { tail -n 30 $(5)/icarus.log; exit 1; }
	grep '^PASS $(1)' $(5)/icarus.log
endef

$(UNIT_BUILD)/gen/column_const.svh: rtl/gen/column_const.svh
	mkdir -p $(dir $@)
	cp $< $@

unit-bank: $(UNIT_BUILD)/gen/column_const.svh
	$(call unit_run,tb_raster_bank,$(BANK_RTL) $(BANK_TB),$(BANK_INCLUDE),$(BANK_ARGS),$(UNIT_BUILD)/bank)

# The rasterizer testbench checks every delivered column maximum and
# neighbour sum against the model, in Verilator only.
unit-raster:
	rm -rf $(UNIT_BUILD)/raster && mkdir -p $(UNIT_BUILD)
	sh tb/raster/run.sh $(UNIT_BUILD)/raster 1 verilator > $(UNIT_BUILD)/raster.log 2>&1 || { tail -n 30 $(UNIT_BUILD)/raster.log; exit 1; }
	grep '^PASS: ' $(UNIT_BUILD)/raster.log

# The engine testbenches check the peak unit, the calibration unit, the seed
# lookup and a whole station engine against the model's vectors, and the tube
# occupancy against its own cycle model, in Verilator only. Every run of
# tb/engine/run.sh must report PASSED.
unit-engine:
	rm -rf $(UNIT_BUILD)/engine && mkdir -p $(UNIT_BUILD)
	sh tb/engine/run.sh $(UNIT_BUILD)/engine 1 > $(UNIT_BUILD)/engine.log 2>&1 || { tail -n 30 $(UNIT_BUILD)/engine.log; exit 1; }
	test "$$(grep -c ': PASSED' $(UNIT_BUILD)/engine.log)" = 10

unit-lane:
	$(call unit_run,tb_lvds_rx_lane,$(LANE_RTL) $(LANE_TB),$(LANE_INCLUDE),$(LANE_ARGS),$(UNIT_BUILD)/lane,$(LANE_VERILATOR_FLAGS))

unit-search: $(LINE_SHARED)
	$(call unit_run,lane_search_tb,$(LANE_RTL) $(SEARCH_TB),$(LINE_INCLUDE),,$(UNIT_BUILD)/search,$(LANE_VERILATOR_FLAGS))

unit-edge: $(LINE_SHARED)
	$(call unit_run,lane_edge_tb,$(LANE_RTL) $(EDGE_TB),$(LINE_INCLUDE),,$(UNIT_BUILD)/edge,$(LANE_VERILATOR_FLAGS))

unit-clock:
	$(call unit_run,tb_clock_reset,$(CLOCK_RTL) $(CLOCK_TB),,,$(UNIT_BUILD)/clock,$(CLOCK_VERILATOR_FLAGS))

unit-codec:
	$(call unit_run,codec_tb,$(CODEC_RTL) $(CODEC_TB),,,$(UNIT_BUILD)/codec,)

# ---- start checks of the X2 DDR cell models -----------------------------------
# The good start must pass under both simulators, and every bad start must end
# its run with the message of the check that it breaks.
START_TB   := tb/ecp5/ECLKSYNCB.sv tb/ecp5/CLKDIVF.sv tb/ecp5/IDDRX2F.sv tb/ecp5/ODDRX2F.sv \
              tb/unit/tb_ddr_start.sv
START_DIR  := $(UNIT_BUILD)/start
START_RUNS := good: ;running:CLKI must be stopped by its ECLKSYNCB ;cells:ECLK must be stopped for the start ;\
              early_stop:must stay stopped ;phase:word transfer on a rising SCLK edge

unit-start: $(START_TB)
	mkdir -p $(START_DIR)
	$(UNIT_VERILATOR) -Wno-ZERODLY --top-module tb_ddr_start -Mdir $(START_DIR)/verilator -o tb_ddr_start \
	  $(START_TB) > $(START_DIR)/verilator_build.log 2>&1 || { tail -n 30 $(START_DIR)/verilator_build.log; exit 1; }
	$(UNIT_ICARUS) -s tb_ddr_start -o $(START_DIR)/tb_ddr_start.vvp $(START_TB) \
	  > $(START_DIR)/icarus_build.log 2>&1 || { tail -n 30 $(START_DIR)/icarus_build.log; exit 1; }
	@status=0; IFS=';' read -ra runs <<< "$(START_RUNS)"; \
	for run in "$${runs[@]}"; do \
	  start=$$(echo $${run%%:*}); expected=$$(echo $${run#*:}); \
	  for simulator in verilator icarus; do \
	    log=$(START_DIR)/$$start.$$simulator.log; rc=0; \
	    if [ $$simulator = verilator ]; then \
	      $(START_DIR)/verilator/tb_ddr_start +start=$$start > $$log 2>&1 || rc=$$?; \
	    else \
	      vvp -n $(START_DIR)/tb_ddr_start.vvp +start=$$start > $$log 2>&1 || rc=$$?; \
	    fi; \
	    if [ -z "$$expected" ] && [ $$rc -eq 0 ] && grep -q '^PASS tb_ddr_start' $$log; then \
	      echo "$$simulator $$start: $$(grep '^PASS' $$log)"; \
	    elif [ -n "$$expected" ] && [ $$rc -ne 0 ] && grep -qF "$$expected" $$log; then \
	      echo "$$simulator $$start: caught ($$expected)"; \
	    else \
	      echo "$$simulator $$start: FAILED (exit $$rc, last line: $$(tail -n 1 $$log))"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The FIFO testbench draws its reset times at run time, as the lane's does.
unit-fifo:
	$(call unit_run,tb_dcfifo,$(FIFO_RTL) $(FIFO_TB),,,$(UNIT_BUILD)/fifo,-Wno-ZERODLY)

# Every data character and the control characters of the timing lane go
# through the bunch timing unit, and each must give exactly its command or
# its count. Seed frames with a good CRC, a bad CRC and a wrong length follow.
unit-timing:
	$(call unit_run,tb_timing_commands,$(TIMING_RTL) $(TIMING_TB),-Irtl,,$(UNIT_BUILD)/timing,$(LANE_VERILATOR_FLAGS))

# ---- planted RTL faults --------------------------------------------------------
# Each fault is one text replacement in a copy of the RTL, checked with
# Verilator. A fault target fails if the text is missing or if the testbench
# passes the broken copy.
BANK_FAULTS := saturation forwarding tie stale scrubber clear
LANE_FAULTS := phase disparity comma_timeout realign violation
CLOCK_FAULTS := stop_held late_release
CODEC_FAULTS := codec_disparity codec_comma

FAULT_OLD_saturation    := old_count != 7'(SATURATE))
FAULT_NEW_saturation    := old_count != 7'(SATURATE - 1))
FAULT_OLD_forwarding    := read_from_write <= modify_valid && modify_bin == issue_bin
FAULT_NEW_forwarding    := read_from_write <= 1'b0 && modify_bin == issue_bin
FAULT_OLD_tie           := {tally_count, ring[0].bin} > {ring[0].count, tally_bin}
FAULT_NEW_tie           := {tally_count, tally_bin} > {ring[0].count, ring[0].bin}
FAULT_OLD_stale         := else if (read_word[35:28] == tag)
FAULT_NEW_stale         := else if (1'b1)
FAULT_OLD_scrubber      := if (clearing || !vote_valid)
FAULT_NEW_scrubber      := if (clearing)
FAULT_OLD_clear         := clearing      <= 1'b1;
FAULT_NEW_clear         := clearing      <= 1'b0;
FAULT_OLD_phase         := phase         <= candidate_phase[comma_pick];
FAULT_NEW_phase         := phase         <= candidate_phase[0];
FAULT_OLD_disparity     := (decoded_code_error || decoded_disparity_error)
FAULT_NEW_disparity     := (decoded_code_error)
FAULT_OLD_comma_timeout := || comma_gap >= count_t'(COMMA_TIMEOUT)) begin
FAULT_NEW_comma_timeout := ) begin
FAULT_OLD_realign       := if (realign
FAULT_NEW_realign       := if (1'b0
FAULT_OLD_violation     := || char_error
FAULT_NEW_violation     := || 1'b0
FAULT_OLD_stop_held     := edge_stop     <= !request && timer
FAULT_NEW_stop_held     := edge_stop     <= request || timer
FAULT_OLD_late_release  := parameter int RESET_UNTIL  = 16,
FAULT_NEW_late_release  := parameter int RESET_UNTIL  = 40,
FAULT_OLD_codec_disparity := disparity_error <= mismatch && !stage_code_error;
FAULT_NEW_codec_disparity := disparity_error <= 1'b0;
FAULT_OLD_codec_comma     := stage_comma      <= k28 && y == 3'd5;
FAULT_NEW_codec_comma     := stage_comma      <= k28;

# ---- planted search faults, checked by the eye search testbench -------------
SEARCH_FAULTS := search_stored search_low_edge search_high_edge search_min_eye \
                 search_centre search_quiet search_phase search_stale search_report \
                 search_edge_default

FAULT_OLD_search_stored    := if (stored_valid) begin
FAULT_NEW_search_stored    := if (1'b0) begin
FAULT_OLD_search_low_edge  := if (trial_passed || tap == best_low - 7'd1) begin
FAULT_NEW_search_low_edge  := if (tap == best_low - 7'd1) begin
FAULT_OLD_search_high_edge := if (!trial_passed || 8'(tap) == high_limit) begin
FAULT_NEW_search_high_edge := if (8'(tap) == high_limit) begin
FAULT_OLD_search_min_eye   := if (eye_width < 8'(MIN_EYE))
FAULT_NEW_search_min_eye   := if (eye_width < 8'(MIN_EYE - 1))
FAULT_OLD_search_centre    := : 7'((8'(eye_low) + 8'(eye_high)) >> 1);
FAULT_NEW_search_centre    := : 7'((8'(eye_low) + 8'(eye_high) + 8'd1) >> 1);
FAULT_OLD_search_quiet     := if (quiet && state != LOCKED) begin
FAULT_NEW_search_quiet     := if (1'b0 && state != LOCKED) begin
FAULT_OLD_search_phase     := $(FAULT_OLD_phase)
FAULT_NEW_search_phase     := $(FAULT_NEW_phase)
FAULT_OLD_search_stale     := edges_stale <= stored_lock;
FAULT_NEW_search_stale     := edges_stale <= 1'b0;
FAULT_OLD_search_report    := if (!stored_lock) begin
FAULT_NEW_search_report    := if (1'b1) begin
FAULT_OLD_search_edge_default := parameter int EDGE_TAP       = -1
FAULT_NEW_search_edge_default := parameter int EDGE_TAP       = 94

# ---- planted edge tap faults, checked by the edge tap testbench --------------
EDGE_FAULTS := edge_result edge_return edge_hunt edge_skip edge_extra edge_full edge_at edge_reset

FAULT_OLD_edge_result := edge_passed <= trial_passed;
FAULT_NEW_edge_result := edge_passed <= 1'b1;
FAULT_OLD_edge_return := target      <= stored_lock ? eye_low
FAULT_NEW_edge_return := target      <= stored_lock ? tap
FAULT_OLD_edge_hunt   := target <= 7'(EDGE_TAP);
FAULT_NEW_edge_hunt   := target <= 7'(EDGE_TAP); hunt <= 1'b1;
FAULT_OLD_edge_skip   := end else if (EDGE_TAP >= 0 && int'(tap) < EDGE_TAP) begin
FAULT_NEW_edge_skip   := end else if (1'b0) begin
FAULT_OLD_edge_extra  := int'(tap) < EDGE_TAP) begin
FAULT_NEW_edge_extra  := int'(tap) <= EDGE_TAP) begin
FAULT_OLD_edge_full   := : 8'(eye_high) >= 8'(EDGE_TAP);
FAULT_NEW_edge_full   := : 8'(eye_high) > 8'(EDGE_TAP);
FAULT_OLD_edge_at     := && int'(tap) >= EDGE_TAP;
FAULT_NEW_edge_at     := && int'(tap) > EDGE_TAP;
FAULT_OLD_edge_reset  := edge_reached    <= 1'b0;
FAULT_NEW_edge_reset  := edge_reached    <= 1'b1;

UNIT_REPLACE := python3 -c 'import sys; text = open(sys.argv[1]).read(); \
  sys.exit("replacement text not found in " + sys.argv[1]) if sys.argv[2] not in text else None; \
  open(sys.argv[3], "w").write(text.replace(sys.argv[2], sys.argv[4], 1))'

# $(1) fault, $(2) RTL file, $(3) top, $(4) sources after the RTL file,
# $(5) other sources, $(6) flags, $(7) run arguments
define unit_fault
unit-broken-$(1):$(if $(filter $(1),$(BANK_FAULTS)), $(UNIT_BUILD)/gen/column_const.svh)$(if $(filter $(1),$(SEARCH_FAULTS) $(EDGE_FAULTS)), $(LINE_SHARED))
	mkdir -p $(UNIT_BUILD)/broken/$(1)
	$(UNIT_REPLACE) $(2) "$(FAULT_OLD_$(1))" $(UNIT_BUILD)/broken/$(1)/$(notdir $(2)) "$(FAULT_NEW_$(1))"
	$(UNIT_VERILATOR) $(6) --top-module $(3) -Mdir $(UNIT_BUILD)/broken/$(1)/obj -o tb \
	  $(5) $(UNIT_BUILD)/broken/$(1)/$(notdir $(2)) $(4) > $(UNIT_BUILD)/broken/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(UNIT_BUILD)/broken/$(1)/build.log; exit 1; }
	if $(UNIT_BUILD)/broken/$(1)/obj/tb $(7) > $(UNIT_BUILD)/broken/$(1)/run.log 2>&1; then \
	  echo "FAIL: $(3) passed the $(1) fault"; exit 1; fi
	@echo "caught $(1): $$$$(grep -m 1 -E '^ERROR|FAIL' $(UNIT_BUILD)/broken/$(1)/run.log)"
endef

$(foreach fault,$(BANK_FAULTS),$(eval $(call unit_fault,$(fault),rtl/raster_bank.sv,tb_raster_bank,$(BANK_TB),rtl/smt_pkg.sv,$(BANK_INCLUDE),$(BANK_ARGS))))
$(foreach fault,$(LANE_FAULTS),$(eval $(call unit_fault,$(fault),rtl/lvds_rx_lane.sv,tb_lvds_rx_lane,$(LANE_TB),rtl/decoder_8b10b.sv,$(LANE_INCLUDE) $(LANE_VERILATOR_FLAGS),$(LANE_ARGS))))
$(foreach fault,$(SEARCH_FAULTS),$(eval $(call unit_fault,$(fault),rtl/lvds_rx_lane.sv,lane_search_tb,$(SEARCH_TB),rtl/decoder_8b10b.sv,$(LINE_INCLUDE) $(LANE_VERILATOR_FLAGS),)))
$(foreach fault,$(EDGE_FAULTS),$(eval $(call unit_fault,$(fault),rtl/lvds_rx_lane.sv,lane_edge_tb,$(EDGE_TB),rtl/decoder_8b10b.sv,$(LINE_INCLUDE) $(LANE_VERILATOR_FLAGS),)))
$(foreach fault,$(CLOCK_FAULTS),$(eval $(call unit_fault,$(fault),rtl/edge_start.sv,tb_clock_reset,rtl/bunch_holdover.sv rtl/reset_copy.sv rtl/clock_reset.sv $(CLOCK_TB),,$(CLOCK_VERILATOR_FLAGS),)))
$(foreach fault,$(CODEC_FAULTS),$(eval $(call unit_fault,$(fault),rtl/decoder_8b10b.sv,codec_tb,$(CODEC_TB),rtl/encoder_8b10b.sv,,)))

.PHONY: $(addprefix unit-broken-,$(BANK_FAULTS) $(LANE_FAULTS) $(SEARCH_FAULTS) $(EDGE_FAULTS) $(CLOCK_FAULTS) $(CODEC_FAULTS))
unit-broken: $(addprefix unit-broken-,$(BANK_FAULTS) $(LANE_FAULTS) $(SEARCH_FAULTS) $(EDGE_FAULTS) $(CLOCK_FAULTS) $(CODEC_FAULTS))

# ---- lane timing out of context ----------------------------------------------------
# The pad is no I/O cell out of context, so nextpnr cannot pack the DELAYF.
# Fabric stand-ins take the place of the delay and the DDR register, and the
# gearing clock is timed at a third above its 100 MHz.
LANE_OOC := $(UNIT_BUILD)/lane-ooc

LANE_OOC_SCRIPT := read_slang --top lvds_rx_lane $(LANE_RTL) tb/unit/lane_ooc_cells.sv; \
  synth_ecp5 -top lvds_rx_lane -json $(LANE_OOC)/lane.json; tee -q -o $(LANE_OOC)/stat.txt stat

.PHONY: lane-ooc
lane-ooc:
	rm -rf $(LANE_OOC) && mkdir -p $(LANE_OOC)
	yosys -q -l $(LANE_OOC)/yosys.log -p '$(LANE_OOC_SCRIPT)'
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(LANE_OOC)/lane.json \
	  --freq 133 --placer static --seed 1 --report $(LANE_OOC)/report.json --log $(LANE_OOC)/nextpnr.log > /dev/null 2>&1
	grep -E 'Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:' $(LANE_OOC)/nextpnr.log
