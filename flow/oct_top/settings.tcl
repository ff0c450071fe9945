# Top settings of release 1.0, the layout that the 1.1 and 1.2 ECOs start from

# Timing corners
# The stages from the clock tree on time the slow and fast corners, so that hold is repaired and
# reported at the fast corner as well.
set tree_corners {ss ff}

# Power grid
# M8 takes the straps of M9: 1.5 um wide and repeated every 5 um per net.
set m8_width 1.5
set m8_pitch 5.0

# Static IR estimate of the placement
# Each slice counts as its four macros at 3 mW and nothing else, so this is a lower bound of the
# top's drop. Sign-off takes each slice's power from its own run.
set slice_power 0.012

# Hold repair
# Every flavour that repair may use
set hold_kept_out {}

# Pin buffers
# The ECO round places none. Release 1.1 buffers the descriptor inputs in its own ECO.
set pin_buffer_stage none

# Setup repair in the ECO round
# The round repairs setup only where the routed layout misses.
set eco_setup_margin 0.0
