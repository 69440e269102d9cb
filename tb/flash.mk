# ----------------------------------------------------------------------------
# flash.mk  Unit testbench of the configuration flash model
# ----------------------------------------------------------------------------

BUILD ?= build
FLASH_BUILD := $(BUILD)/flash-model

FLASH_MODEL := tb/top/spi_flash.sv tb/top/config_model.sv
FLASH_TB    := tb/top/spi_flash_tb.sv
FLASH_LIMIT ?= 600

# The model and the testbench carry their own timescale. The testbench waits
# for busy times computed at run time, which Verilator reports as possibly zero.
FLASH_VERILATOR := verilator --binary --timing -j 2 -Wno-ZERODLY

.PHONY: flash-model-unit

# Both runs load the same small file through +flash_hex, so the initial load
# is checked as well.
flash-model-unit: $(FLASH_MODEL) $(FLASH_TB)
	rm -rf $(FLASH_BUILD) && mkdir -p $(FLASH_BUILD)/verilator $(FLASH_BUILD)/icarus
	printf '@100\nde ad be ef\n@fffffe\n5a a5\n' > $(FLASH_BUILD)/initial.hex
	$(FLASH_VERILATOR) --top-module spi_flash_tb -Mdir $(FLASH_BUILD)/verilator/obj -o spi_flash_tb \
	  $(FLASH_MODEL) $(FLASH_TB) > $(FLASH_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(FLASH_BUILD)/verilator/build.log; exit 1; }
	timeout $(FLASH_LIMIT) $(FLASH_BUILD)/verilator/obj/spi_flash_tb +flash_hex=$(FLASH_BUILD)/initial.hex \
	  +scratch=$(FLASH_BUILD)/verilator > $(FLASH_BUILD)/verilator/run.log 2>&1 \
	  || { tail -n 30 $(FLASH_BUILD)/verilator/run.log; exit 1; }
	grep '^PASSED spi_flash_tb' $(FLASH_BUILD)/verilator/run.log
	iverilog -g2012 -s spi_flash_tb -o $(FLASH_BUILD)/icarus/spi_flash_tb.vvp $(FLASH_MODEL) $(FLASH_TB) \
	  > $(FLASH_BUILD)/icarus/build.log 2>&1 || { tail -n 30 $(FLASH_BUILD)/icarus/build.log; exit 1; }
	timeout $(FLASH_LIMIT) vvp -n $(FLASH_BUILD)/icarus/spi_flash_tb.vvp +flash_hex=$(FLASH_BUILD)/initial.hex \
	  +scratch=$(FLASH_BUILD)/icarus > $(FLASH_BUILD)/icarus/run.log 2>&1 \
	  || { tail -n 30 $(FLASH_BUILD)/icarus/run.log; exit 1; }
	grep '^PASSED spi_flash_tb' $(FLASH_BUILD)/icarus/run.log
