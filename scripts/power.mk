POWER_DB ?= $(BUILD_DIR)/final.odb
POWER_SPEF ?= $(POWER_DB:.odb=.spef)
POWER_DIR ?= build/checks/stalled_power

.PHONY: stalled-power

stalled-power: $(POWER_DB)
	OPENROAD=$(OPENROAD) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD_DIR) \
		SPEF=$(POWER_SPEF) sh scripts/stalled_power.sh $(POWER_DB) $(POWER_DIR)
