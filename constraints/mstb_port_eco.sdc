# Scan enable in the partition's ECO

# Both sign-off modes hold scan_en constant (0 in func, 1 in shift), so no
# path from it is timed for setup. The flow's constraints leave it free at
# the link period, and in run 29 its paths to the gearbox SE pins through a
# fanout-57 slew buffer read -60.9 ps and hid the real worst path
# (pl_data[115], -1.0 ps at sign-off). The hold check stays
set_false_path -setup -from [get_ports scan_en]
