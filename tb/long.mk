# ----------------------------------------------------------------------------
# long.mk  Full-length runs with the production eye search
# ----------------------------------------------------------------------------

# ---- build --------------------------------------------------------------------
# The testbench files of tb/top.mk come first, so this fragment is included
# after it.
LONG_DIR   := $(BUILD)/long
LONG_RUNS  ?= long_rates long_link_loss long_bunch_loss long_realign_worst long_realign_stop long_realign_all \
              long_occupancy
LONG_TB    := $(SIM_TB) tb/long/long_monitor.sv tb/long/lane_eye.sv tb/long/tb_long.sv
LONG_BIN   := $(LONG_DIR)/obj/Vtb_long
LONG_LIMIT ?= 1200

$(LONG_BIN): $(RTL) $(RTL_DATA) $(PRIM_MODELS) $(LONG_TB) tb/long.mk
	@test -n "$(SIM_TB)" || { echo "long-runs: tb/top.mk must be included first" >&2; exit 1; }
	mkdir -p $(LONG_DIR)
	verilator --binary --timing -Wno-fatal --build-jobs 4 -Irtl -Irtl/gen $(SIM_DEFINES) \
	    --top-module tb_long -Mdir $(LONG_DIR)/obj $(PRIM_MODELS) $(RTL) $(LONG_TB) \
	    > $(LONG_DIR)/build.log 2>&1 || { tail -n 30 $(LONG_DIR)/build.log >&2; exit 1; }

# ---- runs ---------------------------------------------------------------------
# The rates and occupancy runs fail on any drop or overflow. The others
# hold a link or the engines on purpose, so their drops are only reported.
# The worst-case realignment runs must find their eye files.
LONG_FLAGS_long_rates         := +no_drops
LONG_FLAGS_long_occupancy     := +no_drops
LONG_FLAGS_long_realign_worst := +eye_required
LONG_FLAGS_long_realign_stop  := +eye_required
LONG_FLAGS_long_realign_all   := +eye_required

# $(1) run name
define long_start
( rc=0; start=$$(date +%s); \
  timeout $(LONG_LIMIT) $(LONG_BIN) +verilator+quiet +case=$(LONG_DIR)/cases/$(1) $(LONG_FLAGS_$(1)) \
      > $(LONG_DIR)/$(1).log 2>&1 || rc=$$?; \
  echo "$$rc $$(( $$(date +%s) - start ))" > $(LONG_DIR)/$(1).status ) &
endef

# The cases are written again for every run, because they are large. A run
# passes only when it ends by itself with exactly one summary line, at least
# one frame passed and none failed, no FAIL line from the testbench or the
# monitor, and the monitor's closing line.
.PHONY: long-runs
long-runs: $(LONG_BIN)
	rm -rf $(LONG_DIR)/cases $(foreach run,$(LONG_RUNS),$(LONG_DIR)/$(run).log $(LONG_DIR)/$(run).status)
	$(PYTHON) model/make_long_runs.py --out $(LONG_DIR)/cases $(LONG_RUNS)
	@$(foreach run,$(LONG_RUNS),$(call long_start,$(run))) wait
	@status=0; \
	for run in $(LONG_RUNS); do \
	  log=$(LONG_DIR)/$$run.log; rc=1; seconds=0; \
	  [ -f $(LONG_DIR)/$$run.status ] && read rc seconds < $(LONG_DIR)/$$run.status; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log || true); \
	  if [ $$rc -eq 0 ] && [[ "$$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$$ ]] \
	      && ! grep -q '^FAIL' $$log && grep -q '^monitor: ' $$log; then \
	    echo "$$run: $$summary, $$seconds s"; \
	  else \
	    echo "$$run: FAILED (exit $$rc, summary: $${summary:-none})"; \
	    grep -m 10 '^FAIL' $$log || true; status=1; \
	  fi; \
	  grep -E '^(NOTE|depth|drops|words|trials|realign)' $$log > $(LONG_DIR)/$$run.report || true; \
	done; \
	exit $$status
