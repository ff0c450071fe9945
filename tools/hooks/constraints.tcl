# Plain timing, as the sign-off command reads it
# Sign-off times extracted wires by the libraries' tables and the SDC's derates alone. The tool's
# own sign-off aim adds a slower share and crosstalk on top, which read setup about 70 ps worse and
# hold about 5 ps worse than sign-off on the slice, so it is switched off. The tool keeps the aim in
# the database, so every session clears it, also one that reads a database saved with it.
set_signoff_aim -off
