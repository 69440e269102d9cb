# ----------------------------------------------------------------------------
# Makefile  Lint, test, synthesis and place-and-route of the trigger
# ----------------------------------------------------------------------------
SHELL       := bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := ci

BUILD   ?= build
PYTHON  ?= python3
TOP     := smt_top

# ---- sources ----------------------------------------------------------------
# The package must come first because read_slang elaborates all files in one
# command and Verilator resolves the package by order.
RTL         := rtl/smt_pkg.sv $(filter-out rtl/smt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_DATA    := $(sort $(wildcard rtl/gen/*.mem rtl/*.svh rtl/gen/*.svh))
INCLUDES    := -I rtl -I rtl/gen
LPF         := constraints/smt_top.lpf
PRIM_MODELS ?= $(sort $(wildcard tb/ecp5/*.sv))
ECP5_IO     := tb/ecp5/TRELLIS_IO.sv

# Stage key: sha256 over the names and contents of the inputs and the options.
key = $(shell { sha256sum $(1) | sed 's|  .*/|  |'; printf '%s\n' '$(2)'; } | sha256sum | cut -c1-16)

# ---- lint -------------------------------------------------------------------
LINT_FLAGS := --lint-only -Wall -Irtl -Irtl/gen --top-module $(TOP)

.PHONY: lint
lint:
	verilator $(LINT_FLAGS) lint/verilator.vlt $(PRIM_MODELS) $(RTL)
	verilator --lint-only -Wall -Irtl/gen --top-module pin_probe lint/verilator.vlt $(PRIM_MODELS) rtl/image_identity.sv flow/pin_probe.sv
	verilator --lint-only -Wall --top-module iocell_probe lint/verilator.vlt $(PRIM_MODELS) rtl/mdio_master.sv flow/iocell_probe.sv

# ---- model and tests --------------------------------------------------------
.PHONY: tables-check test-model pinplan-check
tables-check:
	$(PYTHON) model/gen_tables.py --check

# Exit status 5 (no tests collected) is a failure like any other.
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/

pinplan-check:
	$(PYTHON) flow/pinplan.py --check

# ---- fragments of other owners ----------------------------------------------
# A missing fragment leaves its targets undefined, and the stub rules below
# then fail them by name without breaking the rest of the flow.
-include tb/top.mk
-include tb/unit.mk
-include flow/model.mk
-include tb/tables.mk
-include tb/readout.mk
-include tb/net.mk
-include tb/regs.mk
-include tb/long.mk
-include tb/flash.mk
-include tb/update.mk

ifeq ($(wildcard tb/top.mk),)
.PHONY: sim netlist-sim netlist-events xcheck coverage
sim netlist-sim netlist-events xcheck coverage:
	@echo "$@: tb/top.mk is missing" >&2; exit 1
endif
ifeq ($(wildcard tb/unit.mk),)
.PHONY: unit
unit:
	@echo "unit: tb/unit.mk is missing" >&2; exit 1
endif
ifeq ($(wildcard flow/model.mk),)
.PHONY: model
model:
	@echo "model: flow/model.mk is missing" >&2; exit 1
endif

# ---- synthesis --------------------------------------------------------------
# synth_ecp5 maps with abc9 by default. -nowidelut lost 6% on raster_bank out
# of context, so it is not used.
SYNTH_FLAGS ?=
SYNTH_KEY   := $(call key,$(RTL) $(RTL_DATA) $(ECP5_IO),$(SYNTH_FLAGS))
SYNTH_DIR   := $(BUILD)/synth/$(SYNTH_KEY)
NETLIST     := $(SYNTH_DIR)/$(TOP).json

.PHONY: synth
synth: $(NETLIST)
	@sed -n '/^=== /,$$p' $(SYNTH_DIR)/stat.txt

# The device primitives are given to read_slang as a library so that their
# parameters are known. Loading them with read_verilog -lib instead hides the
# parameters and fails elaboration of every PLL. TRELLIS_IO is missing from
# cells_bb.v, so its model is added, which read_slang keeps as a black box.
ECP5_CELLS  := $(shell yosys-config --datdir)/ecp5/cells_bb.v,$(ECP5_IO)

yosys_script = read_slang $(INCLUDES) -v $(ECP5_CELLS) --top $(1) $(or $(3),$(RTL)); \
    synth_ecp5 -top $(1) $(SYNTH_FLAGS) -json $(2)/$(1).json; \
    tee -q -o $(2)/stat.txt stat

# Yosys reads the tables through $readmemh relative to the checkout, so the
# run stays in the checkout and only its outputs go to the stage folder.
$(NETLIST):
	rm -rf $(SYNTH_DIR).tmp && mkdir -p $(SYNTH_DIR).tmp
	yosys -q -l $(SYNTH_DIR).tmp/yosys.log -p '$(call yosys_script,$(TOP),$(SYNTH_DIR).tmp)'
	rm -rf $(SYNTH_DIR) && mv $(SYNTH_DIR).tmp $(SYNTH_DIR)

.PHONY: crossing-scan pll-check
crossing-scan: $(NETLIST)
	$(PYTHON) flow/crossing_scan.py $(NETLIST)

pll-check: $(NETLIST)
	$(PYTHON) flow/pll_check.py $(NETLIST)

# ---- packing ----------------------------------------------------------------
PNR_FLAGS := --85k --package CABGA381 --speed 8
PACK_KEY  := $(call key,$(LPF) flow/portcheck.py,$(SYNTH_KEY) $(PNR_FLAGS))
PACK_DIR  := $(BUILD)/pack/$(PACK_KEY)

.PHONY: pack
pack: $(PACK_DIR)/ok

$(PACK_DIR)/ok: $(NETLIST)
	rm -rf $(PACK_DIR) && mkdir -p $(PACK_DIR)
	$(PYTHON) flow/portcheck.py $(NETLIST) $(LPF) $(TOP)
	nextpnr-ecp5 $(PNR_FLAGS) --json $(NETLIST) --lpf $(LPF) --pack-only \
	    --log $(PACK_DIR)/nextpnr.log > /dev/null
	! grep -n 'ERROR' $(PACK_DIR)/nextpnr.log
	touch $@

# ---- pin plan probe ---------------------------------------------------------
# A small design with the clock structure of the board is placed and routed on
# the committed constraints, so the edge clocks and dividers of the pin plan
# are proved before the full design exists.
PROBE_KEY := $(call key,flow/pin_probe.sv rtl/image_identity.sv rtl/gen/image_identity.mem $(LPF) flow/report.py,$(PNR_FLAGS))
PROBE_DIR := $(BUILD)/pin-probe/$(PROBE_KEY)

.PHONY: pin-probe
pin-probe: $(PROBE_DIR)/ok

$(PROBE_DIR)/ok:
	rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	yosys -q -l $(PROBE_DIR)/yosys.log -p '$(call yosys_script,pin_probe,$(PROBE_DIR),flow/pin_probe.sv rtl/image_identity.sv)'
	$(PYTHON) flow/portcheck.py --pins-only $(PROBE_DIR)/pin_probe.json $(LPF) pin_probe
	status=0; nextpnr-ecp5 $(PNR_FLAGS) --json $(PROBE_DIR)/pin_probe.json --lpf $(LPF) \
	    --placer static --seed 1 --report $(PROBE_DIR)/report.json --write $(PROBE_DIR)/routed.json \
	    --textcfg $(PROBE_DIR)/pin_probe.config --log $(PROBE_DIR)/nextpnr.log > /dev/null || status=$$?; echo $$status > $(PROBE_DIR)/status
	$(PYTHON) flow/report.py --probe $(PROBE_DIR)
	touch $@

# ---- I/O cell probe ---------------------------------------------------------
# Three small designs on the committed constraints show which pin registers
# nextpnr-ecp5 packs into the IOLOGIC. The MDIO master must pack, and MDIO as a
# tristate expression and a presence sample beside the bunch PLL reference
# must be refused, which is why the port check exempts bunch_clk.
IOCELL_PROBES  := iocell_probe iocell_probe_tbuf iocell_probe_bunch
IOCELL_SOURCES := flow/iocell_probe.sv rtl/mdio_master.sv
IOCELL_KEY     := $(call key,$(IOCELL_SOURCES) flow/iocell_probe.py $(ECP5_IO) $(LPF),$(PNR_FLAGS))
IOCELL_DIR     := $(BUILD)/iocell-probe/$(IOCELL_KEY)

.PHONY: iocell-probe
iocell-probe: $(IOCELL_DIR)/ok

$(IOCELL_DIR)/%/status:
	rm -rf $(@D) && mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p '$(call yosys_script,$*,$(@D),$(IOCELL_SOURCES))'
	status=0; nextpnr-ecp5 $(PNR_FLAGS) --json $(@D)/$*.json --lpf $(LPF) --placer static --seed 1 \
	    --write $(@D)/routed.json --log $(@D)/nextpnr.log > /dev/null 2>&1 || status=$$?; echo $$status > $@

$(IOCELL_DIR)/ok: $(foreach probe,$(IOCELL_PROBES),$(IOCELL_DIR)/$(probe)/status)
	$(PYTHON) flow/iocell_probe.py $(IOCELL_DIR)
	touch $@

# ---- out-of-context timing --------------------------------------------------
UNIT     ?=
OOC_FREQ ?= 80
OOC_RTL  ?= $(RTL)
OOC_KEY  := $(call key,$(OOC_RTL) $(RTL_DATA) $(ECP5_IO),$(UNIT) $(OOC_FREQ) $(SYNTH_FLAGS) $(PNR_FLAGS))
OOC_DIR  := $(BUILD)/ooc/$(UNIT)-$(OOC_KEY)

.PHONY: ooc
ooc: $(if $(UNIT),$(OOC_DIR)/report.json)
	@test -n "$(UNIT)" || { echo "ooc: set UNIT=<module>" >&2; exit 1; }
	$(PYTHON) flow/report.py --ooc $(OOC_DIR)/report.json

$(OOC_DIR)/report.json:
	rm -rf $(OOC_DIR).tmp && mkdir -p $(OOC_DIR).tmp
	yosys -q -l $(OOC_DIR).tmp/yosys.log -p '$(call yosys_script,$(UNIT),$(OOC_DIR).tmp,$(OOC_RTL))'
	nextpnr-ecp5 $(PNR_FLAGS) --json $(OOC_DIR).tmp/$(UNIT).json --out-of-context \
	    --freq $(OOC_FREQ) --placer static --report $(OOC_DIR).tmp/report.json \
	    --log $(OOC_DIR).tmp/nextpnr.log > /dev/null
	rm -rf $(OOC_DIR) && mv $(OOC_DIR).tmp $(OOC_DIR)

# ---- full-size place and route ----------------------------------------------
SEED      := $(shell grep -v '^\#' flow/seed.txt)
SEEDS     := $(SEED) $(filter-out $(SEED),1 11 23 37 53)
SEEDS     := $(wordlist 1,4,$(SEEDS))
PNR_JOBS  ?= 4
PNR_THREADS ?= 1
# router2 lost ground after its first iterations in runs 5, 6, 9 and 10, and
# router1 routed the placement of run 10's floorplan.
PNR_ROUTER  ?= router1
# Without regions the static placer legalizes at 82 to 84% of the logic
# cells, and its seeds finished routing before the heap placer's in runs 28
# and 29.
PNR_PLACER  ?= static
# A run that has not finished by then is stopped and reported as failed.
# router1 took up to 62 minutes on the seeds of run 16 that finished, and
# seed 37 was still routing after 78 minutes.
PNR_TIMEOUT ?= 10800
FLOORPLAN := flow/floorplan.py
PNR_KEY   := $(call key,$(LPF) $(FLOORPLAN),$(SYNTH_KEY) $(PNR_FLAGS) --placer $(PNR_PLACER) --router $(PNR_ROUTER) --detailed-timing-report --sdf)
PNR_DIR   := $(BUILD)/pnr/$(PNR_KEY)

.PHONY: pnr-seeds full bitstream
pnr-seeds: $(foreach s,$(SEEDS),$(PNR_DIR)/seed$(s)/done)

# Every run is kept, failed ones too, so the summary can report all four.
$(PNR_DIR)/seed%/done: $(NETLIST)
	rm -rf $(@D) && mkdir -p $(@D)
	status=0; timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(PNR_FLAGS) --json $(NETLIST) --lpf $(LPF) \
	    --pre-place $(FLOORPLAN) --placer $(PNR_PLACER) --router $(PNR_ROUTER) --threads $(PNR_THREADS) --seed $* \
	    --report $(@D)/report.json --detailed-timing-report --sdf $(@D)/routed.sdf \
	    --write $(@D)/routed.json --textcfg $(@D)/$(TOP).config \
	    --log $(@D)/nextpnr.log > /dev/null || status=$$?; \
	echo $$status > $(@D)/status
	touch $@

$(PNR_DIR)/$(TOP).bit: $(PNR_DIR)/seed$(SEED)/done
	test "$$(cat $(PNR_DIR)/seed$(SEED)/status)" = 0
	ecppack --compress --input $(PNR_DIR)/seed$(SEED)/$(TOP).config --bit $@.tmp
	mv $@.tmp $@

bitstream: $(PNR_DIR)/$(TOP).bit

# The worst paths of one domain on every routed seed, grouped by unit, for the
# run records (flow/paths.py). nextpnr reports only the worst path of a clock.
PATHS_DOMAIN ?= system
PATHS_LIMIT  ?= 7.0
.PHONY: paths
paths: pnr-seeds
	for s in $(SEEDS); do \
	  test "$$(cat $(PNR_DIR)/seed$$s/status)" = 0 || continue; \
	  echo "seed $$s"; $(PYTHON) flow/paths.py $(PNR_DIR)/seed$$s --domain $(PATHS_DOMAIN) --limit $(PATHS_LIMIT) || exit 1; \
	done

# ---- flash image ------------------------------------------------------------
# Both images come from one routed configuration. The identity ROM is patched
# for each, each is packed with the boot address of the other, and ecpmulti
# places the golden image at 0 and the updatable image at 0x400000.
IMAGE_BUILD := $(or $(shell git rev-parse HEAD 2>/dev/null | cut -c1-8),0)

# ecpmulti serializes the images again, uncompressed, and writes the boot
# address of its own chain over the one ecppack set. ecpbram reports no
# missing match, so only the decode of flash_check.py shows a patch.
define flash_image
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) flow/identity_rom.py --image 0 --build $(IMAGE_BUILD) --from-hex $(2)/placeholder.hex --to-hex $(2)/golden.hex
	$(PYTHON) flow/identity_rom.py --image 1 --build $(IMAGE_BUILD) --from-hex $(2)/placeholder.hex --to-hex $(2)/updatable.hex
	ecpbram --input $(1) --output $(2)/golden.config --from $(2)/placeholder.hex --to $(2)/golden.hex
	ecpbram --input $(1) --output $(2)/updatable.config --from $(2)/placeholder.hex --to $(2)/updatable.hex
	ecppack --compress --bootaddr 0x400000 --input $(2)/golden.config --bit $(2)/golden.bit
	ecppack --compress --bootaddr 0 --input $(2)/updatable.config --bit $(2)/updatable.bit
	ecpmulti --flashsize 128 --input $(2)/golden.bit --input $(2)/updatable.bit --address 0x400000 \
	    --output $(2)/flash.tmp > $(2)/ecpmulti.log 2>&1
	$(PYTHON) flow/flash_check.py --build $(IMAGE_BUILD) $(2)/flash.tmp | tee $(2)/flash_check.txt
	mv $(2)/flash.tmp $(2)/flash.bin
endef

.PHONY: flash-image flash-image-probe
flash-image: $(PNR_DIR)/seed$(SEED)/done
	test "$$(cat $(PNR_DIR)/seed$(SEED)/status)" = 0
	$(call flash_image,$(PNR_DIR)/seed$(SEED)/$(TOP).config,$(PNR_DIR)/flash)

flash-image-probe: $(PROBE_DIR)/ok
	$(call flash_image,$(PROBE_DIR)/pin_probe.config,$(PROBE_DIR)/flash)

full: $(NETLIST)
	test -n "$(SEED)" || { echo "full: flow/seed.txt holds no seed" >&2; exit 1; }
	$(PYTHON) flow/crossing_scan.py $(NETLIST)
	$(PYTHON) flow/pll_check.py $(NETLIST)
	$(MAKE) -j$$(( $(PNR_JOBS) + 2 )) pnr-seeds netlist-sim netlist-events
	$(PYTHON) flow/report.py --committed $(SEED) --netlist $(NETLIST) --out $(PNR_DIR)/summary.txt \
	    $(foreach s,$(SEEDS),$(PNR_DIR)/seed$(s))
	$(PYTHON) flow/placement_png.py $(PNR_DIR)/seed$(SEED)/routed.json $(PNR_DIR)/placement.png
	$(MAKE) bitstream
	$(MAKE) flash-image
	$(MAKE) xcheck coverage

# ---- planted faults ---------------------------------------------------------
# Baselines and faults run each in a tree of its own, in the job slots of
# make -j or MUTATE_JOBS at a time without it. Only the rows whose check reads
# the netlist wait for synthesis. The other baselines take both top-level
# testbench builds of this build instead of building them again.
MUTATE_JOBS           ?= 6
MUTATE_DIR            := $(BUILD)/mutate
MUTATE_NETLIST_CHECKS := pack
MUTATE_RUN             = $(PYTHON) flow/mutate.py run --jobs $(MUTATE_JOBS) --build $(MUTATE_DIR)

.PHONY: mutate mutate-sources mutate-netlist
MUTATE_REUSE          := $(SIM_BIN) $(COVERAGE_BIN)

mutate-sources: $(MUTATE_REUSE)
	$(MUTATE_RUN) --except $(MUTATE_NETLIST_CHECKS) --results $(MUTATE_DIR)/sources.tsv \
	    $(if $(strip $(MUTATE_REUSE)),--reuse-build $(BUILD) --reuse $(MUTATE_REUSE))

mutate-netlist: $(NETLIST)
	$(MUTATE_RUN) --only $(MUTATE_NETLIST_CHECKS) --results $(MUTATE_DIR)/netlist.tsv \
	    --synth $(abspath $(BUILD))/synth

mutate: mutate-sources mutate-netlist
	$(PYTHON) flow/mutate.py report $(MUTATE_DIR)/sources.tsv $(MUTATE_DIR)/netlist.tsv

# ---- continuous integration -------------------------------------------------
.PHONY: ci
# make -j starts the stages in this order. Synthesis and the planted faults
# come first because they are the longest, and the serial runs of the
# register scripts, the host update and the flash model follow them.
CI_STAGES := synth mutate sim-regproto update-host flash-model-unit test-model lint tables-check pinplan-check pin-probe flash-image-probe unit unit-broken tables-unit tables-broken readout-unit readout-broken net-unit net-broken regs-unit regs-broken sim update-traffic update-cases sim-checkers rgmii-loop xcheck coverage crossing-scan pll-check pack

ci: $(CI_STAGES)

# Each stage of make ci alone, in order, with its time, to see where the CI
# time goes. Stages that run side by side in make ci take longer together.
.PHONY: ci-stages
ci-stages:
	@rm -f $(BUILD)/ci-stages.txt; mkdir -p $(BUILD); \
	for stage in $(CI_STAGES); do \
	  start=$$(date +%s); $(MAKE) --no-print-directory $$stage > $(BUILD)/ci-stage-$$stage.log 2>&1 \
	    || { echo "ci-stages: $$stage failed, see $(BUILD)/ci-stage-$$stage.log" >&2; exit 1; }; \
	  printf '%-20s %5d s\n' $$stage $$(( $$(date +%s) - start )) | tee -a $(BUILD)/ci-stages.txt; \
	done

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/ooc $(BUILD)/mutate $(BUILD)/pin-probe \
	    $(BUILD)/iocell-probe
