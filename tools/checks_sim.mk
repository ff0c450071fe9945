# Simulator command lines of the project checks
# Netlists run with the kit's cell models and no specify paths. The four-state run starts from unknown
# registers, and the power run from random ones, since its testbench judges the ports in the first cycle.
XPROP_SEED ?= 1
XPROP_SIM   = $(SIM) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(XPROP_SEED) -f $(1) --top $(2)
POWER_SEED ?= 1
POWER_SIM   = $(SIM) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -initreg random:$(POWER_SEED) --seed $(POWER_SEED) -f $(1) --top power_window
