# ----------------------------------------------------------------------------
# top.mk  Top-level testbench build and case runs
# ----------------------------------------------------------------------------

# ---- build --------------------------------------------------------------------
SIM_CASES ?= $(sort $(patsubst tests/cases/%/case.cfg,%,$(wildcard tests/cases/*/case.cfg)))
SIM_DIR   := $(BUILD)/sim
SIM_TB    := tb/top/code_group_pkg.sv tb/top/ethernet_pkg.sv tb/top/rgmii_host.sv \
             tb/top/edge_start_check.sv tb/top/link_driver.sv tb/top/spi_flash.sv \
             tb/top/config_model.sv tb/tb_top.sv
SIM_FLAGS ?=
SIM_BIN   := $(SIM_DIR)/obj/Vtb_top
SIM_LIMIT ?= 900

# Lint is the lint target's job, so warnings do not stop the build here.
$(SIM_BIN): $(RTL) $(RTL_DATA) $(PRIM_MODELS) $(SIM_TB) tb/top.mk
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal --build-jobs 2 -Irtl -Irtl/gen $(SIM_FLAGS) \
	    --top-module tb_top -Mdir $(SIM_DIR)/obj $(PRIM_MODELS) $(RTL) $(SIM_TB) \
	    > $(SIM_DIR)/build.log 2>&1 || { tail -n 30 $(SIM_DIR)/build.log >&2; exit 1; }

# ---- production build -----------------------------------------------------------
# A case with "parameters production" in its case.cfg runs on a second build
# with the eye search and hold-over of the board, the values tb_long passes,
# and the testbench refuses it on the ordinary build.
SIM_PRODUCTION_CASES := $(patsubst tests/cases/%/case.cfg,%,$(shell grep -l '^parameters production' tests/cases/*/case.cfg 2>/dev/null))
SIM_PRODUCTION_DIR   := $(BUILD)/sim-production
SIM_PRODUCTION_BIN   := $(SIM_PRODUCTION_DIR)/obj/Vtb_top
SIM_PRODUCTION_PARAMS := -GDWELL=128 -GTAP_STEP=8 -GINITIAL_TAP=-1 -GHOLDOVER_WINDOW=1024 \
    -GHOLDOVER_EDGES_LOW=320 -GHOLDOVER_EDGES_HIGH=336 -GHOLDOVER_RELOCK_WAIT=2048 \
    -GHOLDOVER_LOCK_STEADY=1024 -GHOLDOVER_PULL_IN_LIMIT=90500

$(SIM_PRODUCTION_BIN): $(RTL) $(RTL_DATA) $(PRIM_MODELS) $(SIM_TB) tb/top.mk
	mkdir -p $(SIM_PRODUCTION_DIR)
	verilator --binary --timing -Wno-fatal --build-jobs 2 -Irtl -Irtl/gen $(SIM_FLAGS) $(SIM_PRODUCTION_PARAMS) \
	    --top-module tb_top -Mdir $(SIM_PRODUCTION_DIR)/obj $(PRIM_MODELS) $(RTL) $(SIM_TB) \
	    > $(SIM_PRODUCTION_DIR)/build.log 2>&1 || { tail -n 30 $(SIM_PRODUCTION_DIR)/build.log >&2; exit 1; }

# ---- cases ----------------------------------------------------------------------
# A case passes only when the run ends by itself and its last line reports no
# failure. A crash, a time-out or a missing summary fails it. Every case runs
# with the RGMII host on the setup side of the pin budget, and the network
# cases run again on the hold side, which adds about 25 s instead of doubling
# the run.
SIM_HOLD_CASES ?= net_arp_ping net_bad_frames net_reset_mid_traffic readout_interleave counters

# Each run is a target of its own, so make runs the cases side by side. A
# run records its exit status and never fails by itself, so every case runs,
# and the sim target then reads every log and fails if any run failed.
SIM_RUNS := $(addprefix setup/,$(filter-out $(SIM_PRODUCTION_CASES),$(SIM_CASES))) \
            $(addprefix hold/,$(filter $(SIM_HOLD_CASES),$(SIM_CASES))) \
            $(addprefix production/,$(filter $(SIM_PRODUCTION_CASES),$(SIM_CASES)))

.PHONY: sim case-runs-always
case-runs-always:

# $(1) RGMII timing setting of the host
define sim_run
$$(SIM_DIR)/$(1)/%.rc: $$(SIM_BIN) case-runs-always
	@mkdir -p $$(@D); rc=0; \
	timeout $$(SIM_LIMIT) $$(SIM_BIN) +verilator+quiet +case=tests/cases/$$* \
	    +rgmii_timing=$(1) > $$(@:.rc=.log) 2>&1 || rc=$$$$?; \
	echo $$$$rc > $$@
endef
$(eval $(call sim_run,setup))
$(eval $(call sim_run,hold))

$(SIM_DIR)/production/%.rc: $(SIM_PRODUCTION_BIN) case-runs-always
	@mkdir -p $(@D); rc=0; \
	timeout $(SIM_LIMIT) $(SIM_PRODUCTION_BIN) +verilator+quiet +case=tests/cases/$* \
	    +rgmii_timing=setup > $(@:.rc=.log) 2>&1 || rc=$$?; \
	echo $$rc > $@

sim: $(foreach run,$(SIM_RUNS),$(SIM_DIR)/$(run).rc)
	@test -n "$(SIM_CASES)" || { echo "sim: no cases given" >&2; exit 1; }
	@status=0; \
	for run in $(SIM_RUNS); do \
	  timing=$${run%%/*}; name=$${run#*/}; log=$(SIM_DIR)/$$run.log; \
	  rc=$$(cat $(SIM_DIR)/$$run.rc 2>/dev/null || echo missing); last=$$(tail -n 1 $$log 2>/dev/null); \
	  if [ "$$rc" = 0 ] && [[ "$$last" =~ ^[0-9]+\ passed,\ 0\ failed$$ ]]; then \
	    echo "$$name ($$timing): $$last"; \
	  else \
	    echo "$$name ($$timing): FAILED (exit $$rc, last line: $$last)"; status=1; \
	  fi; \
	done; \
	exit $$status

# ---- register access scripts ----------------------------------------------
# Every script of tests/cases/regproto runs through the RGMII pins against
# the board with idle links, with the host clock REGPROTO_PPM off nominal, on
# both sides of the pin budget.
REGPROTO_SCRIPTS ?= $(sort $(wildcard tests/cases/regproto/*.txt))
REGPROTO_PPM     ?= 100
REGPROTO_DIR     := $(SIM_DIR)/regproto

.PHONY: sim-regproto
sim-regproto: $(SIM_BIN)
	@test -n "$(REGPROTO_SCRIPTS)" || { echo "sim-regproto: no scripts found" >&2; exit 1; }
	@mkdir -p $(REGPROTO_DIR)/setup $(REGPROTO_DIR)/hold; status=0; \
	for timing in setup hold; do \
	  for script in $(REGPROTO_SCRIPTS); do \
	    name=$$(basename $$script .txt); log=$(REGPROTO_DIR)/$$timing/$$name.log; rc=0; \
	    timeout $(SIM_LIMIT) $(SIM_BIN) +verilator+quiet +script=$$script +rxc_ppm=$(REGPROTO_PPM) \
	        +rgmii_timing=$$timing > $$log 2>&1 || rc=$$?; \
	    last=$$(tail -n 1 $$log); \
	    if [ $$rc -eq 0 ] && [[ "$$last" =~ ^[0-9]+\ passed,\ 0\ failed$$ ]]; then \
	      echo "$$name ($$timing): $$last"; \
	    else \
	      echo "$$name ($$timing): FAILED (exit $$rc, last line: $$last)"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# ---- RGMII host loopback ----------------------------------------------------
# The host model drives its own monitor at +100 and -100 ppm, and each fault
# of the monitor must be found on a frame made with that fault.
LOOP_DIR := $(BUILD)/rgmii-loop
LOOP_TB  := tb/top/ethernet_pkg.sv tb/top/rgmii_host.sv tb/top/tb_rgmii_loop.sv

.PHONY: rgmii-loop
rgmii-loop: $(LOOP_TB)
	mkdir -p $(LOOP_DIR)
	verilator --binary --timing -Wno-fatal --build-jobs 2 --top-module tb_rgmii_loop \
	    -Mdir $(LOOP_DIR)/obj $(LOOP_TB) > $(LOOP_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(LOOP_DIR)/build.log >&2; exit 1; }
	@rc=0; timeout $(SIM_LIMIT) $(LOOP_DIR)/obj/Vtb_rgmii_loop +verilator+quiet \
	    > $(LOOP_DIR)/run.log 2>&1 || rc=$$?; \
	last=$$(tail -n 1 $(LOOP_DIR)/run.log); \
	if [ $$rc -eq 0 ] && [[ "$$last" =~ ^[0-9]+\ passed,\ 0\ failed$$ ]]; then \
	  echo "rgmii-loop: $$last"; \
	else \
	  grep '^FAIL' $(LOOP_DIR)/run.log >&2; echo "rgmii-loop: FAILED (exit $$rc, last line: $$last)"; exit 1; \
	fi

# ---- frame checkers ---------------------------------------------------------
# With +rgmii_loopback the host's frames stand in for the board's. The good
# script must pass, and every other script, each with one fault, must fail
# with the failure named in the third column of checks.tsv.
CHECKS_DIR := $(SIM_DIR)/checks

.PHONY: sim-checkers
sim-checkers: $(SIM_BIN) tb/top/make_checks.py
	rm -rf $(CHECKS_DIR)
	$(PYTHON) tb/top/make_checks.py $(CHECKS_DIR)
	@status=0; \
	while IFS=$$'\t' read -r name readout failure; do \
	  log=$(CHECKS_DIR)/$$name.log; rc=0; \
	  timeout $(SIM_LIMIT) $(SIM_BIN) +verilator+quiet +rgmii_loopback +rxc_ppm=-100 \
	      +script=$(CHECKS_DIR)/$$name.txt +readout=$(CHECKS_DIR)/$$readout > $$log 2>&1 || rc=$$?; \
	  last=$$(tail -n 1 $$log); \
	  if [ -z "$$failure" ] && [ $$rc -eq 0 ] && [[ "$$last" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$$ ]]; then \
	    echo "$$name: $$last"; \
	  elif [ -n "$$failure" ] && [ $$rc -eq 0 ] && [[ "$$last" =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$$ ]] \
	      && grep '^FAIL' $$log | grep -qF "$$failure"; then \
	    echo "$$name: caught ($$(grep '^FAIL' $$log | grep -F "$$failure" | head -n 1 | cut -c1-100))"; \
	  else \
	    echo "$$name: FAILED (exit $$rc, last line: $$last)"; status=1; \
	  fi; \
	done < $(CHECKS_DIR)/checks.tsv; \
	exit $$status

# ---- four-state run ----------------------------------------------------------
# Icarus runs the board top level on the first XCHECK_CROSSINGS crossings of
# one case and fails on any unknown control output once its domain has left
# reset. The run is repeated on a copy of network.sv whose PHY reset counter
# has lost its reset, and there it must report that unknown.
XCHECK_CASE      ?= basic
XCHECK_CROSSINGS ?= 800
XCHECK_DIR       := $(BUILD)/xcheck
XCHECK_TB        := tb/top/link_driver.sv tb/xcheck/tb_xcheck.sv
VERIFY_INCLUDES  := $(subst -I ,-I,$(INCLUDES))
XCHECK_RESET     := if (system_rst)                phy_reset_count <= '0;
XCHECK_NO_RESET  := if (1'b0)                      phy_reset_count <= '0;

# $(1) sources, $(2) output stem
define xcheck_run
	iverilog -g2012 $(VERIFY_INCLUDES) -s tb_xcheck -o $(2).vvp $(PRIM_MODELS) $(1) $(XCHECK_TB) \
	    > $(2).build.log 2>&1 || { grep -v 'sorry: constant selects' $(2).build.log | tail -n 30 >&2; exit 1; }
	rc=0; timeout $(SIM_LIMIT) vvp -n $(2).vvp +case=tests/cases/$(XCHECK_CASE) \
	    +crossings=$(XCHECK_CROSSINGS) > $(2).log 2>&1 || rc=$$?; echo $$rc > $(2).rc
endef

.PHONY: xcheck
xcheck: $(RTL) $(RTL_DATA) $(PRIM_MODELS) $(XCHECK_TB)
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)/broken
	$(call xcheck_run,$(RTL),$(XCHECK_DIR)/clean)
	last=$$(tail -n 1 $(XCHECK_DIR)/clean.log); \
	if [ "$$(cat $(XCHECK_DIR)/clean.rc)" = 0 ] && [ "$$last" = "0 unknown, 0 other failures" ]; then \
	  grep -E '^(edges|seeds|.* (armed|aligned) at)' $(XCHECK_DIR)/clean.log; \
	else \
	  grep '^FAIL' $(XCHECK_DIR)/clean.log | head -n 20 >&2; \
	  echo "xcheck: FAILED (exit $$(cat $(XCHECK_DIR)/clean.rc), last line: $$last)" >&2; exit 1; \
	fi
	grep -qF "$(XCHECK_RESET)" rtl/network.sv || { echo "xcheck: planted fault text not in rtl/network.sv" >&2; exit 1; }
	sed "s/$(XCHECK_RESET)/$(XCHECK_NO_RESET)/" rtl/network.sv > $(XCHECK_DIR)/broken/network.sv
	! cmp -s rtl/network.sv $(XCHECK_DIR)/broken/network.sv
	$(call xcheck_run,$(filter-out rtl/network.sv,$(RTL)) $(XCHECK_DIR)/broken/network.sv,$(XCHECK_DIR)/broken/run)
	grep -q '^FAIL dut.network.phy_release unknown' $(XCHECK_DIR)/broken/run.log \
	    || { echo "xcheck: the copy without the PHY reset was not caught" >&2; exit 1; }
	@echo "xcheck: passed, and the copy without the PHY reset failed with: $$(tail -n 1 $(XCHECK_DIR)/broken/run.log)"

# ---- line coverage ------------------------------------------------------------
# Every case except the register protocol and the production cases runs on a
# build with line coverage, and so does every start of the flash cases
# (update-cases in tb/update.mk).
# flow/coverage.py sums the lines of rtl/ and fails below COVERAGE_TARGET.
COVERAGE_CASES  ?= $(filter-out regproto $(SIM_PRODUCTION_CASES),$(SIM_CASES))
COVERAGE_DIR    := $(BUILD)/coverage
COVERAGE_BIN    := $(COVERAGE_DIR)/obj/Vtb_top
COVERAGE_TARGET ?= 90

$(COVERAGE_BIN): $(RTL) $(RTL_DATA) $(PRIM_MODELS) $(SIM_TB) tb/top.mk
	mkdir -p $(COVERAGE_DIR)
	verilator --binary --timing --coverage-line -Wno-fatal --build-jobs 2 $(VERIFY_INCLUDES) $(SIM_FLAGS) \
	    --top-module tb_top -Mdir $(COVERAGE_DIR)/obj $(PRIM_MODELS) $(RTL) $(SIM_TB) \
	    > $(COVERAGE_DIR)/build.log 2>&1 || { tail -n 30 $(COVERAGE_DIR)/build.log >&2; exit 1; }

.PHONY: coverage
$(COVERAGE_DIR)/runs/%.rc: $(COVERAGE_BIN) case-runs-always
	@mkdir -p $(@D); rm -f $(@:.rc=.dat); rc=0; \
	timeout $(SIM_LIMIT) $(COVERAGE_BIN) +verilator+quiet +case=tests/cases/$* \
	    +verilator+coverage+file+$(@:.rc=.dat) > $(@:.rc=.log) 2>&1 || rc=$$?; \
	echo $$rc > $@

coverage: $(foreach name,$(COVERAGE_CASES),$(COVERAGE_DIR)/runs/$(name).rc) update-cases flow/coverage.py
	@test -n "$(COVERAGE_CASES)" || { echo "coverage: no cases given" >&2; exit 1; }
	@status=0; \
	for name in $(COVERAGE_CASES); do \
	  log=$(COVERAGE_DIR)/runs/$$name.log; \
	  rc=$$(cat $(COVERAGE_DIR)/runs/$$name.rc 2>/dev/null || echo missing); last=$$(tail -n 1 $$log 2>/dev/null); \
	  if [ "$$rc" = 0 ] && [[ "$$last" =~ ^[0-9]+\ passed,\ 0\ failed$$ ]] && [ -s $(COVERAGE_DIR)/runs/$$name.dat ]; then \
	    echo "$$name: $$last"; \
	  else \
	    echo "$$name: FAILED (exit $$rc, last line: $$last)"; status=1; \
	  fi; \
	done; \
	exit $$status
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(foreach name,$(COVERAGE_CASES),$(COVERAGE_DIR)/runs/$(name).dat) \
	    $(foreach name,$(UPDATE_CASES),$(UPDATE_DIR)/cases/$(name)/coverage*.dat)
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $(COVERAGE_DIR)/merged.dat
	$(PYTHON) flow/coverage.py --target $(COVERAGE_TARGET) --out $(COVERAGE_DIR)/summary.txt \
	    $(COVERAGE_DIR)/merged.dat $(RTL)

# ---- netlist smoke test -------------------------------------------------------
# The netlist is synthesized by the script of the synth target with the eye
# search constants of the testbench, because the default search is far longer
# than a case. Icarus runs it with the cell models of tb/netlist and the
# primitive models on the first NETLIST_CROSSINGS crossings of one case. The
# testbench configures the readout over RGMII as the case asks, and writes the
# candidate link slots and the RGMII frames that the checker compares with
# the case.
#
# The Yosys simulation library is not used. Its DP16KD is a black box, and
# with its generate blocks the Icarus compile did not finish in 40 minutes.
# A Verilator build of the flattened netlist spent 20 minutes in Verilator
# alone and wrote 490 MB of C++.
#
# The basic case sends no readout, so segment_select is used. Its first three
# readout frames end by crossing 1358 in the model and its third candidate
# frame takes crossings 1360 to 1371.
NETLIST_CASE       ?= segment_select
NETLIST_CROSSINGS  ?= 1372
NETLIST_CANDIDATES ?= 3
NETLIST_READOUT    ?= 3
NETLIST_LIMIT      ?= 3600
NETLIST_DWELL      := 8
NETLIST_TAP_STEP   := 16
NETLIST_PARAMS     := -G DWELL=$(NETLIST_DWELL) -G TAP_STEP=$(NETLIST_TAP_STEP) -G INITIAL_TAP=24 \
                      -G HOLDOVER_WINDOW=256 -G HOLDOVER_EDGES_LOW=80 -G HOLDOVER_EDGES_HIGH=84 \
                      -G HOLDOVER_RELOCK_WAIT=128 -G HOLDOVER_LOCK_STEADY=64
NETLIST_SIM_KEY    := $(call key,$(RTL) $(RTL_DATA),$(SYNTH_FLAGS) $(NETLIST_PARAMS))
NETLIST_SIM_DIR    := $(BUILD)/netlist-sim/$(NETLIST_SIM_KEY)
NETLIST_VERILOG    := $(NETLIST_SIM_DIR)/$(TOP)_netlist.v
NETLIST_VVP        := $(NETLIST_SIM_DIR)/tb_netlist.vvp
NETLIST_CELLS      := tb/netlist/cells.sv tb/netlist/DP16KD.sv tb/netlist/MULT18X18D.sv
NETLIST_TB         := tb/top/link_driver.sv tb/netlist/smt_top.sv tb/netlist/tb_netlist.sv

# Only the top is written, because the JSON also holds the helper modules of
# abc9 and those would clash with the cell library. GSR is dropped from the
# I/O registers because their models do not declare it.
netlist_script := read_json $(NETLIST_SIM_DIR).tmp/$(TOP).json; rename $(TOP) $(TOP)_netlist; \
    setparam -unset GSR $(TOP)_netlist/t:IDDRX2F $(TOP)_netlist/t:ODDRX2F \
    $(TOP)_netlist/t:IDDRX1F $(TOP)_netlist/t:ODDRX1F; \
    select -module $(TOP)_netlist; write_verilog -noattr -selected $(NETLIST_SIM_DIR).tmp/$(TOP)_netlist.v

$(NETLIST_VERILOG):
	rm -rf $(NETLIST_SIM_DIR).tmp && mkdir -p $(NETLIST_SIM_DIR).tmp
	yosys -q -l $(NETLIST_SIM_DIR).tmp/yosys.log \
	    -p '$(call yosys_script,$(TOP),$(NETLIST_SIM_DIR).tmp,$(NETLIST_PARAMS) $(RTL))'
	yosys -q -l $(NETLIST_SIM_DIR).tmp/write.log -p '$(netlist_script)'
	rm -rf $(NETLIST_SIM_DIR) && mv $(NETLIST_SIM_DIR).tmp $(NETLIST_SIM_DIR)

$(NETLIST_VVP): $(NETLIST_VERILOG) $(NETLIST_CELLS) $(PRIM_MODELS) $(NETLIST_TB)
	timeout $(NETLIST_LIMIT) iverilog -g2012 -DNETLIST_DWELL=$(NETLIST_DWELL) -DNETLIST_TAP_STEP=$(NETLIST_TAP_STEP) \
	    -s tb_netlist -o $@.tmp $(NETLIST_CELLS) $(PRIM_MODELS) $(NETLIST_TB) $(NETLIST_VERILOG) \
	    > $(NETLIST_SIM_DIR)/build.log 2>&1 || { tail -n 30 $(NETLIST_SIM_DIR)/build.log >&2; exit 1; }
	mv $@.tmp $@

# The case is cut after its crossing count, with the candidates that end
# before it. Readout frames must arrive in the order of the case, the first
# of them up to the given count at least. Each run has its own folder.
# $(1) target, $(2) case, $(3) crossings, $(4) candidates, $(5) readout frames,
# $(6) time limit in seconds
define netlist_run
	rm -rf $(NETLIST_SIM_DIR)/$(1) && mkdir -p $(NETLIST_SIM_DIR)/$(1)
	cp -r tests/cases/$(2) $(NETLIST_SIM_DIR)/$(1)/case
	sed -i 's/^crossings .*/crossings $(3)/' $(NETLIST_SIM_DIR)/$(1)/case/case.cfg
	awk '/^#/ || $$1 + 12 <= $(3)' tests/cases/$(2)/candidates.exp > $(NETLIST_SIM_DIR)/$(1)/case/candidates.exp
	@rc=0; start=$$(date +%s); \
	timeout $(6) vvp -n $(NETLIST_VVP) +case=$(NETLIST_SIM_DIR)/$(1)/case \
	    +capture=$(NETLIST_SIM_DIR)/$(1)/capture.txt > $(NETLIST_SIM_DIR)/$(1)/run.log 2>&1 || rc=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s for $(3) crossings of $(2)"; \
	last=$$(tail -n 1 $(NETLIST_SIM_DIR)/$(1)/run.log); \
	[ $$rc -eq 0 ] && [[ "$$last" =~ ^[0-9]+\ slots\ captured$$ ]] \
	    || { echo "$(1): FAILED (exit $$rc, last line: $$last)" >&2; exit 1; }
	$(PYTHON) tb/netlist/check_frames.py --candidates $(4) --readout $(5) \
	    $(NETLIST_SIM_DIR)/$(1)/case $(NETLIST_SIM_DIR)/$(1)/capture.txt
endef

.PHONY: netlist-sim netlist-events
netlist-sim: $(NETLIST_VVP) tb/netlist/check_frames.py
	$(call netlist_run,netlist-sim,$(NETLIST_CASE),$(NETLIST_CROSSINGS),$(NETLIST_CANDIDATES),$(NETLIST_READOUT),$(NETLIST_LIMIT))

# The second run takes a hit link loss and its return, an engine reset and
# two counter reads on the netlist. Its last candidate leaves in crossing 2460
# and ends 12 crossings later.
NETLIST_EVENTS_CASE       ?= netlist_events
NETLIST_EVENTS_CROSSINGS  ?= 2474
NETLIST_EVENTS_CANDIDATES ?= 3
NETLIST_EVENTS_LIMIT      ?= 5400

netlist-events: $(NETLIST_VVP) tb/netlist/check_frames.py
	$(call netlist_run,netlist-events,$(NETLIST_EVENTS_CASE),$(NETLIST_EVENTS_CROSSINGS),$(NETLIST_EVENTS_CANDIDATES),0,$(NETLIST_EVENTS_LIMIT))
