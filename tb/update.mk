# ----------------------------------------------------------------------------
# update.mk  Flash and boot cases and the host update run
# ----------------------------------------------------------------------------

UPDATE_DIR    := $(BUILD)/update
UPDATE_BOARD  := tb/top/update_board.py
UPDATE_CASES  ?= $(sort $(patsubst tests/cases/flash/%/start0.txt,%,$(wildcard tests/cases/flash/*/start0.txt)))
UPDATE_LIMIT  ?= 900

# ---- flash and boot cases -----------------------------------------------------
# Every case runs its starts in order, each a simulation of its own that
# starts from the flash contents and boot address saved by the one before.
# Each case is a target of its own, so make runs them side by side.
# The cases run only on the coverage build of tb/top.mk, and the coverage
# target merges the data that every start leaves. That build writes
# coverage.dat into the checkout when it is given no file, so --coverage
# must stay.
.PHONY: update-cases update-runs-always
update-runs-always:

$(UPDATE_DIR)/cases/%.rc: $(COVERAGE_BIN) $(UPDATE_BOARD) update-runs-always
	@rm -rf $(@:.rc=) && mkdir -p $(@:.rc=); rc=0; \
	$(PYTHON) $(UPDATE_BOARD) case --bin $(COVERAGE_BIN) --coverage --work $(@:.rc=) --limit $(UPDATE_LIMIT) \
	    tests/cases/flash/$* > $(@:.rc=.log) 2>&1 || rc=$$?; \
	echo $$rc > $@

update-cases: $(foreach name,$(UPDATE_CASES),$(UPDATE_DIR)/cases/$(name).rc)
	@test -n "$(UPDATE_CASES)" || { echo "update-cases: no cases found" >&2; exit 1; }
	@status=0; \
	for name in $(UPDATE_CASES); do \
	  log=$(UPDATE_DIR)/cases/$$name.log; \
	  rc=$$(cat $(UPDATE_DIR)/cases/$$name.rc 2>/dev/null || echo missing); last=$$(tail -n 1 $$log 2>/dev/null); \
	  if [ "$$rc" = 0 ] && [[ "$$last" == "$$name: passed in "* ]]; then \
	    echo "$$last"; \
	  else \
	    echo "$$name: FAILED (exit $$rc, last line: $$last)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Every case must be written exactly as its generator writes it.
.PHONY: update-cases-check
update-cases-check:
	rm -rf $(UPDATE_DIR)/generated && mkdir -p $(UPDATE_DIR)/generated
	$(PYTHON) model/cases_flash.py --out $(UPDATE_DIR)/generated > /dev/null
	diff -r tests/cases/flash $(UPDATE_DIR)/generated

# ---- host update run ------------------------------------------------------------
# The host program updates the testbench board end to end with a testbench
# image of four pages. A second run corrupts the second page in the flash
# model after it is programmed, and the program must stop with a non-zero
# exit on its read-back. The board's times are those of the testbench
# (lease tick 2^16 cycles, holding time 100 us), so one board second is
# 2^-10 s of simulated time.
UPDATE_IMAGE     := $(UPDATE_DIR)/image.bin
UPDATE_HOST_ARGS := --time-scale 0.0009765625 --hold-time 0.12 --config-time 0.3

$(UPDATE_IMAGE): $(UPDATE_BOARD)
	mkdir -p $(@D)
	$(PYTHON) $(UPDATE_BOARD) image --out $@ --kind 1 --boot 0 --payload 1000

# $(1) run name, $(2) further options of the board
define update_host
	rm -rf $(UPDATE_DIR)/$(1) && mkdir -p $(UPDATE_DIR)/$(1)
	rc=0; timeout $(UPDATE_LIMIT) $(PYTHON) host/smt_update.py $(UPDATE_HOST_ARGS) \
	    --sim "$(PYTHON) $(UPDATE_BOARD) live --bin $(SIM_BIN) --work $(UPDATE_DIR)/$(1) --limit $(UPDATE_LIMIT) $(2)" \
	    update $(UPDATE_IMAGE) > $(UPDATE_DIR)/$(1)/host.log 2>&1 || rc=$$?; \
	echo $$rc > $(UPDATE_DIR)/$(1)/rc
endef

.PHONY: update-host
update-host: $(SIM_BIN) $(UPDATE_IMAGE) host/smt_update.py
	$(call update_host,host-good,)
	$(call update_host,host-corrupt,--corrupt-program 2)
	@cat $(UPDATE_DIR)/host-good/host.log; status=0; \
	if [ "$$(cat $(UPDATE_DIR)/host-good/rc)" != 0 ] || ! grep -q '^total' $(UPDATE_DIR)/host-good/host.log; then \
	  echo "update-host: the update failed (exit $$(cat $(UPDATE_DIR)/host-good/rc))"; status=1; \
	fi; \
	if [ "$$(cat $(UPDATE_DIR)/host-corrupt/rc)" = 1 ] \
	    && grep -q '^smt_update: flash byte 0x400111 reads' $(UPDATE_DIR)/host-corrupt/host.log; then \
	  echo "update-host: the corrupted page stopped the program with: $$(grep '^smt_update:' $(UPDATE_DIR)/host-corrupt/host.log)"; \
	else \
	  cat $(UPDATE_DIR)/host-corrupt/host.log; echo "update-host: the corrupted page was not found"; status=1; \
	fi; \
	exit $$status

# ---- page operations under full traffic -------------------------------------------
# The full-rate stimulus runs for 7,000 crossings, once while a page is
# erased and programmed and once while a page is read back and checked by
# CRC-32. Every candidate and readout frame must be as the model gives them
# without any flash access.
UPDATE_TRAFFIC := traffic_write traffic_read

.PHONY: update-traffic
$(UPDATE_DIR)/traffic/%.rc: $(SIM_BIN) update-runs-always
	@mkdir -p $(@D); rc=0; \
	timeout $(UPDATE_LIMIT) $(SIM_BIN) +verilator+quiet +case=tests/cases/flash/$* > $(@:.rc=.log) 2>&1 || rc=$$?; \
	echo $$rc > $@

update-traffic: $(foreach name,$(UPDATE_TRAFFIC),$(UPDATE_DIR)/traffic/$(name).rc)
	@status=0; \
	for name in $(UPDATE_TRAFFIC); do \
	  log=$(UPDATE_DIR)/traffic/$$name.log; rc=$$(cat $(UPDATE_DIR)/traffic/$$name.rc); last=$$(tail -n 1 $$log); \
	  if [ "$$rc" = 0 ] && [[ "$$last" =~ ^[0-9]+\ passed,\ 0\ failed$$ ]]; then \
	    echo "$$name: $$last"; \
	  else \
	    grep '^FAIL' $$log | head -n 10 >&2; echo "$$name: FAILED (exit $$rc, last line: $$last)"; status=1; \
	  fi; \
	done; \
	exit $$status
