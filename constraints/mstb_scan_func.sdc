# Scan data in the func mode

# scan_en is held low in func, so every scan flop takes its functional input
# and scan_in reaches no timed input of any flop. The partitions' timing
# views are written with scan_en free and still carry scan_in arcs, so the
# setup check is cut here; scripts/scan_paths.tcl proves from the netlists
# that every scan_in load is a scan input selected by scan_en. The hold
# check stays
set_false_path -setup -from [get_ports scan_in*]

# scan_out is sampled by the tester in the shift mode only; in func it
# carries a chain's last flop to no receiver. The hold check stays
set_false_path -setup -to [get_ports scan_out*]
