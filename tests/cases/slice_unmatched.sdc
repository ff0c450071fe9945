# A load on a port that the slice does not have
set_load 4 [get_ports out_record]
