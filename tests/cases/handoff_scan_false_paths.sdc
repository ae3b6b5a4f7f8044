# Scan port false paths of the flow mode

# Leave the scan ports' setup out of a timing view, as the flow mode did before the views kept it
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
