# Scan port false paths of the flow mode

# Put the flow mode's setup false paths on the scan ports back into a timing view, which then has no setup arc on
# scan_en and scan_in
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
