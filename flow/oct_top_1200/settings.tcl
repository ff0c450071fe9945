# Top settings of release 2.0 at 1.2 GHz

# Timing corners
# The stages from the clock tree on time every corner that sign-off reads, so that every flavour
# that repair may use is read at all three.
set tree_corners {ss tt ff}

# Power grid
# The 2.0 current is recovered below M9. M8 straps narrower than 1 um need only 0.5 um of spacing, so
# M8 takes straps of 0.96 um every 3 um per net in place of 1.5 um every 5 um. That is 7% more metal
# across the die, and each column of the slices' M5 pins is crossed 5/3 times as often, so it gets as
# many more via stacks. At the same current the flow's grid analysis reads 27 to 43% less drop than
# with the 1.x mesh.
set m8_width 0.96
set m8_pitch 3.0

# Static IR estimate of the placement
# Each slice counts as 20 mW: the planned 171 mW of the 2.0 block, its four macros at 3.4 mW each
# included, less about 12 mW of the top's own cells, over eight slices. Sign-off takes each slice's
# power from its own run.
set slice_power 0.020

# Hold repair
# Hold cells stay RVT, and hold repair sizes no cell to LVT, which would only speed up the short
# paths that it pads.
set hold_kept_out {*_ASAP7_75t_L}

# Pin buffers
# Every input but the clocks and resets gets a buffer next to its pin in the ECO round.
set pin_buffer_stage eco

# Setup repair in the ECO round
# The round repairs setup only where the routed layout misses.
set eco_setup_margin 0.0
