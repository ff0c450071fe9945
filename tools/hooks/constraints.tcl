# Timing read as sign-off reads it, in every step after the constraints
set_signoff_aim
