# Simulator command line of the merge trace replay
REPLAY_SIM = $(SIM) sim $(3) --seed 1 -f $(1) --top $(2)
