# Carry loop with a two-cycle exception

# Give the carry registers two cycles, which the carry loop report must refuse.
set_multicycle_path -setup 2 -to [get_cells -regexp {g_element.[0-9]+.\.u_element\.loop_sum.[0-9]+.\$_DFF_P_}]
